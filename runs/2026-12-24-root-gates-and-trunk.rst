Root clock gates and the designed trunk
=======================================

The chip of commit ``cb7c723`` signed off with idle at 26.3% and partial
load at 49.3% of full load, against 15% and 40%. Its power breakdown put
3.1 mW of every run in two free-running trunks of 171 ``buf_8`` stages,
built by the tree builder and its repair passes, and the same tree showed
1.29 ns of late skew, 1,378 hold buffers and an SRAM clock advance of
0.021 ns. Two changes were made at once. The RTL gained root clock gates
for the acquisition units, each converter and each group's binner lane
(specification, section 4.2), and the flow now builds the trunk of
``core_clk`` itself (``flow/cts.tcl``, ``flow/lib/clock_trunk.tcl``): each
root gate is placed at the centre of its clock pins with a ``buf_16`` drive,
a root buffer above the south pad feeds one ``buf_16`` at the core's centre
and four branch buffers among the root gates and three taps, and the tree
builder works only below the trunk. The gate retapping and delay-matching
passes are gone.

``make final THREADS=8`` on the RTL of commit ``5772065`` and the flow of
``8813da1`` (the same tree as ``4d57d16``), then ``make clock-tree`` and
``make power-loads``. The "before" column is the chip that commit
``a73f73a`` builds (the flow of ``cb7c723`` with the ECO stage refactored),
read by the same scripts.

Two earlier runs led here. The designed trunk was first tried on the frozen
RTL (before the root gates) through global route: setup -0.039 ns at slow
after repair in the flow's own analysis, hold +0.100 ns at fast, 937 hold
buffers at the tree stage and 173 in scan, so the trunk went on. A run of the
root-gate RTL as first written reached global route (setup +0.047 ns, hold
-0.168 ns before the ECO rounds) and was stopped there, since the review's
cases 32 and 34 changed the RTL; the chip below is the one after those fixes.

Clock tree
----------

Late arrivals at the slow corner on the routed chip, from
``make clock-tree`` (register and macro clock pins of ``core_clk``).

.. code-block:: text

                                     before      after
   core_clk func   late min / mean    2.228      2.087 / 2.877 ns
                   late max           3.517      3.842 ns
                   late skew          1.289      1.755 ns
   core_clk scan   late skew          1.315      1.755 ns
   core_clk mbist  late skew          1.289      1.755 ns
   link_clk func   late skew          0.250      0.246 ns
   tck             late skew          0.497      0.596 ns
   SRAM clock advance, smallest       0.021      0.416 ns
   trunk buffers                      171 buf_8  16 buf_16 (root, 5 trunk,
                                                 3 taps, 7 gate drives)
   clock buffers in all               1,574      1,564
   hold buffers (count / area)        1,378 /    1,612 /
                                      22,493 um2 26,323 um2

The trunk reaches the root gates' clock pins 1.29 to 1.79 ns after the
clock edge at the pad and the taps' outputs at 1.45 to 1.73 ns (slow,
routed). The groups' macros now sit one buffer level below their gate's
drive, so every SRAM leads its flops by 0.42 ns at least, inside the window
of the specification's clock budget. Skew grew: the free-running taps start
their trees up to 0.7 ns before the group trees, which carry the gate, its
drive and one more gate level inside the units, and the tree builder no
longer pads the early branches. Hold repair made up the difference with
234 more buffers. Sign-off's timing items on this chip (``signoff run
--only parasitics,slack,clocks,electrical,crossings,equiv``): setup
+0.321 ns at slow, hold +0.051 ns at fast, every clock and electrical item
passed.

Power
-----

``make power-loads``, now judged at slow, on the same chip (mW).

.. code-block:: text

   slow, 1.08 V, 125 C     clock_buf  clock_gate   other  standard   SRAM   core
   workload                    7.113       0.740   9.262    17.114  5.901  23.029
   idle                        2.134       0.183   1.324     3.641  0.011   3.653
   partial                     4.260       0.431   4.439     9.129  1.975  11.108

   ratio            before (slow)   after (slow)   after (typical)   limit
   idle                 26.2%          21.3%           21.4%           15%
   partial              49.3%          48.2%           48.3%           40%

``make power-breakdown`` at slow: the trunk's 16 buffers draw 0.33 mW at
idle and 0.51 mW at full load (0.40 and 0.62 mW at typical), where the old
trunks drew 3.1 mW at typical. The three taps' trees, 114 buffers to the
315 free-running clock pins, draw 1.48 mW in every run, and the registers
on them (synchronizers and edge detect of 36 pixels, frame controller,
FIFO, readout and command path) about 1.2 mW of internal power. Leakage is
under 0.1 mW. Idle is thus held above 15% by the units that must see every
edge, and partial load would need the power that all three runs share
under 10% of full load (partial = shared + one third of the rest), where
the idle run alone is 15.8% of it.

Attempts on the power ratios
----------------------------

Three different attempts have been made, each on a measured cause.

.. code-block:: text

   attempt                                 idle     partial   record
   buf_2 to buf_8 tree in place of buf_16  25.6%    49.0%     runs/2026-12-24-clock-buffers-and-power.rst (typical)
   root clock gates and designed trunk     21.3%    48.2%     this record (slow)
   taps localised (3, 8, 12 taps; buffer   no gain  no gain   this record, below
   distance 120 and 240 um)

The third was judged at the clock tree stage on the placed chip of the
root-gate RTL, with the clock nets toggling every cycle (OpenSTA,
vectorless, slow). Power of the taps' trees and the trunk:

.. code-block:: text

   taps  buffer distance  tap tree (buffers, mW)  trunk (buffers, mW)  all clock buffers
      3        120 um         114   1.494             9   0.321           1,572   7.43 mW
      8        120 um         112   1.360            18   0.514           1,587   7.55 mW
     12        120 um         106   1.278            23   0.627           1,591   7.61 mW
      8        240 um          98   1.249            18   0.514           1,500   7.21 mW

More taps shorten the trees but lengthen the trunk by as much, and a longer
buffer distance trims buffers from every tree alike, so neither moves the
ratios. Three taps and 120 um stay. Both limits remain open in
``signoff/pending`` with the figures above.

Not checked
-----------

The converter clock pins of parked converters are not observed by the
bench (the converter model has no edge count), so "no edge at converters
2 to 4 in partial load" rests on the gate enables and the power figures
(converter power is an estimate from the project's Liberty). The clock round
of the ECO stage left 25 clock-gate and trunk pins over its 0.11 ns target
at typical (worst 0.192 ns); sign-off's clock-slew item, which judges
register and macro clock pins, passed.
