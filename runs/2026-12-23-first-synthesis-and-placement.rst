First synthesis and placement
=============================

The first run of the whole chip took the RTL of every unit, at
``HISTORY_DEPTH`` 8, through ``make place reports THREADS=8``: synthesis,
floorplan with the pad ring, scan flop swap, power grid, global and detailed
placement with timing repair at the slow and fast corners. It decided the
sizing parameter and showed that the placed setup slack was already inside
5% of the period.

Cell counts
-----------

The synthesis report (``build/erding_lrc/synth/cells.rpt``) read:

.. code-block:: text

   total cells                             17661
   logic cells (no buffers, ties)          17553
   flip-flops                               4176
   clock gates                               279
   buffers                                     0
   tie cells                                   2
   pads                                       88
   macros (SRAM, converters)                  18

The plan estimated about 30,000 cells. The coincidence window is the only
part that ``HISTORY_DEPTH`` scales: synthesized alone, one
``coincidence_group`` has 200 cells at depth 8 and 348 at depth 16, so the
largest depth adds about 900 cells to the chip. Depth 16 is therefore the
value within 4 to 16 that comes nearest the planned count, and it was set.
No logic is added to reach a size.

Placement
---------

The placement report (``place_design.rpt``, ``place_timing_func.rpt``,
``place_timing_mbist.rpt``) read:

.. code-block:: text

   utilization_pct                          48.12
   cells                                    22025.00
   flops                                    4176.00
   scan_flops                               4052.00
   setup_wns_slow_ns                        -0.254
   setup_tns_slow_ns                        -1.089
   hold_ws_fast_ns                          -0.103
   max_slew_violations                      8402

Global routing reported no overflow (8.2% of the resources used, 2.14 m of
wire). The worst setup path, at -0.254 ns in both ``func`` and ``mbist``,
runs from ``register_file.ambient_select`` through the 36-way selection of the
ambient counters to ``pixel_capture.ambient_count``; it spans the capture
strip and is fixed by a pipeline stage in the RTL. The next paths are the
readout outputs against the forwarded clock (-0.21 ns), which are timed with
ideal clocks before the tree and gain the 30 mA pad's delay on
``readout_clk`` once clocks are propagated. Hold and the slew count (mostly
the unbuffered clock and scan-enable nets before the tree) are recorded, not
yet closed.

What was not checked
--------------------

The ``mbist`` figures equal the ``func`` ones because the SRAM Liberty has no
arcs that depend on ``BIST_EN``, so both modes time the same paths. The run
used the working tree just before commit ``c995762``, whose readout units
changed slightly afterwards.
