First full sign-off run
=======================

``signoff run signoff/erding_lrc.toml`` ran on the routed database and GDS
that ``make final THREADS=8`` built from commit ``3679cf9`` (the coarse-time
register in the binner included). The run took 27 minutes, 1,613 s of them
in the DRC decks. The verdict line:

.. code-block:: text

   SIGNOFF FAIL erding_lrc (not signed off): 21 passed; failed: gatesim, equiv,
   rtl, routing, drc, slack, clocks, electrical, record; not applicable:
   frozen, rebuilt, levels, faults

Passed: lock, design, size, structure, placement, antenna, crossings,
parasitics, bench, corners, grid, constrained, sdc, exceptions, coverage,
macros, power, ir, mutants, lvs and goals.

Figures from ``report.json``:

.. code-block:: text

   setup_slack_func_slow_1p08V_125C_ns   -0.485
   hold_slack_func_slow_1p08V_125C_ns    -0.182
   hold_slack_func_fast_1p32V_m40C_ns    -0.029
   setup_slack_scan_slow_1p08V_125C_ns    2.776
   hold_slack_scan_slow_1p08V_125C_ns    -2.100
   clock_latency_ns                       2.468
   clock_skew_ns                          1.365
   clock_slew_ps                          173.4
   synth_cells                            19166
   placed_cells                           28100
   utilisation_pct                        50.6
   power_mw                               33.97   (test=workload)
   ir_drop_pct                            0.34
   drc_violations                         571116

Classes of violation and what each calls for:

* **equiv, rtl** (4,383 registers differ): the flow's scan flops were not
  declared. An ``[[inserted]]`` entry holding ``scan_enable`` at 0 was
  added, and ``--only equiv,rtl`` then passed both.
* **slack**: setup -0.485 ns from ``accumulate_bank`` to the B_ADDR pins of
  all twelve SRAMs (a registered copy beside each engine), hold -0.18 ns at
  slow from ``drain_read`` to B_MEN (hold repair at every corner), and in
  ``scan`` the pin resets against ``core_clk`` (scan-mode hold repair, after
  the chains are stitched).
* **electrical**: 46 slew and 20 capacitance violations that no repair after
  detailed routing removed; they call for an electrical repair stage on the
  routed database.
* **clocks**: the ``laser_strobe`` register 0.54 ns from the mean clock
  arrival (port skew at most 0.5 ns), and 173 ps of clock slew on seven
  edge-detect flops at typical (at most 150 ps).
* **gatesim**: one extra event in frame 2 of ``test=random`` from the third
  random start of the synthesized netlist; the cause is not yet found.
* **routing**: the 70 signal pads' port pins lie on the bond pads in
  TopMetal2, which the top-layer check counts as routing; listed as a tool
  item, since no signal wire lies above TopMetal1.
* **drc**: almost all of the 571,116 are the project's own fill, whose
  shapes are off the 5 nm grid and, in places, too narrow or too close to
  metal; two 800 um windows of Metal1 are under 25% coverage, and 364
  NW.b1 errors near the northeast SRAM column are not yet explained.
* **record**: ``runs/signoff.csv`` did not exist; a run with ``--record``
  follows.

The IR drop was computed with the supplies fed at the five VDD and five VSS
pad pins on TopMetal2, leaving out the pads' own current; the converter's
power is only what its Liberty states, so power and drop are estimates.
Line and branch coverage of the RTL were 99.5% and 96.1%. Not measured by
this run: idle and partial-load power, clock-gating coverage, the scan
shift simulation and the four-state simulation, which have no project
script yet.

Second run, with the record
---------------------------

``signoff run --record`` on the same routed database, with the
``[[inserted]]`` entry, wrote ``runs/signoff.csv`` and gave:

.. code-block:: text

   SIGNOFF FAIL erding_lrc (not signed off): 23 passed; failed: drc; open:
   gatesim, routing, slack, clocks, electrical; not applicable: frozen,
   rebuilt, levels, faults, record

Equivalence and the RTL comparison passed. DRC counted as failed only
because its rows were added to ``signoff/pending`` after this run had
started. Of its 161 figures only the bench's simulation time differs from
the first run (39.0 s against 26.5 s, with other runs beside it).
