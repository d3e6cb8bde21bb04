#!/usr/bin/env bash
# Flat timing of ddc_top and its partitions in every mode and corner
set -uo pipefail
source "$(dirname "$0")/sta_levels.sh"

usage="usage: $0 [--placement-parasitics] [--slack-limit NS] TOP_DIR LANE_DIR"
limit=0.0
while [ $# -gt 2 ]; do
    case $1 in
        --placement-parasitics) placement=1; shift ;;
        --slack-limit) limit=$2; shift 2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
[ $# -eq 2 ] || { echo "$usage" >&2; exit 2; }

top_netlist=$(level_netlist "$1" ddc_top) || { echo "FAIL  flat_timing: no netlist in $1"; exit 1; }
lane_netlist=$(level_netlist "$2" ddc_lane) || { echo "FAIL  flat_timing: no netlist in $2"; exit 1; }
echo "flat_timing: $top_netlist with $lane_netlist, slack limit $limit ns"
for corner in slow fast; do
    top_spef=$(level_spef "$1" ddc_top $corner) || { fail "flat_timing: no $corner SPEF for ddc_top in $1"; continue; }
    lane_spef=$(level_spef "$2" ddc_lane $corner) || { fail "flat_timing: no $corner SPEF for ddc_lane in $2"; continue; }
    for mode in func shift; do
        run_sta "$scratch/flat_timing_${mode}_$corner.log" scripts/flat_timing.tcl \
            STA_LEVEL=ddc_top STA_CORNER=$corner SIGNOFF_MODE=$mode SLACK_LIMIT=$limit \
            TOP_NETLIST="$top_netlist" LANE_NETLIST="$lane_netlist" TOP_SPEF="$top_spef" LANE_SPEF="$lane_spef"
    done
done
if [ "$failures" -gt 0 ]; then
    echo "FAIL  flat_timing: $failures failures"
    exit 1
fi
echo "pass  flat_timing: no negative slack in any mode or corner"
