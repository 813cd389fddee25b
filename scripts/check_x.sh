#!/usr/bin/env bash
# Four-state reset check of rast_top in Icarus, failing on an unknown control output or a compile error
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/check_x}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

mkdir -p "$work"

# The bench goes first so that its timescale also covers the RTL and the
# SRAM models, which set none. The package must precede the units.
sources=("$root/tb/rast_x_tb.sv")
if [ -n "${NETLIST:-}" ]; then
  sources+=("$NETLIST")
else
  sources+=("$rtl/rast_pkg.sv")
  for file in "$rtl"/*.sv; do
    [ "$(basename "$file")" = rast_pkg.sv ] || sources+=("$file")
  done
fi
sources+=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")

# Icarus rejects the SRAM models because they name the memory array before
# declaring it, so the check uses build copies with the declaration moved up.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  awk '/^reg \[DATA_WIDTH-1:0\] *mem / { next }
       /^  reg  csb0_reg;/ { print "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];" }
       { print }' "$srams/$macro.v" > "$work/$macro.v"
  if [ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$work/$macro.v")" -ne 1 ]; then
    echo "check_x: FAIL, the SRAM model $macro.v no longer has the expected layout"
    exit 1
  fi
  sources+=("$work/$macro.v")
done

# A netlist with a clock tree races in zero-delay simulation, since a flop behind more
# clock buffers samples after its neighbour has changed. CELL_DELAY="#1" gives every
# flop 1 ns from clock to output, as the scan flush does. CHECK_X_ARGS=+chains leaves
# scan_out out of the check once chains are stitched.
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=${CELL_DELAY:-} -s rast_x_tb -o "$work/rast_x_tb.vvp" \
    "${sources[@]}" > "$work/compile.log" 2>&1; then
  grep -v "warning\|sorry: constant selects" "$work/compile.log" | head -40
  echo "check_x: FAIL, Icarus could not compile the design (log in $work/compile.log)"
  exit 1
fi

timeout 600 vvp -n "$work/rast_x_tb.vvp" ${CHECK_X_ARGS:-} > "$work/sim.log" 2>&1
status=$?
grep -v " Reading \| Writing " "$work/sim.log" | tail -15

if [ $status -ne 0 ] || ! grep -qx "X CHECK PASS" "$work/sim.log" || grep -q "X CHECK FAIL" "$work/sim.log"; then
  echo "check_x: FAIL (vvp status $status, log in $work/sim.log)"
  exit 1
fi
echo "check_x: PASS"
