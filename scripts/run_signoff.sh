#!/usr/bin/env bash
# Whole sign-off of the final layout: the signoff run and the project's own checks
set -uo pipefail

build=build/rast_top
out=build/signoff
threads=${THREADS:-8}
mkdir -p "$out"

verdicts=()
failed=0
check() {
    local name=$1
    shift
    local log=$out/$name.log
    echo "== $name"
    if "$@" > "$log" 2>&1; then
        verdicts+=("pass  $name")
    else
        verdicts+=("FAIL  $name ($log)")
        failed=$((failed + 1))
    fi
    tail -n 3 "$log"
}

# signoff counts as passed only with its own PASS line
signoff_run() {
    signoff run signoff/rast_top.toml -j "$threads" --record --out "$out/rast_top" | tee "$out/signoff_summary.txt"
    grep -q '^SIGNOFF PASS' "$out/signoff_summary.txt"
}

# Parasitics for the skew report come from the signoff run's extraction.
clock_skew() {
    local corner=$1
    local spef
    spef=$(find "$out/rast_top" -name "*${corner}*.spef" | head -n 1)
    if [ -z "$spef" ]; then
        echo "no extracted parasitics for $corner under $out/rast_top"
        return 1
    fi
    CORNER=$corner SPEF=$spef REPORT=$out/clock_skew_$corner.rpt \
        openroad -exit -no_init -threads "$threads" -db "$build/final.odb" scripts/clock_skew.tcl
}

# The ECO reserves on the routed base, with sign-off's parasitics at ss
eco_reserve() {
    local spef
    spef=$(find "$out/rast_top" -name "*ss_100C_1v60*.spef" | head -n 1)
    if [ -z "$spef" ]; then
        echo "no extracted parasitics for ss_100C_1v60 under $out/rast_top"
        return 1
    fi
    SPEF=$spef openroad -exit -no_init -threads "$threads" -db "$build/final.odb" scripts/eco_reserve.tcl
}

check signoff signoff_run
check scan_flush env NETLIST=$build/final.v CHAINS=$build/scan_chains.rpt WORK_DIR=build/scan_flush bash scripts/scan_flush.sh
check reset_x env CELL_DELAY="#1" CHECK_X_ARGS=+chains NETLIST=$build/final.v WORK_DIR=build/check_x_final bash scripts/check_x.sh
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
    check "clock_skew_$corner" clock_skew $corner
done
check floorplan openroad -exit -no_init -db "$build/final.odb" scripts/check_floorplan.tcl
check eco_reserve eco_reserve

echo
printf '%s\n' "${verdicts[@]}" | tee "$out/own_checks.txt"
if [ "$failed" -gt 0 ]; then
    echo "run_signoff: $failed of ${#verdicts[@]} failed"
    exit 1
fi
echo "run_signoff: all ${#verdicts[@]} passed"
