#!/usr/bin/env bash
# Scan flush of a rast_top netlist in Icarus, failing unless every chain shifts at its reported length
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK_DIR:-$root/build/scan_flush}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=$root/tb/scan_flush_tb.sv

fail() {
  echo "scan_flush: FAIL, $*"
  exit 1
}

# Inputs
netlist=${NETLIST:-}
report=${CHAINS:-}
[ -n "$netlist" ] || fail "NETLIST is not set"
[ -n "$report" ] || fail "CHAINS is not set"
for file in "$netlist" "$report" "$bench" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$work"

# Chain lengths
lengths=$(awk '
  /^[ \t]*chain [0-9]+: [0-9]+ flops/ {
    chain = $2; sub(":", "", chain)
    if (chain in seen) { print "duplicate chain " chain > "/dev/stderr"; exit 1 }
    seen[chain] = 1
    printf "+length%d=%d\n", chain, $3
  }' "$report") || fail "the chain report $report cannot be read"
for chain in 0 1 2 3 4 5 6 7; do
  grep -qx "+length$chain=[1-9][0-9]*" <<< "$lengths" || fail "chain $chain is missing from $report"
done
[ "$(wc -l <<< "$lengths")" -eq 8 ] || fail "$report lists chains other than 0 to 7"

# Every scan flop must be on a chain, or the report does not belong to this netlist.
chained=$(awk -F= '{ sum += $2 } END { print sum }' <<< "$lengths")
flops=$(grep -cE '^\s*sky130_fd_sc_hd__sdf[a-z]+_[0-9]+\s' "$netlist" || true)
[ "$flops" -eq "$chained" ] || fail "the netlist has $flops scan flops and the chain report $chained"
echo "scan_flush: $flops scan flops in 8 chains"

# A netlist written with supply pins needs the kit's power-aware models.
defines=(-DFUNCTIONAL "-DUNIT_DELAY=#1")
if grep -qE '^\s*inout\s+VPWR\s*;' "$netlist"; then
  defines+=(-DUSE_POWER_PINS)
fi

# Flops get one unit of clock-to-output delay while the clock tree and gates
# stay at zero delay. This keeps every capture ahead of the launch it races in
# a zero-delay netlist with buffered and gated clocks.
if ! timeout 600 iverilog -g2012 "${defines[@]}" -s scan_flush_tb -o "$work/scan_flush_tb.vvp" \
    "$bench" "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$work/compile.log" 2>&1; then
  grep -v "warning" "$work/compile.log" | head -40 || true
  fail "Icarus could not compile the netlist (log in $work/compile.log)"
fi

mapfile -t plusargs <<< "$lengths"
limit=${SIM_TIMEOUT:-900}
status=0
timeout "$limit" vvp -n "$work/scan_flush_tb.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
grep -v "\$finish called" "$work/sim.log" | tail -40 || true

if [ $status -eq 124 ]; then
  fail "the simulation timed out after $limit s (log in $work/sim.log)"
fi
if [ $status -ne 0 ] || ! grep -qx "SCAN FLUSH PASS" "$work/sim.log" || grep -q "SCAN FLUSH FAIL" "$work/sim.log"; then
  fail "vvp status $status, log in $work/sim.log"
fi
echo "scan_flush: PASS"
