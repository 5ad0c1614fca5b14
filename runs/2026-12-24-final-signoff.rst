Final sign-off run of this session
==================================

``signoff run signoff/erding_lrc.toml --record`` on the chip that
``make final`` built from commit ``7c3f11b`` (frozen RTL ``03b3896``, core
1,735 um, die 2,495 um). Verdict:

.. code-block:: text

   SIGNOFF FAIL erding_lrc (not signed off): 24 passed; failed: gatesim, drc,
   slack; open: clocks, electrical; not applicable: frozen, rebuilt, levels,
   faults, record

The failures of ``gatesim`` and ``drc`` are only pending rows under which
nothing fails any more (DRC 0 violations; the gate-level random start
passes). ``slack`` fails on the same kind of row for hold and removal, and
on setup -0.320 ns at slow (12 endpoints into ``event_binner``
``result_coarse``) and scan output hold -0.010 ns at fast. Figures: hold
+0.056 ns func fast, setup scan +2.898 ns, clock slew 358.7 ps at typical
(7 pins), clock latency 2.99 ns, power 31.88 mW, IR drop 0.29%, 29,088
placed cells, utilization 56.6%, lines 99.5%, branches 96.1%, mutants 26 of
30 and 16 of 20.

Project checks (``make project-checks``): scan shift, four-state
(synthesized and final), clock gating, routed floorplan rules, hit-path
skew and MBIST on the final netlist pass; clock tree fails (5 SRAMs clocked
up to 0.10 ns after their flops) and power-loads fails (idle 26.1%, partial
49.4%). Each check's bad input was seen to fail (``make
test-checks-final``, run on the chip of the second full sign-off).
