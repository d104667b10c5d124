#!/usr/bin/env bash
# Runs the scheduler and input buffer bench in Verilator for each lane count given (default 1 2 3).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
tests="rated slow irregular fast sof tight flush reset settings"
passed=0
failed=0

for lanes in ${@:-1 2 3}; do
  dir=$root/build/sched/unit/lanes$lanes
  mkdir -p "$dir"

  # behavioural clock gate for the kit cell
  cat > "$dir/icg.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

  verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module sched_tb -Mdir "$dir/obj" -o sched_tb +define+FDE_LANES=$lanes \
    "$root/rtl/fde_pkg.sv" "$dir/icg.v" \
    "$root/rtl/macros/fakeram_256x64.v" "$root/rtl/fde_sram_256x64.sv" "$root/rtl/fde_clock_gate.sv" \
    "$root/rtl/fde_inbuf.sv" "$root/rtl/fde_sched_counter.sv" "$root/rtl/fde_sched.sv" \
    "$root/tests/unit/sched_tb.sv" > "$dir/build.log" 2>&1 || { cat "$dir/build.log"; exit 1; }

  for test in $tests; do
    log=$dir/$test.log
    if "$dir/obj/sched_tb" +test=$test > "$log" 2>&1 && grep -qx "BENCH PASS" "$log" \
      && ! grep -q "BENCH FAIL\|ERROR\|Assertion failed" "$log"; then
      passed=$((passed + 1))
      echo "lanes $lanes $test: pass"
    else
      failed=$((failed + 1))
      echo "lanes $lanes $test: FAIL (see $log)"
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
