.. ============================================================================
.. specification.rst : Erding-LRC design specification and derivations
.. ============================================================================

===========================
Erding-LRC specification
===========================

.. sectnum::

.. contents::
   :local:
   :depth: 1

Design
======

Erding-LRC is the readout chip of a 36-pixel SPAD line-array lidar receiver,
built in IHP SG13G2 for a 115 MHz core clock. It sits beside the sensor die
and receives one asynchronous pulse line per pixel. The pulses are
synchronized and counted, the pixels are grouped in six coincidence groups of
six, and every coincidence is timed by one of six shared time-to-digital
converters. Each timed event increments one of 512 bins of its group's
histogram. Each group owns two 512 x 16 two-port SRAMs used as ping-pong
banks, so one frame accumulates while the previous one is drained to the host
over a 16-bit readout link. A 4-bit command link carries register writes and
reads. Memory BIST covers all twelve macros and is started from a JTAG TAP.

The chip is one sign-off level, ``erding_lrc``, implemented flat inside its
pad ring. The converters (``erding_tdc``) are black boxes with views written
by the project. What is seen at the pins and registers is given in the
interface description, and the board-level connection in the integration
notes.

Units and data path
===================

The units below are listed in the order of the data flow. Each is one module
of the same name. The clock column names the branch that clocks the unit
(section 4.2): ``core`` is the free-running trunk of ``core_clk``, ``link``
the free-running link clock, and ``acquisition``, ``group``, ``converter``,
``control``, ``ambient`` and ``link gated`` are the branches behind the root
clock gates. A unit with two entries keeps its synchronizers on the first.

=======================  =========  ==================  ==============================================
Unit                     Instances  Clock               Function
=======================  =========  ==================  ==============================================
``pixel_capture``        1          core, ambient,      36 synchronizers, edge detect, ambient counters
                                    control
``coincidence_group``    6          group               sliding edge count, threshold, pixel select
``converter_allocator``  1          section 4.4         rotating-priority ring over six converters
``erding_tdc``           6          converter           holds each input's last edge, 4-cycle conversion
``event_binner``         1          section 4.4         age check, shot-relative coarse time, bin
``histogram_engine``     6          group               saturating increments, drain and clear
``sram_512x16_2p``       12         group               wrapper of the two-port macro
``frame_controller``     1          core, control,      shots, laser strobe, frames, bank swap, laser block
                                    acquisition
``readout_drain``        1          control             bank drain and register responses into the FIFO
``async_fifo``           1          core, control,      16-word Gray-pointer FIFO, core to link
                                    link, link gated
``readout_link``         1          link gated          packet framing on the readout pins
``command_link``         1          core, control,      command parser and handshake into the core
                                    link, link gated
``register_file``        1          control             configuration, status, register responses
``mbist_controller``     1          core, control       March C- sequencer for all macros
``mbist_compare``        6          group               read capture and compare beside each pair
``jtag_tap``             1          tck                 IEEE 1149.1 TAP with MBIST request and status
``clock_reset``          1          all                 reset synchronizers, link test clock mux
=======================  =========  ==================  ==============================================

Cycle n is the interval between ``core_clk`` rising edges n and n+1.
``cycle_count`` counts the edges of ``acquisition_clk``. That branch passes
every edge while a frame runs, so within a frame ``cycle_count`` advances by
one in every cycle, and only its differences over at most 16 cycles are used
(the group stamps and the binner's age check).

Pixel to converter start
------------------------

A pixel edge at time t is first sampled at edge E, the first ``core_clk``
edge at or after t. The pipeline below gives every stage with no contention.
The "late" column applies when the first synchronizer stage resolves late,
which the testbench's model of that stage does at random in about half of
the cases when its input changed, or its reset was released, less than 1 ns
before the sampling edge.

=====================================  ===============  ==============  ============
Stage                                  Edge or cycle    Late            Unit
=====================================  ===============  ==============  ============
first synchronizer stage samples       edge E           edge E          sync_cell
``pixel_edge`` high (detection D)      cycle E+1        cycle E+2       pixel_capture
count update and threshold compare     cycle D          cycle D         coincidence_group
``request``, ``request_stamp`` valid   cycle D+1        cycle D+1       coincidence_group
grant flops (``tdc_start``)            cycle D+2        cycle D+2       converter_allocator
converter samples ``start``            edge S = D+3     edge S = D+3    erding_tdc
age S - E                              4                5
=====================================  ===============  ==============  ============

``request_stamp`` is ``cycle_count[3:0]`` of cycle D. The converter samples
``start`` and ``select`` straight from the grant flops, and no stage may be
added between the pixel pad and the converter start. A request that waits one
cycle for a converter starts at S = D+4 with age 5 or 6.

Edge detection starts from a low level after the core reset, so a pixel that
is high when its synchronizer leaves reset, including one held high through
the reset, counts as one edge.

Coincidence rule
----------------

A group fires in a cycle in which at least one of its pixels has a new edge
and the number of edges over the last W cycles, that cycle included, reaches
the threshold T. Several pixels with an edge in one cycle count one each. The
group then requests conversion of the lowest-numbered pixel with an edge in
that cycle, so a group makes at most one request per cycle.

The window, the threshold and the group enable are taken at the start of
each frame, when ``frame_controller`` pulses ``frame_start``, and hold for the
whole frame. A disabled group never fires, and its history is cleared at
once. The history keeps, for every k below ``HISTORY_DEPTH``, the number of
edges of the last k cycles saturated at 7. Each sum is exact below the
largest threshold, so a change of window needs no rebuild of the history.
``HISTORY_DEPTH`` is 16 (section 8), and W can be set from 1 to 16.

Converter allocator
-------------------

Converter k serves groups k and k+1 modulo 6, so each group g can use its own
converter g (``select`` = pixel) and converter g-1 modulo 6 (``select`` = 6 +
pixel). Converter 5 closes the ring between groups 5 and 0.

Each cycle, every group has at most one candidate. The candidate is the
group's waiting request if it has one, since the oldest request goes first,
and otherwise its new request. A new request that arrives while the group has
a waiting request becomes the waiting request of the next cycle, and a
waiting request that is not granted in its second cycle is dropped and
counted (``DROP_BUSY``). A converter is free when it has had no start in the
last three cycles.

A pointer P, reset to 0, sets the priority. Groups are visited in the order
P, P+1, ... P+5 modulo 6. Each visited group with a candidate takes its own
converter if free, else its other converter if free, else nothing. After a
cycle with at least one grant, P becomes one past the last group granted in
the visiting order, modulo 6, and is otherwise unchanged. A group receives
at most one grant per cycle and a converter at most one start per cycle.
Because every conversion takes exactly four cycles, each group's histogram
then receives at most one event per cycle.

Converters and the age check
----------------------------

A converter started at edge S returns ``done``, ``code`` and ``age`` in cycle
S+4, for exactly one cycle. ``age`` is S - E\ :sub:`h`, where E\ :sub:`h` is
the first edge at or after the selected input's last rising edge, when that
is 0 to 6, and is 7 with ``code`` = 0 when no edge is held. ``code`` is
floor(64 (t\ :sub:`h` - t(E\ :sub:`h` - 1)) / T), the position of the edge
inside its cycle.

Since the converter keeps only the last edge of each input, a newer edge on
the firing pixel can replace the one that fired the group. ``event_binner``
therefore keeps an event only when ``age`` is not 7 and equals ((S - D)
modulo 16) + 1 or + 2, where D follows from ``grant_stamp``. The age check
comes first, and an event that fails it is counted only in ``DROP_AGE``.

The two accepted ages cover a synchronizer that resolves late and a converter
that sees the edge one cycle earlier than its synchronizer, but not both at
once, and not a converter that sees the edge later. This sets a placement
rule: for every pixel, at every corner and including clock skew, the edge
must arrive at both of its converters' hit pins no later than at its
synchronizer's first flop, and less than half a cycle (4.3 ns) earlier. The
two hit paths of a pixel must also match within one fine-code step (136 ps)
at the typical corner, so the hit nets of groups 0 and 5 are split at a point
equally far from converters 0, 4 and 5 or balanced with delay cells. The
project check ``hit_skew`` (``make hit-skew-route``, which runs
``scripts/hit_skew.tcl``) checks both on the routed chip, extracted at the
slow, typical and fast corners.

Event binner
------------

The bin is taken from the converter's own view of time and does not depend on
the synchronizer. ``frame_controller`` pulses ``shot_start`` in cycle L, the
first cycle in which ``laser_strobe`` is high (the shot timing runs with the
strobe disabled too). The binner keeps the number of cycles since each of the
last three shot starts, saturated at 255. One cycle after ``done`` it forms
the edge cycle E\ :sub:`h` = S - ``age`` and the coarse time E\ :sub:`h` - L -
1, where L is the latest shot start with L < E\ :sub:`h`. An event with no
shot since the core reset, or with a coarse time above 127, is dropped and
counted (``DROP_RANGE``). The bin is {coarse[6:0], code[5:4]}, which in time
is

    bin = floor(4 (t\ :sub:`h` - t(L)) / T),   0 <= t\ :sub:`h` - t(L) < 128 T,

with t(L) the ``core_clk`` edge at which the strobe flop rises and
t\ :sub:`h` the edge's arrival at the converter. ``event_valid`` and
``event_bin`` reach the group's engine two cycles after ``done``, from an
output lane of the binner that runs on the group's clock. The frame guard of
section 3.1 is sized for this latency.

``done`` comes at most 10 cycles after E\ :sub:`h` (age 6 and 4 cycles of
conversion), and the binner acts one cycle later. With the 16-cycle floor of
``SHOT_PERIOD`` (interface, register map) at most one shot starts in between,
so the three shot starts kept always include the one that holds the edge.

Histogram engine
----------------

Port B reads and port A writes. The read-modify-write pipeline of an
increment is fixed as follows.

=============  =================================================================
Edge or cycle  Action
=============  =================================================================
cycle n        ``event_valid`` and ``event_bin`` at the engine, bank chosen
edge n+1       bin address loaded into the flops at the port B pins
edge R = n+2   macro latches the bin address on port B
edge R+1       data flop at the macro pins captures ``B_DOUT``
cycle R+1      add one with saturation at 0xFFFF to the forwarded value
edge R+2       port A writes the result, and the write is kept for forwarding
=============  =================================================================

The macro has no conflict handling between its ports, and a read and a write
of one address at the same edge return an undefined value. A read of the bin
that the increment two steps ahead writes at edge R is therefore not issued.
The increment in cycle R+1 builds on the data flop unless the write made at
edge R+1 or at edge R went to the same bin, and the newest matching write is
used first (edge R+1, then edge R). This makes every bin equal to its number
of increments, saturated, for any sequence of one event per cycle.

Each increment uses the bank that ``accumulate_bank`` selects in its cycle n
and carries that choice to its write. The draining bank is read on port B.
``drain_read`` and ``drain_addr`` are flops in ``readout_drain``, and
``drain_read`` in cycle n gives ``drain_valid`` and ``drain_data`` in cycle
n+2, exactly. The engine writes zero to that address on port A at edge n+2.
A clear (``clear_start`` in cycle n) writes zero to every address of both
banks, all groups in parallel, busy in cycles n+1 to n+512; the frame
controller counts those 512 cycles itself rather than gathering the engines'
busy flags from across the core. The clear overrides every other port A write. Both ports' enables are
gated with ``group_active`` at the macro pins.

Frames, swap, drain and parking
===============================

Shots and frames
----------------

A frame starts from idle in the first cycle F in which ``run`` is set, no
clear is pending or running and no MBIST run is active. The strobe flop rises
at edge L = F+1, and ``shot_start`` is high in cycle L. The later shots of the
frame start at L + ``SHOT_PERIOD``, L + 2 ``SHOT_PERIOD`` and so on, and a
frame holds ``FRAME_SHOTS`` shots. A shot that falls due during a clear or an
MBIST run waits for its end. ``laser_strobe`` rises at the start of every shot
when the strobe is enabled and stays high for the programmed width. The width
is clipped so that the strobe is also low for at least two cycles before the
next shot, so both phases last at least two core cycles.

Every setting (``SHOT_PERIOD``, ``FRAME_SHOTS``, ``LASER``, ``GROUP_ENABLE``
and each ``GROUP_CONFIG``) is taken from its register in the cycle before the
frame's first shot starts, so a frame runs with one setting throughout. The
one exception is a disable of the strobe, which takes effect at the next shot
and holds for the rest of the frame. An enable written within a frame applies
from the next frame.
A started frame always runs all its shots and is drained, and ``run`` is looked
at only for the next frame.

The frame ends at the swap edge W = L\ :sub:`last` + max(``SHOT_PERIOD``,
144), where L\ :sub:`last` is the start of its last shot. The swap comes
later while the previous drain, a clear or an MBIST run is in progress, and no
shot starts before it. The 144 cycles cover the latest event of the frame.
An edge at coarse time 127 lies at
E\ :sub:`h` = L\ :sub:`last` + 128, is started by S = L\ :sub:`last` + 134 at
the latest (age 6), returns ``done`` in cycle L\ :sub:`last` + 138 and reaches
the engine in cycle L\ :sub:`last` + 140, where it chooses its bank. The bank
handoff model showed that the swap must come after the latest event has
chosen its bank, since a swap on that edge sends the event to the next
frame's bank. The swap comes four edges later. The event's write at edge
L\ :sub:`last` + 144 may share the swap edge, which is harmless because it
carries its bank.

Swap and drain
--------------

The following happens at the swap edge W:

* ``accumulate_bank`` toggles,
* ``drain_start`` is high in cycle W, with ``drain_mask`` and ``frame_number``
  set to the mask and the number of the frame that ended,
* if ``run`` is set, the next frame's first shot starts on the same edge, so
  its L is W,
* otherwise ``group_enable`` goes to 0, so an idle chip parks every group once
  its drain is done.

Frame numbers start at 0 after the core reset and wrap at 8 bits.
``frame_number`` therefore holds the number of the last frame that ended, and
0 before the first frame ends.

Writing ``run`` = 0 lets the current frame run all its shots, and it is
swapped and drained as usual. Setting ``run`` again starts a new frame on the
current accumulating bank, which is clean because the swap that made it the
accumulating bank waited for its drain.

``readout_drain`` writes the header word and then, for each group in the
mask in order 0 to 5, bins 0 to 511. FIFO words are 18 bits, with the data in
[15:0], the first word of a packet marked in [16] and the last in [17]. An
empty mask gives a packet of the header alone, marked as both first and last
word. Every word passes a pipeline of four stages (request, macro read, read
data, FIFO write), and a word is issued only while the FIFO's free space
exceeds the words in that pipeline, so the words of a packet enter the FIFO
on consecutive core cycles whenever the FIFO has space. After the last
``drain_read`` in cycle n, ``drain_busy`` falls in cycle n+3, one cycle after
the clear write of the last bin, so a swap never makes a bank accumulate
before its clear is complete.

A register-read response is written only between frame packets. When
``drain_start`` and a new response meet in one cycle, the frame goes first,
and a response whose header has been written finishes first, with the
``drain_start`` held until then. A reset of either side of the readout
crossing ends the packet in progress on both sides, and the interface
description gives what the host then sees. A link reset also cuts a finished
frame whose last word the host has not yet captured. The read pointer that the
core sees counts a word only after the ``link_clk`` edge at which the host
captures it, so a header held by ``readout_link`` or a word on the pins still
belongs to the FIFO. That pointer keeps its value for two link edges into a
link reset. It crosses into the core through synchronizers of its own, apart
from the reset's, so a word captured just before the reset can reach the core
one cycle after the reset does. The core therefore judges a finished frame in
the second cycle in which it sees the link reset, against the write pointer
from before the reset: the FIFO clears the write pointer that it sends to the
link side in the first cycle, and the one from which it counts its space one
cycle later. The held pointer has reached the core by then and does not change
before the third link edge after ``link_rst_n`` falls, so the core judges
every packet by the words the host captured before the reset, whichever
synchronizer resolves late.

Group enable and parking
------------------------

``group_active`` is a flop for each group. It is set while the group is
enabled, while the group is in the mask of a drain still running, and while a
clear is pending or running. It resets to all ones, and the first clear
starts only once the group clocks are on. A group whose ``group_active`` is
low is parked, with its clock gate off and both its macros disabled. The gate
also opens for every group during an MBIST run and in test mode, and a
converter's clock stops while both of its groups are parked. The frame
controller takes every group's window and threshold at each frame start and
holds them for the groups, so a parked group needs no clock edge at the frame
start and its gate enable comes from flops only. Since a group is parked only
after its last bank has been drained and cleared, it comes back with both
banks at zero.

Clears
------

All banks are cleared after the core reset is released and after every MBIST
run, before the first shot. ``clear_start`` is high in cycle 1 after the
release (cycle 0 being the first cycle out of reset), and once per MBIST run
after ``mbist_active`` has fallen. A frame starts only once no clear is
pending or running, so ``run`` set during a clear takes effect at its end.

Clocks, modes and resets
========================

Clocks
------

The clock names below are used in the RTL, the constraints and the limits.

===============  ====================  =================================  ==============================
Clock            Source                Period                             Domain
===============  ====================  =================================  ==============================
``core_clk``     pad, south            8.695 ns (func, mbist), 40 ns      core logic, SRAMs, converters
                                       (scan)
``link_clk``     pad, south            10.0 ns                            command parser, FIFO read side,
                                                                          readout link
``readout_clk``  output, from          10.0 ns                            forwarded with the readout data
                 ``link_clk``
``tck``          pad, north            50 ns                              JTAG TAP
===============  ====================  =================================  ==============================

Setup uncertainty is 0.26 ns on ``core_clk`` and ``tck`` and 0.30 ns on the
link clocks. Hold uncertainty is 0.05 ns, and derates are 5% early and late.

The link domain is clocked through the link test clock mux, the kit cell
instance ``u_link_clock_mux`` (``sg13g2_mux2_2``) in ``clock_reset``, which
selects ``core_clk`` in test mode. ``readout_clk`` is generated at the output
of that mux and forwarded to its pad.

Modes, clock gating and scan
----------------------------

The modes are ``func``, ``scan`` and ``mbist``. In ``scan`` (``test_mode`` and
``scan_enable`` high) ``core_clk`` runs at 25 MHz and the link domain is
clocked from ``core_clk`` through the test clock mux. ``mbist`` is the
functional setup at 115 MHz with the MBIST controller driving the macros'
BIST ports.

Every register with a load enable is clocked through a ``clock_gate``
instance, the wrapper of the kit's latch-based gate ``sg13g2_slgcp_1``. Its
test enable is ``scan_enable``, so every gate is held open in scan shift,
except in the unscanned ``jtag_tap``, where it is tied low. Synthesis infers
no gate of its own, since both kit gates are on its don't-use list.
Registers that load in every cycle are clocked directly from their branch,
such as the synchronizers, the cycle counter, the edge-detect stage and the
valid flags of the pipelines. At least 90% of flops sit behind clock gates.

``lrc_core`` splits ``core_clk`` at its root into a free-running trunk and
eighteen branches, and the link clock after the test clock mux into a
free-running part and one branch, each branch behind a root gate. The fine
gates of the units sit below the root gates. Every root gate is a
``clock_gate`` with ``scan_enable`` on its test enable and ``test_mode`` in
its enable, so it is open in scan capture as well as in shift. The
acquisition, group and converter enables are an OR of flop outputs and two
AND terms of flop outputs, so they add two gate levels at most. The
register, frame, drain, MBIST and link enables are an OR of flop outputs,
synchronizer outputs and compares of a synchronizer output with a flop
output (three and five bits).
The ambient enable is the OR of the 36 pixel edge-detect outputs, each an AND
of a synchronizer output and a flop output. The branches are listed below,
with group numbers modulo 6.

===============================  ======================  =================================  =====================================
Root gate                        Output                  Clocks                             Enable, any of
===============================  ======================  =================================  =====================================
``u_acquisition_gate``           ``acquisition_clk``     the shared registers of            ``group_active`` of any group,
                                                         ``converter_allocator`` and        ``running``, ``run`` with any bit
                                                         ``event_binner`` (section 4.4),    of ``group_enable_request``,
                                                         the frame controller's             ``mbist_active``, ``counters_clear``,
                                                         ``cycle_count``                    ``test_mode``
``g_group[g].u_group_gate``      ``group_clk[g]``        group g's ``coincidence_group``,   ``group_active[g]``,
                                                         binner output lane,                ``mbist_active``, ``test_mode``
                                                         ``histogram_engine``, both
                                                         macros, ``mbist_compare``
``g_tdc[k].u_converter_gate``    ``converter_clk[k]``    converter k, its registers in the  ``group_active`` of group k or k+1,
                                                         allocator and binner (section      ``run`` with the request bit of group
                                                         4.4)                               k or k+1, ``mbist_active``,
                                                                                            ``test_mode``
``u_register_gate``              ``register_clk``        ``register_file``,                 the ``busy`` outputs of
                                                         ``command_link`` core side,        ``command_link`` (core side) and
                                                         ambient select of                  ``register_file``, ``test_mode``
                                                         ``pixel_capture``
``u_frame_gate``                 ``frame_clk``           ``frame_controller`` but its       the ``busy`` output of
                                                         laser block                        ``frame_controller``, ``run``,
                                                                                            ``mbist_active``, ``test_mode``
``u_drain_gate``                 ``drain_clk``           ``readout_drain``, ``async_fifo``  the ``busy`` output of
                                                         write side                         ``readout_drain``, ``drain_start``,
                                                                                            ``response_valid``,
                                                                                            ``link_reset_in_core``, ``test_mode``
``u_mbist_gate``                 ``mbist_clk``           ``mbist_controller`` but its       the ``busy`` output of
                                                         start synchronizer                 ``mbist_controller``, ``test_mode``
``u_ambient_gate``               ``ambient_clk``         the 36 ambient counters' gates     ``pixel_edge`` of any pixel,
                                                                                            ``ambient_clear``, ``test_mode``
``u_link_gate``                  ``link_gated_clk``      ``command_link`` parser, requests  the ``busy`` outputs of
                                                         and slots, ``async_fifo`` read     ``command_link`` (link side),
                                                         side, ``readout_link``             ``async_fifo`` (read side) and
                                                                                            ``readout_link``, ``test_mode``
===============================  ======================  =================================  =====================================

The registers below stay on the free-running clocks. Each must see every
edge at idle.

==============================================  =====  =====  ======================================================
Registers                                       Flops  Clock  Reason
==============================================  =====  =====  ======================================================
pixel synchronizers and edge-detect flops       108    core   a pixel edge can come in any cycle, and opens the
                                                              ambient gate
``u_core_sync``, ``u_link_in_core_sync``        4      core   release of the core reset, and the link reset seen in
                                                              the core, which opens the register and drain gates
request synchronizers of ``command_link``       6      core   a command toggle can arrive in any cycle, and opens the
                                                              register gate
read-pointer synchronizers of ``async_fifo``    10     core   the space seen by the drain and its tail check follows
                                                              the link's reads
start synchronizer of ``mbist_controller``      2      core   the JTAG start request can arrive in any cycle, and
                                                              opens the MBIST gate
laser block of ``frame_controller``             6      core   ``laser_blocked``, ``seen_core_reset``,
                                                              ``seen_link_reset``, ``core_released`` and
                                                              ``u_link_pin_sync`` follow the reset pins and
                                                              ``test_mode`` with every gate closed
``nibble`` and ``opcode_seen``                  5      link   a command can start in any link cycle, and the opcode
                                                              flag opens the link gate
acknowledge synchronizers of ``command_link``   6      link   a slot returns whenever the core acknowledges
write-pointer synchronizers of ``async_fifo``   10     link   a word can be written in any core cycle, and the new
                                                              pointer opens the link gate
``u_link_sync``, ``u_core_in_link_sync``        4      link   release of the link reset, and the core reset seen in
                                                              the link domain, which opens the link gate
``jtag_tap``                                    25     tck    clocked by ``tck``, which runs only for JTAG access
==============================================  =====  =====  ======================================================

The synthesized netlist has 136 flops and 18 clock-gate clock pins on the
free-running ``core_clk`` (the root gates), and 25 flops and one clock-gate
clock pin (``u_link_gate``) on the free-running link clock. The forwarded
``readout_clk`` is taken ahead of ``u_link_gate``, so it runs at idle.

Each term of the acquisition gate covers one case. ``group_active`` is set
while a group accumulates, drains or clears, which includes the clears
after the core reset and after MBIST. ``run`` with a requested group opens
the gate in cycle F of a frame start, one cycle before ``group_active`` is
set, so the binner records the frame's first ``shot_start`` (section 4.3).
``running`` keeps the gate open through every frame, also one with no group
enabled. The binner's shot counters load in every cycle until they saturate
255 cycles after a shot, and a gate closed while frames run would freeze them
at a count below the range limit, so that an event of a later frame's first
cycles would be binned against an old shot rather than dropped. Once a frame
has ended, at least 144 cycles after its last shot, a frozen count lies above
the largest coarse time, so such an event is still dropped.
``counters_clear`` is a one-cycle pulse, so COUNTERS_CLEAR written at idle
passes exactly one edge, at which DROP_AGE, DROP_RANGE and EVENTS in the
binner and DROP_BUSY in the allocator are cleared. At idle (``run`` low,
every group parked, no MBIST run and no counter clear) the gate is closed.

The group gates hang on the trunk, not behind the acquisition gate. The
binner's output lane of group g (``event_valid[g]`` and ``event_bin[g]``,
each with its own fine gate) takes ``group_clk[g]`` on the binner's
``lane_clk`` input, so it runs with the engine that takes its events.
Converter k serves groups k and k+1, so its clock stops only while both are
parked and neither is requested with ``run`` set. The request term starts a
converter's clock one edge before the first edge of its groups' clocks in a
frame.

Each unit behind the register, frame, drain, MBIST and link gates starts
its work from a synchronizer output, from the command link's opcode flag or
from a flop of the unit that hands it the work, and that term is
in the gate's enable in the cycle in which the unit's own fine gate or logic
acts. The edge that does the work therefore passes, and no port sees a
wake-up cycle. The other terms are flop outputs that hold while the gate is
closed, and each flop whose fall must be seen is itself a term, so the gate
passes the edge after it. The control units have a gate each, so a frame in
progress clocks the frame controller alone, and the register path, the
drain and the MBIST sequencer run only while they work. Each gate's terms
are listed below.

========  ======================================================  ==============================================
Gate      Terms                                                   Work covered
========  ======================================================  ==============================================
register  ``request_seen`` differs from ``acknowledge`` in any    acknowledge and ``command_valid`` of a command
          slot, ``command_valid``, ``link_reset_in_core``         arriving in any cycle, the fall of
                                                                  ``command_valid``, the link reset's clears
register  ``ambient_clear``, ``counters_clear``, ``read_stage``,  a write at edge C+1, the self-clearing
          ``response_valid``                                      controls, a read from edge C+1 to its response
                                                                  at C+4 and until the drain takes it
frame     ``run``, ``frame_running``, ``group_active``,           frame starts and shots while ``run`` is set,
          ``drain_start``, ``clear_request``, ``clear_start``,    the frame end, swap and drain start, the clear
          ``mbist_active``, ``mbist_seen``, the strobe flop       and its 512 cycles, the start and end of an
                                                                  MBIST run, the fall of ``group_active`` and of
                                                                  the strobe
drain     ``frame_state``, the three stage valid flags,           the frame packet from ``drain_start``, a
          ``fifo_write``, ``response_pending``,                   register response from ``response_valid``, the
          ``response_busy``, ``tail_pending``, ``drain_start``,   tail word until the link has read it, the link
          ``response_valid``, ``link_reset_in_core``,             reset's clears of the drain and FIFO write side
          ``link_reset_seen``                                     and the edge after them
MBIST     ``active``, ``start_seen`` differs from                 the start on the request's rising edge, the
          ``start_last``, ``settle`` not yet full                 run, the request's falling edge, and the three
                                                                  edges after reset before a start is taken
========  ======================================================  ==============================================

The MBIST gate follows a change of the synchronized request, not its level,
because the request can stay high with ``tck`` stopped after the run, and
the gate would then stay open until the next JTAG access. The frame
controller's shot count and bank-clear counter have fine gates of their
own, since they change once a shot and during clears only. So do three
more sets of its flops, which change at frame events only. The MBIST and
clear flags are clocked while ``mbist_active`` or any of them is set. The
group flags and ``drain_start`` are clocked on ``frame_done``, on
``drain_start`` and whenever a group flag's next value differs from its
own. The shot timer's upper byte is clocked at a shot begin and at a carry
out of its lower byte. The strobe, ``shot_start`` and ``frame_running``
stay on the frame clock.

The link gate's terms are listed below.

====================  =====================================================  ==============================================
Unit                  Terms                                                  Work covered
====================  =====================================================  ==============================================
``command_link``      ``opcode_seen``, ``remaining``,                        the parser from the cycle in which the opcode
                      ``core_reset_in_link``                                 is in the nibble register, the slot load, and
                                                                             the withdrawal of the requests
``async_fifo``        ``write_gray_synced`` differs from ``read_gray``,      every read of a word, and the pointer held for
                      ``read_running`` low, ``reset_edge_one``,              two edges of a link reset before it returns to
                      ``reset_edge_two``, ``read_clear``                     zero
``readout_link``      ``readout_valid``, ``header_hold``                     the header's three held cycles, and the fall of
                                                                             ``readout_valid``
====================  =====================================================  ==============================================

The ambient gate passes an edge in every cycle with a pixel edge and in the
cycle of ``ambient_clear``, which are the cycles in which a counter's own
gate can be open.

The flow replaces every flop by its scan twin, except the flops below,
which stay plain and are on no scan chain.

====================  ===============================================  ==========================================
Excluded flops        Instances                                        Reason
====================  ===============================================  ==========================================
synchronizers         both stages of every ``sync_cell``               the first stage must stay the kit cell,
                                                                       and a scan mux would sit in the
                                                                       resolution path
``tck`` domain        every flop of ``jtag_tap``                       clocked by ``tck``, which does not shift
                                                                       on the ``core_clk`` pad
laser block           ``laser_blocked``, ``core_released``,            a scan load must never release the laser
                      ``seen_core_reset``, ``seen_link_reset`` in
                      ``frame_controller``
====================  ===============================================  ==========================================

Sixteen scan chains enter on ``pixel[15:0]`` and leave on
``readout_data[15:0]``.

Root gates at frame starts and mode changes
-------------------------------------------

A gate passes edge n+1 when its enable is high in cycle n. At a frame start
from idle every group is parked, and the acquisition and converter gates are
closed. ``frame_start`` is high in cycle F, together with ``run`` and the
request bits of the groups to be enabled. D is the detection cycle of
section 2.1, S the converter start and E\ :sub:`h` the edge cycle of section
2.4. The table gives the first edges.

==========  ====================================================  ========================================
Edge        Action                                                Root gates that pass the edge
==========  ====================================================  ========================================
F+1         ``group_enable``, ``group_active`` and the strobe     acquisition, and the converters of the
            flop are set, L = F+1                                 requested groups
F+2         binner records ``shot_start`` of cycle L, groups      acquisition, converters, requested
            take the pixel edges of cycle L (D = L at the         groups
            earliest)
F+3         earliest grant (D = L)                                as above
F+4         earliest converter start, S = D+3                     as above
==========  ====================================================  ========================================

The earliest edge that can be binned has coarse time 0, so
E\ :sub:`h` = L+1 = F+2. The converter times it against edge F+1, which opens
the cycle that holds the edge, and every edge up to its start S, and all of
them pass. Its ``done`` comes in cycle S+4 on the running converter clock,
the binner checks it on ``converter_clk[k]``, and the output lane and the
engine take the event on ``group_clk``, which runs from edge F+2. A group
enabled at a later frame boundary while others run is covered in the same
way. Its converters run from the edge after its request bit is written with
``run`` set, F+1 at the latest, and its own clock from F+2. Its coincidence
history and request flop were cleared while it drained before it was parked,
so no edge from before its enable is left in them.

A coincidence detected in cycle L from edges sampled at edge F or earlier
lies before the frame's first shot and is always dropped. When its
converter's clock started only at edge F+1, the converter may not have seen
the edge that opens the cycle holding the pixel edge, and its age is then not
defined by section 2.4. The event fails either the age check or the range
check, so it is dropped and counted in DROP_AGE or in DROP_RANGE. The
reference model counts it in DROP_RANGE. The bench's review run places one
coincidence in that cycle of a frame started from idle: the chip counts it
in DROP_AGE, and the bench compares the sum of the two counters with the
model's.

The other transitions are listed below.

==========================  ===========================================================================
Transition                  Root gates
==========================  ===========================================================================
register write at idle      The request toggle differs from the acknowledge from the cycle in which
                            its synchronizer output changes, so the register gate passes the acknowledge
                            edge. ``command_valid`` is high in cycle C and passes edge C+1, at which
                            the register is written and ``command_valid`` falls. A write of
                            ``ambient_clear`` or ``counters_clear`` passes one more edge, which lowers
                            it. The link gate passed every parser edge from the opcode flag on
register read at idle       ``read_stage`` holds the register gate open from edge C+1 to C+4, which
                            samples the response, and ``response_valid`` until the drain takes it.
                            ``response_valid`` opens the drain gate, and the drain's stages,
                            ``fifo_write`` and ``tail_pending`` hold that gate open until
                            the response's last word has been read by the link. The new write pointer
                            opens the link gate when it leaves its synchronizer
command after gate closes   A closed gate opens in the first cycle in which a term is high, and every
                            term is high in the cycle before the edge that acts on it, so a command
                            or a word in the first cycle after a close sees no extra cycle
frame start from idle       ``run`` holds the frame gate open from edge C+1 of its write, so
                            ``frame_start`` in cycle F passes edge F+1 as in the table above.
                            ``cycle_count`` runs on ``acquisition_clk``, which ``run`` opens from the
                            same edge
drain meets a response      The drain and the register file keep their own gates and terms, so each
                            gate stays open while its unit works. The order of the words in the FIFO is that
                            of section 3.2
link reset alone            ``link_reset_in_core`` opens the register and drain gates for the clears
                            of the command link, register file, drain and FIFO write side, from the third
                            core edge of the reset until it is released, and ``link_reset_seen`` holds the
                            drain gate for one edge more, which ends the late clear of the FIFO's write
                            pointer. In the link domain every
                            gated flop is reset at once, and ``read_running`` low opens the link gate,
                            so the read pointer sent to the core is held for two edges and then
                            cleared, as without the gate
core reset alone            Every flop behind the control units' gates is reset at once.
                            ``clear_request`` and ``group_active`` reset high and open the frame gate
                            at the release, ``link_reset_in_core`` resets high and opens the register
                            and drain gates until the core sees the link running, and the MBIST gate
                            passes the three settle edges.
                            ``core_reset_in_link`` opens the link gate, which withdraws the requests
                            and clears the read side and ``readout_link``
both resets together        Both of the above, and the laser block on the free-running clock sees both
                            resets
COUNTERS_CLEAR at idle      ``counters_clear`` high in cycle C opens the acquisition gate for edge C+1,
                            at which the four counters are cleared
park during a drain         ``group_active`` of a group that is not enabled for the next frame stays
                            set until ``drain_busy`` falls, after its last bank is read and cleared.
                            Its clock, its two converters and the acquisition gate run until then,
                            long after the latest event of the frame, which reaches the engine 140
                            cycles after the last shot
clear after the core reset  ``group_active`` resets to all ones, so the acquisition, group, converter
                            and frame gates are open through the reset and the 512-cycle clear
core reset mid-frame        ``group_active`` is set asynchronously, so every root gate opens at the
                            next low phase of ``core_clk``. A conversion in flight finishes on a
                            running converter clock, and the clear follows
MBIST entry                 A change of the synchronized start request opens the MBIST gate for the
                            edge that takes it, and ``active`` keeps it open through the run.
                            ``mbist_active`` is high from cycle S+1 of the MBIST sequence (section 5),
                            so the acquisition, group, converter and frame gates pass every edge
                            from S+2, 31 cycles before ``*_BIST_EN`` rises
MBIST exit and clear        ``mbist_active`` falls at edge M+4, and the clear request sets
                            ``group_active`` from edge M+6. With every group parked before the run,
                            edges M+5 and M+6 are blocked. ``clear_start`` is high in cycle M+6 and is
                            first taken at edge M+7, which passes, and the acquisition, group,
                            converter and frame gates stay open through the 512-cycle clear. No frame starts in cycles M+4 and M+5,
                            between the fall of ``mbist_active`` and the clear request, since the
                            frame controller's hold also covers the flag that marks a run seen and
                            not yet ended. That flag (``mbist_seen``) holds the frame gate open
                            through edges M+5 and M+6
scan                        ``test_mode`` is in every root enable and ``scan_enable`` drives every
                            gate's test enable, so every edge passes in shift and in capture
==========================  ===========================================================================

Clocks of the allocator and binner
----------------------------------

The allocator and the binner hold three kinds of state: that of one group,
that of one converter, and that shared by all of them. Each register takes
the branch that serves it, so a parked group and a stopped converter leave
their part of both units unclocked. The registers and their fine gates are
listed below by branch.

======================  ===========================================  ================================================
Branch                  Registers                                    Fine gate enable, any of
======================  ===========================================  ================================================
``group_clk[g]``        allocator: waiting request of group g with   request of group g, waiting request, drop flag
                        pixel and stamp, its drop flag
``group_clk[g]``        binner: output lane of group g               as in section 4.2
``converter_clk[k]``    allocator: ``tdc_start[k]`` and its two      candidate of group k or k+1, start, busy window
                        busy-window flags
``converter_clk[k]``    allocator: ``tdc_select[k]``,                grant of converter k
                        ``grant_stamp[k]``
``converter_clk[k]``    binner: done flag, both slot pointers, age   start, ``tdc_done[k]``, done flag, drop flags
                        and range drop flags
``converter_clk[k]``    binner: result (code, age, coarse time)      ``tdc_done[k]``
``converter_clk[k]``    binner: both start records (group, spacing)  start into that record
``acquisition_clk``     allocator: rotating pointer                  any candidate
``acquisition_clk``     allocator: DROP_BUSY                         ``counters_clear``, any drop flag
``acquisition_clk``     binner: shot history, a gate per counter     ``shot_start``, that counter below 255
``acquisition_clk``     binner: DROP_AGE, DROP_RANGE, EVENTS         ``counters_clear``, any flag counted
======================  ===========================================  ================================================

A register runs on a group or converter branch only where that branch
passes every edge at which the register can change. Group g's clock runs
from edge F+2 of section 4.3, and its first request is seen in cycle F+2,
so the waiting request first loads at edge F+3. A group is parked only
after its drain, long after its last request, so its waiting request and
drop flag are clear when its clock stops. Converter k runs while group k or
k+1 is active or requested with ``run`` set, which covers every candidate
that it can be granted to, from the earliest grant at edge F+3 to its last
result four cycles after its last start, which comes long before both its
groups are parked. Each group enable is contained in
the enables of its two converters, and each converter enable in that of the
acquisition gate, so the pointer and the shot history always run while a
per-converter register reads them.

The pointer visits every group, and the shot history must follow every shot
of a frame, also one with no group enabled. The four counters must clear at
COUNTERS_CLEAR at idle, when no group or converter branch runs. These stay
on ``acquisition_clk``. A core reset sets ``group_active`` at once, and
MBIST and test mode are in every root enable, so in each of these cases
every branch runs as the acquisition clock does.

Synchronizers
-------------

Every synchronizer is a ``sync_cell`` of two flops. Its first stage is the
kit flop ``sg13g2_dfrbpq_2``, instantiated by name in the wrapper. Nothing
else maps to that cell, since it is on the synthesis don't-use list. The
floorplan and scan check (``scripts/check_floorplan.tcl``) finds every first
stage by its instance name on the placed database (``make check-floorplan``)
and on the routed database (``make check-floorplan-route``), and fails when
one is not ``sg13g2_dfrbpq_2``. The scan step leaves it plain (section
4.2). The testbench compiles its own model of that cell, which resolves one
cycle late at random, so that the late column of section 2.1 is exercised.

Resets
------

The three resets ``core_rst_n``, ``link_rst_n`` and ``trst_n`` are asserted
asynchronously and released through a ``sync_cell`` in their own domain. In
test mode the pins act directly on the flops. Each crossing (the readout
FIFO and the command handshake) is cleared on both sides when either side's
reset is asserted. In the domain that keeps running, the other domain's
reset is taken through a ``sync_cell`` on assertion as well as release
(``link_reset_in_core``, ``core_reset_in_link``) and applied as a synchronous
clear, so no flop is ever cleared asynchronously by the other domain's reset.
These synchronizers reset to the asserted state with their own domain, so a
domain leaving reset treats the other side as in reset until it has seen it
running. In test mode both signals come straight from the pins. The
interface description gives each reset's effect and minimum length.

Laser block
-----------

``laser_strobe`` is blocked by an unscanned flop that ``test_mode`` sets.
Two unscanned flags record that ``core_rst_n`` and ``link_rst_n`` have each
been asserted while ``test_mode`` was low, and ``test_mode`` clears both.
The link flag takes the ``link_rst_n`` pin through a ``sync_cell`` of its
own, because the crossing's view of the link reset is also asserted by every
core reset. The block is released at the first ``core_clk`` edge at which
both flags are set, neither reset is in effect and the strobe flop is low, so
the first pulse after the release starts at a shot and runs its full width.
A scan load can leave
``command_link`` holding a complete or partial write to the LASER register,
and only a link reset clears the parser, which is why both resets are
required.

Memories
========

Each group has two ``RM_IHPSG13_2P_512x16_c2_bm_bist`` macros of 402.61 x
219.77 um (88,482 um\ :sup:`2` each, 1.062 mm\ :sup:`2` for twelve). Their pins
are on the bottom edge on Metal2, and they block Metal1 to Metal4. At the
slow corner the clock-to-data-out is 6.42 ns, the address hold 0.85 ns and the
minimum clock pulse 0.4 ns. ``A_DLY`` and ``B_DLY`` are tied to 1 and the bit
masks are tied high. The ``*_BIST_*`` pins are driven only by the MBIST
controller, and ``*_BIST_EN`` changes only with both ports idle for a cycle
on each side. In ``mbist`` the read data of both ports are captured in flops
at the macro pins and compared in the pair's channel, one sticky fail bit per
macro and port.

The MBIST run is March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
up r0) on all twelve macros in parallel, first through port A and then
through port B, with all-zero and all-one words. That is 10 x 512 accesses
per port, 10,240 in all. The run follows the TAP's request as below, with the
request's synchronized rising edge seen in cycle S and the last access in
cycle M.

==============  ==============================================================
Edge or cycle   Action
==============  ==============================================================
cycle S+1       ``mbist_active`` high and ``mbist_done`` low, functional ports
                idle
cycle S+32      ``compare_clear``, which clears the fail bits
edge S+33       ``*_BIST_EN`` rises
cycle S+34      first access
edge M+2        ``*_BIST_EN`` falls
edge M+4        ``mbist_active`` falls and ``mbist_done`` rises
==============  ==============================================================

``mbist_active`` is high for 10,276 cycles, and the 512-cycle clear follows.
``mbist_done`` stays set until the next run starts. A request is ignored in
the first three cycles after the core reset and while a run is active. MBIST
may be started only with the chip stopped (interface, JTAG and MBIST).

Pads and ports
==============

The die has 22 pad sites per edge, 70 signal pads and 18 supply pads. Pixels
take the west edge and the west ends of the north and south edges in the
sensor die's bond order. The readout link is on the east edge, the command
link, clocks and resets on the south, and test, JTAG and laser strobe on the
north. Core supply comes in on two VDD and VSS pairs on each of the north and
south edges and one pair on the east, none on the west. The pad order of
each edge is given in the integration notes, and the ports in the interface
description.

Every port passes a pad cell, so each port budget is set against the named
clock's edge at its own pad pin. The constraints name the clock alone and
add no mean arrival of the clock tree. The budgets are given with the ports
in the interface description. Pixel and reset inputs have no clock, and each
has a written maximum delay of 8.0 ns from its pad and no hold check. The
``laser_strobe`` output has a two-cycle setup path. It holds for the path
from the strobe flop because both phases of the strobe last at least two
core cycles (section 3.1), as a testbench assertion checks on every pulse.
It holds for the path from the laser block because the block clears only
while the strobe flop is low (section 4.7), so its edge never reaches the pin,
as the extra bench's laser-block run asserts at every ``core_clk`` edge.
Test mode sets the block asynchronously and is held low in the modes that
use this path. The output pads' Liberty
capacitance limits (2.1 pF at 16 mA, 2.6 pF at 30 mA) lie below the board
loads, while their delay tables reach 15 pF and 30 pF, and the sign-off
configuration records this as the reason for those pins.

Floorplan
=========

The outline was fixed at RTL freeze from 52% utilization of the core less
the keep-out, or by the pad ring if that is larger (see `Outline at RTL
freeze`_): the core is 1,735 x 1,735 um in a die of 2,495 x 2,495 um. On each
side the ring holds a 70 um seal-ring offset, a 70 um bond pad and a 180 um IO
cell, and 60 um separate it from the core. A 300 x 300 um keep-out in the
core's northeast corner holds no cell, wire or via of the core on any layer.
The first floorplan, before freeze, used a 1,840 um core in a 2,600 um die.

The core is divided in three bands that follow the data flow from west to
east.

=====================  ============================  ==================================================
Band                   Place                         Contents
=====================  ============================  ==================================================
Capture strip          west, about 350 um wide       ``pixel_capture``, six ``coincidence_group``,
                                                     ``converter_allocator``, the six converters
                                                     stacked south to north, converter 5 at mid-height
Histogram array        middle, 2 columns x 3 rows    one SRAM pair per group, macros facing each other
                       of SRAM pairs                 across an 83 um channel holding the group's engine
                                                     and ``mbist_compare``, groups 0 and 1 in the
                                                     south row, 4 and 5 in the north row
Readout and control    east, below the keep-out      ``readout_drain``, ``async_fifo``,
                                                     ``readout_link``, ``command_link``,
                                                     ``register_file``, ``frame_controller``,
                                                     ``mbist_controller``, ``jtag_tap``
=====================  ============================  ==================================================

A pair is 219.77 x 2 + 82.6 = 522.2 um high (its two macros 302.4 um apart,
a whole number of rows) and 402.61 um wide. Three rows leave 1,735 - 3 x
522.2 = 168.4 um, 42.1 um above, below and between the rows, and two columns
need 845 um, which leaves about 460 um for the east band after the capture
strip and two 40 um channels. The keep-out therefore falls inside the east band and
clears every macro. Macros are placed only in R0 and MX, so that the upper
macro of a pair faces its pins down into the channel and the lower one up.

The power grid uses Metal5, TopMetal1 and TopMetal2, with Metal5 stripes
crossing the macros' Metal4 supply pins. Signals route on Metal1 to Metal5
and TopMetal1.

Sizing
======

``HISTORY_DEPTH`` may be set from 4 to 16 and was chosen from the first
synthesis, made at a depth of 8. Its counts are given below, from the flow's
synthesis report and placement report. The record of both runs is kept in
runs/.

======================================================  ==========
Count                                                   Cells
======================================================  ==========
logic cells                                             17,553
flip-flops, included in the logic cells                 4,176
clock gates, included in the logic cells                279
buffers                                                 0
tie cells                                               2
pads                                                    88
macros (12 SRAMs, 6 converters)                         18
total after synthesis                                   17,661
total after placement, with scan flops and repair       22,025
======================================================  ==========

The plan counts on about 30,000 cells. A depth of 16 adds about 900 cells
and comes nearest to that count, so ``HISTORY_DEPTH`` is set to 16, the
largest value. No logic is added to reach a size. With the depth at 16 and
the later RTL changes, synthesis gives 19,150 cells (4,522 flip-flops and
288 clock gates among them) and placement 23,788.
Synthesis of the frozen RTL now gives 19,397 cells, with 4,591 flip-flops
and 282 clock gates. The root clock gates (section 4.2) add the acquisition
gate and six converter gates, and the binner's shared valid gate becomes one
gate per output lane, so 12 clock gates are added and no flip-flop.

Budgets and derivations
=======================

Age budget
----------

The converter holds an edge for six cycles. With no contention the start
comes at age 4, or 5 with late resolution (section 2.1), which leaves one
cycle in which a request can wait for a busy converter and still start at
age 6 at most. A separate start register would add a cycle and push a late
edge to age 7, past the hold, so the converter samples the grant flops
directly. This is also why capture, coincidence, allocator and converters
sit together at the west edge beside the pixel pads. Latency after the
converter is pipelined freely toward the SRAMs, within the frame guard of
section 3.1.

Throughput
----------

A converter can be started again four cycles after its previous start, with
no idle cycle between conversions, so six converters give 6 / 4 = 1.5 events
per cycle. At full load every group takes 0.25 events per cycle. Partial load
is two adjacent groups at that same rate, which carries a third of the
events and a third of the drain.

Drain time against frame time
-----------------------------

A frame of six groups is 1 header and 3,072 bin words, sent on consecutive
link cycles, which takes 3,073 x 10 ns = 30.7 us at 100 MHz. A frame at the
reset settings (16 shots of 256 cycles) lasts 4,096 x 8.695 ns = 35.6 us, so
the drain of one frame ends before the next swap and no shot waits. A frame
shorter than about 3,560 cycles (30.9 us, with the FIFO and crossing latency)
makes the swap wait for the drain, and the shot rate drops accordingly.

Area and utilization
--------------------

The twelve macros take 1.062 mm\ :sup:`2` and the keep-out 0.09 mm\ :sup:`2`.
Standard cells are estimated at 0.45 to 0.65 mm\ :sup:`2` (about 5,000 scan
flops at 64 um\ :sup:`2` and 20,000 other cells). At 52% utilization of the
core less the keep-out, the core area is (1.062 + 0.45) / 0.52 + 0.09 =
3.00 mm\ :sup:`2` to (1.062 + 0.65) / 0.52 + 0.09 = 3.38 mm\ :sup:`2`, a square
of 1,732 to 1,839 um. The 1,840 um core holds the upper estimate at
1.712 / (3.386 - 0.09) = 51.9%. A 1,800 um core would be at 54% there.

Outline at RTL freeze
---------------------

``make outline`` (``scripts/derive_outline.py``) derives the outline from the
synthesized netlist of the frozen RTL and writes ``flow/outline.mk``:

==========================================  ==================
Item                                        Value
==========================================  ==================
Standard cells as synthesized               354,429 um\ :sup:`2`
Macros (12 SRAMs, 6 converters)             1,163,502 um\ :sup:`2`
Keep-out                                    90,000 um\ :sup:`2`
Core at 52% of the core less the keep-out   sqrt(1,517,931 / 0.52 + 90,000) = 1,734.7 um
Core inside the smallest pad ring           1,661 um (die 2,421 um, pads 1 um apart)
Core, rounded up                            1,735 um, set by utilization
Die                                         1,735 + 2 x 380 = 2,495 um
Pad pitch                                   84 um (22 sites in 1,855 um)
==========================================  ==================

Scan flops, the clock trees and repair add to the synthesized cells, so the
placed and routed utilization of the same core is higher (see the README for
the figures of the last run).

Die from the pad ring, first floorplan
--------------------------------------

Each edge holds 22 sites of 80 um, 1,760 um, between two corner cells of
70 + 70 + 180 = 320 um. The pad ring alone would allow a die of 1,760 + 2 x
320 = 2,400 um with a core of 2,400 - 2 x 380 = 1,640 um. Utilization needs
more, so the core sets the die at 1,840 + 2 x 380 = 2,600 um, and each edge
has 200 um of filler among its sites.

IR drop
-------

Static drop must stay within 2% of 1.2 V, 24 mV, at 1.25 times full-load
power. Static drop is proportional to current, so at full-load power the
limit is 2% / 1.25 = 1.6%, 19.2 mV per rail. The grid is fed only at the ten
core supply pads, none on the west edge, so the capture strip is fed across
the histogram array from the north and south pairs placed next to the last
pixel pads.

SRAM read path
--------------

A core cycle at the slow corner is 8.695 ns less 0.26 ns uncertainty, 8.435
ns. The macro's clock-to-out of 6.42 ns with a 5% late derate is 6.74 ns,
which leaves 1.69 ns for the wire and the capturing flop's setup. The data
flop therefore sits within about 100 um of the macro pins with no logic in
front of it. The increment logic then has a full cycle from that flop to the
port A pins: the forwarding select (address compares done a cycle earlier
and registered) and a 16-bit saturating incrementer, about 1.2 ns plus
2.5 ns. The macro clock pins may be advanced against the engine's flops to
relieve the read path and the 0.85 ns address hold. Long paths are fixed in
the RTL until placed slack at the slow corner is within 5% of the period.

Power
-----

Parked groups stop their clocks and leave their macros disabled, and idle
operation (clock running, no shots, links idle) must stay within 15% of
full-load standard-cell power. Partial load must stay within 40% of
full-load core power with SRAMs. Two groups firing every cycle would reach
three converters and half the full-load events, and SRAM power alone would
then pass 40%, which is why partial load is defined at the full-load rate per
group. The clock-gating rules are given in section 4.2.

Two changes were made to the frozen RTL for power. The first, the root
clock gates of the acquisition units, groups and converters, came from the
power-loads and power-breakdown reports of the chip of commit ``cb7c723``
(typical corner): idle at 26.3% and partial load at 49.3% of full load, with
two free-running trunks drawing 3.1 mW. Release 1.0 carried it and still
measured 21.3% and 48.2% at slow. The second, for release 1.1, shrinks the
set of registers on free-running clocks, gives the control units root gates
of their own, and splits the allocator and binner by converter and group
(sections 4.2 and 4.4). Its reason is the power-breakdown report of release
1.0 below.

The branches that run in each workload are listed below.

==============================  ============  ============================  ========================
Branch                          Idle          Partial load (groups 0, 1)    Full load
==============================  ============  ============================  ========================
``core_clk`` trunk and free-    runs          runs                          runs
running tree
``acquisition_clk``             stopped       runs                          runs
``group_clk``                   all stopped   groups 0 and 1                all six
``converter_clk``               all stopped   converters 0, 1 and 5         all six
``frame_clk``                   stopped       runs                          runs
``drain_clk``                   stopped       while the frame drains        while the frame drains
``register_clk`` and            stopped       stopped between commands      stopped between commands
``mbist_clk``
``ambient_clk``                 stopped       cycles with a pixel edge      cycles with a pixel edge
link clock, free-running part   runs          runs                          runs
``link_gated_clk``              stopped       while words are sent          while words are sent
==============================  ============  ============================  ========================

At idle ``run`` is low and every group has been parked after its last drain
and clear, so every root gate is closed. Only the trunk, the free-running
tree of section 4.2 and the free-running part of the link clock are
clocked. At partial load groups 0 and 1 accumulate, so their branches, the
acquisition branch and the frame controller run. Converter 0 serves groups 0
and 1, converter 1 groups 1 and 2 and converter 5 groups 5 and 0, so these
three run, while converters 2, 3 and 4, whose groups are all parked, and the
macros of groups 2 to 5 receive no clock edge.

Power budget
------------

Partial load is I + (F - I) / 3 + E, where F is the full-load core power,
I the idle core power and E the power that partial load draws beyond a
third of what full load adds to idle. E comes from power that runs in every
frame whatever the groups do, and from converters 1 and 5, which run for
one active group each. The limit of 40% holds while (2/3) I + E stays at or
under F / 15. On the 1.1 chip (F = 23.03 mW and I = 1.90 mW at slow) E must
stay under about 0.27 mW, and each 0.1 mW cut from idle gives about
0.067 mW more room. A cut of power that scales with the groups lowers
F / 15 as well, so it does not help. Idle at 15% needs the idle
standard-cell power under about 2.3 mW.

The table below splits the standard-cell power of the three runs at slow on
the routed chip of release 1.1 (commit ``78253e6``, ``make
power-breakdown``) by root-gate branch and by unit, in mW as full / idle /
partial. Top-level leaf buffers count for the root gate above them, and a
logic cell counts for the unit whose registers, gates or macros it feeds.
The last columns name the change of release 1.2 aimed at each class and
the cut of E that it was expected to bring.

==========================================  ======================  ======  ======  ========
Class                                       1.1, routed             E       Change  Expected
==========================================  ======================  ======  ======  ========
free-running tree                           0.505 / 0.505 / 0.505   0.000
trunk                                       0.307 / 0.307 / 0.307   0.000
drives of the acquisition and frame gates   0.083 / 0.000 / 0.083   0.055   2       0.02
drives of the group and converter gates     0.267 / 0.000 / 0.107   0.018
drives of the other root gates              0.065 / 0.000 / 0.027   0.005
acquisition branch                          0.151 / 0.000 / 0.151   0.101   2       0.07
frame branch                                0.123 / 0.000 / 0.123   0.082   2       0.05
group branches                              1.888 / 0.001 / 0.609   -0.021
converter branches                          0.435 / 0.000 / 0.208   0.064
ambient branch                              0.197 / 0.000 / 0.099   0.033
drain branch                                0.185 / 0.000 / 0.062   0.001
link clock tree                             0.178 / 0.178 / 0.178   0.000
other top-level leaf buffers                0.066 / 0.038 / 0.041   -0.007
leaf buffers of ``event_binner``            0.538 / 0.001 / 0.233   0.053   1       0.01
leaf buffers of ``frame_controller``        0.049 / 0.000 / 0.049   0.033   3       0.01
leaf buffers of other units                 2.176 / 0.009 / 0.739   0.008
clock gates                                 0.703 / 0.026 / 0.300   0.049
registers of ``pixel_capture``              0.903 / 0.496 / 0.633   0.002
registers of ``frame_controller``           0.193 / 0.039 / 0.192   0.101   3       0.05
registers of ``event_binner``               0.806 / 0.001 / 0.468   0.198   1       0.12
registers of groups, engines, allocator     3.537 / 0.005 / 1.243   0.061
registers of control, readout and link      0.884 / 0.252 / 0.480   0.018
logic of ``event_binner``                   0.693 / 0.001 / 0.382   0.151   1       0.08
logic of ``frame_controller``               0.026 / 0.000 / 0.025   0.016
logic of groups, engines, allocator         1.170 / 0.004 / 0.423   0.031
other logic                                 0.980 / 0.019 / 0.373   0.033
standard cells                              17.108 / 1.882 / 8.041  1.084
==========================================  ======================  ======  ======  ========

Each change was made at the class that the table measures, and judged with
the bench's activity at the clock-tree stage (``make power-cts``, netlist
of the clock-tree stage with placement-estimated parasitics, slow). The
changes are:

1. ``event_binner``: the cycle count reaches the start records' spacing
   adder only in a start cycle, the shot counters reach each converter's
   coarse-time subtraction only in its done cycle, and each shot counter
   has its own gate. Its start records and results had taken a new value
   at their D pins in every cycle, although they load only at a start or a
   result, and the saturated third counter saw every edge.
2. ``flow/cts.tcl``: the frame and acquisition branches get leaves of
   ``buf_4`` built from their pin locations (section Clock distribution).
3. ``frame_controller``: the MBIST and clear flags, the group flags with
   ``drain_start``, and the shot timer's upper byte move behind fine gates
   (section 4.2), since these 19 flops saw every edge of a frame.

The changes are cumulative, and the figures below are the estimates of the
clock-tree stage after each.

============  =====  =======  =====  =========  ======
Chip          Idle   Partial  E      (2/3) I    F / 15
============  =====  =======  =====  =========  ======
1.1 flow      11.3%  43.5%    1.046  1.265      1.510
change 1      11.3%  42.9%    0.901  1.240      1.490
change 2      11.3%  42.6%    0.817  1.240      1.482
change 3      11.4%  42.3%    0.732  1.229      1.466
============  =====  =======  =====  =========  ======

The three changes cut E by about 0.31 mW, close to the 0.41 mW that they
were expected to bring, and partial load stays over its limit. What is
left of E lies spread over the frame-shared units and the converter
branches, none of them above 0.1 mW, while (2/3) I alone takes most of the
room under F / 15.

The power of the three bench runs on the final netlist with extracted
parasitics (``make power-loads``) is given below for release 1.3 (commit
``71ba96d``), release 1.2 (commit ``a08c68e``), release 1.1 (commit
``78253e6``) and release 1.0 (commit ``2292f57``), each from its ``make
signoff`` run, at the slow corner, where the limits are judged, and at the
typical corner, in mW. Converter power is an estimate from the project's
own Liberty of the black box, and SRAM power rests on the kit's Liberty of
the macro.

=======  =========  =======  =====  ======  ========  =====  =========  ======  ======
Release  Run        Corner   Clock  Other   Standard  SRAM   Converter  Core    Pads
=======  =========  =======  =====  ======  ========  =====  =========  ======  ======
1.3      full load  slow     7.267  8.809   16.076    5.901  0.017      21.994  10.763
1.3      idle       slow     0.999  0.802   1.800     0.011  0.000      1.812   8.786
1.3      partial    slow     3.441  3.806   7.247     1.975  0.006      9.228   9.531
1.3      full load  typical  9.004  10.490  19.494    7.152  0.019      26.665  13.569
1.3      idle       typical  1.215  0.966   2.182     0.002  0.000      2.184   11.145
1.3      partial    typical  4.250  4.528   8.778     2.385  0.007      11.170  12.060
1.2      full load  slow     7.346  8.870   16.216    5.903  0.016      22.135  10.766
1.2      idle       slow     1.041  0.802   1.843     0.011  0.000      1.854   8.786
1.2      partial    slow     3.499  3.852   7.351     1.975  0.006      9.333   9.533
1.2      full load  typical  9.085  10.548  19.633    7.155  0.019      26.806  13.573
1.2      idle       typical  1.257  0.967   2.224     0.002  0.000      2.226   11.146
1.2      partial    typical  4.310  4.577   8.888     2.386  0.007      11.281  12.062
1.1      full load  slow     8.069  9.039   17.108    5.902  0.019      23.028  10.768
1.1      idle       slow     1.078  0.804   1.882     0.011  0.000      1.894   8.786
1.1      partial    slow     3.890  4.152   8.042     1.975  0.007      10.024  9.534
1.1      full load  typical  9.938  10.735  20.673    7.153  0.021      27.847  13.574
1.1      idle       typical  1.314  0.968   2.282     0.002  0.000      2.284   11.146
1.1      partial    typical  4.776  4.919   9.695     2.386  0.008      12.089  12.063
1.0      full load  slow     7.853  9.262   17.114    5.901  0.013      23.029  10.763
1.0      idle       slow     2.317  1.324   3.641     0.011  0.000      3.653   8.783
1.0      partial    slow     4.691  4.439   9.129     1.975  0.005      11.108  9.529
=======  =========  =======  =====  ======  ========  =====  =========  ======  ======

Idle is 11.2% of full-load standard-cell power and partial load 42.0% of
full-load core power at slow for release 1.3 (11.2% and 41.9% at typical),
against 11.4% and 42.2% for release 1.2, 11.0% and 43.5% for release 1.1
and 21.3% and 48.2% for release 1.0. On the routed chip of 1.3, E is
0.689 mW, (2/3) I 1.208 mW and F / 15 1.466 mW, so idle meets its limit and
partial load does not. The history of each release's changes is in its run
record.

Clock distribution
------------------

``core_clk`` enters through its pad in site 11 of the south edge, near the
middle of the core's south side, and the flow builds its trunk from the
floorplan (``flow/cts.tcl``). The trunk runs up the 59 um gap between the
two SRAM columns, past every group's channel. Twelve root gates (the
acquisition, group, register, frame, drain, MBIST and ambient gates) sit on
this spine at the height of the centre of their clock pins, each with a
``sg13g2_buf_16`` drive beside it, so everything from the spine to their
loads stops with the gate. The six converter gates sit at the centre of
their clock pins instead, beside the converter column and the binner's
records, since a branch from the spine to them crossed the western SRAM
column and ran for three converters of six in partial load. The trunk is
built from its loads up, about four to a ``buf_16`` at their centre, level
by level, and a root buffer just inside the core above the pad drives the
last one.

The tree builder gave the frame and acquisition branches, which run in
every cycle of a frame, separate trees for their registers and their unit
gates, 10 and 11 buffers of mostly ``buf_8`` for 33 clock pins 500 to
640 um east and west of the spine. Their drives feed leaves of
``sg13g2_buf_4`` instead, with at most eight pins within 200 um, built by
the flow from the pin locations (``SHARED_BRANCH_GATES``), and the tree
builder starts below the unit gates on them.

The 136 free-running register clock pins get a tree of their own, built
from their locations: leaves of ``sg13g2_buf_4`` with at most eight pins
within 200 um, and branches of ``sg13g2_buf_8`` with at most eight loads
within 1,200 um (width plus height), which puts one or two branch levels
above every leaf. The nodes left at the top, three on release 1.1 (the
main part of the capture strip, a small group beside it and the control
region), each get a chain of three ``buf_8`` at their own location and hang
on the trunk, whose ``buf_16`` span the distance between them. The chains
delay the free-running registers toward the gated ones, so that the port
registers of ``core_rst_n`` in scan lie within the port budget. The first
cut of release 1.1 grouped branches within 800 um, which split the
1,400 um capture strip in halves level by level (leaves one to five levels
deep), and drove all top nodes from one chain at their centre over a net of
about 2 mm, whose routed delay at fast moved by 0.21 ns between two chips
built with it and took the hit-path lead with it. Registers on port
paths that still reach their clock more than a quarter of a nanosecond
ahead of their clock's mean get buffers of their own on their clock pins:
the laser strobe and laser block registers, the command input registers and
the first stage of the core reset synchronizer. The tree builder works
below the root gates only. The ambient select gate of ``pixel_capture``,
below the register gate, is fed from the register gate's drive ahead of
that gate's tree (``CLOCK_LIFTED_GATES``), since its 174 snapshot registers
were the late end of ``core_clk`` behind two trees.

The hit paths of section 9.6 are balanced twice. At placement, with ideal
clocks, each pixel gets a split buffer halfway between its two converters
and delay cells ahead of its synchronizer (``flow/hit_balance.tcl``). Once
the tree is built, ``flow/hit_tree_balance.tcl`` counts each arrival from
its own cell's clock, as the hit-path check does: a converter clocked more
than 0.04 ns before the latest converter at slow gets a ``buf_1`` on its
clock pin, one a pass, and a synchronizer that leads its later converter by
less than 0.45 ns at slow or fast gets a further delay cell. Without this
step the chip of commit ``edf3dfd`` failed the check for 29 of 36 pixels at
typical, since the root stages of the free-running tree clocked the
synchronizers after the converters and the converters of groups 0 and 1
were clocked 0.17 ns after the others. The margin of 0.45 ns lies above the
largest loss of lead from this stage's estimate to a routed chip that was
measured with the earlier tree (0.41 ns at fast). On release 1.1 the step
put 18 buffers on converter clock pins and 11 delay cells ahead of
synchronizers; the routed chip's least lead is 0.963, 0.607 and 0.414 ns at
slow, typical and fast, within -0.07 to +0.04 ns of the estimate at fast,
with the two converters of a pixel at most 0.064 ns apart at typical.

The SRAM clock pins hang one buffer level below their group gate's drive,
ahead of the engine's registers, which sit below a further gate. The read
path of section 9.8 leaves 1.69 ns for the wire and the capturing flop's
setup, and every nanosecond of advance adds to it. The address and data
inputs must hold 0.85 ns after the macro's clock, so an advance A leaves a
hold margin of A plus the launching flop's clock-to-output less 0.85 ns, and
an advance above about 0.7 ns would need no hold padding. The increment
path from the engine's data flop to port A takes about 3.7 ns of the
8.435 ns cycle, so the advance must stay under about 4 ns. The routed chip
of release 1.1 advances every macro by at least 0.317 ns (0.432 ns on the
first cut of 1.1), and sign-off's hold at the macro inputs passes.

The routed chip of release 1.1 (commit ``78253e6``) has a late insertion
delay of 1.85 to 3.21 ns (mean 2.80 ns) and a late skew of 1.36 ns for
``core_clk`` in every mode (1.76 ns in 1.0, 1.82 ns on the first cut of
1.1), 1.02 ns for ``link_clk`` (0.25 ns in 1.0, since its readout registers
now sit behind ``u_link_gate``) and 0.65 ns for ``tck``, with 28 trunk
buffers and gate drives, 1,657 clock buffers in all and 1,058 hold buffers
(1,612 in 1.0), by ``make clock-tree`` at slow. The late end is the MBIST
compare registers of bank 3, behind their group gate and their own capture
gate (3.21 ns); the early end is the free-running edge-detect registers of
pixels 0 and 3 (1.85 ns), whose leaf has one branch level fewer above it
than its neighbours. The gated trees are not balanced against the free-running
tree, which is delayed at its root chains only as far as the port budget
of scan needs.

Protocol models
===============

Two Murphi models, run by ``make model`` outside CI with Rumur, check the
protocols before their RTL. Each is kept at the smallest size at which
requests collide. ``make model`` also runs a broken variant for each main
rule, and each must give a counterexample, so the checks are shown to be able
to fail.

Bank handoff
------------

``model/murphi/bank_handoff.m`` holds two banks of one group, the frame
controller, ``readout_drain``, the FIFO and a host that checks every packet.
Units exchange messages through two-entry mailboxes. A message that a state
does not expect, and a mailbox overflow, are errors. Host writes of ``run``
and of the group enable, register reads, link resets, core resets and MBIST
runs may come at any point. It checks:

* ownership: a bank is never accumulated and drained at once, never
  accumulated before it is cleared, and a parked group has both banks clean,
* data: every event lands in its own frame's bank, and every bin the host
  receives equals the events of that frame,
* order: frame packets arrive in frame order (a gap only where a reset
  removed a header), no packet interleaves another, and a register response
  answers the read outstanding at the host,
* deadlock: from every state a frame can start again and every drain can
  finish (Rumur liveness).

It is cut to two bins, one event per frame with two in flight, frame numbers
modulo four and two read tags. The clear behind a drain read is taken as done
with the read, which the rule that ``drain_busy`` falls after the last clear
write justifies. Resets are instantaneous, and their length is argued in the
interface description. The model checks the gaps in frame numbers but not
the LOST_FRAMES count. The last result was 1,557,608 states and 11,190,268
rules fired in 16 s, with no error.

The model settled three rules that are now part of this specification: the
swap must come after the latest event of the frame has chosen its bank
(section 3.1), a ``drain_start`` during a register response is held, and a
register read is cancelled by a reset of either side.

Read-modify-write pipeline
--------------------------

``model/murphi/rmw_pipeline.m`` runs the pipeline of section 2.6 cycle by
cycle on one bank of three bins with a 2-bit counter that saturates at 3, an
event or none in every cycle, and any value returned by a read that meets a
write of its address. It asserts that every write equals the number of
increments of its bin, saturated, and that every bin equals its increments
when the pipeline is empty. The last result was 27,568 states and 235,032
rules fired in under 1 s, with no error. The draining bank, the clear and the
swap are left out because they use the other macro.

Counterexamples and bench cases
-------------------------------

Each broken variant gives a counterexample, and each is a directed case of
the testbench's ``test=review``, ``test=saturation`` or ``test=mbist`` run.

===============================  ===================================================  ===================
Variant                          Counterexample                                       Bench case
===============================  ===================================================  ===================
no forwarding                    one bin on two consecutive cycles                    saturation
newest write only                one bin two cycles apart, other or no event between  saturation
oldest write first               one bin on three consecutive cycles                  saturation
guard equal to latency           event of the last shot reaches the engine at the     review
                                 swap edge
swap during drain                bank accumulated before its clear                    review
enable applied mid-frame         event to a group whose banks are parked              review
no clear after MBIST             first frame after MBIST accumulates on stale data    mbist
response kept across reset       register response answers a read sent before reset   review
===============================  ===================================================  ===================
