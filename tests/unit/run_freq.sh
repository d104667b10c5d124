#!/usr/bin/env bash
# Runs the frequency-domain unit benches in Verilator for each lane count given (default 1 2 3).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${SEED:-1}
passed=0
failed=0

run() {
  local name=$1 log=$2
  shift 2
  if "$@" +seed="$seed" > "$log" 2>&1 && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "$name: pass"
  else
    failed=$((failed + 1))
    echo "$name: FAIL (see $log)"
  fi
  grep -E "^(reciprocal|pass of block|combine)" "$log" || true
}

# the reciprocal does not depend on the lane count
dir=$root/build/freq/unit/recip
mkdir -p "$dir"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module freq_recip_tb -Mdir "$dir/obj" -o freq_recip_tb \
  "$root/rtl/fde_recip_seed.sv" "$root/rtl/fde_recip.sv" "$root/tests/unit/freq_recip_tb.sv" \
  > "$dir/build.log" 2>&1 || { cat "$dir/build.log"; exit 1; }
run recip "$dir/run.log" "$dir/obj/freq_recip_tb"

for lanes in ${@:-1 2 3}; do
  dir=$root/build/freq/unit/lanes$lanes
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

  # the bench's main initial block stays one function: split, its forks fail to compile
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --output-split-cfuncs 0 +define+FDE_LANES=$lanes --top-module freq_units_tb -Mdir "$dir/obj" -o freq_units_tb \
    "$root/rtl/fde_pkg.sv" "$dir/icg.v" \
    "$root/rtl/macros/fakeram_256x64.v" "$root/rtl/macros/fakeram_256x128.v" \
    "$root/rtl/fde_sram_256x64.sv" "$root/rtl/fde_sram_256x128.sv" "$root/rtl/fde_clock_gate.sv" \
    "$root/rtl/fde_spec_store.sv" \
    "$root/rtl/fde_recip_seed.sv" "$root/rtl/fde_recip.sv" "$root/rtl/fde_weight_estimate.sv" \
    "$root/rtl/fde_weight_energy.sv" "$root/rtl/fde_weight_scale.sv" "$root/rtl/fde_weight.sv" \
    "$root/rtl/fde_combine.sv" \
    "$root/tests/unit/freq_units_tb.sv" > "$dir/build.log" 2>&1 || { cat "$dir/build.log"; exit 1; }
  run "units, $lanes lanes" "$dir/run.log" "$dir/obj/freq_units_tb"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
