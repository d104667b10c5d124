#!/usr/bin/env bash
# Reset copy bench on the RTL and on the RTL of commit a1a3e33, whose copies change between edges.
# SIM holds the simulator command (tools/checks.mk sets it) and RESET_BUILD the output folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
read -ra sim <<< "${SIM:?SIM must hold the simulator command}"
out=${RESET_BUILD:-build/reset}
bad_commit=a1a3e33
mkdir -p "$out/bad"

# sources
jq -r '.files[] | select(startswith("rtl/macros/") | not)' design.json > "$out/rtl.f"
jq -r '.macros[] | "rtl/macros/\(.).v"' design.json >> "$out/rtl.f"
printf '%s\n' tests/models/ICGx1_ASAP7_75t_L.v tests/unit/reset_tb.sv >> "$out/rtl.f"

for file in fde fde_axi fde_sched; do
  git show "$bad_commit:rtl/$file.sv" > "$out/bad/$file.sv"
done
sed -E "s#^rtl/(fde|fde_axi|fde_sched)\.sv\$#$out/bad/\1.sv#" "$out/rtl.f" > "$out/bad.f"
test "$(diff "$out/rtl.f" "$out/bad.f" | grep -c '^>')" = 3 \
  || { echo "fde, fde_axi and fde_sched were not found once each in design.json"; exit 1; }

# runs
run() {
  local name=$1 list=$2 start status
  start=$(date +%s.%N)
  if "${sim[@]}" -f "$list" --top reset_tb > "$out/$name.log" 2>&1; then
    status=0
  else
    status=$?
  fi
  echo "$name: exit $status after $(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }') s," \
    "log in $out/$name.log"
  grep -E '^(ERROR|RESET BENCH|core_rst_axi changed|unknown states)' "$out/$name.log" | head -12 \
    || tail -20 "$out/$name.log"
  return "$status"
}

passed=0
failed=0

if run rtl "$out/rtl.f" && grep -qx 'RESET BENCH PASS' "$out/rtl.log"; then
  passed=$((passed + 1))
  echo "reset copies: pass on the RTL"
else
  failed=$((failed + 1))
  echo "reset copies: FAIL on the RTL"
fi

# the bad run must reach the end of the bench and name both copies
if ! run bad "$out/bad.f" && grep -q '^RESET BENCH FAIL: [1-9]' "$out/bad.log" \
  && grep -q '^ERROR: core_rst_axi changed to .* between rising edges of axi_clk' "$out/bad.log" \
  && grep -q '^ERROR: axi_rst_core changed to .* between rising edges of clk' "$out/bad.log"; then
  passed=$((passed + 1))
  echo "reset copies: the RTL of $bad_commit fails on the copy monitor as expected"
else
  failed=$((failed + 1))
  echo "reset copies: FAIL, the RTL of $bad_commit did not fail on the copy monitor"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
