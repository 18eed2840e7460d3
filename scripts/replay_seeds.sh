#!/bin/bash
# usage: scripts/replay_seeds.sh [FIRST LAST]
set -uo pipefail

first=${1:-1}
last=${2:-20}
threads=${THREADS:-3}

cd "$(dirname "$0")/.."
work=build/replay_seeds

die() {
  echo "replay-seeds: $*" >&2
  echo "REPLAY SEEDS FAIL: $*"
  exit 1
}

command -v xargs > /dev/null || die "xargs not found"
[ "$first" -ge 1 ] && [ "$last" -ge "$first" ] || die "no seeds in $first to $last"

rm -rf $work
mkdir -p $work/runs
scripts/bench_build.sh $work $threads || die "the bench did not build"

# one replay run a seed
seq $first $last | xargs -P $threads -I{} sh -c \
  "$work/obj/bench +verilator+seed+1 +test=replay +seed={} +period_ns=8.695 > $work/runs/seed_{}.log 2>&1"

echo "test=replay, seeds $first to $last; priorities 1 to 3 behind a partner that retries priority 0"
echo "seed  waiting  left  cycles  bound  retries  bench"
failed=0
for seed in $(seq $first $last); do
  log=$work/runs/seed_$seed.log
  drain=$(awk '/^replay: [0-9]+ packets of priority 1 to 3 waiting/ {print $2, $13, $16, $19}' $log)
  retries=$(awk '/^replay: [0-9]+ retries of priority 0/ {print $2}' $log)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' $log | tail -1)
  set -- ${drain:-none none none none}
  printf "%-4s  %-7s  %-4s  %-6s  %-5s  %-7s  %s\n" $seed $1 $2 $3 $4 "${retries:-none}" "${verdict:-no verdict}"
  if [ -z "$drain" ] || [ "$2" != 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    failed=1
    grep -m 3 '^ERROR' $log | sed 's/^/      /'
  fi
done

[ $failed -eq 0 ] || die "a seed failed its run or held priorities 1 to 3 past the bound"
echo "REPLAY SEEDS PASS"
