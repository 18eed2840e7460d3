#!/bin/bash
# usage: scripts/workload_seeds.sh [FIRST LAST WINDOW]
set -uo pipefail

first=${1:-1}
last=${2:-20}
window=${3:-400000}
threads=${THREADS:-3}
limit=5.0

cd "$(dirname "$0")/.."
work=build/workload_seeds
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

die() {
  echo "workload-seeds: $*" >&2
  echo "WORKLOAD SEEDS FAIL: $*"
  exit 1
}

for tool in verilator python3 xargs; do
  command -v $tool > /dev/null || die "$tool not found"
done
for file in $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v scripts/scan_shift_clock_gates.v design.json; do
  [ -f $file ] || die "$file not found"
done
[ "$first" -ge 1 ] && [ "$last" -ge "$first" ] && [ $((last - first + 1)) -ge 20 ] \
  || die "at least 20 seeds are needed, $first to $last given"

rm -rf $work
mkdir -p $work/runs

# the bench as the sign-off bench check builds it, with the kit's SRAM models and the clock gate model
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  || die "no file list in design.json"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --top-module swf_tb -o bench --Mdir $work/obj -j $threads \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v scripts/scan_shift_clock_gates.v $sources \
  > $work/build.log 2>&1 || { tail -20 $work/build.log; die "the bench did not build"; }

# one workload run a seed
seq $first $last | xargs -P $threads -I{} sh -c \
  "$work/obj/bench +verilator+seed+1 +test=workload +seed={} +window=$window +period_ns=8.695 > $work/runs/seed_{}.log 2>&1"

echo "test=workload, window of $window cycles, seeds $first to $last"
echo "seed  min_port_gbps  tx0    tx1    tx2    tx3    bench"
failed=0
for seed in $(seq $first $last); do
  log=$work/runs/seed_$seed.log
  figure=$(awk '/^FIGURE min_port_gbps/ {print $3}' $log)
  ports=$(awk '/^tx[0-3]: .* Gb\/s$/ {printf "%s  ", $(NF-1)}' $log)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' $log | tail -1)
  printf "%-4s  %-13s  %s%s\n" $seed "${figure:-none}" "$ports" "${verdict:-no verdict}"
  if [ -z "$figure" ] || [ "$verdict" != "BENCH PASS" ]; then
    failed=1
  fi
  echo "$seed ${figure:-0}" >> $work/figures
done

awk -v limit=$limit '
  { n++; sum += $2; if (n == 1 || $2 < low) { low = $2; low_seed = $1 } if ($2 > high) high = $2; if ($2 < limit) under++ }
  END { printf "min %.3f (seed %d), mean %.3f, max %.3f Gb/s over %d seeds, %d under %.1f\n",
        low, low_seed, sum / n, high, n, under, limit }' $work/figures

[ $failed -eq 0 ] || die "a seed failed its run or fell under $limit Gb/s"
echo "WORKLOAD SEEDS PASS"
