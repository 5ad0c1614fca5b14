.. ============================================================================
.. integration.rst : Erding-LRC pads, supplies, clocks and bring-up
.. ============================================================================

===============================
Erding-LRC integration notes
===============================

.. sectnum::

Chip outline
============

Erding-LRC is a square die of 2,495 x 2,495 um with a core of 1,735 x 1,735
um, fixed at RTL freeze, and 22 pad sites of 80 um at an 84 um pitch on each
edge, 70 signal pads and 18 supply pads. It is placed beside the SPAD
line-array die, and its pixel pads follow the sensor die's bond order around
the southwest corner, from ``pixel[0]`` on the south edge to ``pixel[35]`` on
the north edge. The 300 x 300 um region at the northeast corner of the core
is kept free for the converter-trim fuse bank.

Pad order
=========

Sites are counted from the west end on the north and south edges and from the
south end on the east and west edges. Every edge holds all 22 of its sites,
centred at an 84 um pitch, and the two sites at the far end of the east and
north edges, beside the keep-out, carry only supplies.

West edge
---------

The west edge carries 20 pixels and the west IO supply pair.

===========  ==========================
Sites        Pad
===========  ==========================
1 to 10      ``pixel[8]`` to ``pixel[17]``
11           IOVDD
12           IOVSS
13 to 22     ``pixel[18]`` to ``pixel[27]``
===========  ==========================

South edge
----------

The south edge carries eight pixels, the clocks, the resets and the command
link.

===========  ==========================
Sites        Pad
===========  ==========================
1 to 8       ``pixel[7]`` to ``pixel[0]``
9            VDD
10           VSS
11           ``core_clk``
12           ``core_rst_n``
13           IOVDD
14           IOVSS
15           ``link_clk``
16           ``link_rst_n``
17 to 20     ``cmd_data[0]`` to ``cmd_data[3]``
21           VDD
22           VSS
===========  ==========================

North edge
----------

The north edge carries eight pixels, JTAG, the test pins and the laser
strobe, which sits between the IO supply pads because of its 30 mA driver.

===========  ==========================
Sites        Pad
===========  ==========================
1 to 8       ``pixel[28]`` to ``pixel[35]``
9            VDD
10           VSS
11           ``tck``
12           ``tms``
13           ``tdi``
14           ``tdo``
15           ``trst_n``
16           ``test_mode``
17           ``scan_enable``
18           IOVDD
19           ``laser_strobe``
20           IOVSS
21           VDD
22           VSS
===========  ==========================

East edge
---------

The east edge carries the readout link and the only core supply pair on that
side, at mid-edge beside the readout and control logic.

===========  ==========================
Sites        Pad
===========  ==========================
1 to 8       ``readout_data[0]`` to ``readout_data[7]``
9            ``readout_valid``
10           ``readout_clk``
11           VDD
12           VSS
13 to 20     ``readout_data[8]`` to ``readout_data[15]``
21           IOVDD
22           IOVSS
===========  ==========================

Supplies
========

The core runs from VDD at 1.2 V and the pad ring from IOVDD at 3.3 V. The
supplies below must all be bonded.

=========  =====  =====================================  =========================================
Supply     Pads   Edges                                  Note
=========  =====  =====================================  =========================================
VDD, VSS   5 + 5  north 2, south 2, east 1 pair          the only feeds of the core grid
IOVDD      4      one per edge                           pad ring, 3.3 V
IOVSS      4      one per edge                           pad ring ground
=========  =====  =====================================  =========================================

The west edge has no core supply, so the capture strip is fed from the north
and south pairs placed next to the last pixel pads. Each VDD pad should have
its own decoupling to VSS on the board or package.

Clocks
======

``core_clk`` is a 115 MHz clock (8.695 ns) with 50% duty cycle, and 25 MHz in
scan shift. ``link_clk`` is the host's 100 MHz link clock, asynchronous to the
core. The chip forwards it as ``readout_clk`` in phase with the readout data,
and the host captures ``readout_data`` and ``readout_valid`` on the next rising
edge of ``readout_clk``. ``tck`` runs at 20 MHz at most. The board must route
``readout_clk`` with the readout data, matched in length, so that the readout
output budget holds at the host.

Board loads and budgets
=======================

The chip's timing is closed for the loads and budgets given with the ports in
the interface description, each counted at the pad pin. The output pads are
the kit's output cells listed below.

=====================================================  ==================
Pins                                                   Pad driver
=====================================================  ==================
``laser_strobe``, ``readout_clk``                      30 mA
``readout_data``, ``readout_valid``, ``tdo``           16 mA
=====================================================  ==================

Both phases of the laser strobe last at least two core cycles, so the laser
driver may use either edge.

Power-up and reset
==================

The sequence below brings the chip into operation.

1. Apply VDD and IOVDD with ``test_mode`` and ``scan_enable`` low, and start
   ``core_clk``, ``link_clk`` and ``tck``.
2. Assert ``core_rst_n``, ``link_rst_n`` and ``trst_n`` together, hold
   ``cmd_data`` at 0x0, and keep each reset low for at least its minimum
   length (interface description, resets), with both fast clocks running.
3. Release the resets in any order.
4. Send the first command no earlier than the first-command edge given in
   the interface description (resets). The chip clears all banks meanwhile,
   and STATUS shows clearing until it is done.
5. Write the configuration, LASER with the strobe enable included, and then
   ``run`` in CONTROL. Every setting is taken at the start of a frame, so a
   strobe enable written after ``run`` acts only from the next frame.

A reset of one domain alone may be applied at any time with the same minimum
length. Its effect on packets in flight is given in the interface
description.

Scan test
=========

Scan is entered by raising ``test_mode``, and shifted with ``scan_enable``
high and ``core_clk`` at 25 MHz. The link domain is then clocked from
``core_clk``, every clock gate is open, and the reset pins act directly on the
flops. Scan data enters on ``pixel[15:0]`` and leaves on
``readout_data[15:0]``. The laser strobe is blocked throughout.

To leave scan, assert ``core_rst_n`` and ``link_rst_n``, lower ``scan_enable``
and ``test_mode``, start ``link_clk``, hold both resets for at least their
minimum length after ``test_mode`` has fallen, and release them. The laser
block clears only after both resets have been seen with ``test_mode`` low.
Leaving scan with either reset released keeps the laser blocked until both
have been applied.

Memory BIST
===========

MBIST is run from JTAG with the functional side stopped.

1. Write 0 to ``run`` in CONTROL and wait until STATUS reads running,
   clearing and draining as 0 and the last frame packet has arrived.
2. Reset the TAP (``trst_n``, or five ``tck`` cycles with ``tms`` high).
3. Load the instruction MBIST_CTRL (1000), shift a 1 into its data register
   and pass through Update-DR. The run starts within a few core cycles.
4. Load MBIST_STATUS (1001) and capture it until bit 0 (done) is set. All
   banks are cleared after the run.
5. Read the fail bits from the same data register, or from MBIST_STATUS,
   MBIST_FAIL_LO and MBIST_FAIL_HI over the command link. Bit 4 x group + 2 x
   macro + port is set for a failing macro port.
