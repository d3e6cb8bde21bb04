#!/usr/bin/env bash
# Four-state reset check of ddc_top in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

mode=design
case "${1:-}" in
  "") ;;
  --broken) mode=broken ;;
  *) echo "usage: $0 [--broken]" >&2; exit 2 ;;
esac

out=/var/cache/mundilfari-build/xcheck/$mode
mkdir -p "$out"
export TMPDIR=/tmp

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
srams="RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist"
rtl=$(ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv)

# Broken copy
# The reset of reg_ack is deleted, so the acknowledge is unknown until the
# first request completes and the check must fail.
if [ "$mode" = broken ]; then
  sed '/if (!front_rst_n) begin/,/end else begin/{/reg_ack <= 1.b0;/d}' rtl/top/reg_front.sv > "$out/reg_front.sv"
  if cmp -s rtl/top/reg_front.sv "$out/reg_front.sv"; then
    echo "xcheck: the edit of reg_front.sv changed nothing" >&2
    exit 2
  fi
  diff rtl/top/reg_front.sv "$out/reg_front.sv" || true
  rtl=$(echo "$rtl" | sed "s|^rtl/top/reg_front.sv$|$out/reg_front.sv|")
fi

# Elaboration
# Icarus does not elaborate the RTL as written (variable indexes into arrays
# of packed arrays, enum assignments without a cast), so yosys elaborates it
# into plain Verilog with processes and memories kept as they are. Kit cells
# and macros stay black boxes and get their simulation models below. The opt
# pass cuts the Icarus compile from about 90 s to about 20 s.
{
  echo "read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  blackboxes="--blackboxed-module sg13g2_slgcp_1"
  for sram in $srams; do
    echo "read_liberty -lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib"
    blackboxes="$blackboxes --blackboxed-module $sram"
  done
  echo "read_slang --top ddc_top --ignore-assertions $blackboxes" $rtl
  echo "hierarchy -check -top ddc_top"
  echo "proc"
  echo "bwmuxmap"
  echo "opt -purge"
  echo "write_verilog -noattr $out/ddc_top.body.v"
} > "$out/elaborate.ys"
yosys -q -l "$out/elaborate.log" "$out/elaborate.ys"
{ echo '`timescale 1ns/1ps'; cat "$out/ddc_top.body.v"; } > "$out/ddc_top.v"

# Compile
models=$kit/sg13g2_sram/verilog
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  tests/xcheck/xcheck_tb.sv "$out/ddc_top.v" \
  $(for sram in $srams; do echo "$models/$sram.v"; done) \
  "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tb/cells/sg13g2_slgcp_1.sv > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }

# Run
status=0
vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1 || status=$?
grep '^XCHECK\|FATAL\|fatal' "$out/sim.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/sim.log"; then
  echo "xcheck ($mode): FAIL, log in $out/sim.log" >&2
  exit 1
fi
echo "xcheck ($mode): PASS"
