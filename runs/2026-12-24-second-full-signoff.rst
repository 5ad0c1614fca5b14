Second full sign-off run
========================

``signoff run signoff/erding_lrc.toml --out build/signoff/full2`` ran on the
chip that ``make eco views`` built from the tree of commit ``8258679`` (frozen RTL, the
derived outline, sixteen stitched chains, clock gate buffers, port register
alignment, scan hold repair and the routed ECO stage). The GDS was streamed
with the fill script of that commit, before the fill was snapped to the grid.
The run took 32 minutes. Its verdict:

.. code-block:: text

   SIGNOFF FAIL erding_lrc (not signed off): 24 passed; failed: gatesim, drc,
   slack, clocks, record; open: electrical; not applicable: frozen, rebuilt,
   levels, faults

Figures from ``report.json``:

.. code-block:: text

   setup_slack_func_slow_1p08V_125C_ns   -0.401
   hold_slack_func_fast_1p32V_m40C_ns    +0.069
   hold_slack_func_slow_1p08V_125C_ns    +0.198
   setup_slack_scan_slow_1p08V_125C_ns   +2.842
   hold_slack_scan_fast_1p32V_m40C_ns    -0.024
   clock_latency_ns                       2.322
   clock_skew_ns                          1.219
   clock_slew_ps                          128.1
   placed_cells                           28248
   utilisation_pct                        57.2
   power_mw                               34.70   (test=workload)
   ir_drop_pct                            0.296
   drc_violations                         606756  (fill of the old script)
   core_area_um2                          3001555
   die_area_um2                           6220036

Against the first full run:

* Closed: hold in ``func`` and ``mbist`` at every corner, hold and removal
  of the pin resets in ``scan`` (the scan-mode repair after the tree),
  clock slew (128 ps at typical, limit 150), the laser strobe register's
  port skew, the gate-level random start (a bench fix), and the top-layer
  routing check (signal ports now on TopMetal1). Their pending rows fail
  as "nothing fails under the pending row" and are removed.
* ``slack``: setup -0.401 ns at slow in ``func`` and ``mbist``, 14
  endpoints, from ``u_event_binner.shot_elapsed`` to ``result_coarse``:
  the last gate, an ``o21ai_1``, drives 130 fF with 1.96 ns of slew into the
  flop, whose setup time rises to 0.68 ns. The flow's own analysis of the
  same database read +0.11 ns on a different worst path. The ECO now
  repairs slew to 60% of its limit. Scan output hold at fast is -0.024 ns at
  ``readout_data[13]``; the forwarded clock is left out of the two-corner
  repair, so a third ECO round repairs scan hold at the fast corner alone.
* ``electrical``: 20 SRAM input pins over the macro's 0.595 ns slew limit
  at slow, and 6 pins over capacitance (worst 340 fF on ``read_addr[2]``);
  the ECO's margins are widened.
* ``drc``: the GDS carried the old fill. The fill script committed since
  (``1eeaf8d``) gave 364 violations, all NW.b1, on the previous GDS; NW.b1
  comes from rows cut 2.03 um from an SRAM's east edge, and the floorplan
  now cuts rows with a 2.5 um halo.
* ``record``: the outline and the bench's windows changed; the next run
  writes ``runs/signoff.csv`` again.

The project's checks on the same chip (``make project-checks``): scan
shift, four-state (synthesized and final netlist), clock gating (94.7%),
floorplan rules on the routed database (utilization 59.0%), clock tree
(every SRAM clocked ahead of its flops, each mode), hit-path skew on the
extracted layout (0 of 36 pixels fail at slow, typical and fast) and MBIST
on the final netlist passed. ``make power-loads`` failed: idle standard-cell
power 25.4% of full load (limit 15%) and partial-load core power 49.6%
(limit 40%). On the chip of the first full run, 4.35 mW of the idle run's
6.2 mW standard-cell power was the free-running clock trunk, built of
``sg13g2_buf_16`` cells; every one of the 1,459 clock buffers of this chip
is a ``sg13g2_buf_16``.
