The always-on set and three attempts at the load power limits
=============================================================

Release 1.0 signed off at 21.3% idle and 48.2% partial load (slow), against
15% and 40%. Its ``make power-breakdown`` put 1.48 mW in the trees of the
315 free-running clock pins and about 1.2 mW in the registers on them. The
RTL after freeze now cuts the free-running set to the pixels' synchronizers
and edge detect, the reset, request, pointer and start synchronizers, the
command link's opcode detect and the laser block, and splits the allocator
and binner by converter and group (specification, sections 4.2 to 4.4). Each
attempt below was judged at the clock-tree stage with ``make power-cts``:
the bench's workload, idle and partial runs on the netlist of the tree stage,
with placement-estimated parasitics, at slow. That estimate gave 21.9% and
48.2% on the 1.0 flow and RTL, against 21.3% and 48.2% routed
(runs/2026-12-25-clock-structure-from-floorplan.rst).

Attempts
--------

.. code-block:: text

   attempt                                   commit    idle    partial  full core  partial core
   1  always-on set cut, allocator and       01c9a6c   11.1%   46.0%    23.197     10.676 mW
      binner split, 1.0 tree and trunk
   2  control units on gates of their own,   756bb69~  9.3%    43.4%    22.598      9.808 mW
      root gates on a spine, designed
      free-running tree, pixel flops fenced
   3  shot count behind a fine gate,         756bb69   9.4%    42.7%    22.408      9.562 mW
      converter gates at their loads

Attempt 2's RTL is that of commit 756bb69 without the shot-count gate, and its
flow that commit's without ROOT_GATES_AT_LOADS.

Attempt 1 met idle with room, since the free-running pins fell from 315 to
137 (136 flops and the root gates' clock pins) and their tree from 114
buffers to 35. Partial load hardly moved. A tree breakdown by root gate
(the partial run's clock buffers summed below each gate) put 0.81 mW in the
tree of the single control gate in partial load as at full load, since
``run`` held it open for the register file, drain, FIFO write side and MBIST
sequencer through every frame. Attempt 2 gave those units gates of their own
and took in the spine, free-running tree and fence of the clock structure
record. Its breakdown showed the converter trees at 0.61 mW at full load,
against 0.41 mW with gates at their loads, because each branch from the
spine crossed the western SRAM column and three of six converters run in
partial load. Attempt 3 places the converter gates at their loads and gives
the frame controller's shot count a fine gate.

Attempt 3 by class
------------------

Standard cells by class, slow, mW, full / idle / partial, and the excess E
of partial load over the idle power plus a third of the rest.

.. code-block:: text

   class                           full     idle   partial     E
   free-running tree              0.285    0.285    0.285    0.000
   trunk and gate drives          0.646    0.261    0.457    0.068
   top-level leaf buffers         2.905    0.157    1.321    0.248
   leaf buffers in units          2.763    0.010    1.021    0.094
   clock gates                    0.695    0.026    0.296    0.048
   registers, pixel_capture       0.957    0.494    0.646   -0.002
   registers, control and link    1.086    0.289    0.673    0.118
   registers, binner, allocator   1.247    0.001    0.637    0.220
   registers, groups, engines     3.117    0.005    1.082    0.040
   other cells                    2.776    0.028    1.157    0.213
   standard cells                16.478    1.556    7.577

Clock trees of the partial run by root gate (mW, full / idle / partial):
frame gate 0.150 / 0 / 0.150, acquisition 0.152 / 0 / 0.152, converters
0.507 / 0 / 0.256, ambient 0.224 / 0 / 0.112, drain 0.223 / 0 / 0.075, the
trunk and free-running tree 0.546 in every run, the link clock's free part
0.125 in every run.

Cause of the partial-load miss
------------------------------

Partial load is 42.7% against 40%, 0.60 mW of core power over. The power that
runs in every frame whatever the groups do is about 2.4 mW: the trunk and
free-running tree, the 108 pixel flops, the frame controller with its timer,
the binner's shot history and the per-converter coarse-time and spacing
logic that follows it in every cycle, and the acquisition tree. Converters
5 and 1 run for one active group each, so half of the converter power runs
for a third of the events. Every cut of the shared power counts at 60%
against the limit, and 1.0 mW more of such cuts would be needed. The
binner's coarse-time and spacing data paths toggle in every converter's
records in every cycle (0.22 mW of register excess and most of the other
cells' 0.21 mW), which operand isolation by start and done would stop. It is
the next change at a measured cause and was not made in this release.

Not checked
-----------

The estimate has no routed wires and no glitch power. The routed figures of
the released chip are in runs/2026-12-25-release-1.1.rst.
