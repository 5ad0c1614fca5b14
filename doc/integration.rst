.. ============================================================================
.. integration.rst : Erding-LRC pads, supplies, sequencing and hand-off views
.. ============================================================================

===============================
Erding-LRC integration notes
===============================

.. sectnum::

.. contents::
   :local:
   :depth: 1

Chip outline
============

Erding-LRC is a square die of 2,495 x 2,495 um in IHP SG13G2, placed beside
the SPAD line-array die of the lidar receiver. Its core occupies the box from
(380.16, 381.78) to (2,114.88, 2,113.02) um, and a ring of 88 pads surrounds
it, 22 sites on each edge at an 84 um pitch, 70 signal pads and 18 supply
pads. The pixel pads follow the sensor die's bond order around the southwest
corner, from ``pixel[0]`` on the south edge to ``pixel[35]`` on the north
edge. The 300 x 300 um northeast corner of the core is kept free for the
converter-trim fuse bank (section 7).

All coordinates in these notes are die coordinates in microns, with the
origin at the southwest corner of the die. From the die edge inwards each side
holds a 70 um seal-ring band, a 70 x 70 um bond pad, a 180 um I/O cell and a
60 um gap to the core.

Pads
====

Sites are counted from the west end on the north and south edges and from the
south end on the east and west edges. The bond pad of site n is centred at
365 + 84 (n - 1) um along its edge, as the Centre column gives, and 105 um
from the die edge, so at y = 105 um on the south edge, y = 2,390 um on the
north edge, x = 105 um on the west edge and x = 2,390 um on the east edge. In
the abstract view the signal pins are drawn on TopMetal1 and the supply pins
on TopMetal2, each over its 70 x 70 um bond pad.

Every signal port passes one of the kit's I/O cells listed in the tables. The
output cells are named by their drive current. In scan shift, chain k enters
on ``pixel[k]`` and leaves on ``readout_data[k]``, as the Scan column shows.

West edge
---------

The west edge carries 20 pixels and the west I/O supply pair. It has no core
supply pad.

======  ========  ====================  =====================  ===================  ============
Site    Centre    Pad                   Cell                   Type                 Scan
======  ========  ====================  =====================  ===================  ============
1       365       ``pixel[8]``          sg13g2_IOPadIn         input                scan in 8
2       449       ``pixel[9]``          sg13g2_IOPadIn         input                scan in 9
3       533       ``pixel[10]``         sg13g2_IOPadIn         input                scan in 10
4       617       ``pixel[11]``         sg13g2_IOPadIn         input                scan in 11
5       701       ``pixel[12]``         sg13g2_IOPadIn         input                scan in 12
6       785       ``pixel[13]``         sg13g2_IOPadIn         input                scan in 13
7       869       ``pixel[14]``         sg13g2_IOPadIn         input                scan in 14
8       953       ``pixel[15]``         sg13g2_IOPadIn         input                scan in 15
9       1,037     ``pixel[16]``         sg13g2_IOPadIn         input
10      1,121     ``pixel[17]``         sg13g2_IOPadIn         input
11      1,205     IOVDD                 sg13g2_IOPadIOVdd      I/O supply, 3.3 V
12      1,289     IOVSS                 sg13g2_IOPadIOVss      I/O ground
13      1,373     ``pixel[18]``         sg13g2_IOPadIn         input
14      1,457     ``pixel[19]``         sg13g2_IOPadIn         input
15      1,541     ``pixel[20]``         sg13g2_IOPadIn         input
16      1,625     ``pixel[21]``         sg13g2_IOPadIn         input
17      1,709     ``pixel[22]``         sg13g2_IOPadIn         input
18      1,793     ``pixel[23]``         sg13g2_IOPadIn         input
19      1,877     ``pixel[24]``         sg13g2_IOPadIn         input
20      1,961     ``pixel[25]``         sg13g2_IOPadIn         input
21      2,045     ``pixel[26]``         sg13g2_IOPadIn         input
22      2,129     ``pixel[27]``         sg13g2_IOPadIn         input
======  ========  ====================  =====================  ===================  ============

South edge
----------

The south edge carries eight pixels, the core clock and reset, the link clock
and reset, and the command link.

======  ========  ====================  =====================  ===================  ============
Site    Centre    Pad                   Cell                   Type                 Scan
======  ========  ====================  =====================  ===================  ============
1       365       ``pixel[7]``          sg13g2_IOPadIn         input                scan in 7
2       449       ``pixel[6]``          sg13g2_IOPadIn         input                scan in 6
3       533       ``pixel[5]``          sg13g2_IOPadIn         input                scan in 5
4       617       ``pixel[4]``          sg13g2_IOPadIn         input                scan in 4
5       701       ``pixel[3]``          sg13g2_IOPadIn         input                scan in 3
6       785       ``pixel[2]``          sg13g2_IOPadIn         input                scan in 2
7       869       ``pixel[1]``          sg13g2_IOPadIn         input                scan in 1
8       953       ``pixel[0]``          sg13g2_IOPadIn         input                scan in 0
9       1,037     VDD                   sg13g2_IOPadVdd        core supply, 1.2 V
10      1,121     VSS                   sg13g2_IOPadVss        core ground
11      1,205     ``core_clk``          sg13g2_IOPadIn         input
12      1,289     ``core_rst_n``        sg13g2_IOPadIn         input
13      1,373     IOVDD                 sg13g2_IOPadIOVdd      I/O supply, 3.3 V
14      1,457     IOVSS                 sg13g2_IOPadIOVss      I/O ground
15      1,541     ``link_clk``          sg13g2_IOPadIn         input
16      1,625     ``link_rst_n``        sg13g2_IOPadIn         input
17      1,709     ``cmd_data[0]``       sg13g2_IOPadIn         input
18      1,793     ``cmd_data[1]``       sg13g2_IOPadIn         input
19      1,877     ``cmd_data[2]``       sg13g2_IOPadIn         input
20      1,961     ``cmd_data[3]``       sg13g2_IOPadIn         input
21      2,045     VDD                   sg13g2_IOPadVdd        core supply, 1.2 V
22      2,129     VSS                   sg13g2_IOPadVss        core ground
======  ========  ====================  =====================  ===================  ============

North edge
----------

The north edge carries eight pixels, JTAG, the test pins and the laser
strobe, which sits between the I/O supply pads because of its 30 mA driver.

======  ========  ====================  =====================  ===================  ============
Site    Centre    Pad                   Cell                   Type                 Scan
======  ========  ====================  =====================  ===================  ============
1       365       ``pixel[28]``         sg13g2_IOPadIn         input
2       449       ``pixel[29]``         sg13g2_IOPadIn         input
3       533       ``pixel[30]``         sg13g2_IOPadIn         input
4       617       ``pixel[31]``         sg13g2_IOPadIn         input
5       701       ``pixel[32]``         sg13g2_IOPadIn         input
6       785       ``pixel[33]``         sg13g2_IOPadIn         input
7       869       ``pixel[34]``         sg13g2_IOPadIn         input
8       953       ``pixel[35]``         sg13g2_IOPadIn         input
9       1,037     VDD                   sg13g2_IOPadVdd        core supply, 1.2 V
10      1,121     VSS                   sg13g2_IOPadVss        core ground
11      1,205     ``tck``               sg13g2_IOPadIn         input
12      1,289     ``tms``               sg13g2_IOPadIn         input
13      1,373     ``tdi``               sg13g2_IOPadIn         input
14      1,457     ``tdo``               sg13g2_IOPadOut16mA    output, 16 mA
15      1,541     ``trst_n``            sg13g2_IOPadIn         input
16      1,625     ``test_mode``         sg13g2_IOPadIn         input
17      1,709     ``scan_enable``       sg13g2_IOPadIn         input
18      1,793     IOVDD                 sg13g2_IOPadIOVdd      I/O supply, 3.3 V
19      1,877     ``laser_strobe``      sg13g2_IOPadOut30mA    output, 30 mA
20      1,961     IOVSS                 sg13g2_IOPadIOVss      I/O ground
21      2,045     VDD                   sg13g2_IOPadVdd        core supply, 1.2 V
22      2,129     VSS                   sg13g2_IOPadVss        core ground
======  ========  ====================  =====================  ===================  ============

East edge
---------

The east edge carries the readout link and the only core supply pair on that
side, at mid-edge beside the readout and control logic.

======  ========  ====================  =====================  ===================  ============
Site    Centre    Pad                   Cell                   Type                 Scan
======  ========  ====================  =====================  ===================  ============
1       365       ``readout_data[0]``   sg13g2_IOPadOut16mA    output, 16 mA        scan out 0
2       449       ``readout_data[1]``   sg13g2_IOPadOut16mA    output, 16 mA        scan out 1
3       533       ``readout_data[2]``   sg13g2_IOPadOut16mA    output, 16 mA        scan out 2
4       617       ``readout_data[3]``   sg13g2_IOPadOut16mA    output, 16 mA        scan out 3
5       701       ``readout_data[4]``   sg13g2_IOPadOut16mA    output, 16 mA        scan out 4
6       785       ``readout_data[5]``   sg13g2_IOPadOut16mA    output, 16 mA        scan out 5
7       869       ``readout_data[6]``   sg13g2_IOPadOut16mA    output, 16 mA        scan out 6
8       953       ``readout_data[7]``   sg13g2_IOPadOut16mA    output, 16 mA        scan out 7
9       1,037     ``readout_valid``     sg13g2_IOPadOut16mA    output, 16 mA
10      1,121     ``readout_clk``       sg13g2_IOPadOut30mA    output, 30 mA
11      1,205     VDD                   sg13g2_IOPadVdd        core supply, 1.2 V
12      1,289     VSS                   sg13g2_IOPadVss        core ground
13      1,373     ``readout_data[8]``   sg13g2_IOPadOut16mA    output, 16 mA        scan out 8
14      1,457     ``readout_data[9]``   sg13g2_IOPadOut16mA    output, 16 mA        scan out 9
15      1,541     ``readout_data[10]``  sg13g2_IOPadOut16mA    output, 16 mA        scan out 10
16      1,625     ``readout_data[11]``  sg13g2_IOPadOut16mA    output, 16 mA        scan out 11
17      1,709     ``readout_data[12]``  sg13g2_IOPadOut16mA    output, 16 mA        scan out 12
18      1,793     ``readout_data[13]``  sg13g2_IOPadOut16mA    output, 16 mA        scan out 13
19      1,877     ``readout_data[14]``  sg13g2_IOPadOut16mA    output, 16 mA        scan out 14
20      1,961     ``readout_data[15]``  sg13g2_IOPadOut16mA    output, 16 mA        scan out 15
21      2,045     IOVDD                 sg13g2_IOPadIOVdd      I/O supply, 3.3 V
22      2,129     IOVSS                 sg13g2_IOPadIOVss      I/O ground
======  ========  ====================  =====================  ===================  ============

Supplies
========

The core runs from VDD at 1.2 V and the pad ring from IOVDD at 3.3 V. Signal
pads switch between IOVSS and IOVDD. Every supply pad must be bonded, as
listed below.

=======  =====  ==============================================  ===========================================
Supply   Pads   Sites                                           Feeds
=======  =====  ==============================================  ===========================================
VDD      5      south 9 and 21, north 9 and 21, east 11         core grid, SRAMs, converters, I/O cells'
                                                                core side
VSS      5      south 10 and 22, north 10 and 22, east 12       core ground
IOVDD    4      west 11, south 13, north 18, east 21            pad drivers and receivers
IOVSS    4      west 12, south 14, north 20, east 22            pad ground
=======  =====  ==============================================  ===========================================

The ten core supply pads are the only feeds of the core grid. They join the
pad ring's rails, which feed a VSS ring and a VDD ring of 10 um on TopMetal1
and TopMetal2 around the core, 5.0 um apart, the least TopMetal2 space beside
lines over 5 um wide (rule TM2.bR). The west edge has no core supply pad, so the
capture strip is fed across the core from the north and south pairs placed
next to the last pixel pads. Each VDD pad should have its own decoupling to
VSS on the board or in the package.

Timing is closed at the corners below, which set the supply and temperature
range over which the chip is specified.

=========  ========  =========  ============
Corner     VDD       IOVDD      Temperature
=========  ========  =========  ============
slow       1.08 V    3.0 V      125 C
typical    1.20 V    3.3 V      25 C
fast       1.32 V    3.6 V      -40 C
=========  ========  =========  ============

The table below gives the power of the three bench workloads on the final
netlist with extracted parasitics (``make power-loads`` on the ``make
signoff`` build of release 1.3, commit ``71ba96d``), in mW. Standard-cell
power is split into the clock network (buffers and gates) and the rest, and
core is everything but the pads. Converter power is an estimate from the
project's Liberty of the black box, which the analog team's views replace,
and SRAM power rests on the kit's Liberty of the macro. Workload by
workload, the specification (section 9.9) says which clock branches run, and
gives the figures of releases 1.0 to 1.2 beside these.

=========  =======  =====  ======  ========  =====  =========  ======  ======  ======
Run        Corner   Clock  Other   Standard  SRAM   Converter  Core    Pads    Total
=========  =======  =====  ======  ========  =====  =========  ======  ======  ======
full load  slow     7.267  8.809   16.076    5.901  0.017      21.994  10.763  32.757
idle       slow     0.999  0.802   1.800     0.011  0.000      1.812   8.786   10.598
partial    slow     3.441  3.806   7.247     1.975  0.006      9.228   9.531   18.759
full load  typical  9.004  10.490  19.494    7.152  0.019      26.665  13.569  40.234
idle       typical  1.215  0.966   2.182     0.002  0.000      2.184   11.145  13.329
partial    typical  4.250  4.528   8.778     2.385  0.007      11.170  12.060  23.230
=========  =======  =====  ======  ========  =====  =========  ======  ======  ======

Idle is 11.2% of full load at slow, within its limit of 15%. Partial load is
42.0%, over its limit of 40%. The static IR drop limit is derived in the
specification, section 9.7.

Clocks
======

The chip takes three clocks and forwards one. The timing assumes a 50% duty
cycle on every clock, since the clock gates' latches, the scan lockup latch
and the TAP output act on the falling edge. Each source's jitter must fit in
the uncertainty that the timing allows, which is 0.26 ns of setup
uncertainty on ``core_clk`` and ``tck``, 0.30 ns on the link clocks, and
0.05 ns of hold uncertainty on every clock.

================  ==========  =========================================  ===========================================
Clock             Pad         Frequency                                  Relation
================  ==========  =========================================  ===========================================
``core_clk``      south 11    115 MHz (8.695 ns), 25 MHz in scan shift   source of the core and the converters
``link_clk``      south 15    100 MHz (10.0 ns)                          from the host, asynchronous to ``core_clk``
``tck``           north 11    20 MHz (50 ns) at most                     asynchronous to both
``readout_clk``   east 10     100 MHz, output                            ``link_clk`` forwarded with the readout data
================  ==========  =========================================  ===========================================

``core_clk`` and ``link_clk`` must both run while ``core_rst_n`` or
``link_rst_n`` is asserted, because the domain that keeps running clears its
side of each crossing synchronously. In scan shift the link domain is clocked
from ``core_clk`` through the test clock mux, and ``link_clk`` reaches no
flop. The board must route ``readout_clk`` with the readout data, matched in
length, so that the readout budget of section 6 holds at the host.

Resets and sequencing
=====================

Reset lengths
-------------

The three resets are asynchronous and active low. Each is released through a
synchronizer in its own domain and must be held for at least the number of
clock edges given below, which the interface description derives. The times
apply at the nominal clock frequencies.

================  ==========  =====================  =====================  ================  ==========
Reset             Pad         ``core_clk`` edges     ``link_clk`` edges     ``tck`` edges     Minimum
================  ==========  =====================  =====================  ================  ==========
``core_rst_n``    south 12    5                      4                      any               43.5 ns
``link_rst_n``    south 16    4                      4                      any               40.0 ns
``trst_n``        north 15    any                    any                    2                 100 ns
================  ==========  =====================  =====================  ================  ==========

A command is accepted when its first nibble is sampled at the 8th
``link_clk`` rising edge after the later of ``core_rst_n`` and ``link_rst_n``
rises, or later. The ``tck`` edge from which the TAP accepts TMS after
``trst_n`` rises is given in the interface description, section 7.3. A reset
of one domain alone may be applied at any time with
the same minimum length, and its effect on packets in flight is given in the
interface description, section 7.

Power-up
--------

The sequence below brings the chip into operation.

1. Apply VDD and IOVDD with ``test_mode``, ``scan_enable`` and all three
   resets low, and start ``core_clk``, ``link_clk`` and ``tck``.
2. Hold ``cmd_data`` at 0x0 and keep each reset low for at least its minimum
   length with the clocks running.
3. Release the resets in any order.
4. Send the first command no earlier than the 8th ``link_clk`` edge given in
   section 5.1. The chip clears all histogram banks meanwhile, and STATUS
   shows clearing until the clear is done.
5. Write the configuration, LASER with the strobe enable included, and then
   ``run`` in CONTROL. Every setting is taken at the start of a frame, so a
   strobe enable written after ``run`` acts only from the next frame.

The laser block is held by unscanned flops that have no power-on state. Both
``core_rst_n`` and ``link_rst_n`` must therefore be applied with
``test_mode`` low, as in step 1, before the strobe is enabled.

Scan test
---------

Scan is entered by raising ``test_mode`` and shifted with ``scan_enable``
high and ``core_clk`` at 25 MHz. The link domain is then clocked from
``core_clk``, every clock gate is open, and the reset pins act directly on
the flops. ``laser_strobe`` is blocked as soon as ``test_mode`` is high.

Scan is left in the order below, so that no scan state can fire the laser.

1. Assert ``core_rst_n`` and ``link_rst_n``.
2. Lower ``scan_enable`` and then ``test_mode``.
3. Run ``core_clk`` and ``link_clk`` at their functional frequencies.
4. Hold both resets for at least their minimum lengths (section 5.1) after
   ``test_mode`` has fallen, then release them.

The laser block clears only at the first ``core_clk`` edge at which both
resets have been asserted with ``test_mode`` low, both are released and no
strobe pulse is under way, so the first pulse on the pin starts at a shot
with its full width.
Leaving scan with either reset released keeps the strobe blocked until both
have been applied.

Memory BIST
-----------

MBIST is run from JTAG with the functional side stopped.

1. Write 0 to ``run`` in CONTROL and wait until STATUS reads running,
   clearing and draining as 0 and the last frame packet has arrived.
2. Reset the TAP (``trst_n``, or five ``tck`` cycles with ``tms`` high).
3. Load the instruction MBIST_CTRL (1000), shift a 1 into its data register
   and pass through Update-DR. The run starts within a few core cycles.
4. Load MBIST_STATUS (1001) and capture it until bit 0 (done) is set, about
   93.8 us after Update-DR. All banks are cleared after the run.
5. Read the fail bits from the same data register, or from MBIST_STATUS,
   MBIST_FAIL_LO and MBIST_FAIL_HI over the command link. Bit 4 x group + 2 x
   macro + port is set for a failing macro port.

Board loads and port budgets
============================

Each budget below is counted at the pad pin against the named clock's edge
at its own pin, and every mode and corner is timed against it. A board whose
drivers, receivers and traces stay within these budgets needs no further
timing at the chip's pins.

=======================  ==========================  ==================================================  ==========
Port                     Clock                       Budget at the pins                                  Load
=======================  ==========================  ==================================================  ==========
``cmd_data[3:0]``        ``link_clk`` rising         changes between 0 and 4.5 ns after the edge         input
``readout_data[15:0]``   ``readout_clk`` rising      settles at least 5.0 ns before the capturing        5 pF
                                                     edge and changes no earlier than that edge
``readout_valid``        ``readout_clk`` rising      as ``readout_data``                                 5 pF
``laser_strobe``         ``core_clk`` rising         settles at least 4.5 ns before the second edge      10 pF
                                                     after launch (two-cycle path)
``tms``, ``tdi``         ``tck`` rising              changes between 0 and 15.0 ns after the edge (30%)  input
``tdo``                  ``tck`` falling launch      settles at least 15.0 ns before the next rising     5 pF
                                                     edge (30%)
``pixel[35:0]``          asynchronous                high at least 10 ns, low at least 10 ns             input
``core_rst_n``           asynchronous                minimum length of section 5.1                       input
``link_rst_n``           asynchronous                minimum length of section 5.1                       input
``trst_n``               asynchronous                minimum length of section 5.1                       input
``test_mode``            static                      changed only as in section 5.3                      input
``scan_enable``          ``core_clk`` in scan        changes between 0 and 10 ns after the edge (25%)    input
=======================  ==========================  ==================================================  ==========

In scan shift every port has 25% of the 40 ns period, 10 ns, against
``core_clk`` (the readout outputs against ``readout_clk``, which then follows
``core_clk``), and ``trst_n`` has 12.5 ns against ``tck``.

The host captures ``readout_data`` and ``readout_valid`` on the rising edge of
``readout_clk`` that follows their launch, so its setup time and the board's
skew between data and clock must fit in 5.0 ns, and its hold time in 0 ns.
Both phases of the laser strobe last at least two core cycles, so the laser
driver may use either edge.

Input transitions at the pads are timed as driven by a ``sg13g2_buf_4`` cell.
The output cells' Liberty capacitance limits (2.1 pF at 16 mA, 2.6 pF at
30 mA) lie below the board loads, while their delay tables reach 15 pF and
30 pF. The board loads are therefore timed from the delay tables, and the
sign-off configuration records this as the reason for those pins.

Fuse-bank keep-out
==================

The northeast corner of the core, the box from (1,814.88, 1,813.02) to
(2,114.88, 2,113.02) um, is reserved for the analog team's converter-trim fuse
bank. The flow puts a hard placement blockage over it and an obstruction on
every routing and cut layer, so the chip places no standard cell or row in
the box and draws no signal wire, supply stripe, via or fill in it on any
layer from Metal1 to TopMetal2. No port or net of the chip enters the box.
The project's floorplan check confirms this on the placed and on the routed
database.

The fuse bank may use every layer from Metal1 to TopMetal2 inside the box.
Its shapes must keep each layer's spacing from the box edges, because the
chip's shapes reach the edges from outside, as listed below for the GDS of
the routed chip.

==========  ================================================================================
Box edge    Chip shapes along it
==========  ================================================================================
west        ends of the standard-cell rows. Metal1, Activ, pSD and NWell of the end cells
            reach the edge, NWell 0.24 um and pSD 0.07 um past it into the box, so the
            bank's own NWell must stay at least 2.04 um inside this edge (NW.b1, 1.8 um).
            Wiring on Metal2 to Metal4 comes within 0.4 um, fill within 0.7 um.
south       the top standard-cell row below the box, whose NWell and pSD reach the edge.
            Fill comes within 0.6 um, the ends of the TopMetal1 grid stripes within
            1.8 um, and other wiring within 2.1 um.
north       fill on Metal1, Metal3 and TopMetal1 up to the edge, then the VSS ring on
            TopMetal2 from y = 2,117.52 to 2,127.52 um and the VDD ring from 2,132.52 to
            2,142.52 um
east        fill on GatPoly and TopMetal2 up to the edge, then the VSS ring on TopMetal1
            from x = 2,119.38 to 2,129.38 um and the VDD ring from 2,134.38 to 2,144.38 um
==========  ================================================================================

The nearest supply for the bank is the core ring just north and east of the
box. A connection to it, or any signal to the converters, crosses the core
edge and requires the layout of the chip to be changed and signed off again.

Converter views
===============

The six converters (``erding_tdc``) are black boxes. The repository holds
their abstract, Liberty at three corners and behavioural model in
views/erding_tdc/, with the generator of the abstract and the Liberty beside
them. The chip is placed, routed and timed against these views, and the
converter cells are empty in the GDS. Views from the analog team replace the
black box only if they meet the requirements of this section.

Pins and outline
----------------

The abstract is a CLASS BLOCK macro of 140.16 x 120.96 um (292 sites of
0.48 um by 32 rows of 3.78 um), with SYMMETRY X Y. Every signal pin is a
0.20 x 1.00 um rectangle on Metal3 at the cell edge, centred at the y
coordinates below. The pin positions must not move, since the chip's wiring
ends on them.

===============  =========  ====  =======================  ===========================================
Pin              Direction  Edge  Centre y (um)            Function
===============  =========  ====  =======================  ===========================================
``hit[11:0]``    input      west  32.76 + 5.04 k (bit k)   pixel pulses, in converter c bits 0 to 5
                                                           from group c and 6 to 11 from group c+1
``clk``          input      east  22.68                    ``core_clk``
``start``        input      east  27.72                    start of a conversion
``select[3:0]``  input      east  32.76 + 5.04 k (bit k)   hit input to convert
``code[5:0]``    output     east  52.92 + 5.04 k (bit k)   edge position inside its cycle
``age[2:0]``     output     east  83.16 + 5.04 k (bit k)   cycles from the edge to the start
``done``         output     east  98.28                    result valid
VDD, VSS         inout      none  Metal4 stripes           supplies, see below
===============  =========  ====  =======================  ===========================================

The supplies are Metal4 stripes of 2.2 um over the full height, VDD at x =
12, 52, 92 and 128 um and VSS at x = 32, 72 and 112 um. The chip's grid
crosses them with Metal5 stripes (2.0 um wide, 20 um pitch) and joins them to
TopMetal1. Metal1 and Metal2 are obstructed over the whole cell, Metal3 except
1.5 um at the west and east edges, and Metal4 except the stripes and 0.3 um
beside them. Metal5 and the top metals are not obstructed, and the chip routes
signals and its grid over the converters on them, so the converter layout
must stay below Metal5. The abstract carries no antenna areas, so the flow
puts a diode beside each converter pin. A replacement abstract should carry
the real gate and diffusion areas of its pins.

Timing arcs
-----------

Each Liberty file holds the cell ``erding_tdc`` with the pins and arcs below,
with supply pins VDD and VSS and the library named after its corner
(``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``).

=======================================  ===================================================================
Pin                                      Arcs
=======================================  ===================================================================
``clk``                                  clock pin, minimum pulse width
``start``, ``select[3:0]``               setup and hold against the rising edge of ``clk``
``hit[11:0]``                            capacitance only, no arc, since the pulses are asynchronous
``code[5:0]``, ``age[2:0]``, ``done``    clock to output from the rising edge of ``clk``
=======================================  ===================================================================

The chip is closed against the figures below, taken at the smallest slew and
load of each table. Replacement views whose figures are larger require the
chip's timing to be signed off again. Inputs allow a transition of 1.0 ns and
outputs a load of 0.15 pF.

==========================================  ========  ========  ========
Figure                                      Slow      Typical   Fast
==========================================  ========  ========  ========
clock to output (ns)                        1.20      0.80      0.55
output delay per load (ns/pF)               4.0       2.8       2.0
setup of ``start`` and ``select`` (ns)      0.35      0.25      0.18
hold of ``start`` and ``select`` (ns)       0.10      0.08      0.06
minimum clock pulse (ns)                    0.40      0.30      0.22
capacitance of ``clk`` (pF)                 0.005     0.005     0.005
capacitance of ``start``, ``select`` (pF)   0.003     0.003     0.003
capacitance of ``hit`` (pF)                 0.004     0.004     0.004
==========================================  ========  ========  ========

Function and timing windows
---------------------------

The specification, sections 2.3 and 2.4, defines the converter's function,
and the behavioural model follows it. The replacement must keep the behaviour
below, on which the age check and the bin rule depend.

* The converter samples ``start`` and ``select`` at a rising edge S of
  ``clk``, straight from the allocator's grant flops.
* ``done`` is high in cycle S+4 for exactly one cycle, with ``code`` and
  ``age`` valid in that cycle. Outside it all three are 0.
* ``age`` is S - E, where E is the first ``clk`` edge at or after the
  selected input's last rising edge, when that is 0 to 6. It is 7 with
  ``code`` = 0 when no edge is held, or when ``select`` is 12 or more.
* ``code`` is floor(64 (t - t(E - 1)) / T), with t the edge's arrival and
  t(E - 1) the clock edge before E, both at the converter's pins. One step is
  T / 64, 136 ps at 115 MHz. Any internal offset between the hit and clock
  paths is the converter's own to trim.
* Each input's last rising edge is held for six cycles, and a converter can
  be started again four cycles after its previous start, with no idle cycle.

On the chip side, every pixel edge reaches both of its converters' ``hit``
pins no later than its synchronizer's first flop and less than half a cycle
(4.3 ns) earlier, and its two hit paths match within one step at the typical
corner. ``make hit-skew-route`` measures both on the extracted layout at
every corner.

Sign-off of replacement views
-----------------------------

The sign-off configuration names the converter's abstract, Liberty and model
as a macro, and its macros item checks that the three agree on pins. Its
rebuilt item holds the committed abstract and Liberty equal to what
generate_views.py writes, which ``make views`` runs into
build/erding_lrc/erding_tdc/, so replacement views come with their own
generator in views/erding_tdc/, or with new [[rebuilt]] entries. The
testbench and the gate-level runs compile the behavioural model, which must
keep the ports of the black box. With the layout of the converter in the GDS,
DRC and LVS of the chip cover it as well.

Hand-off views
==============

``make views`` collects the hand-off views in build/erding_lrc/views/ from the
routed database and the final stage's outputs, and ``make final`` builds them
with the GDS. CORNER stands for slow, typ and fast, and MODE for func, scan
and mbist. The table gives how each view is made and what it is compared
with.

==============================  ====================================================  =========================================================
View                            Made by                                               Compared with
==============================  ====================================================  =========================================================
``erding_lrc.gds``              scripts/stream_gds.py in the final stage, from the    sign-off's drc item (the GDS is the database's, and the
                                DEF with the kit's cell, I/O, bond-pad and SRAM       kit's deck finds no violation) and lvs item (every pin and
                                layouts, the kit's seal ring and the project's fill,  port on the net that the database gives it)
                                which stays out of the keep-out and the converters
                                and covers the SRAMs only on Metal5 and above
``erding_lrc.lef``              write_abstract_lef -bloat_occupied_layers in          the GDS, by ``make check-views`` (section View checks)
                                flow/final.tcl, from the routed database
``erding_lrc.v``                write_verilog in flow/final.tcl, from the routed      simulated by the project's scan shift, four-state, MBIST
                                database                                              and load-power runs, and read by its clock-gating count
``erding_lrc_CORNER.lib``       write_timing_model in flow/timing_model.tcl, one      flat timing, by ``make check-views`` (section View checks)
                                corner a session, each with its corner's Liberty,
                                the functional constraints and the extraction at
                                its corner's scale
``erding_lrc_CORNER.spef``      extract_parasitics in flow/final.tcl with the         sign-off's own extraction of the same corner, by
                                platform's rules, with C_UNIT scaled by 1.12, 1.0     ``make check-views`` (section View checks)
                                and 0.88 in mk/views.mk
``sdc/MODE.sdc``                copies of constraints/, with the files that each      sign-off's sdc, constrained and exceptions items, on
                                mode sources                                          constraints/
==============================  ====================================================  =========================================================

The sign-off items and the project's runs read the final stage's files, of
which the GDS, the netlist and the constraints in views/ are copies. Several
relations are not checked by any run. The abstract is not compared with the
netlist. The Liberty views are not compared with each other across corners.
Sign-off's equivalence check proves the netlist
that it writes from the routed database equal to the synthesized one, but
not this file. The converters are empty cells in the GDS and the fuse bank is
absent, so DRC and LVS do not cover them.

View checks
-----------

``make check-views`` compares the views in build/erding_lrc/views/ with the
layout (CHECK_VIEWS_DIR names another build's views folder), and
``make check-views-case`` shows that each comparison fails on a planted
fault. The first is one of the project checks of ``make signoff``, the
second one of the cases of ``make test-checks-final``. The timing comparison
runs OpenSTA once for each corner on the views' netlist, the SPEF at that
corner's scale, sdc/func.sdc and the kit's Liberty of the corner, and times
the chip flat. As write_timing_model does, it drops
the derates and the port delays, gives every input an unclocked arrival of
zero, and keeps the driving cells and the port loads. The flat figure of each
arc type is given in the table below.

======================  ==============================================================
Arc                     Flat figure
======================  ==============================================================
setup of an input       latest data arrival at a register, less the clock's arrival
                        there, plus the library setup, the largest over the registers
hold of an input        clock arrival at a register, less the earliest data arrival,
                        plus the library hold, the largest over the registers
clock to output         latest arrival at the port from the clock edge, less the
                        edge's time, with the view's table read at the port's load
clock tree path         earliest and latest arrival of each edge at the clock's sinks
forwarded clock         latest arrival at ``readout_clk`` from each edge of the clock at
                        its pad pin (``link_clk``), less the edge's time
combinational           latest arrival at the output from the input (none in 1.0)
======================  ==============================================================

A view arc with no flat figure, a flat arc missing from the view, or a
difference over 10 ps fails the check. The view and the flat run read the
same netlist, extraction and libraries, so only the view's rounding and its
load tables part them. A view from another corner, another extraction or an
older layout moves the same arcs by hundreds of picoseconds, and 10 ps is a
fifth of the 50 ps hold uncertainty. The abstract comparison reads the GDS
with KLayout and requires every pin of the abstract to lie inside a pin
shape of the same name and layer (datatype 2, labelled on datatype 25, as the
kit's layer map gives), every labelled pin of the GDS to be in the abstract,
and the die to equal the abstract's size.

Note that the views count the board driver of the constraints (sg13g2_buf_4
on every input, clock ports included) into each arc and each clock insertion,
and carry no derate. An integrator's own driver and derate come on top.

The forwarded clock ``readout_clk`` is a generated clock defined on its own
port, which stops ``link_clk`` there, so write_timing_model relates the port
to itself. It also writes a rise and a fall table for every clock edge that
reaches an output, even where no path from that edge has the transition.
flow/timing_model.tcl therefore leaves out a generated clock defined on an
output port, so that the view relates ``readout_clk`` to ``link_clk``, and
drops each table of a transition that no path from its edge reaches: the
fall after the rising edge and the rise after the falling one, 4 tables a
corner. An integrator's generated clock on the chip's ``readout_clk`` pin
then takes its latency from ``link_clk`` through the view (4.7536 ns at slow
and 5 pF in OpenSTA).

The figures below come from the routed database and extraction of the
release 1.0 build (commit ``2292f57``), with the Liberty views written anew
by flow/timing_model.tcl of commit ``223e42b`` and the other views copied
from that build.

======  ========  ===================  ========  =========================================
Corner  Arcs      Largest difference   Failures  ``link_clk`` to ``readout_clk`` at 5 pF,
                                                 rise after rising, fall after falling
======  ========  ===================  ========  =========================================
slow    157       0.01 ps              0         4.7536 ns, 5.3213 ns
typ     157       0.01 ps              0         2.9053 ns, 3.0653 ns
fast    157       0.01 ps              0         2.0283 ns, 2.0049 ns
======  ========  ===================  ========  =========================================

On the build of release 1.3 (commit ``71ba96d``, its ``make signoff``
run) the check passed with 157 arcs compared at each corner, the largest
difference 0.01 ps and no failure, and the abstract's 74 pins and 88
shapes each equal to their GDS pin shapes (largest offset 0 um, die
2,495 x 2,495 um). Releases 1.1 and 1.2 gave the same counts.

The SPEF comparison (``make check-views-spef``, part of ``make
check-views``) reads each corner's view and the file that sign-off's
parasitics item extracted from the layout at that corner, net by net after
each file's own C_UNIT: the same nets, each with the same total capacitance
and summed resistance within 0.1%, or the check fails and names the net.
Both are written by OpenRCX with the kit's rules from the same database, so
any difference means another layout or another extraction. On the build of
``71ba96d`` it found 29,031 nets in each file at every corner, none missing
and no difference (total capacitance 357.28, 319.00 and 280.72 pF at slow,
typical and fast). The case ``tests/cases/views_cap_changed.awk`` (10% more
capacitance on ``tdo_core`` at slow) makes it fail on that net.

The views released with 1.0 fail the check with 6 failures a corner: the
four arcs of ``readout_clk`` related to itself have no flat path, and the two
arcs from ``link_clk`` are missing. The abstract of 1.0 matches the GDS: 74
pins with 88 shapes, each equal to its GDS pin shape, largest offset 0 um,
die 2,495 x 2,495 um.

The timing, IR drop and other sign-off figures of the chip are listed in the
README's table of targets and in runs/, and the power figures in the
specification, section 9.9.

Open items
==========

Release 1.0 is commit ``2292f57``, signed off with SIGNOFF PASS but for
idle and partial-load power (21.3% and 48.2% at slow), and release 1.1 is
commit ``78253e6`` (partial load 43.5%). Release 1.2 is commit ``a08c68e``:
``make signoff`` on a clean clone gave SIGNOFF PASS and every project check
but power_loads, which stays open in signoff/pending, and the release run
on that build ended in SIGNOFF FAIL on that open item alone
(runs/2026-12-25-release-1.2.rst). Open at that commit:

- Partial-load core power is 42.2% of full load at slow, against the
  specification's 40% (specification, section 9.9). Idle is 11.4%, within
  its 15%.
- The converters are black boxes. Their timing, power and pin positions come
  from the project's views (section Converter views), so every figure that
  rests on them is an estimate until the analog team's views replace them,
  and DRC and LVS do not cover their inside.
- The fuse bank is absent from the GDS. Its keep-out is empty but for the
  shapes that section Fuse-bank keep-out lists.
- SRAM power rests on the kit's Liberty of the macro, and power comes from
  gate-level activity without cell delays, so glitch power is left out.
