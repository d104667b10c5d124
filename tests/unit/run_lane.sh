#!/usr/bin/env bash
# Runs the transform lane bench in Verilator for each seed given (default 1 2 3), built with
# LANES lanes (default 1) under LANE_BUILD (default build/lane).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=${LANES:-1}
dir=${LANE_BUILD:-$root/build/lane}/unit$lanes
mkdir -p "$dir"

verilator +define+FDE_LANES="$lanes" --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module lane_tb -Mdir "$dir/obj" -o lane_tb \
  "$root/rtl/fde_pkg.sv" "$root/tests/models/ICGx1_ASAP7_75t_L.v" "$root/rtl/fde_clock_gate.sv" \
  "$root/rtl/macros/fakeregfile_128x64.v" "$root/rtl/macros/fakeregfile_64x64.v" \
  "$root/rtl/macros/fakeregfile_32x46.v" \
  "$root/rtl/fde_rf_128x64.sv" "$root/rtl/fde_rf_64x64.sv" "$root/rtl/fde_rf_32x46.sv" \
  "$root/rtl/fde_lane_count.sv" "$root/rtl/fde_lane_rotate.sv" "$root/rtl/fde_lane_bf.sv" \
  "$root/rtl/fde_lane_stage.sv" "$root/rtl/fde_lane_pair_delay.sv" "$root/rtl/fde_lane_word_delay.sv" \
  "$root/rtl/fde_lane_flop_delay.sv" "$root/rtl/fde_lane_csa_tree.sv" \
  "$root/rtl/fde_lane_rom512.sv" "$root/rtl/fde_lane_rom128.sv" "$root/rtl/fde_lane_rom32.sv" \
  "$root/rtl/fde_lane_rom8.sv" "$root/rtl/fde_lane_twiddle.sv" "$root/rtl/fde_lane.sv" \
  "$root/tests/unit/lane_tb.sv" > "$dir/build.log" 2>&1 || { cat "$dir/build.log"; exit 1; }

passed=0
failed=0
for seed in ${@:-1 2 3}; do
  log=$dir/seed$seed.log
  if "$dir/obj/lane_tb" +seed="$seed" > "$log" 2>&1 && grep -qx "BENCH PASS" "$log"; then
    passed=$((passed + 1))
    echo "lanes $lanes, seed $seed: pass"
  else
    failed=$((failed + 1))
    echo "lanes $lanes, seed $seed: FAIL (see $log)"
  fi
  grep "^lane_tb:" "$log" || true
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
