Release 1.5: the core ring's spacing on TopMetal2, and an own DRC deck for it
=============================================================================

The GDS of release 1.4 breaks rule TM2.bR of the SG13G2 layout rules
(section 5.25): beside a TopMetal2 line wider than 5.0 um, over a parallel
run of more than 50 um, the space must be at least 5.0 um. The core ring's
VDD and VSS lines are 10 um wide and lay 2.0 um apart along the whole
core, on TopMetal2 on the north and south sides. Sign-off's DRC did not
report it. This record gives the cause, the change, the own deck that
sign-off now runs for the rule, and the ``make signoff`` run of commit
``60e0978``, which is release 1.5.

Cause
-----

``flow/pdn.tcl`` drew the ring with ``-widths {10.0} -spacings {2.0}``,
the rule of 2.0 um for TopMetal2 of any width (TM2.b). The floorplan
database of ``cff8758``, written as DEF and streamed with the kit's cells
and the seal ring but no fill (the ring is drawn at the floorplan stage
and does not change later), holds the lines below; TopMetal1 carries the
east and west sides, for which the kit has no such rule.

==========  ==========  ====================================  ====================================
Net         Layer       1.4 (``cff8758``), um                 1.5 (``60e0978``), um
==========  ==========  ====================================  ====================================
VSS         TopMetal2   y 367.28 to 377.28, 2,117.52 to       unchanged
                        2,127.52
VDD         TopMetal2   y 355.28 to 365.28, 2,129.52 to       y 352.28 to 362.28, 2,132.52 to
                        2,139.52                              2,142.52
VSS         TopMetal1   x 365.66 to 375.66, 2,119.38 to       unchanged
                        2,129.38
VDD         TopMetal1   x 353.66 to 363.66, 2,131.38 to       x 350.66 to 360.66, 2,134.38 to
                        2,141.38                              2,144.38
==========  ==========  ====================================  ====================================

Each 2.0 um gap on TopMetal2 is one marker of the rule, whose centre is
x = 1,247.52 um and y = 366.28 or 2,128.52 um.

The kit's deck holds TM2.bR among its recommended rules. Run by hand on
that floorplan GDS with recommended rules on (``run_drc.py --table
topmetal2``, whose log shows "RECOMMENDED enabled: true" and "Executing
rule TM2.bR"), it reported no marker. It measures from the wide parts of
TopMetal2 to all of TopMetal2 on two layers, and a two-layer measurement in
KLayout is shielded by any shape of the second layer in its path; a wide
line lies on both layers, so it shields itself. A first draft of the own
deck below measured the same way and gave no marker on the cases with a
2.0 um gap either.

Change
------

* ``abe0b76``: the ring's lines lie 5.0 um apart on both layers. The inner
  (VSS) ring and the grid stripes stay; the outer (VDD) ring moves 3 um
  outward, and the integration notes give its new coordinates beside the
  fuse-bank box.
* ``60e0978``: ``signoff/decks/topmetal2.drc`` checks TM2.bR, and
  ``signoff/erding_lrc.toml`` lists it under ``[decks] own``, so that
  sign-off's DRC runs it on every GDS (item ``own/topmetal2``). It takes the
  parts of TopMetal2 outside the inductor marker that are wider than
  5.0 um, and measures them against each other on one layer and against
  the narrow rest on two layers, with a projected run of more than 50 um.
  ``make deck-cases`` (in ``make ci``) runs it on the twelve cases that
  ``tests/cases/topmetal2_cases.py`` writes, and a ``[[fault]]`` narrows its
  space to 4.0 um, which the cases must catch.

Own deck on known inputs
------------------------

* ``make deck-cases``: all twelve cases as expected (markers in brackets):
  2.0 um and 4.99 um gaps between 10 um lines (1 each), 5.0 um (0), a
  10 um beside a 4 um line at 4.0 um (1), two 4 um lines at 2.0 um (0),
  5.0 um wide lines (0), a 5.02 um line (1), runs of 50 um (0) and 51 um
  (1), an inductor-marked pair (0), a narrow line between two wide ones
  (2) and narrow stubs on a wide line (0). The runner failed five cases
  on the first draft of the deck, and every case when the report path was
  relative (KLayout took it from the input's folder); the deck with a
  4.0 um space fails ``ring_4p99um`` and ``wide_narrow_4um``.
* ``signoff run --only drc`` with a copy of the configuration whose files
  were the floorplan database of ``cff8758`` and its GDS (a file outside
  the checkout, deleted after the run) failed as intended, since that GDS
  has no standard-cell layout or fill:

  .. code-block:: text

     FAIL  drc          3 of 18 items passed, 601 s
       fail own/topmetal2/TM2.bR: 2 of 'TopMetal2 space beside a line wider than
            5.0 um, over a run of more than 50.0 um, under 5.0 um' at
            (1247.52, 366.28) in erding_lrc, (1247.52, 2128.52) in erding_lrc
       fail gds/cells: 19729 cells differ between the GDS and the database ...
       fail rule/AFil.g, rule/M1.j, rule/M2Fil.h and more (density: that GDS has no fill)

  The places are those of the reported markers. No ``rule/TM2.bR`` item
  appeared among the deck's.
* On the GDS of the 1.5 build below, the own deck by hand gave 0 markers,
  and the kit's ``topmetal2`` table with recommended rules 0.

Release build
-------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
``60e0978`` took 6,482 s (108 minutes); a CI run of 39 minutes went beside
its synthesis to routing.

.. code-block:: text

   SIGNOFF PASS erding_lrc: 30 passed; not applicable: lock, frozen, levels, record
   drc       4 of 4 items: own/topmetal2 (1 rules ran), gds/wires, gds/cells,
             deck (863 KLayout rules, density); 0 violations
   project checks: 12 passed, 1 open, 0 failed      (power_loads 42.4% partial at slow)
   setup    func, mbist +0.562 ns at slow   g_bank[5] forward_older -> written_count[3]
   setup    scan        +2.977 ns at slow   jtag_tap.tdo -> tdo
   hold     every mode  +0.051 ns at fast   frame_controller.accumulate_bank[0] -> g_bank[0] written_bin[5]
   port skew            link_clk 0.301 ns (0.5), core_clk 0.180 ns (0.5), scan 0.873 ns (1.2)
   clock slew           98.6 ps at typical (150)
   hit paths            least lead 1.088 / 0.683 / 0.467 ns at slow / typical / fast,
                        converters of a pixel at most 0.058 ns apart at typical (0.136)
   IR drop 0.27%, mutants 28 of 30 and 17 of 20, coverage 99.5% lines and 96.4% branches,
   faults 24 of 24, 19,761 cells synthesized, 29,164 placed, 30.77 mW at typical
   make laser-block 688 checks, make tail-cut pass, scan shift 16 chains of 275 to 276 flops,
   MBIST on the final netlist 27,838 checks, 96.0% of 4,595 flops behind clock gates

The figures against release 1.4, each from its ``make signoff`` run:

=========================================  ================  ================
Figure                                     1.4 (22dab08)     1.5 (60e0978)
=========================================  ================  ================
Setup, func and mbist, slow (ns)           +0.576            +0.562
Setup, scan at ``tdo``, slow (ns)          +2.966            +2.977
Hold, fast (ns)                            +0.051            +0.051
Clock slew, typical (ps)                   105.3             98.6
core_clk late skew, func (ns)              1.416             1.410
SRAM clock advance, least (ns)             0.386             0.383
Converters of a pixel, typical (ns)        0.058             0.058
Full-load core power, slow (mW)            22.333            22.356
Idle standard-cell power, slow             11.4%             11.4%
Partial-load core power, slow              42.4%             42.4%
E, (2/3) I, F / 15 (mW)                    0.772, 1.257,     0.770, 1.259,
                                           1.489             1.490
Cells, synthesized / placed                19,761 / 29,154   19,761 / 29,164
=========================================  ================  ================

The RTL is that of 1.4; the netlist has the same cell count. The ring moved
the placement and routing a little, and the figures moved with them, none
past a limit. The mutant run caught 17 of 20 control mutants against 16:
``pixel_capture.sv:35`` (the edge-detect flop of pixel 28 never reset), a
survivor of 1.3 and 1.4, was proved equivalent in this run and so is not
counted; the other five survivors are those of 1.4. Why the proof
concluded this time was not traced.

Not checked
-----------

* The release run (``signoff run --release``) was not run for 1.5, as for
  1.3 and 1.4.
* No second clean build of ``60e0978`` was made.
* The kit's full deck with its recommended rules was not run on the 1.5
  GDS; only its ``topmetal2`` table was. Its other recommended rules are
  npn13G2.bR, Pad.fR and MIM.gR: the chip has no npn or MIM devices of its
  own, and sign-off notes the Pad.fR markers where the kit's bond pad meets
  its I/O cell.
* Of the chip shapes along the fuse-bank box that the integration notes
  list, only the ring coordinates were read again (from the floorplan
  database of ``60e0978``); the fill and wiring distances there were
  measured on an earlier GDS and not again on that of 1.5.
* The own deck was not compared with the kit's rule on shapes other than
  those of the cases and the chip; its handling of a wide line that ends
  inside a narrow one, or of non-Manhattan shapes, was not tried.
* ``make ci`` on ``60e0978`` passed in 2,316 s beside the release build.
  The commits after it change the README, this record, runs.csv and
  signoff.csv, the picture, the reason of the pending row, the design
  review's text and a header comment of the own deck; on ``7b0b5ec``, which
  holds them all, ``make ci`` passed in 2,092 s.
