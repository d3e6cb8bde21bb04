#!/bin/bash
# Sequential equivalence of one RTL module against its text at an earlier
# commit, with Yosys: equiv_make, equiv_simple and equiv_induct on both
# versions, flattened, asynchronous resets taken as synchronous.
#
#     scripts/rtl_equiv.sh REV MODULE [PARAM=VALUE ...]
#
# REV is the commit whose rtl/top/MODULE.sv is the reference; the other
# RTL files come from the working tree. The script ends with EQUIV PASS
# only when every matched signal is proven; an unproven signal, a tool
# error or a time-out ends it with EQUIV FAIL.
set -u
rev=$1
module=$2
shift 2
params=""
for p in "$@"; do
    params="$params -G $p"
done
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d /tmp/rtl_equiv.XXXXXX)
export TMPDIR=/tmp

if ! git -C "$root" show "$rev:rtl/top/$module.sv" | sed "s/^module $module\b/module ${module}_old/" > "$work/old.sv"; then
    echo "EQUIV FAIL: rtl/top/$module.sv not found at $rev"
    exit 1
fi
if ! grep -q "^module ${module}_old\b" "$work/old.sv"; then
    echo "EQUIV FAIL: no module $module in rtl/top/$module.sv at $rev"
    exit 1
fi
others=$(ls "$root"/rtl/common/*.sv "$root"/rtl/top/*.sv | grep -v "/rtl/top/$module.sv$" | grep -v "/rtl/top/ddc_top.sv$" | tr "\n" " ")

cat > "$work/equiv.ys" <<YS
read_slang -D SYNTHESIS --top ${module}_old --top $module $params $others $root/rtl/top/$module.sv $work/old.sv
proc
memory -nomap
memory_map
async2sync
dffunmap
equiv_make ${module}_old $module equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 2
equiv_status -assert
YS

if timeout 3600 yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1 \
        && grep -q "Equivalence successfully proven" "$work/equiv.log"; then
    grep "are proven and" "$work/equiv.log"
    echo "EQUIV PASS: $module against $rev (log $work/equiv.log)"
else
    grep -E "ERROR|unproven|Trying to prove" "$work/equiv.log" | tail -5
    echo "EQUIV FAIL: $module against $rev (log $work/equiv.log)"
    exit 1
fi
