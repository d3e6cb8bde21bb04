#!/usr/bin/env bash
# Gray-bus skew report of the partition at the slow and the fast corner
set -uo pipefail
source "$(dirname "$0")/sta_levels.sh"

usage="usage: $0 [--placement-parasitics] [--spread NS] [--latest NS] [--report FILE] LANE_DIR"
spread=1.5
latest=8.0
report=$scratch/gray_skew.txt
while [ $# -gt 1 ]; do
    case $1 in
        --placement-parasitics) placement=1; shift ;;
        --spread) spread=$2; shift 2 ;;
        --latest) latest=$2; shift 2 ;;
        --report) report=$2; shift 2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
[ $# -eq 1 ] || { echo "$usage" >&2; exit 2; }

netlist=$(level_netlist "$1" ddc_lane) || { echo "FAIL  gray_skew: no netlist in $1"; exit 1; }
{
    echo "Gray-bus skew of ddc_lane"
    echo
    echo "Netlist $netlist. Arrivals at D of each synchroniser's first stage, in ns from the"
    echo "launching clock's edge at the partition's clock port, with the constraints' derates."
    echo "Limits: spread $spread ns (latest late less earliest early arrival), latest $latest ns."
    echo "The four partitions are one layout, so these figures hold for every lane."
} > "$report"
for corner in slow fast; do
    spef=$(level_spef "$1" ddc_lane $corner 2>> "$report") || {
        echo "FAIL  gray_skew: no $corner SPEF in $1" >> "$report"
        failures=$((failures + 1))
        continue
    }
    echo "Parasitics ($corner): $spef" >> "$report"
    log=$scratch/gray_skew_$corner.log
    run_sta "$log" scripts/gray_skew.tcl STA_LEVEL=ddc_lane STA_CORNER=$corner SIGNOFF_MODE=func \
        SPREAD_LIMIT=$spread ARRIVAL_LIMIT=$latest LANE_NETLIST="$netlist" LANE_SPEF="$spef" > /dev/null
    awk '/^sta_load:/ {body = 1} /^sta done/ {body = 0} body || /^FAIL/' "$log" >> "$report"
    grep -q '^sta done' "$log" || echo "FAIL  gray_skew: sta stopped early, log in $log" >> "$report"
done
cat "$report"
if [ "$failures" -gt 0 ]; then
    echo "FAIL  gray_skew: $failures failures, report in $report"
    exit 1
fi
echo "pass  gray_skew: every Gray bus within its spread and arrival limits, report in $report"
