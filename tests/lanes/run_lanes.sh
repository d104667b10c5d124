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

# and the runs of the same bench that the sign-off configurations of both products add
mapfile -t -O "${#runs[@]}" runs < <(python3 -c "
import tomllib
runs = []
for name in ('signoff/fde.toml', 'signoff/fde2.toml'):
    config = tomllib.load(open(name, 'rb'))
    runs += [run for bench in config.get('extra_bench', []) if bench['top'] == 'fde_tb'
             for run in bench['plusargs'] if run not in runs]
print('\n'.join(runs))")

out=${LANES_BUILD:-$root/build/lanes}
jobs=${LANES_JOBS:-3}
margins=6
passed=0
failed=0
skipped=0
summary=()
misses=()

# Bounds on conditions that no run may reach: a branch-0 forward offered within either bank's
# hold, two inverses pushed behind a queued one, and the combine and the weight pass on one
# spectra bank. Each checker prints a BOUND line and fails as the others do.
bounds=3
files="$files tests/lanes/fde_lanes_bounds.sv"

# lines that a run must print at a lane count, as "count pattern". The time-out runs place
# their late block one cycle after the time-out at every lane count, timeout_steady places
# each of its 44 blocks after the first there at two lanes, timeout_tie in the cycle of the
# time-out at one and two lanes, and the accesses of pass_access fall into the weight pass at
# one lane only. The stalls of ready_stop are sized for two lanes.
probes_for() {
  case "$1 $2" in
    "timeout_data "*) echo "1 ^PROBE time-out .* data block accepted at cycle [0-9]*, 1 after the time-out$" ;;
    "timeout_pilot "*) echo "1 ^PROBE time-out .* pilot block accepted at cycle [0-9]*, 1 after the time-out$" ;;
    "timeout_pilot_late "*) echo "1 ^PROBE time-out .* data block accepted at cycle [0-9]*, 1 after the time-out$" ;;
    "timeout_steady 2") echo "44 ^PROBE time-out .* block accepted at cycle [0-9]*, 1 after the time-out$" ;;
    "timeout_tie 1"|"timeout_tie 2")
      echo "44 ^PROBE time-out due at cycle [0-9]*, [0-9]* cycles after an acceptance, not taken: .* block accepted in that cycle$"
      echo "0 ^PROBE time-out at cycle"
      ;;
    "ready_stop 1")
      echo "0 ^PROBE predictor buffer [01]: inverse at cycle [0-9]* finds it busy, block discarded$"
      ;;
    "ready_stop 2")
      for low in 1141 1142; do
        echo "1 ^PROBE sym_ready low for $low cycles from cycle [0-9]*, 0 cycles after the first symbol of its block was offered$"
      done
      echo "1 ^PROBE predictor buffer [01]: inverse at cycle [0-9]*, free since cycle [0-9]*, 0 cycles to spare$"
      echo "1 ^PROBE predictor buffer [01]: inverse at cycle [0-9]* finds it busy, block discarded$"
      ;;
    "ready_hold_two 2")
      echo "1 ^PROBE sym_ready low for 1653 cycles from cycle [0-9]*, 0 cycles after the first symbol of its block was offered$"
      echo "1 ^PROBE predictor buffer [01]: inverse at cycle [0-9]*, free since cycle [0-9]*, 0 cycles to spare$"
      echo "0 ^PROBE predictor buffer [01]: inverse at cycle [0-9]* finds it busy, block discarded$"
      ;;
    "ready_hold_two_over 2")
      echo "1 ^PROBE sym_ready low for 1654 cycles from cycle [0-9]*, 0 cycles after the first symbol of its block was offered$"
      echo "1 ^PROBE predictor buffer [01]: inverse at cycle [0-9]* finds it busy, block discarded$"
      ;;
    "ready_stop_shifted 2")
      echo "1 ^PROBE predictor buffer [01]: inverse at cycle [0-9]*, free since cycle [0-9]*, 0 cycles to spare$"
      echo "1 ^PROBE predictor buffer [01]: inverse at cycle [0-9]* finds it busy, block discarded$"
      ;;
    "pass_access 1")
      echo "4 ^PROBE pass access: pilot reference write .* cycles after the pass read its word$"
      echo "2 ^PROBE pass access: estimate read .* cycles into the weight pass"
      ;;
    "ready_hold 1")
      for low in 4212 4214 2676; do
        echo "1 ^PROBE sym_ready low for $low cycles from cycle [0-9]*, 0 cycles after the first symbol of its block was offered$"
      done
      echo "2 ^PROBE predictor buffer [01]: inverse at cycle [0-9]*, free since cycle [0-9]*, 1 cycles to spare$"
      echo "1 ^PROBE predictor buffer [01]: inverse at cycle [0-9]* finds it busy, block discarded$"
      ;;
  esac
}

# runs that hold no expectations at a lane count, with the reason
skip_reason() {
  case "$1 $2" in
    "ready_hold 2"|"ready_hold 3")
      echo "its sym_ready stalls are sized and placed for the allowances at one lane, and scaled to $2 lanes they exceed the allowance of that count (1653 cycles at two lanes, 799 at three), so other blocks are discarded"
      ;;
    "ready_hold_two 3")
      echo "its sym_ready stall is sized and placed for the allowance at two lanes, and scaled to three lanes it lasts 1102 cycles, beyond the allowance of 799 there, so block 7 is discarded"
      ;;
    "ready_hold_two_over 1")
      echo "its sym_ready stall is sized and placed for one cycle past the allowance at two lanes, and scaled to one lane it lasts 3308 cycles, within the allowance of 4213 there, so no block is discarded"
      ;;
    "ready_stop_shifted 1"|"ready_stop_shifted 3")
      echo "it reads NP_DISCARDS as the one discard of two lanes, and as in ready_stop its stalls start before the offer at one lane, where no block is discarded, and within the block at three, where two are"
      ;;
  esac
}

probes_seen() {
  local log=$1 count pattern
  while read -r count pattern; do
    [ -n "$pattern" ] || continue
    if [ "$(grep -c -- "$pattern" "$log")" -ne "$count" ]; then
      echo "    expected $count lines matching: $pattern"
      return 1
    fi
  done
}

figure() {
  sed -n "s/^MARGIN $2.* $3 \(-\{0,1\}[0-9][0-9]*\) cycles.*/\1/p" "$1"
}

for lanes in ${@:-1 2 3}; do
  case $lanes in
    1|2|3) ;;
    *) echo "lane count $lanes: the RTL takes 1 to 3"; exit 1 ;;
  esac
  dir=$out/lanes$lanes
  mkdir -p "$dir"
  pilot_most=-1
  pilot_run=
  inverse_least=
  inverse_run=
  lane_least=
  lane_run=
  reader_least=
  reader_run=
  holds=0

  # the bind file adds the hold, bank-conflict, bank reader, pilot, combine and queue room checkers and the probes
  verilator --binary --timing --assert -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module fde_tb -Mdir "$dir/obj" -o fde_tb +define+FDE_LANES=$lanes \
    tests/models/ICGx1_ASAP7_75t_L.v rtl/macros/*.v $files tests/lanes/fde_lanes_bind.sv > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; exit 1; }

  for run in "${runs[@]}"; do
    name=${run#+test=}
    log=$dir/$name.log
    reason=$(skip_reason "$name" "$lanes")
    if [ -n "$reason" ]; then
      skipped=$((skipped + 1))
      echo "lanes $lanes $name: SKIPPED, $reason"
      continue
    fi
    start=$(date +%s)
    # shellcheck disable=SC2086
    if timeout 300 "$dir/obj/fde_tb" $run +period_ns=$period > "$log" 2>&1 \
      && grep -qx "BENCH PASS" "$log" \
      && ! grep -q "BENCH FAIL\|CHECK FAIL\|%Error\|Assertion failed" "$log" \
      && [ "$(grep -c "^MARGIN" "$log")" -eq "$margins" ] \
      && probes_for "$name" "$lanes" | probes_seen "$log"; then
      passed=$((passed + 1))
      echo "lanes $lanes $name: pass, $(($(date +%s) - start)) s"
    else
      failed=$((failed + 1))
      misses+=("lanes $lanes $name")
      echo "lanes $lanes $name: FAIL (see $log)"
    fi
    grep "^MARGIN\|^PROBE" "$log" | sed "s/^/  /" || true
    if [ "$(grep -c "^BOUND" "$log")" -ne "$bounds" ]; then
      failed=$((failed + 1))
      misses+=("lanes $lanes $name bounds")
      echo "lanes $lanes $name: FAIL, $(grep -c "^BOUND" "$log") of $bounds BOUND lines (see $log)"
    fi
    grep "^BOUND" "$log" | sed "s/^/  /" || true

    most=$(figure "$log" pilot largest)
    if [ -n "$most" ] && [ "$most" -gt "$pilot_most" ]; then
      pilot_most=$most
      pilot_run=$name
    fi
    least=$(figure "$log" combine "to the inverse")
    if [ -n "$least" ] && { [ -z "$inverse_least" ] || [ "$least" -lt "$inverse_least" ]; }; then
      inverse_least=$least
      inverse_run=$name
    fi
    least=$(figure "$log" combine "to the next lane write")
    if [ -n "$least" ] && { [ -z "$lane_least" ] || [ "$least" -lt "$lane_least" ]; }; then
      lane_least=$least
      lane_run=$name
    fi
    least=$(figure "$log" readers "smallest margin")
    if [ -n "$least" ] && { [ -z "$reader_least" ] || [ "$least" -lt "$reader_least" ]; }; then
      reader_least=$least
      reader_run=$name
    fi
    holds=$((holds + $(grep -c "^PROBE bank hold" "$log" || true)))
  done

  if [ -n "$pilot_run" ]; then
    pilot_text="at most $pilot_most cycles ($pilot_run, limit $((5120 / lanes)))"
  else
    pilot_text="not measured"
  fi
  summary+=("lanes $lanes: pilot to weights $pilot_text, combine margins at least ${inverse_least:-none} cycles to the inverse (${inverse_run:-none}) and ${lane_least:-none} to the next lane write (${lane_run:-none}), bank readers at least ${reader_least:-none} (${reader_run:-none}), bank hold reached $holds times")
done

printf '%s\n' "${summary[@]}"
for miss in "${misses[@]}"; do
  echo "miss: $miss"
done
echo "$passed passed, $failed failed, $skipped skipped"
[ "$failed" -eq 0 ]
