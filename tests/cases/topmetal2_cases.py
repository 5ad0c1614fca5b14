# ============================================================================
# topmetal2_cases.py : cases for signoff/decks/topmetal2.drc (rule TM2.bR)
# ============================================================================
# Run by tests/run_deck_cases.sh: klayout -zz -r tests/cases/topmetal2_cases.py
# -rd out_gds=FILE -rd out_list=FILE. Writes one GDS with a top cell per
# case and a list of "cell expected_markers" lines. A case is a set of
# TopMetal2 boxes (x0, y0, x1, y1 in um), with or without an inductor
# marker over them, and the number of markers the rule gives.
import pya

TOPMETAL2 = (134, 0)
INDUCTOR  = (27, 0)


def pair(width_a, width_b, space, run):
    """Two lines of a run's length side by side."""
    return [(0.0, 0.0, run, width_a),
            (0.0, width_a + space, run, width_a + space + width_b)]


# name: (boxes, inductor over them, markers)
CASES = {
    "ring_2um":         (pair(10.0, 10.0, 2.0, 1000.0), False, 1),
    "ring_5um":         (pair(10.0, 10.0, 5.0, 1000.0), False, 0),
    "ring_4p99um":      (pair(10.0, 10.0, 4.99, 1000.0), False, 1),
    "wide_narrow_4um":  (pair(10.0, 4.0, 4.0, 200.0), False, 1),
    "narrow_2um":       (pair(4.0, 4.0, 2.0, 1000.0), False, 0),
    "width_5um":        (pair(5.0, 5.0, 2.0, 1000.0), False, 0),
    "width_5p02um":     (pair(5.02, 4.0, 2.0, 1000.0), False, 1),
    "run_50um":         (pair(10.0, 10.0, 2.0, 50.0), False, 0),
    "run_51um":         (pair(10.0, 10.0, 2.0, 51.0), False, 1),
    "inductor":         (pair(10.0, 10.0, 2.0, 1000.0), True, 0),
    # a narrow line between two wide ones: each wide line faces it, and
    # the narrow line shields the wide lines from each other
    "wide_narrow_wide": ([(0.0, 0.0, 200.0, 10.0), (0.0, 12.0, 200.0, 14.0),
                          (0.0, 16.0, 200.0, 26.0)], False, 2),
    # two narrow stubs 2 um apart rising from a wide line: no wide line
    # faces another shape along a run
    "stubs_on_wide":    ([(0.0, 0.0, 200.0, 10.0), (50.0, 10.0, 54.0, 110.0),
                          (56.0, 10.0, 60.0, 110.0)], False, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
tm2 = layout.layer(*TOPMETAL2)
ind = layout.layer(*INDUCTOR)

lines = []
for name, (boxes, inductor, markers) in CASES.items():
    cell = layout.create_cell(name)
    for box in boxes:
        cell.shapes(tm2).insert(pya.DBox(*box))
    if inductor:
        outline = pya.DBox()
        for box in boxes:
            outline += pya.DBox(*box)
        cell.shapes(ind).insert(outline.enlarged(10.0))
    lines.append(f"{name} {markers}\n")

layout.write(out_gds)
with open(out_list, "w") as f:
    f.writelines(lines)
