#!/usr/bin/env bash
# ============================================================================
# project_checks.sh : the project's own checks after sign-off
# ============================================================================
# Run from make signoff, which exports the flow's settings. Each argument is
# NAME=TARGET: the make target that runs the check, and the key NAME under
# which signoff/pending may list it as open (a key without a colon, which
# signoff reads as the project's own).
set -u
cd "$(dirname "$0")/.."

out=$BUILD_DIR/project_checks
pending=signoff/pending
summary=$out/summary.txt
mkdir -p "$out"
: > "$summary"

passed=0
open=0
failed=0

is_pending() {
  [ -f "$pending" ] && grep -q -E "^$1([[:space:]]|$)" "$pending"
}

for entry in "$@"; do
  name=${entry%%=*}
  target=${entry#*=}
  log=$out/$name.log
  start=$(date +%s)
  make --no-print-directory "$target" > "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  if [ $rc -eq 0 ]; then
    verdict=PASS
    passed=$((passed + 1))
  elif is_pending "$name"; then
    verdict=OPEN
    open=$((open + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%-6s %-18s make %-22s %5d s  %s\n" "$verdict" "$name" "$target" "$seconds" "$log" | tee -a "$summary"
done

# A pending row of the project's own whose check passed must go.
for entry in "$@"; do
  name=${entry%%=*}
  if is_pending "$name" && grep -q -E "^PASS +$name " "$summary"; then
    echo "FAIL   $name passed but stands in $pending" | tee -a "$summary"
    failed=$((failed + 1))
  fi
done

echo "project checks: $passed passed, $open open, $failed failed" | tee -a "$summary"
[ $failed -eq 0 ]
