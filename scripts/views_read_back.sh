#!/bin/bash
# ------------------------------------------------------------------
# views_read_back.sh: the hand-off views read back as a user would
# ------------------------------------------------------------------

# usage: scripts/views_read_back.sh FINAL.odb VIEWS_DIR OUT_DIR [CORNERS]
#
# The LEF abstract is read into a fresh database and compared with the
# layout's outline and pins (scripts/views_read_back.tcl, steps pins and
# lef). At each corner, the netlist view is timed with the cells' Liberty
# and the SPEF view, and the block's late and early Liberty views in a
# one-instance top; no port's setup or hold slack on the model may pass
# the flat one by more than the limits that the Tcl script names, either
# way (steps flat and model). Each step is a session of its own, as each
# timing view was written.

set -uo pipefail

database=${1:?final database}
views=${2:?views folder}
out=${3:?output folder}
corners=${4:-slow typ fast}
# The physical steps need OpenROAD's database; the timing steps read
# netlists, which OpenSTA does without a technology.
openroad_run=(openroad -exit -no_init scripts/views_read_back.tcl)
sta_run=(sta -no_splash -exit scripts/views_read_back.tcl)

mkdir -p "$out"
failed=0

step() {
    local name=$1 log=$2
    shift 2
    local run=("${openroad_run[@]}")
    if [ "$name" = flat ] || [ "$name" = model ]; then run=("${sta_run[@]}"); fi
    local status=0
    env VIEWS_STEP="$name" VIEWS_DIR="$views" READ_BACK_DIR="$out" "$@" "${run[@]}" > "$out/$log" 2>&1 || status=1
    grep -E "^(PASS|FAIL|views_read_back)" "$out/$log"
    if [ $status -ne 0 ]; then
        grep -q "^FAIL" "$out/$log" || echo "FAIL views_read_back: step $name stopped without a verdict (see $out/$log)"
        failed=1
        return 1
    fi
    grep -q "^PASS\|written" "$out/$log" || { echo "FAIL views_read_back: step $name gave no verdict (see $out/$log)"; failed=1; return 1; }
}

step pins pins.log READ_BACK_ODB="$database" && step lef lef.log
for corner in $corners; do
    step flat "flat_$corner.log" VIEW_CORNER="$corner" && step model "model_$corner.log" VIEW_CORNER="$corner"
done
exit $failed
