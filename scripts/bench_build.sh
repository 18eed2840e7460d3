#!/bin/bash
# usage: scripts/bench_build.sh DIR [THREADS]
set -uo pipefail

work=$1
threads=${2:-3}

cd "$(dirname "$0")/.."
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

die() {
  echo "bench build: $*" >&2
  exit 1
}

for tool in verilator python3; do
  command -v $tool > /dev/null || die "$tool not found"
done
for file in $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v scripts/scan_shift_clock_gates.v design.json; do
  [ -f $file ] || die "$file not found"
done

rm -rf $work/obj
mkdir -p $work

# the bench as the sign-off bench check builds it, with the kit's SRAM models and the clock gate model
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  || die "no file list in design.json"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --top-module swf_tb -o bench --Mdir $work/obj -j $threads \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v scripts/scan_shift_clock_gates.v $sources \
  > $work/build.log 2>&1 || { tail -20 $work/build.log >&2; die "the bench did not build, see $work/build.log"; }
[ -x $work/obj/bench ] || die "no bench in $work/obj"
