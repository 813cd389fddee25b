#!/usr/bin/env python3
# Read-back of the hand-off views in VIEWS_DIR (make views-check), run by $PYTHON_EXE
import os
import re
import subprocess
import sys

import klayout.db as db

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]


def fail(message):
    print(f"views_check: FAIL {message}")
    sys.exit(1)


views = os.environ.get("VIEWS_DIR") or fail("VIEWS_DIR is not set")
threads = os.environ.get("THREADS", "3")
check = os.path.join(views, "check")
os.makedirs(check, exist_ok=True)

# Every view present
expected = ["rast_top.gds", "rast_top.lef", "rast_top.v", "rast_top_pg.v"]
expected += [f"rast_top_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
expected += [f"rast_top_{mode}.sdc" for mode in MODES]
for name in expected:
    path = os.path.join(views, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    print(f"{name:32s} {os.path.getsize(path):>12,d} bytes")

# One-instance netlist
# The ports are those of the view netlist's module header.
with open(os.path.join(views, "rast_top.v")) as netlist:
    header = []
    for line in netlist:
        if line.lstrip().startswith("wire"):
            break
        header.append(line)
declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", "".join(header), re.M)
if not declarations:
    fail("no ports in the header of rast_top.v")
wrapper = ["module rast_chip (" + ", ".join(name for _, _, name in declarations) + ");"]
wrapper += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
wrapper.append("  rast_top u_block (" + ", ".join(f".{name}({name})" for _, _, name in declarations) + ");")
wrapper.append("endmodule")
with open(os.path.join(check, "rast_chip.v"), "w") as out:
    out.write("\n".join(wrapper) + "\n")
print(f"one-instance netlist: {len(declarations)} ports")


def run(name, command, environment):
    log = os.path.join(check, f"{name}.log")
    with open(log, "w") as out:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=out, stderr=subprocess.STDOUT)
    with open(log) as text:
        lines = text.read().splitlines()
    errors = [line for line in lines if re.match(r"\[?ERROR|Error", line)]
    if result.returncode or errors or not any(line.startswith(("LEF linked", "Liberty ")) for line in lines):
        print("\n".join(lines[-15:]))
        fail(f"{name} did not load, see {log}")
    return lines


# LEF in OpenROAD
script = "scripts/views_check.tcl"
lines = run("lef", ["openroad", "-exit", "-no_init", "-threads", threads, script], {"VIEWS_CHECK": "lef"})
print("\n".join(line for line in lines if line.startswith("LEF")))
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(os.path.join(views, "rast_top.lef")).read(), re.M)
if not size:
    fail("rast_top.lef has no SIZE")
lef_width, lef_height = float(size.group(1)), float(size.group(2))

# Liberty in OpenSTA, one corner a session
for corner in CORNERS:
    lines = run(f"liberty_{corner}", ["sta", "-no_init", "-no_splash", "-exit", script],
                {"VIEWS_CHECK": "liberty", "VIEWS_CORNER": corner})
    for line in lines:
        if line.startswith((f"Path {corner}", "Liberty ")):
            print(f"  {line}")

# GDS in KLayout
layout = db.Layout()
layout.read(os.path.join(views, "rast_top.gds"))
tops = [cell.name for cell in layout.top_cells()]
if tops != ["rast_top"]:
    fail(f"GDS top cells are {tops}, not rast_top alone")
box = layout.top_cell().dbbox()
layers = len(list(layout.layer_indexes()))
print(f"GDS top cell rast_top, {layout.cells()} cells, {layers} layers, "
      f"box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
grid = 0.005
if abs(box.left) > grid or abs(box.bottom) > grid or abs(box.width() - lef_width) > grid or abs(box.height() - lef_height) > grid:
    fail(f"GDS box {box.width():.3f} x {box.height():.3f} um against the LEF's SIZE {lef_width} BY {lef_height}")
print(f"GDS box equals the LEF's SIZE {lef_width} BY {lef_height}")

# SPEF and SDC
nets = {}
for corner in CORNERS:
    with open(os.path.join(views, f"rast_top_{corner}.spef")) as spef:
        nets[corner] = sum(1 for line in spef if line.startswith("*D_NET"))
if len(set(nets.values())) != 1 or not nets[CORNERS[0]]:
    fail(f"SPEF nets by corner differ or are none: {nets}")
print(f"SPEF: {nets[CORNERS[0]]} nets at every corner")
for mode, value in zip(MODES, ["0", "1"]):
    text = open(os.path.join(views, f"rast_top_{mode}.sdc")).read()
    if "create_clock -name clk" not in text or f"set_case_analysis {value} [get_ports {{scan_en}}]" not in text:
        fail(f"rast_top_{mode}.sdc lacks the clock or its mode's case analysis")
print("SDC: clk and the case analysis of each mode present")
print("views_check: PASS")
