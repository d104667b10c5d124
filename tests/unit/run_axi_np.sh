#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${UNIT_BUILD:-build/unit/axi_np}
jobs=${UNIT_JOBS:-2}
mkdir -p "$out"
flags=(--binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Irtl)

# builds
verilator "${flags[@]}" --top-module axi_tb -Mdir "$out/axi" -o axi_tb \
  rtl/fde_pkg.sv rtl/fde_axi_skid.sv rtl/fde_axi.sv tests/unit/axi_tb.sv > "$out/axi_build.log" 2>&1
verilator "${flags[@]}" --top-module np_tb -Mdir "$out/np" -o np_tb \
  rtl/fde_pkg.sv rtl/fde_np_axis.sv rtl/fde_np_power.sv rtl/fde_np.sv rtl/fde_sram_256x64.sv \
  rtl/fde_clock_gate.sv rtl/macros/fakeram_256x64.v tests/unit/np_tb.sv > "$out/np_build.log" 2>&1

# runs
passed=0
failed=0

run() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1 && grep -qx "BENCH PASS" "$out/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name (see $out/$name.log)"
  fi
}

run axi "$out/axi/axi_tb"
for test in rated full_rate boundary suppress discard reset stall; do
  run "np_$test" "$out/np/np_tb" "+test=$test" +seed=1
done
run np_rated_seed2 "$out/np/np_tb" +test=rated +seed=2
run np_stall_over "$out/np/np_tb" +test=stall +expect_discard

echo "$passed passed, $failed failed"
test "$failed" -eq 0
