#!/usr/bin/env bash
# Sign-off steps

source "$(dirname "$0")/steps.sh"
log_dir=$build/signoff_steps
mkdir -p "$log_dir"
step_summary=$log_dir/summary.txt
: > "$step_summary"

# Build every level to GDS and its views, and the top's trial metal change on the rebuilt base
step build make tile top trial "$build/views/fakeregfile_128x64.power.lib"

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

# Own checks, on the base and on the trial metal change, whose sign-off is its frozen check
own_checks
step tile-liberty make check-tile-liberty
own_checks_trial

steps_end
