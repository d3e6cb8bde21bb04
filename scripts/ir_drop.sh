#!/usr/bin/env bash
# Static IR drop of partition and top added per rail
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export TMPDIR=/tmp FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} PDK_ROOT=${PDK_ROOT:-/opt/pdk}
scratch=/var/cache/mundilfari-build/scripts/ir
mkdir -p "$scratch"

usage="usage: $0 [--lane-budget PCT] [--top-budget PCT] [--limit PCT] TOP_DB LANE_DB"
lane_budget=1.0
top_budget=2.0
limit=3.0
while [ $# -gt 2 ]; do
    case $1 in
        --lane-budget) lane_budget=$2; shift 2 ;;
        --top-budget) top_budget=$2; shift 2 ;;
        --limit) limit=$2; shift 2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
[ $# -eq 2 ] || { echo "$usage" >&2; exit 2; }
top_db=$1
lane_db=$2

# A final database is read with the flow's typical SPEF beside it.
typical_spef() {
    local spef=$(dirname "$1")/${2}_typ.spef
    if [ "$(basename "$1")" = final.odb ] && [ -f "$spef" ]; then
        echo "$spef"
    fi
}

# Partition first, since the top takes its power
env DESIGN=ddc_lane OUT="$(dirname "$lane_db")" CHECK_DB="$lane_db" SDC=sdc/ddc_lane.sdc \
    SPEF="$(typical_spef "$lane_db" ddc_lane)" \
    openroad -exit -no_splash -no_init scripts/ir_drop.tcl > "$scratch/ddc_lane.log" 2>&1
lane_power=$(awk '/^power ddc_lane/ {print $3}' "$scratch/ddc_lane.log")
env DESIGN=ddc_top OUT="$(dirname "$top_db")" LANE_VIEWS="${LANE_VIEWS:-$(dirname "$lane_db")/views}" \
    CHECK_DB="$top_db" SDC=sdc/ddc_top.sdc LANE_POWER="${lane_power:-0}" SPEF="$(typical_spef "$top_db" ddc_top)" \
    openroad -exit -no_splash -no_init scripts/ir_drop.tcl > "$scratch/ddc_top.log" 2>&1

# Budgets and the sum per rail
failures=0
for level in ddc_lane ddc_top; do
    grep -E "^(note|power|drop|FAIL)" "$scratch/$level.log"
    if ! grep -q '^ir done' "$scratch/$level.log"; then
        echo "FAIL  ir_drop: $level stopped early, log in $scratch/$level.log"
        tail -5 "$scratch/$level.log"
        failures=$((failures + 1))
    fi
done
for net in VDD VSS; do
    lane=$(awk -v net=$net '$1 == "drop" && $2 == "ddc_lane" && $3 == net {print $6}' "$scratch/ddc_lane.log")
    top=$(awk -v net=$net '$1 == "drop" && $2 == "ddc_top" && $3 == net {print $6}' "$scratch/ddc_top.log")
    if [ -z "$lane" ] || [ -z "$top" ]; then
        echo "FAIL  ir_drop $net: no figure (partition '${lane}', top '${top}')"
        failures=$((failures + 1))
        continue
    fi
    result=$(awk -v lane=$lane -v top=$top -v lb=$lane_budget -v tb=$top_budget -v limit=$limit -v net=$net 'BEGIN {
        printf "%s  ir_drop %s partition %.3f%% (budget %.1f%%)\n", lane <= lb ? "pass" : "FAIL", net, lane, lb
        printf "%s  ir_drop %s top %.3f%% (budget %.1f%%)\n", top <= tb ? "pass" : "FAIL", net, top, tb
        printf "%s  ir_drop %s sum %.3f%% (limit %.1f%%)\n", lane + top <= limit ? "pass" : "FAIL", net, lane + top, limit }')
    echo "$result"
    failures=$((failures + $(grep -c '^FAIL' <<< "$result")))
done
if [ "$failures" -gt 0 ]; then
    echo "FAIL  ir_drop: $failures failures"
    exit 1
fi
echo "pass  ir_drop: every rail within its budgets and the sum"
