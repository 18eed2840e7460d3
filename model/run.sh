#!/bin/bash
# Usage: model/run.sh [variants]
# Checks the egress models with rumur. With "variants", runs the known-bad
# settings instead, each of which must fail with its own message.
set -uo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$model_dir/../build/model}
threads=${MODEL_THREADS:-3}
limit=${MODEL_TIMEOUT:-600}
failed=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (apt-get install -y rumur)"
    exit 1
  fi
done
mkdir -p "$work"

# check NAME FILE DEADLOCK EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the messages, separated by |, one of which the run
# must stop with; the threads explore in no fixed order, so the first error
# found can differ from run to run
check() {
  local name=$1 file=$2 deadlock=$3 expect=$4
  shift 4
  local source=$work/$name.m
  cp "$model_dir/$file" "$source"
  for setting in "$@"; do
    local key=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $key: " "$source"; then
      echo "FAIL $name: no constant $key in $file"
      failed=1
      return
    fi
    sed -i "s/^  $key: [A-Za-z0-9]*;/  $key: $value;/" "$source"
  done

  if ! rumur --threads "$threads" --deadlock-detection "$deadlock" --pack-state off \
       --output "$work/$name.c" "$source" > "$work/$name.gen.log" 2>&1; then
    echo "FAIL $name: rumur could not translate the model"
    failed=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
    echo "FAIL $name: the verifier does not compile"
    failed=1
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local explored
  explored=$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired" "$work/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failed=1
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
      echo "pass $name: $explored (${seconds} s)"
    else
      local reason
      reason=$(grep -m1 -E 'Assertion failed|violated|deadlock|undefined|overflow' "$work/$name.log")
      [ -n "$reason" ] || reason=$(grep -m1 -E 'failed|error' "$work/$name.log")
      echo "FAIL $name: $(echo "$reason" | sed 's/^[[:space:]]*//')"
      echo "     trace in $work/$name.log"
      failed=1
    fi
  else
    local message
    message=$(grep -m1 -oE "$expect" "$work/$name.log")
    if [ "$status" -ne 0 ] && [ -n "$message" ]; then
      echo "pass $name: fails as it must ($message), $explored (${seconds} s)"
    else
      echo "FAIL $name: expected to fail with: $expect"
      failed=1
    fi
  fi
}

if [ "${1:-}" = variants ]; then
  check messages_replay_in_order egress_messages.m stuck \
    'liveness property "priority 1 gets through" violated' REPLAY_IN_ORDER=true RESETS=0
  check messages_unsynced_retry_ignored egress_messages.m stuck \
    'ack frees a packet that the partner has not accepted|deadlock|liveness property "egress drains" violated' \
    UNSYNCED_RETRY_IGNORED=true
  check messages_stale_link egress_messages.m stuck \
    'packet with an unexpected ackID' STALE_LINK=true
  check pipeline_no_header_block egress_pipeline.m off \
    'priority order broken|header with an unexpected ackID' \
    ABORTS=0 RESYNCS=true BLOCK_ON_RETRY_INPUT=false
  check pipeline_resync_to_same egress_pipeline.m off \
    'header with an unexpected ackID|priority order broken|ackID accepted twice' \
    ABORTS=0 RESYNCS=true RESYNC_TO_SAME_IS_NOOP=false
  check pipeline_no_release_wait egress_pipeline.m off \
    'slot freed for a packet the partner has not accepted|ack frees another packet|every slot is in exactly one place' \
    ABORTS=0 RESYNCS=true RETRY_WAITS_FOR_RELEASE=false
  check pipeline_unsynced_several egress_pipeline.m off \
    'priority order broken|ackID accepted twice|header with an unexpected ackID' \
    ABORTS=0 UNSYNCED_START=true UNSYNCED_ONE_AT_A_TIME=false
  check pipeline_unsynced_retry_ignored egress_pipeline.m off \
    'egress does not drain' \
    ABORTS=0 UNSYNCED_START=true UNSYNCED_RETRY_IGNORED=true
else
  check messages egress_messages.m stuck pass
  check pipeline_abort egress_pipeline.m off pass ABORTS=1 STRAYS=false RESYNCS=false
  check pipeline_resync egress_pipeline.m off pass ABORTS=0 STRAYS=false RESYNCS=true
  check pipeline_stray egress_pipeline.m off pass ABORTS=0 STRAYS=true RESYNCS=false
  check pipeline_unsynced egress_pipeline.m off pass ABORTS=0 STRAYS=false RESYNCS=false UNSYNCED_START=true
fi

if [ "$failed" -ne 0 ]; then
  echo "model: FAIL"
  exit 1
fi
echo "model: pass"
