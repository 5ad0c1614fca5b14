.. ============================================================================
.. interface.rst : Erding-LRC ports, links, registers and resets
.. ============================================================================

===========================
Erding-LRC interface
===========================

.. sectnum::

.. contents::
   :local:
   :depth: 1

Overview
========

The host sees Erding-LRC through a 4-bit command link, on which it writes and
reads 16-bit registers, and a 16-bit readout link, on which the chip sends
histogram frames and register-read responses as packets. The sensor die
drives 36 pixel lines, and the chip drives the laser strobe. JTAG gives
access to the memory BIST. Timing of the data path, the bin rule and the
frame sequence are given in the specification, and this description gives
what is seen at the pins and registers, including the outcome wherever two
requests meet.

Ports
=====

Every port of ``erding_lrc`` is listed below. Input and output delays are
measured at the pin against the named clock.

=========================  ===  ===============  ==========================================================
Port                       Dir  Timing           Function
=========================  ===  ===============  ==========================================================
``pixel[35:0]``            in   asynchronous     pixel pulses, rising edge is the photon time
``core_clk``               in   8.695 ns         core clock, 40 ns in scan shift
``core_rst_n``             in   asynchronous     core reset, active low
``link_clk``               in   10.0 ns          link clock from the host
``link_rst_n``             in   asynchronous     link reset, active low
``cmd_data[3:0]``          in   4.5 ns, link     command nibbles
``tck``                    in   50 ns            JTAG clock
``tms``, ``tdi``           in   30% of tck       JTAG mode select and data in
``tdo``                    out  30% of tck       JTAG data out, changes on the falling edge of ``tck``
``trst_n``                 in   asynchronous     JTAG reset, active low
``test_mode``              in   static           scan and test control
``scan_enable``            in   25% of 40 ns     scan shift enable
``laser_strobe``           out  4.5 ns, core     laser trigger, two-cycle path, 10 pF load
``readout_data[15:0]``     out  5.0 ns, readout  packet words
``readout_valid``          out  5.0 ns, readout  high for every packet word
``readout_clk``            out  10.0 ns          ``link_clk`` forwarded in phase with the readout data
=========================  ===  ===============  ==========================================================

Outputs other than ``laser_strobe`` drive up to 5 pF. Every port has 25% of
the 40 ns period in scan shift, where the scan chains enter on
``pixel[15:0]`` and leave on ``readout_data[15:0]``.

A pixel pulse must stay high for at least 10 ns and low for at least 10 ns
between pulses, so that its synchronizer samples both levels. Each rising
edge counts once in the pixel's ambient counter, whether or not its group is
enabled or running.

Command link
============

``cmd_data`` is sampled at every rising edge of ``link_clk``, one nibble per
cycle. The idle nibble is 0x0. A command is sent on consecutive cycles in one
of the two formats below, most significant nibble first.

=========  =======  ================================================================
Command    Nibbles  Sequence
=========  =======  ================================================================
write      7        0x5, addr[7:4], addr[3:0], data[15:12], data[11:8], data[7:4],
                    data[3:0]
read       3        0xA, addr[7:4], addr[3:0]
=========  =======  ================================================================

Between commands the parser ignores every nibble other than 0x5 and 0xA,
without counting it. The first nibble of a command must come at least 8 link
cycles after the first nibble of the previous one. The parser holds one
complete command while the previous one crosses into the core, and a command
that arrives closer may be lost. With that spacing a write takes effect, and
a read samples its register, within 8 ``core_clk`` cycles after its last
nibble. Commands take effect in the order in which they arrive.

Readout link
============

``readout_data`` and ``readout_valid`` change after the rising edge of
``link_clk``, and the host captures them on the next rising edge of
``readout_clk``. Every packet begins with one header word, and its words
follow on consecutive link cycles with ``readout_valid`` high. Between
packets ``readout_valid`` is low for any number of cycles, possibly none.
``readout_link`` begins sending a packet 3 link cycles after its header word
reaches the read side of the FIFO, so that the words that follow are already
there.

The header word has three fields.

========  ==============  =========================================================
Bits      Field           Value
========  ==============  =========================================================
[15:14]   type            01 frame packet, 10 register packet
[13:6]    frame number    its own frame in a frame packet, and the frame being
                          accumulated (or the next one while stopped) in a
                          register packet
[5:0]     group mask      the groups enabled in that frame in a frame packet,
                          and the group enables in force in a register packet
========  ==============  =========================================================

A frame packet holds the header and then 512 bin words for each group in its
mask, in group order 0 to 5 and bin order 0 to 511. A frame of all six groups
is 3,073 words. Parked groups' banks are never read, and a frame with an
empty mask is a header alone. A register packet holds the header and the
16-bit register value. Frames are numbered from 0 after the core reset,
modulo 256, and a frame number that is skipped marks a lost frame.

Register map
============

All registers are 16 bits. Unused bits read 0, read-write registers read back
what was written, and a value outside a field's range acts as the nearest
limit given. Configuration is taken at the start of each frame, so a write
during a frame applies from the next frame on, except where the table says
otherwise.

=========  ==============  ======  =========  ================================================================
Address    Name            Access  Reset      Fields
=========  ==============  ======  =========  ================================================================
0x00       ID              RO      0xE1D0     chip identifier
0x01       CONTROL         RW      0x0000     [0] run (at once), [1] ambient_clear, [2] counters_clear. Bits 1
                                              and 2 act in the cycle of the write and read 0
0x02       GROUP_ENABLE    RW      0x003F     [5:0] group enables
0x03       SHOT_PERIOD     RW      256        shot period in core cycles, values below 16 act as 16
0x04       FRAME_SHOTS     RW      16         shots per frame, 0 acts as 1
0x05       LASER           RW      0x0040     [0] strobe_enable, [7:4] strobe_width in cycles, below 2 acts
                                              as 2, at or above the shot period acts as the period less 1.
                                              A write of strobe_enable = 0 ends a strobe at once, and other
                                              fields apply from the next shot
0x10+g     GROUP_CONFIG g  RW      0x0208     [4:0] window W, 0 acts as 1, above ``HISTORY_DEPTH`` as
                                              ``HISTORY_DEPTH``. [10:8] threshold T, 0 and 1 act as 2, 7 as 6.
                                              The window resets to 8, or ``HISTORY_DEPTH`` if smaller
0x20       STATUS          RO      0x0000     [0] running (a frame in progress), [1] clearing, [2] draining,
                                              [3] mbist_active, [15:8] frame number as in a register packet
0x21       LOST_FRAMES     RO      0          frame packets cut or discarded by a reset, saturating
0x22       DROP_AGE        RO      0          events dropped by the age check, saturating
0x23       DROP_RANGE      RO      0          events outside coarse times 0 to 127, saturating
0x24       DROP_BUSY       RO      0          requests dropped after waiting one cycle, saturating
0x25       EVENTS          RO      0          histogram increments, saturating
0x26       BAD_COMMANDS    RO      0          reads dropped while one is outstanding, writes to unknown
                                              addresses, saturating
0x28       MBIST_STATUS    RO      0          [0] done, [1] fail (any macro or port), [2] active
0x29       MBIST_FAIL_LO   RO      0          fail bits [15:0]
0x2A       MBIST_FAIL_HI   RO      0          fail bits [23:16] in [7:0]
0x40+2p    AMBIENT_LO p    RO      0          ambient counter of pixel p, bits [15:0]. The read also takes a
                                              snapshot of bits [23:16]
0x41+2p    AMBIENT_HI p    RO      0          [7:0] snapshot taken by the last AMBIENT_LO read, of any pixel
=========  ==============  ======  =========  ================================================================

Unknown addresses read 0, and writes to read-only registers are ignored.
``counters_clear`` sets DROP_AGE, DROP_RANGE, DROP_BUSY, EVENTS and
BAD_COMMANDS to 0, and only the core reset clears LOST_FRAMES. The ambient
counters are 24 bits, saturate at 0xFFFFFF, and are cleared by
``ambient_clear``. Fail bit index is 4 x group + 2 x macro + port, with port
0 for A and 1 for B. MBIST_STATUS and the fail bits hold until the next MBIST
run or core reset.

Requests that meet
==================

The outcome is fixed wherever two requests can meet on one address or
resource, as listed below.

==============================================  ================================================================
Case                                            Outcome
==============================================  ================================================================
two increments of one bin in flight             both are counted, through forwarding newest first, saturating
                                                at 0xFFFF
two groups asking for one converter             the group first in ring order from the priority pointer gets
                                                it, and the other takes its second converter if free, else waits
                                                one cycle, else its request is dropped and counted
waiting and new request of one group            the waiting (older) request is the candidate. A group gets at
                                                most one converter per cycle, so its histogram receives at
                                                most one event per cycle
register write and read                         commands are serial, at most one per core cycle, and act in
                                                arrival order. A read after a write of the same register
                                                returns the new value
register read and a hardware update             the read returns the value before an update in the same cycle
counter increment and ``counters_clear``        the clear wins, and the increment of that cycle is lost
second read while one is outstanding            dropped and counted in BAD_COMMANDS. A read is outstanding from
                                                the cycle it is accepted until its value is written into the
                                                FIFO, so a read sent after the previous response has arrived
                                                is always accepted
register read during a frame packet             its response follows the end of the frame packet
command during a drain                          accepted as at any other time
command during a reset                          discarded, see section 7
group enable changed mid-frame                  applied at the next frame boundary. The header of each frame
                                                packet carries the mask in force for that frame
frame end while the previous drain runs         the swap waits, and no shot starts until it
``drain_start`` during a register response      held, and the frame packet follows the response
MBIST start                                     allowed only while STATUS reads running, clearing and draining
                                                as 0 (``run`` written 0 and the last frame packet received).
                                                Otherwise the frame in progress is lost and the fail bits are
                                                not valid
==============================================  ================================================================

Resets
======

The three resets are asserted asynchronously and released through a
synchronizer in their own domain, so each domain leaves reset at its second
or third clock edge after the pin rises. Both ``core_clk`` and ``link_clk``
must run during ``core_rst_n`` and ``link_rst_n``, because the domain that
keeps running clears its side of each crossing synchronously.

What a reset does
-----------------

Each reset asserted alone has the effect below. Asserted together, both
effects apply.

================  ==========================================================================================
Reset             Effect
================  ==========================================================================================
``core_rst_n``    All core logic returns to its reset state, ``laser_strobe`` goes low, an MBIST run is
                  aborted, and the core side of the FIFO and of the command handshake are cleared. The link
                  side sees the reset through its synchronizer, ends the packet in progress, keeps
                  ``readout_valid`` low until it sends the next header, and discards every command completed
                  while it sees the core in reset. After release all banks are cleared before the first
                  shot, and ``run`` is 0.
``link_rst_n``    The command parser, the link side of both crossings and ``readout_link`` return to their
                  reset state, and ``readout_valid`` goes low. ``readout_clk`` keeps running. The core sees
                  the reset through its synchronizer: it ends the packet in progress, reads and clears the
                  rest of the bank without writing the FIFO, counts the frame in LOST_FRAMES, and cancels
                  every register read accepted but not yet written into the FIFO, including one waiting
                  in the core. Every frame packet that starts while the core sees the link in reset is
                  discarded whole and counted. Shots and accumulation go on.
``trst_n``        The TAP returns to Test-Logic-Reset with IDCODE selected, and an MBIST request pulse in
                  progress is cut short and may be missed. A run in progress goes on, and the core is not
                  affected.
================  ==========================================================================================

No port accepts a transfer while the logic behind it is in reset: nibbles are
ignored, ``readout_valid`` is low, pixel edges are not counted and the strobe
is low. A header flushed from the FIFO by a reset is lost with its packet,
and only the gap in frame numbers shows it. A packet that was being written
when the reset came is counted in LOST_FRAMES.

Minimum lengths
---------------

Each reset must be long enough for the other domain to see it and clear its
side of each crossing while the reset is still asserted, and for every
pipeline it clears to be empty when it ends.

``core_rst_n`` is seen by the link domain through two flops, at the third
``link_clk`` edge at the latest when the first flop resolves late, and the
synchronous clear acts at the fourth, 40 ns after the assertion. The core side
must still be in reset then, so that its synchronizer of the FIFO read pointer
restarts from the cleared value. A converter started at the assertion edge
returns ``done`` four core cycles later, which ``event_binner`` must see in
reset. ``link_rst_n`` is seen by the core at the third ``core_clk`` edge at
the latest and cleared at the fourth, 34.8 ns after the assertion, and the
link side must still be in reset then, so that it restarts from the cleared
write pointer. The command handshake is cleared by the same synchronous
clears. ``trst_n`` clears the TAP at once, and needs only to outlast the two
flops through which the TAP leaves reset.

==============  =====================  =====================  ===================  ==========
Reset           ``core_clk`` cycles    ``link_clk`` cycles    ``tck`` cycles       Minimum
==============  =====================  =====================  ===================  ==========
``core_rst_n``  5                      4                      any                  43.5 ns
``link_rst_n``  4                      4                      any                  40.0 ns
``trst_n``      any                    any                    2                    100 ns
==============  =====================  =====================  ===================  ==========

First access after a reset
--------------------------

The host must hold ``cmd_data`` at 0x0 from the assertion of a core or link
reset until the first command. A command is accepted when its first nibble is
sampled at the 8th ``link_clk`` rising edge after the later of ``core_rst_n``
and ``link_rst_n`` rises, or at any later edge, since both sides have then
left reset and seen each other's release. A pixel edge first sampled at the
5th ``core_clk`` edge after ``core_rst_n`` rises, or later, is counted. An
edge sampled at the 3rd edge or earlier is never counted, and a pixel that is
high when edge detection starts counts no edge until it rises again. The TAP
accepts TMS from the 3rd ``tck`` rising edge after ``trst_n`` rises.

Test mode and laser block
=========================

``test_mode`` is a static pin. Scan is entered with ``test_mode`` high and
shifted with ``scan_enable`` high. While ``test_mode`` is high, the reset pins
act directly on the flops, without their synchronizers, and ``laser_strobe``
is blocked.

Both ``core_rst_n`` and ``link_rst_n`` must be asserted before ``test_mode``
falls, held for at least their minimum length after it falls, with both
clocks running, and released after that. The laser block stays set until both
resets have been asserted with ``test_mode`` low and released, so a scan
state can never fire the laser, including a complete or partial write to the
LASER register left in the command parser. A command completed while either
side of the command crossing is in reset is discarded.

At power-up both resets must be applied with ``test_mode`` low before the
strobe is enabled, since the unscanned laser-block flops have no power-on
state.

JTAG and MBIST
==============

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and ``tdo``
changes on the falling edge of ``tck``. The instructions are listed below.
Data registers shift least significant bit first.

============  ======  ======  ===================================================================
Instruction   Code    Length  Data register
============  ======  ======  ===================================================================
IDCODE        0001    32      0x0E1D0001 (version 0, part 0xE1D0, manufacturer 0), after reset
MBIST_CTRL    1000    1       a 1 in Update-DR requests an MBIST run
MBIST_STATUS  1001    26      captured: [0] done, [1] running, [25:2] fail bits [23:0]
BYPASS        1111    1       and every other code
============  ======  ======  ===================================================================

The MBIST request is a pulse of two ``tck`` cycles that starts in Update-DR
and returns to 0. The core starts a run on its rising edge when no run is
active and the core has been out of reset for at least three cycles. A
request made while the core is in reset or a run is active is ignored, and
neither a TAP reset nor a core reset starts a run. A run covers all twelve
macros and is followed by a clear of all banks.
