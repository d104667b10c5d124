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
jobs=${LANES_JOBS:-3}
passed=0
failed=0

for lanes in ${@:-1 2 3}; do
  case $lanes in
    1|2|3) ;;
    *) echo "lane count $lanes: the RTL takes 1 to 3"; exit 1 ;;
  esac
  dir=$out/lanes$lanes
  mkdir -p "$dir"

  # the bind file adds the hold and bank-conflict checkers to the scheduler and spectra store
  verilator --binary --timing --assert -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module fde_tb -Mdir "$dir/obj" -o fde_tb +define+FDE_LANES=$lanes \
    tests/models/ICGx1_ASAP7_75t_L.v rtl/macros/*.v $files tests/lanes/fde_lanes_bind.sv > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; exit 1; }

  for run in "${runs[@]}"; do
    name=${run#+test=}
    log=$dir/$name.log
    start=$(date +%s)
    # shellcheck disable=SC2086
    if timeout 300 "$dir/obj/fde_tb" $run +period_ns=$period > "$log" 2>&1 \
      && grep -qx "BENCH PASS" "$log" \
      && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log" \
      && [ "$(grep -c "^MARGIN" "$log")" -eq 2 ]; then
      passed=$((passed + 1))
      echo "lanes $lanes $name: pass, $(($(date +%s) - start)) s"
      grep "^MARGIN" "$log" | sed "s/^/  /"
    else
      failed=$((failed + 1))
      echo "lanes $lanes $name: FAIL (see $log)"
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
