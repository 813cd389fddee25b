#!/usr/bin/env bash
# Hand-off views of one routed rast_top database (make views)
set -euo pipefail

fail() {
  echo "views: FAIL, $*"
  exit 1
}

# Inputs
database=${VIEWS_DB:?VIEWS_DB is not set}
netlist=${VIEWS_NETLIST:?VIEWS_NETLIST is not set}
layout=${VIEWS_GDS:?VIEWS_GDS is not set}
views=${VIEWS_DIR:?VIEWS_DIR is not set}
threads=${THREADS:-3}
for file in "$database" "$netlist" "$layout" build/kit/*.lib build/kit/*.lef; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$views/log"
rm -f "$views"/rast_top*

corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
modes="func shift"
export VIEWS_DB=$database VIEWS_DIR=$views

step() {
  local log=$views/log/$1.log
  local script=$2
  echo "== $1"
  shift 2
  env "$@" openroad -exit -no_init -threads "$threads" "$script" > "$log" 2>&1 ||
    { tail -n 20 "$log"; fail "$log"; }
  grep -h "^\[ERROR" "$log" && fail "$log has errors"
  return 0
}

# Layout, abstract and netlists
cp "$layout" "$views/rast_top.gds"
step abstract flow/views.tcl VIEWS_STEP=abstract

# The netlist without supplies must be the one that the flow wrote from this database.
cmp -s "$views/rast_top.v" "$netlist" || fail "$views/rast_top.v differs from $netlist"

# Parasitics by the flow's extraction, constraints by mode, then timing models by corner
for corner in $corners; do
  case $corner in
    ss_*) rules=slow ;;
    tt_*) rules=typical ;;
    ff_*) rules=fast ;;
  esac
  step "extract_$corner" flow/extract.tcl EXTRACT_DB="$database" EXTRACT_CORNER=$rules \
    EXTRACT_SPEF="$views/rast_top_$corner.spef"
done
for mode in $modes; do
  step "sdc_$mode" flow/views.tcl VIEWS_STEP=sdc VIEWS_MODE="$mode"
done
for corner in $corners; do
  step "model_$corner" flow/views.tcl VIEWS_STEP=model VIEWS_CORNER="$corner"
done

ls -l "$views"/rast_top*
