#!/bin/bash
# usage: scripts/scan_shift.sh port|top ...
set -euo pipefail

port_database=${PORT_DATABASE:-build/swf_port/4_stitch.odb}
top_database=${TOP_DATABASE:-build/swf_top/4_stitch.odb}
port_chains=$(dirname $port_database)/reports/scan_chains.rpt
top_chains=$(dirname $top_database)/reports/scan_chains.rpt
work=${SCAN_SHIFT_DIR:-build/scan_shift}
threads=${THREADS:-3}
kit_ref=$PDK_ROOT/ihp-sg13g2/libs.ref
export TMPDIR=${TMPDIR:-/tmp}

if [ $# -eq 0 ]; then
  echo "usage: $0 port|top ..." >&2
  exit 2
fi
for tool in openroad yosys verilator python3; do
  command -v $tool > /dev/null || { echo "scan shift: $tool not found" >&2; exit 1; }
done
mkdir -p $work

# Cell models from the Liberty, SRAMs as ports only. Scan shift never
# reads an SRAM, so their outputs may stay undriven.
yosys -q -l $work/cells.log -p "
  read_liberty -ignore_miss_func $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  write_verilog -noattr $work/cells.v
  design -reset
  read_liberty -lib $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -lib $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
  write_verilog -noattr -blackboxes $work/srams.v"

netlist() {
  local database=$1 netlist=$2
  [ -f $database ] || { echo "scan shift: $database not found" >&2; exit 1; }
  DATABASE=$database NETLIST=$netlist openroad -no_init -exit scripts/scan_shift_netlist.tcl \
    > $netlist.log 2>&1 || { tail -20 $netlist.log; exit 1; }
}

status=0
for level in "$@"; do
  start=$SECONDS
  case $level in
    port)
      netlist $port_database $work/swf_port.v
      python3 scripts/scan_shift_bench.py --module swf_port --netlist $work/swf_port.v \
        --chains $port_chains --cells $work/cells.v --output $work/port_tb.sv
      sources="$work/swf_port.v"
      ;;
    top)
      netlist $port_database $work/swf_port.v
      netlist $top_database $work/swf_top.v
      python3 scripts/scan_shift_bench.py --module swf_top --netlist $work/swf_top.v \
        --chains $top_chains --partition-module swf_port \
        --partition-netlist $work/swf_port.v --partition-chains $port_chains \
        --cells $work/cells.v --output $work/top_tb.sv
      sources="$work/swf_top.v $work/swf_port.v"
      ;;
    *)
      echo "scan shift: unknown level $level" >&2
      exit 2
      ;;
  esac

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
    -Mdir $work/obj_$level -j $threads -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
    $work/cells.v $work/srams.v scripts/scan_shift_clock_gates.v $sources $work/${level}_tb.sv \
    > $work/${level}_build.log 2>&1 || { tail -20 $work/${level}_build.log; exit 1; }

  timeout 600 $work/obj_$level/Vscan_shift_tb > $work/$level.log 2>&1 || true
  cat $work/$level.log
  if grep -q '^SCAN SHIFT PASS' $work/$level.log; then
    echo "scan shift $level: pass in $((SECONDS - start)) s"
  else
    echo "scan shift $level: FAIL in $((SECONDS - start)) s"
    status=1
  fi
done
exit $status
