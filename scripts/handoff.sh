#!/usr/bin/env bash
# Hand-off views for the receiver integrator: scripts/handoff.sh [--readback] RESULTS OUT [STAGE]
set -euo pipefail

readback=0
if [[ ${1:-} == --readback ]]; then
    readback=1
    shift
fi
if [[ $# -lt 2 || $# -gt 3 ]]; then
    echo "usage: $0 [--readback] RESULTS OUT [STAGE]" >&2
    exit 2
fi
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
results=$(cd "$1" && pwd)
out=$2
stage=${3:-6_final}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${NUM_CORES:-4}

fail() {
    echo "handoff: $*" >&2
    exit 1
}

# Inputs. A routed stage must bring its GDS and SPEF. An earlier stage gives a preview of the
# other views, with placement parasitics and, before the tree, ideal clocks.
odb=$results/$stage.odb
gds=$results/$stage.gds
spef=$results/$stage.spef
routed=0
[[ $stage == 6_final ]] && routed=1
[[ -s $odb ]] || fail "missing $odb"
if ((routed)); then
    [[ -s $gds ]] || fail "missing $gds"
    [[ -s $spef ]] || fail "missing $spef"
else
    spef=
fi
for mode in func shift mbist; do
    [[ -s $root/constraints/$mode.sdc ]] || fail "missing constraints/$mode.sdc"
done

# Liberty of each corner as the flow reads it. The build folder is four levels above the results
# (results/asap7/gusset_llr/base), and its macros folder holds the SRAM views.
build=$(cd "$results/../../../.." && pwd)
flow_settings=$(make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$build" GUSSET_BUILD="$build" print-SLOW_LIB_FILES print-FAST_LIB_FILES)
declare -A libs
for corner in slow fast; do
    variable=${corner^^}_LIB_FILES
    libs[$corner]=$(sed -n "s/^$variable: //p" <<< "$flow_settings")
    [[ -n ${libs[$corner]} ]] || fail "the flow gives no $variable"
    for lib in ${libs[$corner]}; do
        [[ -s $lib ]] || fail "missing Liberty $lib"
    done
done

# Read-back at a top level: each corner timed flat from the netlist and SPEF, then from the
# abstract and the model, against the same port constraints
if ((readback)); then
    bound=${READBACK_BOUND_PS:?give READBACK_BOUND_PS}
    out=$(cd "$out" && pwd)
    for view in gusset_llr.lef gusset_llr.v gusset_llr.spef gusset_llr_func.sdc gusset_llr_slow.lib gusset_llr_slow_early.lib \
        gusset_llr_fast.lib gusset_llr_fast_early.lib; do
        [[ -s $out/$view ]] || fail "no $view in $out: run make handoff first"
    done
    lefs=$(sed -n 's/^\(TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\): //p' <<< "$(make --no-print-directory -C "$flow_home" \
        DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$build" GUSSET_BUILD="$build" \
        print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS)")
    work=$out/readback
    mkdir -p "$work"
    rm -f "$work"/*.tsv "$work"/*.log "$work"/report.txt
    for corner in slow fast; do
        echo "handoff: read-back at the $corner corner"
        GUSSET_READBACK_VIEW=flat GUSSET_CORNER=$corner GUSSET_VIEWS=$out GUSSET_OUT=$work GUSSET_LIBS=${libs[$corner]} \
            sta -threads "$threads" -no_splash -exit "$root/flow/readback.tcl" > "$work/flat_$corner.log" 2>&1 ||
            fail "flat timing failed, see $work/flat_$corner.log"
        GUSSET_READBACK_VIEW=model GUSSET_CORNER=$corner GUSSET_VIEWS=$out GUSSET_OUT=$work GUSSET_LIBS=${libs[$corner]} \
            GUSSET_LEFS="$lefs" GUSSET_READBACK_BOUND=$bound \
            openroad -threads "$threads" -no_init -no_splash -exit -log "$work/model_$corner.log" \
            "$root/flow/readback.tcl" > /dev/null || fail "model timing failed, see $work/model_$corner.log"
    done

    {
        echo "gusset_llr read-back: model against flat slack per port group, bound $bound ps"
        echo
        {
            head -1 "$work/compare_slow.tsv"
            tail -n +2 -q "$work/compare_slow.tsv" "$work/compare_fast.tsv"
        } | column -t -s $'\t'
    } > "$work/report.txt"
    cat "$work/report.txt"
    rows=$(tail -n +2 -q "$work/compare_slow.tsv" "$work/compare_fast.tsv" | grep -c -E $'\t(PASS|FAIL)$' || true)
    [[ $rows -eq 20 ]] || fail "expected 20 rows (5 port groups, setup and hold, 2 corners), found $rows"
    if grep -q $'\tFAIL$' "$work/compare_slow.tsv" "$work/compare_fast.tsv"; then
        fail "a difference exceeds $bound ps (see $work/report.txt)"
    fi
    echo "handoff: read-back within $bound ps"
    exit 0
fi

# Views
views=(gusset_llr_slow.lib gusset_llr_slow_early.lib gusset_llr_fast.lib gusset_llr_fast_early.lib gusset_llr.lef gusset_llr.v
    gusset_llr_func.sdc gusset_llr_shift.sdc gusset_llr_mbist.sdc)
((routed)) && views+=(gusset_llr.spef gusset_llr.gds)
mkdir -p "$out/logs"
out=$(cd "$out" && pwd)
for view in "${views[@]}" manifest.txt; do
    rm -f "$out/$view"
done
rm -f "$out"/logs/*.log "$out"/work/*

session() {
    local corner=$1 mode=$2
    local log=$out/logs/${corner}_$mode.log
    echo "handoff: $corner corner, $mode"
    GUSSET_ROOT=$root FLOW_HOME=$flow_home GUSSET_ODB=$odb GUSSET_SPEF=$spef GUSSET_LIBS=${libs[$corner]} \
        GUSSET_CORNER=$corner GUSSET_MODE=$mode GUSSET_OUT=$out GUSSET_MODEL_SDC=$out/work/model_func.sdc GUSSET_WORK=$out/work \
        openroad -threads "$threads" -no_init -no_splash -exit -log "$log" "$root/flow/handoff.tcl" > /dev/null ||
        fail "openroad failed, see $log"
    # The final database must carry its tree, or the budgets would count from ideal clocks
    if ((routed)) && grep -q "FLW-0950" "$log"; then
        fail "no clock tree in $odb"
    fi
}

# Constraints of each mode, with the abstract, netlist and SPEF
session slow func
session slow shift
session slow mbist

# The models read the func SDC without the driving cells of its clock ports
mkdir -p "$out/work"
clock_ports=$(sed -n 's/^create_clock .*\[get_ports {\(.*\)}\]$/\1/p' "$out/gusset_llr_func.sdc")
[[ -n $clock_ports ]] || fail "no clocks in gusset_llr_func.sdc"
clock_drivers="^set_driving_cell .*\[get_ports {($(tr '\n' '|' <<< "$clock_ports" | sed 's/|$//'))}\]$"
grep -v -E "$clock_drivers" "$out/gusset_llr_func.sdc" > "$out/work/model_func.sdc"
removed=$(grep -c -E "$clock_drivers" "$out/gusset_llr_func.sdc" || true)
[[ $removed -eq $(wc -l <<< "$clock_ports") ]] ||
    fail "expected one driving cell for each clock port in gusset_llr_func.sdc, found $removed"
session slow model
session fast model

((routed)) && cp "$gds" "$out/gusset_llr.gds"

for view in "${views[@]}"; do
    [[ -s $out/$view ]] || fail "no $view written"
done

# Manifest
{
    echo "gusset_llr hand-off views from $odb"
    ((routed)) || echo "Stage $stage is not routed: no GDS or SPEF, and the timing views use placement parasitics"
    echo
    (cd "$out" && sha256sum "${views[@]}" logs/*.log)
} > "$out/manifest.txt"
echo "handoff: ${#views[@]} views in $out"
