Clock structure from the floorplan, judged at the clock tree stage
==================================================================

Release 1.0 places each root gate at the centre of its clock pins, so the
free-running trunk runs all the way to every gate, and leaves the 315
free-running clock pins to the tree builder on three taps (114 buffers,
1.48 mW in every run). The flow now places every root gate on a spine in
the gap between the two SRAM columns, at the height of its clock pins, with
a ``buf_16`` drive beside it, so that each branch from the spine to its
loads stops with its gate. The free-running pins get a tree built from
their locations (leaves of at most 8 pins within 200 um, branches of at
most 8 buffers within 800 um), and the pixels' 108 synchronizer and
edge-detect flops are fenced into one block between the converter column
and the array. ``make power-cts`` and ``make clock-tree-cts`` give the
bench's power runs and the clock report on the tree stage's netlist, with
placement-estimated parasitics in place of the extraction.

All runs are ``make cts THREADS=8`` on the RTL of release 1.0, then
``make clock-tree-cts`` and ``make power-cts`` (slow corner, mW). The
baseline is the flow of ``d591851`` on the same placement and scripts.

Clock tree
----------

The figures of ``make clock-tree-cts`` (core_clk, func, late at slow) are
given below. Hold buffers are those of the tree stage and the scan hold
repair together.

.. code-block:: text

   run                              base    spine    fence    balance
   late min / mean / max (ns)       2.351   2.006    2.006    2.327
                                    3.045   2.956    2.947    3.520
                                    3.626   3.558    3.558    4.699
   late skew (ns)                   1.275   1.552    1.552    2.372
   SRAM clock advance, least (ns)   0.372   0.371    0.371    0.371
   clock buffers                    1,550   1,535    1,534    1,543
   free-running tree buffers          114      90       89       89 + 14
   hold buffers                     1,332   1,146    1,365    1,387

Power
-----

``make power-cts``, standard cells by class, full load / idle / partial.

.. code-block:: text

   class      base                    spine                   fence
   taptree    1.491 1.491 1.491       1.032 1.032 1.032       0.971 0.971 0.971
   trunk      0.484 0.319 0.385       0.550 0.197 0.355       0.550 0.197 0.355
   leafbuf    4.752 0.293 2.153       4.756 0.289 2.163       4.757 0.290 2.165
   gate       0.736 0.183 0.431       0.731 0.180 0.426       0.731 0.180 0.426
   seq        6.480 1.236 3.295       6.469 1.225 3.283       6.539 1.226 3.302
   other      2.633 0.114 1.102       2.610 0.092 1.088       2.622 0.093 1.082
   standard  16.575 3.636 8.857      16.148 3.016 8.348      16.169 2.957 8.300
   idle ratio          21.9%                   18.7%                   18.3%
   partial ratio       48.2%                   46.8%                   46.5%

The baseline's estimate is within 0.6 points of the routed 1.0 chip (21.3%
and 48.2%), so the estimate can rank tree stage databases.

Findings
--------

The spine takes 0.12 mW off the trunk at idle and the designed free-running
tree 0.46 mW off the tap trees, for 0.62 mW of idle power (21.9% to 18.7%).
Hold buffers fell by 186. The free-running registers are now clocked
earlier (late minimum 2.01 ns), so late skew rose to 1.55 ns. The fence
gains 0.06 mW more, since the pixel flops were already in groups of three
along the strip, and its longer edge wires took 219 more hold buffers. The
hit balance and ``make hit-skew`` on the fenced tree stage database passed
at every corner (0 of 36 pixels fail), and ``make check-floorplan`` passed.

A balance that delayed both top nodes of the free-running tree by one
``buf_4`` stage at a time, until the mean arrival of their registers was
within 0.1 ns of the gated registers' mean, took seven stages and made
everything worse (late maximum 4.70 ns, skew 2.37 ns, 1,387 hold buffers),
because the free-running arrivals spread by about 1 ns between the pixel
block and the control region. It was not kept.

Not checked
-----------

Global route, routing and the ECO stage were not run on these trees. The
ratios above are estimates at the tree stage. The RTL is that of release
1.0, with 315 free-running pins, most of them in the control region.
