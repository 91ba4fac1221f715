#!/usr/bin/env bash
# Hand-off views for the receiver integrator: scripts/handoff.sh RESULTS OUT [STAGE]
set -euo pipefail

if [[ $# -lt 2 || $# -gt 3 ]]; then
    echo "usage: $0 RESULTS OUT [STAGE]" >&2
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

# Views
views=(gusset_llr_slow.lib gusset_llr_fast.lib gusset_llr.lef gusset_llr.v
    gusset_llr_func.sdc gusset_llr_shift.sdc gusset_llr_mbist.sdc)
((routed)) && views+=(gusset_llr.spef gusset_llr.gds)
mkdir -p "$out/logs"
out=$(cd "$out" && pwd)
for view in "${views[@]}" manifest.txt; do
    rm -f "$out/$view"
done
rm -f "$out"/logs/*.log

session() {
    local corner=$1 mode=$2
    local log=$out/logs/${corner}_$mode.log
    echo "handoff: $corner corner, mode $mode"
    GUSSET_ROOT=$root FLOW_HOME=$flow_home GUSSET_ODB=$odb GUSSET_SPEF=$spef GUSSET_LIBS=${libs[$corner]} \
        GUSSET_CORNER=$corner GUSSET_MODE=$mode GUSSET_OUT=$out \
        openroad -threads "$threads" -no_init -no_splash -exit -log "$log" "$root/flow/handoff.tcl" > /dev/null ||
        fail "openroad failed, see $log"
    # The final database must carry its tree, or the budgets would count from ideal clocks
    if ((routed)) && grep -q "FLW-0950" "$log"; then
        fail "no clock tree in $odb"
    fi
}
session slow func
session fast func
session slow shift
session slow mbist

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
