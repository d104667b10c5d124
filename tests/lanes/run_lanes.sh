#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

design() {
  python3 -c "import json; d = json.load(open('design.json')); print($1)"
}
files=$(design "' '.join(d['files'] + d['bench']['files'])")
period=$(design "d['clocks'][0]['period_ns']")
mapfile -t runs < <(design "'\n'.join(d['bench']['plusargs'])")

out=${LANES_BUILD:-$root/build/lanes}
passed=0
failed=0

for lanes in ${@:-2 3}; do
  dir=$out/lanes$lanes
  mkdir -p "$dir"

  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module fde_tb -Mdir "$dir/obj" -o fde_tb +define+FDE_LANES=$lanes \
    tests/models/ICGx1_ASAP7_75t_L.v rtl/macros/*.v $files > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; exit 1; }

  for run in "${runs[@]}"; do
    name=${run#+test=}
    log=$dir/$name.log
    start=$(date +%s)
    # shellcheck disable=SC2086
    if timeout 300 "$dir/obj/fde_tb" $run +period_ns=$period > "$log" 2>&1 \
      && grep -qx "BENCH PASS" "$log" \
      && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
      passed=$((passed + 1))
      echo "lanes $lanes $name: pass, $(($(date +%s) - start)) s"
    else
      failed=$((failed + 1))
      echo "lanes $lanes $name: FAIL (see $log)"
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
