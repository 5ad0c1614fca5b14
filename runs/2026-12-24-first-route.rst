First route to GDS
==================

``make final THREADS=8`` took the placement of commit ``646f437`` through
the clock tree, global and detailed routing, antenna repair, fill and the
GDS with seal ring. Stage times were 3 to 4 minutes for the tree, under 2
for global route, 9 to 10 for detailed route and about 1 for the final
stage.

.. code-block:: text

   global route   overflow 0 (Metal2 19.7%, Metal3 16.1%)
   antennas       130 after global route, 0 after 225 diodes in two rounds
   router         0 violations
   core_clk       insertion 2.17 to 3.42 ns at slow, register spread 1.25 ns (slow), 0.51 ns (fast)
   func, slow     setup_ws_ns -0.914  setup_tns_ns -3.043  hold_ws_ns 0.075
   func, fast     setup_ws_ns  3.444                       hold_ws_ns 0.017
   scan, slow     setup_ws_ns  2.878                       hold_ws_ns -2.261
   scan, fast                                              hold_ws_ns -1.112

The setup miss ran from the binner's shared shot counters through the
coarse-time subtraction into each group's bin register, across the die. The
subtraction now runs in the converter's done cycle and is registered with
the result (commit ``c41a009``). The clock-gate enables are the next
tightest paths: the tree builder placed each gate at the depth of its
registers, and gates behind gates arrived up to 2.5 ns late until the flow
moved the late gates up the tree, which left 1.25 ns of spread.

Hold at fast is met in ``func`` and ``mbist``. The readout outputs needed
two delay cells each, since the data pads are faster than the forwarded
clock's pad. In ``scan`` the reset inputs miss hold against ``core_clk``:
no scan-mode hold repair runs yet and the chains are not stitched.

Not checked in this run: the kit's DRC and LVS decks and the full
``signoff`` run. A density check of an earlier GDS passed every global
density and failed the local Metal1 rule M1Fil.h (23.9% against 25%) in
the east windows, where the fill skips the pad cells.
