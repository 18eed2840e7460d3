#!/bin/bash
# usage: scripts/xcheck.sh [--negative]
set -uo pipefail

mode=positive
case "${1:-}" in
  "") ;;
  --negative) mode=negative ;;
  *) echo "usage: $0 [--negative]" >&2; exit 2 ;;
esac

cd "$(dirname "$0")/.."
work=build/xcheck/$mode
kit_ref=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit_ref/sg13g2_sram/verilog
cells=$kit_ref/sg13g2_stdcell/verilog
export TMPDIR=${TMPDIR:-/tmp}

die() {
  echo "xcheck: $*" >&2
  echo "XCHECK FAIL ($mode): $*"
  exit 1
}

for tool in yosys iverilog vvp python3 patch; do
  command -v $tool > /dev/null || die "$tool not found"
done
version=$(iverilog -V 2>&1)
[[ $version == *"Icarus Verilog version 13."* ]] || die "iverilog is not version 13"
for file in $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
    tests/xcheck/swf_xcheck_tb.sv tests/cases/xcheck_no_reset.patch; do
  [ -f $file ] || die "$file not found"
done

rm -rf $work
mkdir -p $work
start=$SECONDS

# rtl, or a copy with the test bug
files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || die "no file list in design.json"
[ "$(echo "$files" | head -1)" = rtl/swf_pkg.sv ] || die "design.json does not list rtl/swf_pkg.sv first"
root=.
if [ $mode = negative ]; then
  root=$work/copy
  mkdir -p $root
  cp -r rtl $root/
  patch -p1 -s -d $root < tests/cases/xcheck_no_reset.patch || die "test bug does not apply"
fi
sources=$(echo "$files" | sed "s|^|$root/|")

# Icarus 13 rejects variable indices into multi-dimensional packed arrays,
# so the RTL is elaborated by the synthesis front end and simulated as a
# word-level netlist. Its muxes pass X where an if statement of the RTL
# would take the else branch, so the check is the stricter one there.
yosys -q -l $work/elaborate.log -p "
  read_liberty -lib $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib
  read_slang $(echo $sources) --top swf_top --best-effort-hierarchy
  hierarchy -check -top swf_top
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $work/swf_top.v" > /dev/null || die "elaboration failed, see $work/elaborate.log"

# The kit's cell file as a whole stops Icarus on specify paths of other
# cells, so only the clock gate is taken from it.
sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' $cells/sg13g2_stdcell.v > $work/sg13g2_slgcp_1.v
grep -q '^endmodule' $work/sg13g2_slgcp_1.v || die "sg13g2_slgcp_1 not found in $cells/sg13g2_stdcell.v"

iverilog -g2012 -DFUNCTIONAL -s swf_xcheck_tb -o $work/xcheck.vvp \
  tests/xcheck/swf_xcheck_tb.sv $work/swf_top.v \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $work/sg13g2_slgcp_1.v $cells/sg13g2_udp.v > $work/compile.log 2>&1 \
  || { tail -20 $work/compile.log; die "compile failed, see $work/compile.log"; }

timeout 300 vvp -n $work/xcheck.vvp > $work/sim.log 2>&1
status=$?
grep "^XCHECK" $work/sim.log
elapsed=$((SECONDS - start))

if [ $mode = positive ]; then
  [ $status -eq 0 ] && grep -q "^XCHECK PASS" $work/sim.log && ! grep -q "^XCHECK FAIL" $work/sim.log \
    && ! grep -q "^ERROR" $work/sim.log \
    || die "simulation exit $status, see $work/sim.log"
  echo "xcheck: pass in $elapsed s"
else
  # only an unknown output counts as the expected failure
  [ $status -ne 0 ] && grep -q "^XCHECK FAIL: unknown " $work/sim.log \
    || die "the test bug was not caught (exit $status), see $work/sim.log"
  echo "xcheck --negative: the test bug was caught as expected, in $elapsed s"
fi
