#!/usr/bin/env bash
# Timing models of both levels against flat timing of their routed netlists
set -uo pipefail
source "$(dirname "$0")/sta_levels.sh"

usage="usage: $0 --report FILE TOP_DIR LANE_DIR TOP_MODEL_DIR LANE_MODEL_DIR"
report=""
while [ $# -gt 4 ]; do
    case $1 in
        --report) report=$2; shift 2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
[ $# -eq 4 ] && [ -n "$report" ] || { echo "$usage" >&2; exit 2; }
top_dir=$1
lane_dir=$2
top_models=$3
lane_models=$4
scratch=$(dirname "$report")/view_compare
mkdir -p "$scratch"

fail_in_report() {
    fail "$@" >> "$report"
}

top_netlist=$(level_netlist "$top_dir" ddc_top) || { echo "FAIL  view_compare: no netlist in $top_dir"; exit 1; }
lane_netlist=$(level_netlist "$lane_dir" ddc_lane) || { echo "FAIL  view_compare: no netlist in $lane_dir"; exit 1; }
{
    echo "Timing models against flat timing"
    echo
    echo "Port arcs of each level's Liberty model against the same arcs timed flat on its routed"
    echo "netlist and SPEF, with the constraints the model was written with. Setup and hold are"
    echo "the input's requirement at the port, late and early the output's arrival from the clock"
    echo "edge at the port, in ns. A positive difference is a pessimistic model for setup, hold"
    echo "and late arrival. Each level's table is in $scratch."
    echo "Partition netlist: $lane_netlist. Top netlist: $top_netlist."
    echo
} > "$report"
for level in ddc_lane ddc_top; do
    for corner in slow typ fast; do
        lane_spef=$(level_spef "$lane_dir" ddc_lane $corner) || { fail_in_report "view_compare: no $corner SPEF in $lane_dir"; continue; }
        top_spef=$(level_spef "$top_dir" ddc_top $corner) || { fail_in_report "view_compare: no $corner SPEF in $top_dir"; continue; }
        if [ $level = ddc_lane ]; then
            model=$lane_models/ddc_lane_$corner.lib
            netlist=$lane_netlist
        else
            model=$top_models/ddc_top_$corner.lib
            netlist=$top_netlist
        fi
        [ -s "$model" ] || { fail_in_report "view_compare: no model $model"; continue; }
        arcs=$scratch/${level}_$corner.arcs
        rm -f "$arcs"
        for side in flat model; do
            run_sta "$scratch/${level}_${corner}_$side.log" scripts/view_compare.tcl \
                STA_LEVEL=$level STA_CORNER=$corner SIGNOFF_MODE=flow VIEW_SIDE=$side SCRATCH="$scratch" \
                TOP_NETLIST="$top_netlist" LANE_NETLIST="$lane_netlist" TOP_SPEF="$top_spef" LANE_SPEF="$lane_spef" \
                NETLIST="$netlist" MODEL_LIB="$model" ARC_FILE="$arcs" REPORT="$scratch/${level}_$corner.txt" > /dev/null
        done
        grep -h -E '^(FAIL|view_compare: .* largest)' "$scratch/${level}_${corner}_model.log" "$scratch/${level}_${corner}_flat.log" \
            | sed 's/^view_compare: /      /' >> "$report"
        grep -q 'largest difference' "$scratch/${level}_${corner}_model.log" \
            || fail_in_report "view_compare: $level $corner not compared, logs in $scratch"
    done
done
cat "$report"
if [ "$failures" -gt 0 ]; then
    echo "FAIL  view_compare: $failures failures, report in $report"
    exit 1
fi
echo "pass  view_compare: every arc of both models compared, report in $report"
