#!/usr/bin/env bash
# Sign-off steps

build=${BUILD:-build}
log_dir=$build/signoff_steps
mkdir -p "$log_dir"
passed=0
failed=0

# Run one step with its log, and print its result and time
step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  local start=$SECONDS
  echo "$name: running" >&2
  if "$@" > "$log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-22s %s  %5d s  %s\n' "$name" "$result" $((SECONDS - start)) "$(tail -1 "$log")" | tee -a "$log_dir/summary.txt"
}
: > "$log_dir/summary.txt"

# Build every level to GDS and its views
step build make tile top "$build/views/fakeregfile_128x64.power.lib"

# Sign-off, the tile whole and then the top
# An open run exits 0, so a level counts as passed only on the verdict SIGNOFF PASS. SIGNOFF_ARGS
# passes more options, such as --record.
signed_off() {
  local level=$1
  signoff run "signoff/$level.toml" ${SIGNOFF_ARGS:-} | tee "$log_dir/$level.verdict"
  grep -q '^SIGNOFF PASS' "$log_dir/$level.verdict"
}
step signoff-cse_tile signed_off cse_tile
step signoff-cse_top signed_off cse_top

# Own checks
step floorplan-cse_tile make check-floorplan-cse_tile
step floorplan-cse_top make check-floorplan-cse_top
step scan-shift make check-scan-shift
step four-state make check-four-state
step flat-timing make check-flat-timing
step slvt-share make check-slvt
step clock-tree make check-clock-tree
step sram-pin-reach make check-sram-pin-reach
step top-abstract make check-top-abstract
step tile-liberty make check-tile-liberty

echo "$passed passed, $failed failed" | tee -a "$log_dir/summary.txt"
((failed == 0))
