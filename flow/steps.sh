# Steps of a run, for ci_steps.sh and signoff_steps.sh

build=${BUILD:-build}
passed=0
failed=0
step_format='%-22s %s  %5d s  %s\n'
step_summary=""

# Run one step with its log, and print its result and time
# Each line goes to step_summary as well when that names a file.
step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  local start=$SECONDS
  local line
  echo "$name: running" >&2
  if "$@" > "$log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  line=$(printf "$step_format" "$name" "$result" $((SECONDS - start)) "$(tail -1 "$log")")
  report "$line"
}

report() {
  echo "$1"
  if [ -n "$step_summary" ]; then
    echo "$1" >> "$step_summary"
  fi
}

# Project checks on the last netlists and layouts
own_checks() {
  step floorplan-cse_tile make check-floorplan-cse_tile
  step floorplan-cse_top make check-floorplan-cse_top
  step spares-cse_tile make check-spares-cse_tile
  step spares-cse_top make check-spares-cse_top
  step scan-shift make check-scan-shift
  step four-state make check-four-state
  step flat-timing make check-flat-timing
  step slvt-share make check-slvt
  step clock-tree make check-clock-tree
  step sram-pin-reach make check-sram-pin-reach
  step top-abstract make check-top-abstract
  step metal-revision make check-metal-revision
  step stuck-at make check-stuck-at
  step release-1-4-bench make check-release-1-4-bench
  step changed-line-mutants make check-changed-line-mutants
}

# Project checks on the top's trial metal change, with results of their own, and its frozen layers
own_checks_trial() {
  step trial-floorplan make check-trial-floorplan
  step trial-spares make check-trial-spares
  step trial-sram-pin-reach make check-trial-sram-pin-reach
  step trial-metal-revision make check-trial-metal-revision
  step trial-frozen make trial-frozen
}

# Count the steps and fail when any failed
steps_end() {
  report "$passed passed, $failed failed"
  ((failed == 0))
}
