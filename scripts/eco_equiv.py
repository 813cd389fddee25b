#!/usr/bin/env python3
"""Prove one RTL module of a tree equal to the same module at a git revision.

    python3 scripts/eco_equiv.py MODULE [--base REV] [--tree DIR] [--work DIR]

Both versions are elaborated from design.json's file list, flattened, and matched by
register and port names in Yosys (equiv_make, equiv_simple, equiv_induct), with
asynchronous resets taken as synchronous on both sides. Kit cells
take their function from the slow-corner Liberty, and the clock gate is read as an AND. Exit status 0 means proven, anything else not proven.
"""

import argparse
import json
import os
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"


def export_tree(revision, target):
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", revision, "rtl", "design.json"],
                             check=True, capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", str(target)], input=archive, check=True)


def elaborate(tree, module, name):
    design = json.loads((tree / "design.json").read_text())
    files = " ".join(str(tree / path) for path in design["files"])
    return f"""
read_slang --top {module} {files}
hierarchy -top {module}
proc
flatten
async2sync
opt_clean
rename {module} {name}
design -stash {name}
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("module")
    parser.add_argument("--base", default="main", help="git revision of the old module")
    parser.add_argument("--tree", default=str(ROOT), help="tree of the new module (default: this checkout)")
    parser.add_argument("--work", help="folder for the Yosys script and log (default: a temporary one)")
    parser.add_argument("--seq", type=int, default=4, help="cycles of the induction")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk or not (pathlib.Path(pdk) / LIBERTY).is_file():
        sys.exit("eco_equiv: FAIL no Liberty under PDK_ROOT")
    work = pathlib.Path(args.work or tempfile.mkdtemp(prefix="eco_equiv_"))
    work.mkdir(parents=True, exist_ok=True)
    base = work / "base"
    base.mkdir(exist_ok=True)
    export_tree(args.base, base)

    # Kit cells
    # Liberty gives the combinational cells and flops their function. The clock gate's
    # latch has none that SAT can use, so it is read as an AND of the clock and the
    # enable. Flops on a gated clock then load every cycle, and the gated clock nets,
    # which carry the enables, are compared with the rest.
    gate_model = work / "clock_gate_model.v"
    gate_model.write_text("".join(
        f"module sky130_fd_sc_hd__sdlclkp_{drive} (input CLK, input GATE, input SCE, output GCLK);\n"
        f"  assign GCLK = CLK & (GATE | SCE);\nendmodule\n" for drive in (1, 2, 4)))
    cells = f"read_liberty -lib {pdk}/{LIBERTY}\n"
    cells += f"read_liberty -overwrite -ignore_miss_func {pdk}/{LIBERTY}\n"
    cells += f"read_verilog -overwrite {gate_model}\n"

    script = (
        "design -reset\n"
        + cells + elaborate(base, args.module, "gold")
        + cells + elaborate(pathlib.Path(args.tree).resolve(), args.module, "gate")
        + f"""
design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple -seq {args.seq}
equiv_induct -seq {args.seq}
tee -o {work}/status.txt equiv_status
equiv_status -assert
"""
    )
    (work / "equiv.ys").write_text(script)
    environment = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    result = subprocess.run(["yosys", "-q", "-l", str(work / "equiv.log"), "-s", str(work / "equiv.ys")],
                            capture_output=True, text=True, env=environment)
    status = (work / "status.txt").read_text() if (work / "status.txt").exists() else ""
    for line in status.splitlines():
        if "equiv" in line.lower() or "proven" in line.lower():
            print(f"eco_equiv: {line.strip()}")
    if result.returncode != 0:
        print(result.stderr.strip()[-2000:])
        sys.exit(f"eco_equiv: FAIL {args.module} is not proven equal to {args.base} (log {work}/equiv.log)")
    print(f"eco_equiv: PASS {args.module} equals {args.base}")


if __name__ == "__main__":
    main()
