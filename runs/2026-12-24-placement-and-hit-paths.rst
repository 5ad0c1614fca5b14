Placement after reconciliation, and hit-path balancing
======================================================

Placement after reconciliation
------------------------------

After the RTL took window and threshold at frame starts, pipelined the
ambient read and moved to ``HISTORY_DEPTH`` 16, ``make place reports``
gave (``place_design.rpt``, ``place_timing_func.rpt``):

.. code-block:: text

   total cells (synthesis)                 19150
   flip-flops                               4522
   clock gates                               288
   utilization_pct                          49.10
   cells                                    23788.00
   setup_wns_slow_ns                        -0.261
   setup_tns_slow_ns                        -0.512
   hold_ws_fast_ns                          -0.106

The ambient read path, the worst path of the first placement at -0.25 ns,
went to +1.8 ns with its second register stage. Only the readout outputs
fail setup, by up to 0.26 ns, and only with ideal clocks: the forwarded
clock's 30 mA pad is not yet in the clock path. The ``mbist`` report is the
same as ``func``.

Hit paths
---------

The project's hit-path script (``make hit-skew``) times each pixel from its
pad to its synchronizer and to both of its converters. On that placement it
failed 30 of 36 pixels at every corner:

.. code-block:: text

   # hit-path skew, corner typical, placement estimate
   pixel    sync_ns    own_ns  other_ns   lead_ns  match_ns verdict
   0          0.732     0.459     0.803    -0.071     0.344 converter later than synchronizer, converters differ by more than 136 ps

Most converters saw an edge a few tens of picoseconds after the
synchronizer, which makes the converter report an age one cycle short and
the age check drop a good event for edges close to a clock edge. Groups 0
and 5, whose second converter sits far away, also differed by up to
0.35 ns. The placement stage now ends with ``flow/hit_balance.tcl``: one
buffer per pixel drives both converters from halfway between them, and
delay cells in front of each synchronizer hold a lead of at least 0.4 ns
at slow and fast. It adds 124 cells and leaves every other path's slack as
it was. After it:

.. code-block:: text

   corner   failures  lead_min_ns  earliest_max_ns  match_max_ns
   slow        0        0.943         1.243            0.002
   typical     0        0.594         0.755            0.002
   fast        0        0.407         0.496            0.001

A trial route of the same placement kept every added cell and read 35 to
45 ps of converter mismatch at typical, almost all of it clock skew
between the converters. The check is seen to fail on the bad input
``tests/cases/converter_far.tcl``, which moves converter 5 away.

Placement of the current RTL
----------------------------

With the coarse-time register in the binner and the hit-path balancing,
``make reports`` in a clean build folder gave (run ``place_current``):

.. code-block:: text

   cells                                    24014.00
   utilization_pct                          49.28
   setup_wns_slow_ns                        -0.331
   setup_tns_slow_ns                        -0.617
   hold_ws_fast_ns                          -0.109

in both ``func`` and ``mbist``. All failing setup endpoints are the
readout outputs against the forwarded clock, with ideal clocks; after the
tree they pass (the routed readout ports meet setup in the full sign-off
run).
