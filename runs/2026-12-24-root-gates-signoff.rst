Sign-off of the root-gate chip
==============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of commit
``4d57d16`` (RTL of ``5772065``, clock trunk of ``8813da1``), in a folder
outside the checkout of record. The flow ran from synthesis to GDS and the
hand-off views in 44 minutes. The session had been started with ``HOME``
unset, and the sign-off run failed in one item:

.. code-block:: text

   ERROR lvs          16 of 17 items passed, 399 s
           error run: magic exited with -11: Switching to BOX tool.; see build/signoff/erding_lrc/lvs/extract.log
   SIGNOFF FAIL erding_lrc (not signed off): 29 passed; failed: lvs; not applicable: lock, frozen, levels, record

Magic stopped while reading its start-up files, before it loaded the
layout, and the project's checks of the same ``make signoff`` then ran:

.. code-block:: text

   PASS   scan_shift, four_state, four_state_final, clock_gating,
          clock_gating_final, floorplan_route, clock_tree, hit_skew, gate_mbist
   OPEN   power_loads        make power-loads              276 s
   project checks: 9 passed, 1 open, 0 failed

On the same build, with ``HOME`` set, ``signoff run --only lvs`` passed
(1 of 1), and ``make signoff-run SIGNOFF_ARGS=--record`` gave:

.. code-block:: text

   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS erding_lrc: 30 passed; not applicable: lock, frozen, levels, record

The lock item is not applicable because the clone lies outside the
project's folder. ``signoff lock`` in the checkout of record passed on the
same limits. That run wrote ``runs/signoff.csv``.

Figures
-------

The table gives the figures of the passing run (report of
``build/signoff/erding_lrc``).

.. code-block:: text

   setup, slow, func and mbist       +0.321 ns  (forward_older to SRAM A_DIN, group 2)
   setup, slow, scan                 +5.756 ns
   hold, fast, every mode            +0.051 ns  (binner lane valid to EVENTS counter)
   clock slew at typical             139.5 ps   (limit 150), 0 of 4,592 pins over
   port skew in scan, slow           0.902 ns   (limit 1.2)
   DRC                               863 rules, clean
   LVS                               135,739 instances and 29,394 nets, no open or short
   IR drop, VDD / VSS                0.29% / 0.24% (limit 1.6%)
   power, test=workload, typical     31.86 mW
   coverage, lines / branches        99.5% / 96.1%
   mutants, all / control            28 of 30 / 17 of 20
   faults planted                    23 of 23 caught (one more only at release)
   converter views rebuilt           4 of 4 equal
   cells                             19,343 synthesized, 29,252 placed (58.5%)

Project checks on the same build: scan shift through 16 chains of 275 to
276 flops, four-state on both netlists, 94.5% of the 4,591 flops of all
clocks behind clock gates, every SRAM clocked 0.416 ns or more ahead of its
flops, hit-path skew with 0 of 36 pixels failing at every corner, MBIST on
the final netlist with all twelve macros and its three injected macro
faults reported exactly, and power-loads open at 21.3% idle and 48.2%
partial load at slow.
