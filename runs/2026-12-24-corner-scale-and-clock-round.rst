Corner capacitance scale, clock slew round and the power of the clock trunks
============================================================================

Three findings on the chip of commit ``7c3f11b`` (the final sign-off run of
the frozen RTL), and the flow changes of commit ``cb7c723`` that they led
to.

Flow against sign-off on one database
-------------------------------------

The ECO stage's last functional round read +0.106 ns of setup at slow on
``eco/final.odb``; sign-off read -0.320 ns on the same database. The
extractions are the same file but for one header line: sign-off's SPEF
files carry ``*C_UNIT 1.12 PF`` at slow, ``1 PF`` at typical and
``0.88 PF`` at fast. It extracts once with the nominal rules and scales the
capacitance by corner. Read by the flow's own OpenSTA at one corner with
sign-off's slow SPEF, the path gave -0.320 ns, sign-off's figure exactly:

.. code-block:: text

   Startpoint: u_core.u_frame_controller.shot_start$_DFF_PN0_
   Endpoint: u_core.u_event_binner.g_converter[3].result_coarse[6]$_DFF_PN0_
     1    0.187    2.795    2.160   11.197 ^ _20239_/Y (sg13g2_o21ai_1)
                                    -0.320   slack (VIOLATED)

The o21ai_1 drives 187 fF into one flop 246 um away, with 2.80 ns of slew
against the Liberty limit of 2.51 ns: the same net is sign-off's slew miss.
The same path carries 2.1 ns of hold buffers on ``shot_start``, put there
against registers whose clock arrives up to 0.9 ns later.

Change: ``RC_CAP_SCALE_SLOW``, ``_TYP`` and ``_FAST`` (1.12, 1.0, 0.88) in
``flow/settings.mk``. ``set_parasitics`` sets the platform's layer and wire
capacitance at each loaded corner's scale, and every reading of an
extraction (ECO rounds, stage reports, the clock-tree check, the timing
views) goes through ``read_corner_spef``, which reads a copy with the
corner's ``C_UNIT``. On ``eco/final.odb`` the flow then read -0.320 ns at
the same endpoint, as sign-off does.

Clock pin slew at typical
-------------------------

Sign-off's 7 clock pins over 150 ps at typical sit on leaf and trunk nets
whose wire dominates: the worst trunk net,
``clknet_3_7_1_core_clk_core``, carries 523 fF behind a buf_8. A trial
clock round on a copy of ``eco/final.odb`` (``flow/eco.tcl`` with
``ECO_MODE=clock ECO_CORNER=typ``) resized 19 drivers in its first pass and
split 12 nets behind the largest buffer in the next:

.. code-block:: text

   # clock_typ, before repair
   clock_pins_over_slew                     55      (over 0.13 ns)
   clock_worst_slew_ns                      0.488
   # clock_typ, after repair (routed, extracted)
   clock_pins_over_slew                     2
   clock_worst_slew_ns                      0.153

Change: the ECO stage starts with this clock round, at ``ECO_CLOCK_SLEW`` =
0.11 ns, and ends with a functional round and a fast scan round on the
extraction that the scan rounds leave (seven rounds in all).

Standard-cell power by class
----------------------------

``make power-breakdown`` (``scripts/gate_sim/power_breakdown.tcl``) splits
the standard-cell power of the three bench runs of ``make power-loads``, on
the same netlist, parasitics and activity (typical corner, mW):

.. code-block:: text

   class                      idle   partial   workload
   clock trunks (171 bufs)   3.107     3.127      3.166
   registers and latches     1.477     3.919      7.702
   clock gates               0.328     0.545      0.903
   other clock buffers       0.317     2.285      5.490
   logic and data buffers    0.170     1.490      3.431
   total                     5.399    11.365     20.693

The two trunks, 83 buffers to the clock gates and macros and 88 buffers to
the 199 ungated registers, draw 3.1 mW in every run: 15% of full load by
themselves, where the limit for all of idle is 15%. The ungated trunk is
mostly chains of single-fanout buf_8 stages that delay the register tree to
the gated tree's insertion delay. Even a trunk of half this power leaves
idle at about 18% and partial load at about 46%, so the limits need the
trunk itself gated in idle and in parked groups, which is an RTL change
(a gate at the root of the acquisition units), and a trunk built with
fewer and smaller buffers.

Clock arrival by gate depth
---------------------------

Register and macro clock arrivals at slow on the same chip (4,412 sinks of
``core_clk``): ungated 2.19 to 2.77 ns (199 sinks), behind one gate 2.21 to
4.46 ns (2,676), behind two gates 2.85 to 3.98 ns (1,537). The latest are
the binner's group, shot and label registers at 4.43 to 4.46 ns, whose
gates the balancing pass could not move up a full trunk. This spread is
why the chip carries 1,529 hold buffers and why the scan port skew is
1.233 ns.

The chip of commit ``cb7c723``
------------------------------

``make final THREADS=8`` from synthesis, with the corner scale and the new
ECO rounds. The clock tree's spread at slow (the project's clock-tree
check, routed): late mean 2.931 ns, maximum 3.517 ns, skew 1.289 ns in
``func`` (2.098 ns on ``7c3f11b``, read then without the scale); every SRAM clocked ahead of its flops,
by 0.021 ns at least. The ECO rounds, each figure on the round's own
extraction at sign-off's scale:

.. code-block:: text

   round            setup slow   hold fast   clock pins over 0.11 ns (typ)
   clock (typ)          --           --       103 before, 10 after (worst 0.261 ns, clock gate pins)
   func                +0.083      +0.038
   func_second         +0.315      +0.051
   scan                +2.918      +0.051
   scan_fast             --        +0.051
   func_last           +0.315      +0.051
   scan_fast_last        --        +0.051

``signoff run signoff/erding_lrc.toml --only
parasitics,slack,clocks,electrical`` on this chip:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   28 of 30 items passed
   FAIL  slack        63 of 65 items passed
   FAIL  clocks       30 of 32 items passed
   figures: period_ns=8.695 setup_slack_ns=0.31495 hold_slack_ns=0.051341

Every item that failed was a pending row under which nothing failed any
more: setup at slow, scan output hold at fast, slew and capacitance pins,
clock slew and scan port skew. Those rows are removed from
``signoff/pending``. Clock slew at typical 121.7 ps (0 of 4,592 pins over
150 ps), scan port skew 0.689 ns against 1.2 ns.

``make power-loads`` on this chip: idle 26.3% and partial load 49.3% of
full load (20.990 mW of standard cells at full load); still open.
