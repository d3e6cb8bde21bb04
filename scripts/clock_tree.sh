#!/usr/bin/env bash
# Clock insertion and skew: core_clk across the hierarchy, lane_clk in the partition
set -uo pipefail
source "$(dirname "$0")/sta_levels.sh"

usage="usage: $0 [--placement-parasitics] [--core LATENCY SKEW] [--lane LATENCY SKEW] TOP_DIR LANE_DIR"
core_limits=(5.1 0.8)
lane_limits=(2.7 0.5)
while [ $# -gt 2 ]; do
    case $1 in
        --placement-parasitics) placement=1; shift ;;
        --core) core_limits=("$2" "$3"); shift 3 ;;
        --lane) lane_limits=("$2" "$3"); shift 3 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
[ $# -eq 2 ] || { echo "$usage" >&2; exit 2; }

top_netlist=$(level_netlist "$1" ddc_top) || { echo "FAIL  clock_tree: no netlist in $1"; exit 1; }
lane_netlist=$(level_netlist "$2" ddc_lane) || { echo "FAIL  clock_tree: no netlist in $2"; exit 1; }
for corner in slow fast; do
    top_spef=$(level_spef "$1" ddc_top $corner) || { fail "clock_tree: no $corner SPEF for ddc_top in $1"; continue; }
    lane_spef=$(level_spef "$2" ddc_lane $corner) || { fail "clock_tree: no $corner SPEF for ddc_lane in $2"; continue; }
    run_sta "$scratch/clock_tree_core_$corner.log" scripts/clock_tree.tcl \
        STA_LEVEL=ddc_top STA_CORNER=$corner SIGNOFF_MODE=func CLOCK_NAME=core_clk \
        INSERTION_LIMIT=${core_limits[0]} SKEW_LIMIT=${core_limits[1]} \
        TOP_NETLIST="$top_netlist" LANE_NETLIST="$lane_netlist" TOP_SPEF="$top_spef" LANE_SPEF="$lane_spef"
    # The four partitions are one layout, so one partition's lane clock stands for all.
    run_sta "$scratch/clock_tree_lane_$corner.log" scripts/clock_tree.tcl \
        STA_LEVEL=ddc_lane STA_CORNER=$corner SIGNOFF_MODE=func CLOCK_NAME=lane_clk \
        INSERTION_LIMIT=${lane_limits[0]} SKEW_LIMIT=${lane_limits[1]} \
        LANE_NETLIST="$lane_netlist" LANE_SPEF="$lane_spef"
done
if [ "$failures" -gt 0 ]; then
    echo "FAIL  clock_tree: $failures failures"
    exit 1
fi
echo "pass  clock_tree: insertion and skew within the limits at both corners"
