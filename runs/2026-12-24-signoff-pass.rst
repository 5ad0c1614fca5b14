Full sign-off run of the chip of commit cb7c723
===============================================

``signoff run signoff/erding_lrc.toml --record`` on the chip that
``make final THREADS=8`` built from commit ``cb7c723`` (frozen RTL
``03b3896``, core 1,735 um, die 2,495 um), with ``signoff/pending`` holding
only the project's own row ``project:power_loads``. The tool's last lines:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 88 s
   PASS  clocks       30 of 30 items passed, 142 s
   PASS  electrical   28 of 28 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 798 s
   PASS  lvs          22 of 22 items passed, 899 s
   PASS  drc          3 of 3 items passed, 1635 s
   figures: ... power_mw=32.166 period_ns=8.695 setup_slack_ns=0.31495 hold_slack_ns=0.051341 ...
   SIGNOFF PASS erding_lrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup +0.315 ns at slow (func and mbist), +2.918 ns in scan; hold
+0.051 ns at fast in every mode; clock slew 121.7 ps at typical; scan port
skew 0.689 ns; clock latency 2.785 ns; DRC 0 violations; LVS clean; IR drop
0.29% (VSS) and 0.25% (VDD); full-load power 32.17 mW (pads 12.43 mW);
19,289 logic cells and 4,591 registers synthesized; cell area 535,890 um2;
lines 99.5%, branches 96.1%; mutants 26 of 30 and 16 of 20. The run wrote
``runs/signoff.csv``.

The project's own checks on the same chip (``make project-checks``): 9
pass (scan shift, four-state on the synthesized and the final netlist,
clock gating 95.6%, routed floorplan rules at 58.3% utilization, clock tree
with every SRAM ahead of its flops, hit-path skew with 0 of 36 pixels
failing, MBIST on the final netlist); power-loads is open, with idle at
26.3% and partial load at 49.3% of full load against 15% and 40%. The
reasons are in ``runs/2026-12-24-corner-scale-and-clock-round.rst``.

The sign-off command signs the chip off; the specification's power ratios,
judged by the project's own check, are not met.
