#!/bin/bash
# usage: scripts/flat_timing.sh, with its inputs in FLAT_* (see the Makefile)
set -uo pipefail
cd "$(dirname "$0")/.."

dir=${FLAT_DIR:-build/flat_timing}
threads=${THREADS:-2}
parasitics=${FLAT_PARASITICS:-extracted}
port_database=${FLAT_PORT_DB:-build/swf_port/6_final.odb}
top_database=${FLAT_TOP_DB:-build/swf_top/6_final.odb}
export FLAT_DIR=$dir
export FLAT_SDC=${FLAT_SDC:-constraints/swf_top.func.sdc}
export FLAT_MACROS=${FLAT_MACROS:-RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
export FLAT_PORT_NETLIST=$dir/swf_port.v
export FLAT_TOP_NETLIST=$dir/swf_top.v
export TMPDIR=${TMPDIR:-/tmp}

die() {
  echo "flat timing: $*" >&2
  echo "FLAT FAIL: $*"
  exit 1
}

for tool in openroad sta awk python3; do
  command -v $tool > /dev/null || die "$tool not found"
done
rm -rf $dir
mkdir -p $dir

# inputs
case $parasitics in
  extracted)
    export FLAT_PORT_SPEF=${FLAT_PORT_SPEF:-build/swf_port/6_final.spef}
    export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-build/swf_top/6_final.spef}
    ;;
  placement)
    export FLAT_PORT_SPEF=$dir/swf_port.spef
    export FLAT_TOP_SPEF=$dir/swf_top.spef
    ;;
  *) die "FLAT_PARASITICS must be extracted or placement, not $parasitics" ;;
esac
# The sessions check a SPEF whose name holds the corner (%).
for file in $port_database $top_database $FLAT_SDC $FLAT_PORT_SPEF $FLAT_TOP_SPEF; do
  [[ $parasitics = placement && $file = *.spef ]] && continue
  [[ $file = *%* ]] && continue
  [ -s $file ] || die "$file is missing or empty"
done

# netlists from the databases, and SPEF estimated from placement for a trial
views() {
  local level=$1 database=$2
  FLAT_DATABASE=$database FLAT_NETLIST=$dir/$level.v FLAT_SPEF=$dir/$level.spef \
    FLAT_PARASITICS=$parasitics timeout 1800 openroad -threads $threads -no_init -exit scripts/flat_views.tcl \
    > $dir/$level.views.log 2>&1 || { tail -20 $dir/$level.views.log; die "no netlist from $database"; }
  [ -s $dir/$level.v ] || die "no netlist from $database"
}
views swf_port $port_database
views swf_top $top_database

# Nets that cross a partition's edge: one SPEF a corner that joins the top's
# piece of each to the piece of every partition instance it reaches, and
# copies of the levels' SPEFs without those pieces (scripts/stitch_spef.py
# says why). The sessions read the copies and the joined nets.
for corner in slow fast; do
  case $corner in
    slow) kit=slow_1p08V_125C ;;
    fast) kit=fast_1p32V_m40C ;;
  esac
  port_spef=${FLAT_PORT_SPEF//%/$kit}
  top_spef=${FLAT_TOP_SPEF//%/$kit}
  for file in $port_spef $top_spef; do
    [ -s $file ] || die "$file is missing or empty"
  done
  python3 scripts/stitch_spef.py $top_spef $port_spef swf_port $dir/boundary_$corner.spef \
    $dir/top_$corner.spef $dir/port_$corner.spef \
    > $dir/stitch_$corner.log 2>&1 || { cat $dir/stitch_$corner.log; die "the boundary nets of $corner could not be joined"; }
done
export FLAT_BOUNDARY_SPEF=$dir/boundary_%.spef
export FLAT_STITCHED_PORT_SPEF=$dir/port_%.spef
export FLAT_STITCHED_TOP_SPEF=$dir/top_%.spef

# One sta session a corner. A session that is cut off at 30 minutes never
# prints its closing line, so it fails below.
for corner in slow fast; do
  FLAT_CORNER=$corner timeout 1800 sta -no_init -no_splash -threads $threads -exit scripts/flat_timing.tcl \
    > $dir/$corner.log 2>&1
  echo "$corner: sta exit $?" >> $dir/sessions.log
done

# Every line of a session's log is a figure or the closing line. Anything
# else is a warning or an error that changes what was timed.
report=$dir/report.txt
{
  echo "flat timing of swf_top with its partitions, $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo "partition $port_database, top $top_database"
  if [ $parasitics = extracted ]; then
    echo "parasitics extracted: $FLAT_PORT_SPEF, $FLAT_TOP_SPEF (% is the kit corner)"
  else
    echo "parasitics estimated from placement, so the figures are no sign-off"
  fi
  echo "constraints $FLAT_SDC"
  echo
} > $report

awk -v report=$report -v mode=$parasitics '
  function judge(corner, name, value, rule, limit, shown) {
    pass = 0
    if (value ~ /^-?[0-9.]+$/) {
      if (rule == "max") pass = value + 0 <= limit
      if (rule == "min") pass = value + 0 >= limit
      if (rule == "equal") pass = value + 0 == limit
    }
    shown = (rule == "max" ? "at most " : rule == "min" ? "at least " : "") limit
    printf "%-4s %-5s %-24s %10s  (%s)\n", pass ? "pass" : "FAIL", corner, name, value, shown >> report
    if (!pass) failures++
  }
  FNR == 1 {
    corner = FILENAME
    sub(/.*\//, "", corner)
    sub(/\.log$/, "", corner)
    corners[corner] = 1
  }
  $1 == "figure" && NF >= 3 {
    figure[corner, $2] = $3
    where[corner, $2] = $4
    next
  }
  $1 == "flat" && $2 == "done" && $3 == corner {
    done[corner] = 1
    next
  }
  # clk and pclk cross only through set_max_delay, which needs no common period
  /^Warning [0-9]+: No common period was found between clocks (clk and pclk|pclk and clk)\.$/ {
    next
  }
  {
    unparsed++
    printf "FAIL %-5s unparsed: %s\n", corner, $0 >> report
  }
  END {
    for (corner in corners) {
      if (!done[corner]) {
        printf "FAIL %-5s the session did not finish\n", corner >> report
        failures++
      }
    }
    split("slow fast", order, " ")
    for (position = 1; position <= 2; position++) {
      corner = order[position]
      judge(corner, "partitions", figure[corner, "partitions"], "equal", 4)
      judge(corner, "unannotated drivers", figure[corner, "unannotated"], "equal", 0)
      judge(corner, "clock sinks", figure[corner, "sinks"], "min", 1)
      judge(corner, "insertion delay (ns)", figure[corner, "insertion"], "max", 5.1)
      judge(corner, "skew (ns)", figure[corner, "skew"], "max", 0.7)
      judge(corner, "setup WNS (ns)", figure[corner, "setup"], "min", 0)
      judge(corner, "hold WNS (ns)", figure[corner, "hold"], "min", 0)
      judge(corner, "hold on xbi_ (ns)", figure[corner, "hold_xbi"], "min", 0)
      judge(corner, "hold on cfg_ (ns)", figure[corner, "hold_cfg"], "min", 0)
    }
    print "" >> report
    close(report)
    for (corner_name in figure) {
      split(corner_name, key, SUBSEP)
      if (key[2] ~ /^(insertion_|skew_|hold_buffers|boundary|partial)/ || where[corner_name] != "")
        printf "note %-5s %-24s %10s  %s\n", key[1], key[2], figure[corner_name], where[corner_name] | "sort -k2,2r -k3,3 >> " report
    }
    close("sort -k2,2r -k3,3 >> " report)
    failures += unparsed
    verdict = failures ? "FLAT FAIL" : mode == "placement" ? "FLAT PASS on placement estimates, no sign-off" : "FLAT PASS"
    printf "%s (%d failed, %d unparsed lines)\n", verdict, failures, unparsed >> report
    exit failures ? 1 : 0
  }
' $dir/slow.log $dir/fast.log
status=$?
cat $report
exit $status
