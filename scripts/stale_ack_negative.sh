#!/bin/bash
# usage: scripts/stale_ack_negative.sh
set -uo pipefail

threads=${THREADS:-3}

cd "$(dirname "$0")/.."
work=build/stale_ack_negative

die() {
  echo "stale-ack-negative: $*" >&2
  echo "STALE ACK NEGATIVE FAIL: $*"
  exit 1
}

rm -rf $work
mkdir -p $work
scripts/bench_build.sh $work $threads || die "the bench did not build"

# the link model that discards the ack from before the reset passes
$work/obj/bench +verilator+seed+1 +test=core_reset +period_ns=8.695 > $work/discarded.log 2>&1
grep -q '^BENCH PASS$' $work/discarded.log && ! grep -q '^BENCH FAIL$' $work/discarded.log \
  || { grep -m 5 '^ERROR' $work/discarded.log; die "test=core_reset fails with the stale ack discarded"; }

# passed on, the ack frees the first packet after the reset, and the partner never takes that packet
$work/obj/bench +verilator+seed+1 +test=core_reset +stale_ack_passed +period_ns=8.695 > $work/passed.log 2>&1
grep -q '^BENCH FAIL$' $work/passed.log || die "test=core_reset +stale_ack_passed did not fail"
loss='^ERROR edge [0-9]+ time [0-9]+: tx0: ack 0 frees packet [0-9]+ \(rx1 [^)]*\), which the link partner never accepted, so the packet is lost$'
grep -m 1 '^ERROR' $work/passed.log | grep -Eq "$loss" \
  || { grep -m 5 '^ERROR' $work/passed.log; die "the first error is not the loss of the packet on tx0"; }
grep -m 1 '^ERROR' $work/passed.log
echo "STALE ACK NEGATIVE PASS: the stale ack loses a packet, and the run fails as expected"
