#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks of every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

config=signoff/erding_lrc.toml
out=build/ci
mkdir -p "$out"
passed=0
failed=0

# A step passes on exit 0; signoff's OPEN and PARTIAL verdicts exit 0.
step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($(( $(date +%s) - start )) s), log $out/$name.log"
    tail -30 "$out/$name.log"
  fi
  grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" "$out/$name.log" | sed 's/^/        /' || true
}

# function, with coverage since RTL freeze
step function signoff run $config --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# ambient counter saturation, preloaded through the RTL hierarchy
step ambient make ambient-saturation

# root gate activity at idle, counted through the RTL hierarchy
step gate_idle make gate-idle

# laser block against the strobe register, through the RTL hierarchy
step laser_block make laser-block

# link resets at the tail of a frame packet, with synchronizer stages forced
# through the RTL hierarchy
step tail_cut make tail-cut

# sign-off's own DRC deck on cases of known marker count
step deck_cases make deck-cases

# flow through global placement, with its own stops
step flow make ci-flow

# detailed placement, since the global placement is not yet legal
step place make place

# constraints and taps on the placed database
step early signoff run $config --early build/erding_lrc/place/place.odb --out build/signoff/ci_early

# floorplan and scan rules
step floorplan make check-floorplan CHECK_ODB=build/erding_lrc/place/place.odb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
