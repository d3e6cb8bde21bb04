# Netlists and parasitics of each level for the sta checks, sourced by their drivers
# A level's folder is a sign-off run (layout/final.v, parasitics/CORNER*.spef)
# or a flow build folder (DESIGN.v with DESIGN_CORNER.spef, or place.v).

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
scratch=/var/cache/mundilfari-build/scripts/sta
mkdir -p "$scratch"
placement=""
failures=0

fail() {
    echo "FAIL  $*"
    failures=$((failures + 1))
}

# The final netlist of the folder, or else its placed one
level_netlist() {
    local file
    for file in "$1/layout/final.v" "$1/$2.v" "$1/place.v"; do
        if [ -f "$file" ]; then
            echo "$file"
            return 0
        fi
    done
    return 1
}

# Extracted SPEF of the corner. Only with --placement-parasitics does a
# level without one get the placement estimate of the database beside its
# netlist, and every result then says so.
level_spef() {
    local dir=$1 design=$2 corner=$3 file
    for file in "$dir"/parasitics/${corner}*.spef "$dir/${design}_$corner.spef"; do
        if [ -f "$file" ]; then
            echo "$file"
            return 0
        fi
    done
    [ -n "$placement" ] || return 1
    local netlist database estimate
    netlist=$(level_netlist "$dir" "$design") || return 1
    database=$(dirname "$netlist")/$(basename "$netlist" | sed "s/^$design.v$/final.v/; s/\.v$/.odb/")
    estimate=$scratch/$(realpath "$database" | tr / _).spef
    [ -f "$database" ] || return 1
    if [ ! -s "$estimate" ] || [ "$estimate" -ot "$database" ]; then
        cat > "$scratch/estimate_$design.$$.tcl" <<EOF
source flow/setup.tcl
read_db $database
source \$platform/setRC.tcl
estimate_parasitics -placement -spef_file $estimate.$$
EOF
        env DESIGN="$design" OUT="$dir" LANE_VIEWS="${LANE_VIEWS:-build/ddc_lane/views}" CORNERS=slow \
            openroad -exit -no_splash -no_init "$scratch/estimate_$design.$$.tcl" > "$scratch/estimate_$design.$$.log" 2>&1
        mv "$estimate.$$" "$estimate" 2> /dev/null || return 1
    fi
    echo "$estimate"
    echo "note: $design $corner uses placement estimates, not extracted parasitics" >&2
}

# Runs one sta session and passes on its result lines. A session that does
# not reach its last line counts as a failure.
run_sta() {
    local log=$1 script=$2
    shift 2
    env "$@" sta -no_splash -exit "$script" > "$log" 2>&1
    grep -E '^(pass|FAIL|note|sta_load|  )' "$log"
    if ! grep -q '^sta done' "$log"; then
        fail "$(basename "$script"): sta stopped early, log in $log"
        tail -5 "$log"
    fi
    failures=$((failures + $(grep -c '^FAIL' "$log")))
}
