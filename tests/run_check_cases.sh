#!/usr/bin/env bash
# ============================================================================
# run_check_cases.sh : every flow and floorplan check failing on a bad input
# ============================================================================
# Run from make test-checks, which exports the flow's settings.
set -u
cd "$(dirname "$0")/.."

cases=tests/cases
out=$BUILD_DIR/check_cases
placed=$BUILD_DIR/place/place.odb
netlist=$SYNTH_NETLIST
mkdir -p "$out"
status=0

expected() {
  sed -n 's/^# expect: //p' "$1"
}

# A case passes when its command fails and the log names the expected check.
judge() {
  local name=$1 want=$2 rc=$3 log=$4
  if [ "$rc" -ne 0 ] && grep -q -- "$want" "$log"; then
    printf "%-28s failed as expected: %s\n" "$name" "$(grep -m1 -- "$want" "$log")"
  else
    printf "%-28s NOT caught (exit %d, wanted %s), see %s\n" "$name" "$rc" "$want" "$log"
    status=1
  fi
}

# floorplan checks on a changed copy of the placed database
for name in keepout_cell pad_side macro_orientation sync_scan; do
  CASE_INPUT_ODB=$placed CASE_SCRIPT=$cases/$name.tcl CASE_OUTPUT_ODB=$out/$name.odb \
    openroad -no_init -exit tests/apply_case.tcl > "$out/$name.apply.log" 2>&1
  CHECK_ODB=$out/$name.odb CHECK_SETTINGS=flow/settings.mk \
    openroad -no_init -exit scripts/check_floorplan.tcl > "$out/$name.log" 2>&1
  rc=$?
  judge "$name" "$(expected $cases/$name.tcl)" $rc "$out/$name.log"
done

# hit-path skew on a changed copy of the placed database, at the typical
# corner where the two converters of a pixel are compared
name=converter_far
CASE_INPUT_ODB=$placed CASE_SCRIPT=$cases/$name.tcl CASE_OUTPUT_ODB=$out/$name.odb \
  openroad -no_init -exit tests/apply_case.tcl > "$out/$name.apply.log" 2>&1
SKEW_CORNER=typical SKEW_ODB=$out/$name.odb SKEW_REPORT=$out/$name.rpt \
  openroad -no_init -exit scripts/hit_skew.tcl > "$out/$name.log" 2>&1
rc=$?
judge "$name" "$(expected $cases/$name.tcl)" $rc "$out/$name.rpt"

# floorplan checks with changed settings
for name in settings_layers settings_utilization; do
  CHECK_ODB=$placed CHECK_SETTINGS="flow/settings.mk $cases/$name.mk" \
    openroad -no_init -exit scripts/check_floorplan.tcl > "$out/$name.log" 2>&1
  rc=$?
  judge "$name" "$(expected $cases/$name.mk)" $rc "$out/$name.log"
done

# flow checks: the floorplan stage in a build folder of its own
run_floorplan() {
  local name=$1
  shift
  mkdir -p "$out/$name"
  env BUILD_DIR="$out/$name" SYNTH_NETLIST="$netlist" "$@" \
    openroad -no_init -exit flow/floorplan.tcl > "$out/$name.log" 2>&1
}

run_floorplan unconstrained FLOW_SDC=$cases/unconstrained.sdc
rc=$?
judge unconstrained "$(expected $cases/unconstrained.sdc)" $rc "$out/unconstrained.log"

run_floorplan unmatched FLOW_SDC=$cases/unmatched.sdc CASE_BASE_SDC="$FLOW_SDC"
rc=$?
judge unmatched "$(expected $cases/unmatched.sdc)" $rc "$out/unmatched.log"

run_floorplan settings_macro_overlap SRAM_COLUMN_X="400 600"
rc=$?
judge settings_macro_overlap "$(expected $cases/settings_macro_overlap.mk)" $rc "$out/settings_macro_overlap.log"

run_floorplan settings_macro_outside SRAM_COLUMN_X="400 1500"
rc=$?
judge settings_macro_outside "$(expected $cases/settings_macro_outside.mk)" $rc "$out/settings_macro_outside.log"

run_floorplan macro_rotated MACRO_TCL=$cases/macro_rotated.tcl
rc=$?
judge macro_rotated "$(expected $cases/macro_rotated.tcl)" $rc "$out/macro_rotated.log"

run_floorplan pdn_open_array PDN_TCL=$cases/pdn_open_array.tcl
rc=$?
judge pdn_open_array "$(expected $cases/pdn_open_array.tcl)" $rc "$out/pdn_open_array.log"

exit $status
