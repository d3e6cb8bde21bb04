#!/usr/bin/env bash
# Gray-bus skew report at the slow and the fast corner, of the partition alone or flat in the top
set -uo pipefail
source "$(dirname "$0")/sta_levels.sh"

usage="usage: $0 [--placement-parasitics] [--spread NS] [--latest NS] [--report FILE] [--logs DIR] [--top TOP_DIR] LANE_DIR"
spread=1.5
latest=8.0
report=$scratch/gray_skew.txt
logs=$scratch
top=""
while [ $# -gt 1 ]; do
    case $1 in
        --placement-parasitics) placement=1; shift ;;
        --spread) spread=$2; shift 2 ;;
        --latest) latest=$2; shift 2 ;;
        --report) report=$2; shift 2 ;;
        --logs) logs=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
[ $# -eq 1 ] || { echo "$usage" >&2; exit 2; }
mkdir -p "$logs" "$(dirname "$report")"

netlist=$(level_netlist "$1" ddc_lane) || { echo "FAIL  gray_skew: no netlist in $1"; exit 1; }
if [ -n "$top" ]; then
    level=ddc_top
    top_netlist=$(level_netlist "$top" ddc_top) || { echo "FAIL  gray_skew: no netlist in $top"; exit 1; }
    {
        echo "Gray-bus skew of ddc_top and its four partitions, timed flat"
        echo
        echo "Netlists $top_netlist and $netlist. Arrivals at D of each synchroniser's first stage,"
        echo "in ns from the launching clock's edge at ddc_top's clock port, so with the launch clock's"
        echo "latency through the top and the partition, with the constraints' derates."
    } > "$report"
else
    level=ddc_lane
    {
        echo "Gray-bus skew of ddc_lane"
        echo
        echo "Netlist $netlist. Arrivals at D of each synchroniser's first stage, in ns from the"
        echo "launching clock's edge at the partition's clock port, with the constraints' derates."
    } > "$report"
fi
echo "Limits: spread $spread ns (latest late less earliest early arrival), latest $latest ns." >> "$report"
[ $level = ddc_lane ] && echo "The four partitions are one layout, so these figures hold for every lane." >> "$report"

# Sessions
# Every line between the session's load and its end must be one the report
# knows. Anything else, fewer buses than expected or an early stop fails,
# and the verdict counts every FAIL line of the report.
known='^(|sta_load: .*|note: .*|expect: [0-9]+ buses|\S+ .+ \(\S+\), (slow|fast) corner|  bit +launch +clock +early +late|  [0-9]+ +\S+ +\S+ +-?[0-9.]+ +-?[0-9.]+|(pass|FAIL)  .*)$'
verdicts=""
for corner in slow fast; do
    spef=$(level_spef "$1" ddc_lane $corner 2>> "$report") || {
        echo "FAIL  gray_skew: no $corner SPEF in $1" >> "$report"
        continue
    }
    sta_files=(LANE_NETLIST="$netlist" LANE_SPEF="$spef")
    echo "Parasitics ($corner): $spef" >> "$report"
    if [ $level = ddc_top ]; then
        top_spef=$(level_spef "$top" ddc_top $corner 2>> "$report") || {
            echo "FAIL  gray_skew: no $corner SPEF in $top" >> "$report"
            continue
        }
        sta_files+=(TOP_NETLIST="$top_netlist" TOP_SPEF="$top_spef")
        echo "Parasitics ($corner): $top_spef" >> "$report"
    fi
    log=$logs/gray_skew_${level}_$corner.log
    run_sta "$log" scripts/gray_skew.tcl STA_LEVEL=$level STA_CORNER=$corner SIGNOFF_MODE=func \
        SPREAD_LIMIT=$spread ARRIVAL_LIMIT=$latest "${sta_files[@]}" > /dev/null
    body=$(awk '/^sta_load:/ {body = 1} /^sta done/ {body = 0} body || /^FAIL/' "$log")
    echo "$body" >> "$report"
    grep -q '^sta done' "$log" || echo "FAIL  gray_skew: sta stopped early, log in $log" >> "$report"
    echo "$body" | grep -v -E "$known" | sed "s/^/FAIL  gray_skew: unparsed line: /" >> "$report"
    expected=$(echo "$body" | sed -n 's/^expect: \([0-9]*\) buses$/\1/p')
    found=$(echo "$body" | grep -c -E '^(pass|FAIL)  bus \S+ \S+ \S+ bits ')
    if [ -z "$expected" ] || [ "$expected" -eq 0 ] || [ "$found" -ne "$expected" ]; then
        echo "FAIL  gray_skew: $corner corner has $found bus verdicts of ${expected:-no} expected" >> "$report"
    fi
    verdicts+=$(echo "$body" | grep -E '^(pass|FAIL)  bus \S+ \S+ \S+ bits ')$'\n'
done

# Summary
{
    echo
    echo "Summary"
    echo
    printf "%-9s %-20s %-6s %5s %8s %8s %7s  %s\n" partition bus corner bits spread latest "at bit" verdict
    echo -n "$verdicts" | awk '$1 ~ /^(pass|FAIL)$/ {
        printf "%-9s %-20s %-6s %5s %8s %8s %7s  %s\n", $3, $4, $5, $7 "/" $9, $11, $13, $15, $1
    }'
} >> "$report"
cat "$report"
failures=$(grep -c '^FAIL' "$report")
if [ "$failures" -gt 0 ]; then
    echo "FAIL  gray_skew: $failures failures, report in $report"
    exit 1
fi
echo "pass  gray_skew: every Gray bus within its spread and arrival limits, report in $report"
