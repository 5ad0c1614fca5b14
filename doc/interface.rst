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
measured at the pad pin against the named clock's edge at its own pin.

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
between pulses, so that its synchronizer samples both levels.

Command link
============

``cmd_data`` is sampled into an input flop at every rising edge of
``link_clk``, one nibble per cycle. The idle nibble is 0x0. A command is sent
on consecutive cycles in one of the two formats below, most significant
nibble first.

=========  =======  ================================================================
Command    Nibbles  Sequence
=========  =======  ================================================================
write      7        0x5, addr[7:4], addr[3:0], data[15:12], data[11:8], data[7:4],
                    data[3:0]
read       3        0xA, addr[7:4], addr[3:0]
=========  =======  ================================================================

Between commands the parser ignores every nibble other than 0x5 and 0xA,
without counting it. Commands may follow each other back to back at the full
link rate, with no idle nibble between them. The command link holds three
slots, used in turn, and each crosses into the core with its own request and
acknowledge toggle, so no command is lost and every command takes effect in
the order in which it arrives.

A command is complete at the ``link_clk`` edge after its last nibble has been
sampled. The core receives it as a one-cycle ``command_valid`` in core cycle
C, which begins at the third ``core_clk`` edge after that link edge, or at the
fourth when a synchronizer resolves late. A write takes effect at edge C+1. A
read is accepted in cycle C, and its value and response header are sampled
at edge C+4.

These latencies hold whether or not the chip is idle. The clock gates that
stop the command path, the register file, the drain and the link side at
idle open in the cycle in which a command or a word first reaches them, so
a wake-up adds no cycle at any port.

Readout link
============

``readout_data`` and ``readout_valid`` change after the rising edge of
``link_clk``, and the host captures them on the next rising edge of
``readout_clk``. Every packet begins with one header word, and its words
follow on consecutive link cycles with ``readout_valid`` high. Between
packets ``readout_valid`` is low for any number of cycles, possibly none.
When a header word reaches the read side of the FIFO, ``readout_link`` holds
it for 3 link cycles before sending it, so that the words that follow are
already there. Words outside a packet are dropped.

The header word has three fields.

========  ==============  =========================================================
Bits      Field           Value
========  ==============  =========================================================
[15:14]   type            01 frame packet, 10 register packet
[13:6]    frame number    its own frame in a frame packet, and the last frame that
                          ended (0 before the first) in a register packet
[5:0]     group mask      the groups enabled in that frame in a frame packet, and
                          the groups enabled in the frame in progress (0 while
                          stopped) in a register packet
========  ==============  =========================================================

A frame packet holds the header and then 512 bin words for each group in its
mask, in group order 0 to 5 and bin order 0 to 511. A frame of all six groups
is 3,073 words. Parked groups' banks are never read, and a frame with an
empty mask is a header alone. A register packet holds the header and the
16-bit register value. Frames are numbered from 0 after the core reset,
modulo 256. A frame number that is skipped marks a frame packet that a link
reset discarded whole, and LOST_FRAMES counts it with every other cut packet.

Register map
============

All registers are 16 bits. Unused bits read 0, read-write registers read back
what was written, and a value outside a field's range acts as the nearest
limit given. The settings at 0x02 to 0x05 and 0x10 to 0x15 are taken at the
start of each frame, so a write during a frame applies from the next frame
on. ``run`` is looked at only when a frame can start.

=========  ==============  ======  =========  ================================================================
Address    Name            Access  Reset      Fields
=========  ==============  ======  =========  ================================================================
0x00       ID              RO      0xE1D0     chip identifier
0x01       CONTROL         RW      0x0000     [0] run, [1] ambient_clear, [2] counters_clear. Bits 1 and 2
                                              act in the cycle after the write and read 0
0x02       GROUP_ENABLE    RW      0x003F     [5:0] group enables
0x03       SHOT_PERIOD     RW      256        shot period in core cycles, values below 16 act as 16
0x04       FRAME_SHOTS     RW      16         shots per frame, 0 acts as 1
0x05       LASER           RW      0x0040     [0] strobe_enable, [7:4] strobe_width in cycles, below 2 acts
                                              as 2, above the shot period less 2 acts as the period less 2
0x10+g     GROUP_CONFIG g  RW      0x0208     [4:0] window W, 0 acts as 1, above ``HISTORY_DEPTH`` (16) as
                                              16. [10:8] threshold T, 0 and 1 act as 2, 7 as 6. The reset value
                                              is 0x0200 + ``HISTORY_DEPTH`` below a depth of 8
0x20       STATUS          RO      0x0002     [0] running (a frame in progress), [1] clearing, [2] draining,
                                              [3] mbist_active, [15:8] frame number as in a register packet
0x21       LOST_FRAMES     RO      0          frame packets cut by a link reset
0x22       DROP_AGE        RO      0          events dropped by the age check
0x23       DROP_RANGE      RO      0          events outside coarse times 0 to 127, or with no shot since
                                              the core reset
0x24       DROP_BUSY       RO      0          requests dropped after waiting one cycle
0x25       EVENTS          RO      0          events binned
0x26       BAD_COMMANDS    RO      0          reads dropped while one is outstanding, writes to unknown
                                              addresses
0x28       MBIST_STATUS    RO      0          [0] done, [1] fail (OR of the fail bits), [2] active
0x29       MBIST_FAIL_LO   RO      0          fail bits [15:0]
0x2A       MBIST_FAIL_HI   RO      0          fail bits [23:16] in [7:0]
0x40+2p    AMBIENT_LO p    RO      0          ambient counter of pixel p, bits [15:0]. The read also copies
                                              bits [23:16] into the snapshot of pixel p
0x41+2p    AMBIENT_HI p    RO      0          [7:0] snapshot of pixel p, changed only by a read of its
                                              AMBIENT_LO
=========  ==============  ======  =========  ================================================================

The known addresses are 0x00 to 0x05, 0x10 to 0x15, 0x20 to 0x26, 0x28 to
0x2A and 0x40 to 0x87. Any other address reads 0, and a write to it is
counted in BAD_COMMANDS. Writes to read-only registers are ignored and not
counted. The clearing bit of STATUS is set from the core reset until the
clear that follows it ends. The LASER fields apply from the next frame,
except that clearing strobe_enable stops the strobe of every shot that
starts after edge C+1 of the write, and for the rest of that frame. Setting
strobe_enable again applies from the next frame.
A pulse already started runs its full width, so that both phases of the
strobe last at least two cycles.

The counters at 0x21 to 0x26 saturate at 0xFFFF. ``counters_clear`` sets
DROP_AGE, DROP_RANGE, DROP_BUSY and EVENTS to 0, and only the core reset
clears LOST_FRAMES and BAD_COMMANDS. LOST_FRAMES counts every frame packet
cut by a link reset, both a frame being drained and a finished frame whose
last word the host has not captured, so one reset can add 2. A packet cut by a
core reset is not counted, since the core reset clears the counter. An event
that fails the age check is counted in DROP_AGE alone.

The ambient counters are 24 bits, saturate at 0xFFFFFF, and count every
rising edge of their pixel, whether or not its group is enabled or a frame
is running. ``ambient_clear`` sets them to 0. The read of an ambient counter
includes every edge detected up to cycle C of the read command and none
detected after cycle C+1. The fail bit index is 4 x group + 2 x macro + port,
with port 0 for A and 1 for B. MBIST_STATUS and the fail bits hold until the
next MBIST run or core reset.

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
register write and read                         commands act in arrival order, at most one per core cycle. A
                                                read after a write of the same register returns the new value
register read and a hardware update             the read returns the value held in cycle C+3, and an update at
                                                edge C+4 is not seen
counter increment and ``counters_clear``        the clear wins, and the increments of that cycle are lost
pixel edge and ``ambient_clear``                the clear wins, and the edge of that cycle is not counted
second read while one is outstanding            dropped, with no effect but its count in BAD_COMMANDS. A read is
                                                outstanding from the cycle it is accepted until the cycle in
                                                which its value word is written toward the FIFO, that cycle
                                                included, so a read sent after the previous response has arrived
                                                is always accepted
register read during a frame packet             its response follows the end of that frame packet, or of the
                                                next frame packet when that frame's drain starts before the
                                                response is written
``drain_start`` and a new response in one       the frame packet goes first
cycle
``drain_start`` during a register response      held, and the frame packet follows the response
command during a drain                          accepted as at any other time
command during a reset                          discarded when it completes while ``core_rst_n`` or
                                                ``link_rst_n`` is low. One that completes after ``core_rst_n``
                                                rises, with its first nibble before the 8th ``link_clk`` edge
                                                after it, may be executed or discarded
setting changed mid-frame                       applied from the next frame. The header of each frame packet
                                                carries the mask of that frame
``run`` written 0 mid-frame                     the frame runs all its shots and is drained
frame end while the previous drain runs         the swap waits, and no shot starts until it
MBIST start                                     allowed only while STATUS reads running, clearing and draining
                                                as 0 (``run`` written 0 and the last frame packet received).
                                                Otherwise the histograms in flight and the fail bits are not
                                                valid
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
``core_rst_n``    All core logic returns to its reset state, every register and counter included,
                  ``laser_strobe`` goes low, an MBIST run is aborted, and the core side of the FIFO and of
                  the command handshake are cleared. The link side sees the reset through its synchronizer,
                  ends the packet in progress, keeps ``readout_valid`` low until it sends the next header,
                  withdraws every command waiting to cross and discards every command completed while it
                  sees the core in reset. The command parser keeps its framing, so the rest of a command
                  cut by the reset is never taken for an opcode. After release all banks are cleared before
                  the first shot, and ``run`` is 0.
``link_rst_n``    The command parser, the link side of both crossings and ``readout_link`` return to their
                  reset state, and ``readout_valid`` goes low. ``readout_clk`` keeps running. The core sees
                  the reset through its synchronizer. It ends the frame packet in progress, reads and clears
                  the rest of the bank without writing the FIFO, counts the frame in LOST_FRAMES together
                  with a finished frame whose last word the host has not captured, and cancels every
                  register read accepted but not fully answered. Every frame packet that starts while the
                  core sees the link in reset is discarded whole and counted. Shots and accumulation go on.
``trst_n``        The TAP returns to Test-Logic-Reset with IDCODE selected, and an MBIST request pulse in
                  progress is cut short and may be missed. A run in progress goes on, and the core is not
                  affected.
================  ==========================================================================================

No port accepts a transfer while the logic behind it is in reset: nibbles are
ignored, ``readout_valid`` is low, pixel edges are not counted and the strobe
is low. Nothing sent before a reset is delivered once both sides are out of
reset.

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

A command is accepted when its first nibble is sampled at the 8th
``link_clk`` rising edge after the later of ``core_rst_n`` and ``link_rst_n``
rises, or at any later edge, since both sides have then left reset and seen
each other's release. After a link reset the host must start with an idle
nibble or an opcode, and never with the rest of a command that the reset cut.

After ``core_rst_n`` rises, the pixel synchronizers sample from the 3rd
``core_clk`` edge on, or from the 4th when the reset synchronizer resolves
late. Edge detection starts from a low level, so a pixel that is high at the
4th edge, or rises after it, counts one edge for that pulse, including a
pixel held high through the reset. A pulse that ends before the 4th edge is
counted when it is high at the 3rd edge and the reset synchronizer resolves
in time, and is never counted otherwise. The TAP accepts TMS from the 3rd
``tck`` rising edge after ``trst_n`` rises, or from the 4th when its reset
synchronizer resolves late.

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

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0001 and is updated on leaving Update-IR. ``tdo`` changes on the falling edge of
``tck`` and is 0 outside the Shift states. The instructions are listed below.
Data registers shift least significant bit first.

============  ======  ======  ===================================================================
Instruction   Code    Length  Data register
============  ======  ======  ===================================================================
IDCODE        0001    32      0x0E1D0001 (version 0, part 0xE1D0, manufacturer 0), after reset
MBIST_CTRL    1000    1       captures 0, and a 1 in Update-DR requests an MBIST run
MBIST_STATUS  1001    26      captured: [0] done, [1] running, [25:2] fail bits [23:0], which
                              read 0 until done is seen
BYPASS        1111    1       captures 0, and serves every other code
============  ======  ======  ===================================================================

The MBIST request is a pulse of two ``tck`` cycles that starts in Update-DR
and returns to 0. The core starts a run on its synchronized rising edge when
no run is active and the core has been out of reset for at least three
cycles. A request made while the core is in reset or a run is active is
ignored, and neither a TAP reset nor a core reset starts a run. MBIST may be
started only with the chip stopped, as given under "Requests that meet". A
run covers all twelve macros, takes about 93.8 us from Update-DR until the
TAP captures done, and is followed by a clear of all banks.
