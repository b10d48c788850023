#!/usr/bin/env bash
# ============================================================================
# four_state.sh: four-state simulation of the top after reset
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath -m "${FOUR_STATE_RTL:-$root/rtl}")
work=$(realpath -m "${FOUR_STATE_WORK:-$root/build/four_state}")
seconds=${FOUR_STATE_SECONDS:-600}

fail() {
  echo "FAIL  $1"
  echo "four_state: 0 passed, 1 failed"
  exit 1
}

for tool in jq yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$work" || fail "cannot make $work"

# Sources
# FOUR_STATE_RTL stands in for rtl/, so that a copy can be checked
files=$(jq -r '.files[]' "$root/design.json" | sed "s|^rtl/|$rtl/|") || fail "design.json has no file list"
for file in $files; do
  [[ -f $file ]] || fail "$file does not exist"
done

# Generic netlist
# Icarus cannot elaborate the RTL (array selects with variable indices), so
# Yosys writes it flat in generic cells. Enables, synchronous resets and
# parallel cases become explicit multiplexers, because Verilog's if and
# casez would let an unknown select through as a known value. Arrays become
# flops, since Icarus takes 25 minutes over the memories' bit-wise write
# loops. The macros stay as instances of their models.
cat > "$work/netlist.ys" << EOF
read_verilog -sv -lib $root/models/fakeram7_64x256.sv $root/models/fakeregfile_128x64.sv $root/models/ICGx1_ASAP7_75t_R.v
read_slang --no-implicit-memories --top rsc_top $(echo $files)
hierarchy -check -top rsc_top
proc
flatten
pmuxtree
bwmuxmap
dffunmap
opt_clean
stat
write_verilog -noattr $work/rsc_top_generic.v
EOF
start=$SECONDS
TMPDIR=/tmp yosys -q -l "$work/yosys.log" -s "$work/netlist.ys" > /dev/null \
  || fail "yosys did not write the netlist, see $work/yosys.log"
echo "netlist: $work/rsc_top_generic.v, $((SECONDS - start)) s"

# Simulation
start=$SECONDS
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  "$root/models/fakeram7_64x256.sv" "$root/models/fakeregfile_128x64.sv" "$root/models/ICGx1_ASAP7_75t_R.v" \
  "$work/rsc_top_generic.v" "$root/tb/four_state_tb.sv" > "$work/iverilog.log" 2>&1 \
  || { cat "$work/iverilog.log"; fail "iverilog could not compile the bench"; }
echo "compile: $((SECONDS - start)) s"

start=$SECONDS
timeout "$seconds" vvp -n "$work/four_state.vvp" > "$work/four_state.log" 2>&1
status=$?
grep -v -e '^ERROR' -e '^ *Time: .*Scope: ' "$work/four_state.log"
echo "simulation: $((SECONDS - start)) s"
[[ $status -eq 124 ]] && fail "simulation stopped after $seconds s"
[[ $status -ne 0 ]] && fail "vvp exited with status $status"

# Verdict
# The RTL's assertions stay in the netlist, and one that fails prints an
# ERROR line
assertions=$(grep -c '^ERROR' "$work/four_state.log")
if [[ $assertions -gt 0 ]]; then
  grep -m 4 -A1 '^ERROR' "$work/four_state.log"
  echo "FAIL  $assertions assertion failures, see $work/four_state.log"
fi
summary=$(grep '^four_state: [0-9]* passed, [0-9]* failed' "$work/four_state.log") \
  || fail "the simulation did not reach its end"
[[ $summary == *" 0 failed"* && $assertions -eq 0 ]] || exit 1
exit 0
