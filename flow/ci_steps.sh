#!/usr/bin/env bash
# CI steps

source "$(dirname "$0")/steps.sh"
log_dir=$build/ci
mkdir -p "$log_dir"
step_format='%-26s %s  %4d s  %s\n'

# Start the flow at full size beside the testbench checks
# The layout runs on its own threads while the bench, coverage and mutant checks build and run
# their simulations, and its result is collected further down.
flow_start=$SECONDS
make ci-flow > "$log_dir/flow_run.log" 2>&1 &
flow_pid=$!

# Testbench, coverage and lock
step signoff-cse_top-bench signoff run signoff/cse_top.toml --only lock,design,bench,coverage --out "$build/ci/signoff-cse_top-bench"
step signoff-cse_tile-bench signoff run signoff/cse_tile.toml --only lock,design,bench,coverage --out "$build/ci/signoff-cse_tile-bench"

# Mutants
mutants_start=$SECONDS
step signoff-cse_top-mutants signoff run signoff/cse_top.toml --only mutants --out "$build/ci/signoff-cse_top-mutants"
step signoff-cse_tile-mutants signoff run signoff/cse_tile.toml --only mutants --out "$build/ci/signoff-cse_tile-mutants"
if ((SECONDS - mutants_start > 1200)); then
  echo "note: mutants took $((SECONDS - mutants_start)) s, over 20 minutes"
fi

# Flow at full size, through detailed routing of every level
wait_flow() {
  local status=0
  wait $flow_pid || status=$?
  cat "$log_dir/flow_run.log"
  echo "flow ended after $((SECONDS - flow_start)) s with status $status"
  return $status
}
step flow wait_flow

# Equivalence of the last netlists
step equiv make equiv-cse_tile equiv-cse_top

# Early sign-off on the placed layouts
step early-cse_tile signoff run signoff/cse_tile.toml --early "$build/cse_tile/place.def" --out "$build/ci/early-cse_tile"
step early-cse_top signoff run signoff/cse_top.toml --early "$build/cse_top/place.def" --out "$build/ci/early-cse_top"

# Own checks, on the base and on the top's trial metal change
own_checks
own_checks_trial

# The own checks on their bad inputs, each of which must fail
step sram-pin-reach-cases make sram-pin-reach-cases
step slice-moved-case make slice-moved-case
step handoff-sdc-case make handoff-sdc-case
step handoff-lef-case make handoff-lef-case
step handoff-frozen-case make handoff-frozen-case
step tile-liberty-case make tile-liberty-case
step tile-liberty-nominal-case make tile-liberty-nominal-case
step top-abstract-case make top-abstract-case
step metal-revision-case make metal-revision-case
step base-digest-moved-case make base-digest-moved-case
step spares-case make spares-case
step trial-moved-base-case make trial-moved-base-case
step spares-used-case make spares-used-case
step stuck-at-case make stuck-at-case
step release-1-4-bench-case make release-1-4-bench-case
step changed-line-mutants-case make changed-line-mutants-case
step flat-port-hold-case make flat-port-hold-case
step changed-line-false-equivalence-case make changed-line-false-equivalence-case
step clock-spare-late-case make clock-spare-late-case
step eco-hold-trim-branch-case tclsh tests/cases/eco_hold_trim_branch.tcl "$build/checks_timing/cases/eco_hold_trim_branch"
step eco-input-hold-case python3 tests/cases/eco_input_hold_short.py "$build/cse_top/eco.verdict" "$build/checks_timing/cases/eco_input_hold"

steps_end
