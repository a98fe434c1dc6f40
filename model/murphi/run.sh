#!/bin/sh
# Murphi models of the lane pipeline and the clock-crossing handshakes

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/murphi}
threads=4
limit=300
mkdir -p "$build"
status=0

# Build one variant of a model with its constants replaced, then run it
# An expectation of fail:TEXT also needs TEXT in the counterexample, so that a
# variant failing for another reason is not taken for the fault it stands for.
check() {
  name=$1
  expect=${2%%:*}
  reason=
  case $2 in
    *:*) reason=${2#*:} ;;
  esac
  source=$3
  shift 3
  cp "$here/$source" "$build/$name.m"
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $key: .*;/  $key: $value;/" "$build/$name.m"
  done
  echo "model $name: building"
  if ! rumur --threads $threads --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "model $name: FAIL (build, see $build/$name.rumur.log)"
    status=1
    return
  fi
  start=$(date +%s)
  timeout $limit "$build/$name" > "$build/$name.log" 2>&1
  result=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -n 1)
  if [ $result -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    outcome=pass
  elif [ $result -eq 1 ] && grep -q 'error trace' "$build/$name.log"; then
    outcome=fail
    found=$(awk '/error trace for the error/ { seen = 1; next } seen && NF { sub(/^[ \t]+/, ""); print; exit }' "$build/$name.log")
  else
    outcome=error
  fi
  if [ $outcome = fail ]; then
    echo "model $name: counterexample: $found"
    case $found in
      *"$reason"*) ;;
      *) outcome="fail for another reason" ;;
    esac
  fi
  if [ "$outcome" = "$expect" ]; then
    echo "model $name: ok ($outcome as expected, $states, ${seconds} s)"
  else
    echo "model $name: FAIL (expected $expect, got $outcome, exit $result after ${seconds} s, see $build/$name.log)"
    status=1
  fi
}

# Check the lane and its known-bad variants
check lane pass lane.m
check lane_history_by_access fail lane.m BAD=1
check lane_two_entries fail lane.m BAD=2
check lane_word_match fail lane.m BAD=3

# Check the handshakes with free and with bounded clock ratio
check handshake pass handshake.m
check handshake_ratio pass handshake.m RATIO=true
check handshake_no_withdraw "fail:snapshot taken after the last fabric reset" handshake.m FIX_WITHDRAW=false
check handshake_no_withdraw_ratio "fail:snapshot taken after the last fabric reset" handshake.m FIX_WITHDRAW=false RATIO=true
check handshake_no_start_rule fail handshake.m FIX_START=false
check handshake_no_clear_drop fail handshake.m FIX_CLEAR=false
check handshake_no_shadow_valid fail handshake.m FIX_SHADOW=false
check handshake_no_write_priority fail handshake.m FIX_WAIT=false RATIO=true
check handshake_short_reset fail handshake.m RESET_OTHER=2
check handshake_short_core_reset fail handshake.m CORE_RESET_OTHER=2
check handshake_short_fabric_reset fail handshake.m FABRIC_RESET_OTHER=2

if [ $status -eq 0 ]; then
  echo "models: PASS"
else
  echo "models: FAIL"
fi
exit $status
