# ============================================================================
# topmetal2.drc : TopMetal2 spacing beside wide lines (rule TM2.bR)
# ============================================================================
# SG13G2 layout rules, section 5.25: where a TopMetal2 line wider than
# 5.0 um faces another TopMetal2 shape over a parallel run of more than
# 50 um, the two lie at least 5.0 um apart. Lines inside the inductor
# marker are not judged as the wide line. The kit's deck holds the rule
# among its recommended rules, but run with them on it reported no marker
# on the core ring at 2.0 um spacing, and sign-off's DRC did not report one
# either; sign-off runs this deck beside the kit's ([decks] own in
# signoff/erding_lrc.toml).
# make deck-cases runs it on the cases written by
# tests/cases/topmetal2_cases.py.
#
# Run-time values: $input (GDS), $top_cell, $report (marker database).

source($input, $top_cell)
report("TopMetal2 spacing beside wide lines", $report)
deep

wide_over_um = 5.0
space_um     = 5.0
run_over_um  = 50.0

topmetal2 = input(134, 0)
inductor  = input(27, 0)

# Shrinking by half the width limit and growing back keeps only the parts
# wider than the limit; the rest of TopMetal2 is judged beside them.
half   = wide_over_um / 2.0
wide   = topmetal2.not(inductor).sized(-half.um).sized(half.um) & topmetal2
narrow = topmetal2 - wide

# A run counts only where the facing edges overlap by more than the limit
# when projected on each other. Wide parts are measured against each other
# on their own layer, and against the narrow rest on two layers, since a
# two-layer measurement is shielded by a shape that lies on both layers.
run     = projection_limits((run_over_um + 0.001).um, nil)
markers = wide.space(space_um.um, projection, run) +
          wide.separation(narrow, space_um.um, projection, run)
markers.output(
  "TM2.bR",
  "TopMetal2 space beside a line wider than #{wide_over_um} um, over a run of more than #{run_over_um} um, under #{space_um} um")
