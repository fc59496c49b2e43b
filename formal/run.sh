#!/bin/bash
# usage: formal/run.sh [--fault | --strict] [build folder]
set -u

mode=spec
strict=0
case "${1:-}" in
  --fault) mode=fault; shift ;;
  --strict) strict=1; shift ;;
esac
build=${1:-/var/cache/torugart-psb/models}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$build" || exit 1

command -v rumur >/dev/null || { echo "FAIL rumur not installed (apt-get install rumur)"; exit 1; }
command -v cc >/dev/null || { echo "FAIL no C compiler"; exit 1; }

# run name, model, expectation (pass, fail or known), sed edits of its constants and, for a
# known weakness, the invariant that reports it
# the port register runs need three commanded restores, and go without failure, loss or a
# second network message so that the search ends in time
port_edits="s/RESTORES: 1;/RESTORES: 3;/;s/DRAIN_COMMAND: false/DRAIN_COMMAND: true/;s/FAILURE: true/FAILURE: false/;s/LOSS: true/LOSS: false/;s/NET: 2;/NET: 1;/"
runs=()
if [ "$mode" = fault ]; then
  runs+=("pipe.fault|pipe|fail|s/NO_LATE_TERM: false/NO_LATE_TERM: true/")
  runs+=("pipe.order.fault|pipe|fail|s/NO_REENTRY_HOLD: false/NO_REENTRY_HOLD: true/")
  runs+=("plane.fault|plane|fail|s/CUMULATIVE_ACK: false/CUMULATIVE_ACK: true/")
  runs+=("plane.port.fault|plane|fail|$port_edits;s/KEEP_HELD_SPACE: true/KEEP_HELD_SPACE: false/")
else
  runs+=("pipe|pipe|pass|")
  runs+=("plane|plane|pass|")
  runs+=("plane.port|plane|pass|$port_edits")
fi

status=0
for run in "${runs[@]}"; do
  IFS='|' read -r name model expect edits known_invariant <<< "$run"
  sed "${edits:-}" "$here/$model.m" > "$build/$name.m"

  rumur --threads 4 --deadlock-detection stuck --pack-state off \
    "$build/$name.m" -o "$build/$name.c" || { echo "FAIL $name: rumur"; status=1; continue; }
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
    || { echo "FAIL $name: cc"; status=1; continue; }

  start=$(date +%s)
  timeout 300 "$build/$name" > "$build/$name.log" 2>&1
  rc=$?
  took=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  reason=$(grep -m1 -E "failed|read of|overflow|deadlock" "$build/$name.log" | sed 's/^[[:space:]]*//')

  if [ $rc -eq 124 ]; then
    result=timeout
  elif [ $rc -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    result=pass
  else
    result=fail
  fi

  case $expect in
    pass) [ "$result" = pass ] && verdict=PASS || verdict=FAIL ;;
    fail) [ "$result" = fail ] && verdict=PASS || verdict=FAIL ;;
    known)
      if [ "$result" = fail ] && [ -n "$known_invariant" ] && [[ "$reason" == *"$known_invariant"* ]]; then
        [ $strict -eq 1 ] && verdict=FAIL || verdict=KNOWN
      elif [ "$result" = pass ]; then
        verdict=PASS
      else
        verdict=FAIL
      fi
      ;;
  esac
  [ "$verdict" = FAIL ] && status=1

  echo "$verdict $name: $result in ${took}s, ${states:-no state count}"
  [ -n "$reason" ] && [ "$result" = fail ] && echo "  $reason"
done
exit $status
