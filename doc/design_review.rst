.. ============================================================================
.. design_review.rst : faults found in the plan and what covers them
.. ============================================================================

=========================
Erding-LRC design review
=========================

.. sectnum::

Review of the plan
==================

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and saw only the requirements and the plan.
Each fault below was shown with a failing case and is fixed in the
specification. The last column names the testbench run (``test=NAME``), the
flow step or the project script that covers it, and says where a script is
not yet written or a run not yet made.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With two groups firing every cycle, partial load reaches three
       converters and half the full-load events, and SRAM power alone passes
       40%. A fixed 3,072-word frame would also read the four parked banks,
       whose clocks are stopped, and return stale words or never finish.
     - high
     - Partial load is two adjacent groups at 0.25 events per cycle each. A
       frame packet carries 512 words per enabled group and the mask in its
       header. Enables change only at a frame boundary, and a group parks only
       after its last bank is drained and cleared.
     - ``test=partial`` (prints its events per cycle), ``test=config``
       (group enables changed mid-frame), ``make power-loads`` (partial over
       full load on the final netlist: 49.6%, over the 40% limit, open)
   * - 2
     - After power-up, a core reset alone or an MBIST run, the banks keep
       their old contents, since a bank is otherwise cleared only behind its
       drain. The first frame adds to them, and in four-state simulation every
       bin is unknown.
     - high
     - All banks are cleared in parallel (512 cycles) after the core reset and
       after every MBIST run, before the first shot.
     - ``test=resets`` and ``test=mbist`` (first frames after a reset and
       after a run are exact), ``make four-state`` on the synthesized and the
       final netlist (every bin of the first frame after reset reads 0, no
       control output unknown)
   * - 3
     - Threshold 2, window 8: pixels 0 and 3 fire at cycle 0, pixel 0 again at
       cycle 3. The converter holds only the newer edge, which is binned for
       the first coincidence and fires the group again, so one edge is counted
       twice and the coincident one is lost.
     - high
     - Each grant carries its detection cycle, and ``event_binner`` keeps an
       event only when the returned age matches it within the
       synchronizer's one cycle. Others are dropped and counted.
     - ``test=review`` (second edge on the firing pixel inside the hold)
   * - 4
     - An edge just before a clock edge resolves late in the first
       synchronizer stage. With a separate start register it reaches the
       converter at age 7, after the 6-cycle hold, so uncontended edges in
       the top quarter of the fine code are lost.
     - medium
     - The converter samples ``start`` and ``select`` from the grant flops,
       giving age 4, or 5 when late, and one cycle to wait for a busy
       converter.
     - ``test=review`` (late-resolving edges, uncontended) and the bench's
       DROP_AGE check against the model, with the late-resolving first stage
       of case 27
   * - 5
     - Converter 5 serves both ends of the pixel row. Pixel 0 reaches
       converter 0 over about 630 um and converter 5 over about 1,400 um, 0.3
       to 0.4 ns apart at the slow corner, so groups 0 and 5 get an offset
       that depends on the converter.
     - medium
     - The two hit paths of every pixel match within one fine-code step
       (136 ps) at the typical corner, by splitting the hit nets of groups 0
       and 5 at an equidistant point or balancing them with delay cells.
     - ``make hit-skew`` at every corner: 0.35 ns of mismatch at typical on
       the first placement, 2 ps after the placement stage splits each
       pixel's converter branch halfway between its converters, 44 ps on a
       trial route, where converter clock skew is most of it
   * - 6
     - Shot period 100: an edge at cycle 98 of a shot is started at cycle 4 of
       the next. The count since the shot start less the age is negative, read
       as 126, and the event lands in bins 504 to 507.
     - medium
     - The edge cycle is a free-running count less the age, and the coarse
       time is taken against the shot that contains the edge. Coarse times
       outside 0 to 127 are dropped and counted.
     - ``test=review`` (edges in the last cycles of a short shot)
   * - 7
     - A link reset alone at word 1,000 empties the FIFO, but the drain goes
       on at word 1,017 and the reset link sends bin words with no header. A
       core reset alone leaves the link mid-packet, and the next header comes
       where a bin word is expected.
     - medium
     - A reset of either side ends the packet on both sides. The core reads
       and clears the rest of the bank without writing the FIFO and counts a
       lost frame, and the link keeps ``readout_valid`` low until the next
       header.
     - ``test=resets`` (each reset alone in mid-drain, frame check after it),
       ``test=reset_length`` (each reset in every cycle of a transfer)
   * - 8
     - A scan load leaves the strobe flop and shot counter in the strobe-on
       state. When ``test_mode`` falls, ``laser_strobe`` rises at once for up
       to a shot period.
     - medium (eye safety)
     - An unscanned flop set by ``test_mode`` blocks the strobe until reset,
       and the strobe enable resets to 0. Extended by case 12.
     - ``test=review`` (leaving scan with one reset alone keeps the strobe
       low), ``make scan-shift`` (every chain of the final netlist returns
       its pattern)
   * - 9
     - In ``mbist`` the read data of a west-column macro leaves at 6.42 ns and
       must cross about 1 mm to an east-side comparator in the same cycle:
       1.3 to 1.9 ns against about 1.36 ns left.
     - medium
     - Read data of both ports is captured at the macro pins and compared in
       the pair's channel, one sticky fail bit per macro and port.
     - ``make place reports`` (setup slack in mode ``mbist``), ``test=mbist``
       on RTL, and ``make gate-mbist`` on the final netlist with all twelve
       macros (passes).
   * - 10
     - The area derivation left out the 300 x 300 um keep-out. At the upper
       cell estimate an 1,800 um core is at 54% of its usable area, above
       52%.
     - medium
     - The keep-out is added back: the first floorplan was a 1,840 um core in
       a 2,600 um die; at RTL freeze ``make outline`` derived a 1,735 um core
       in a 2,495 um die from the synthesized cells and macros.
     - ``make check-floorplan`` (utilization of the core less the keep-out).
       ``flow/outline.mk`` holds the derivation; the die area is not a goal
       of the sign-off configuration.

Further review cases
====================

Five further cases were worked through the specification. Each holds for the
plan as first written and is fixed by a rule of the specification or the
interface description.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - Group 0's hit nets run to converter 5 at mid-height and may gain delay
       cells, while its synchronizers sit by the pads. With the hit path 1 ns
       longer, an edge 0.5 ns before clock edge 0 is sampled by the
       synchronizer at edge 0 but held by the converter after it, so the
       converter returns age 3 against the 4 or 5 expected and the event is
       dropped. Every edge in the first 1 ns of a converter cycle is lost.
     - high
     - At every corner and with clock skew, each pixel's edge must reach both
       converters no later than its synchronizer, and earlier by less than
       the bound of the specification (section 2.4). The bound is half a
       cycle, not a whole one, so that a late-resolving edge never meets an
       early converter.
     - ``make hit-skew`` (scripts/hit_skew.tcl) at slow, typical and fast:
       30 of 36 pixels failed on the first placement, none after the
       balancing step of the placement stage; a trial route also passed.
       ``make hit-skew-route`` on the routed database, extracted at each
       corner: no pixel fails.
   * - 12
     - A scan load leaves ``command_link`` holding a complete write that sets
       the strobe enable. Only ``core_rst_n`` is asserted before
       ``test_mode`` falls, and after its release the stale write is
       accepted and the laser is enabled.
     - high (eye safety)
     - Both resets must be asserted before ``test_mode`` falls and released
       after it. The laser block holds until both have been asserted with
       ``test_mode`` low and released, and a command completed while either
       side of the crossing is in reset is discarded.
     - ``test=review`` (scan exit with each reset alone, whatever the scan
       load left in the parser)
   * - 13
     - A link reset just before a core edge asynchronously clears the FIFO
       write pointer and full flag while ``readout_drain`` samples them, so
       the core side can go metastable or lose words.
     - medium
     - In the domain that keeps running, the other domain's reset is
       synchronized on assertion and release and applied as a synchronous
       clear. The minimum reset lengths cover that synchronizer and clear.
     - ``test=reset_length`` (each reset at its minimum, alone and together,
       in every cycle of a transfer)
   * - 14
     - A group has a waiting request when a new one arrives, and both are
       granted on its two converters in one cycle. Four cycles later two
       events reach an engine that takes one per cycle.
     - medium
     - The allocator grants each group at most one converter per cycle, oldest
       request first. The newer request may wait while its edge is held.
     - ``test=review`` (waiting and new request in one cycle),
       ``test=contention``, the bench's check of EVENTS against the bins
   * - 15
     - A register read accepted before a link reset waits in the core for the
       end of a frame. After the reset the host sends a new read and receives
       the old answer.
     - medium
     - A reset of either side cancels every register read accepted but not
       fully answered, including one waiting in the core.
     - ``test=review`` (a read pending across a link reset, then across a
       core reset)

Model and specification findings
================================

The protocol models and the work on the specification found the faults
below in the plan or in its first unit contract. Each is fixed in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - Bank model: with the frame guard equal to the longest event latency,
       the last event of a frame is written at the swap edge and lands in the
       next frame's bank. The plan allowed any fixed extra latency in the
       binner, which makes this reachable.
     - high
     - Each increment chooses its bank when it reaches the engine, two
       cycles after ``done``, and carries it to its write. The swap comes four
       edges after the latest event of a frame has chosen its bank.
     - ``test=review`` (edge at coarse time 127 of the last shot, started
       after a wait)
   * - 17
     - Bank model: a drain that reports done before the clear behind its last
       read lets the swap make that bank accumulate with one stale bin.
     - high
     - ``drain_busy`` falls only after the clear write of the last bin.
     - ``test=review`` (shortest frames, bin 511 hit in every shot)
   * - 18
     - Bank model: ``drain_start`` pulses while a register response is being
       written. The pulse is missed, the drain never runs, and the swap
       waits for ever.
     - high
     - ``readout_drain`` holds a ``drain_start`` and serves it after the
       response.
     - ``test=review`` (a register read timed to each cycle around a swap)
   * - 19
     - Bank model: a link reset flushes a frame packet that was already
       written into the FIFO, and LOST_FRAMES does not count it, so the count
       and the gaps in frame numbers disagree.
     - low
     - LOST_FRAMES counts every frame packet cut by a link reset, both a
       frame being drained and a finished frame whose last word is still in
       the FIFO, so one reset can add 2.
     - ``test=resets`` and ``test=reset_length`` (LOST_FRAMES against the
       gaps in frame numbers), ``make tail-cut`` (a link reset at the capture
       edge of a packet's last word, with the read pointer's and the reset's
       synchronizers forced to resolve in time or late)
   * - 20
     - Pipeline model: without forwarding, with the newest write only, or
       with the oldest write first, one bin hit on consecutive cycles, two
       cycles apart, or three times in a row is undercounted.
     - high
     - Writes of the last two edges are forwarded, newest first.
     - ``test=saturation`` (one bin hit on consecutive cycles and two cycles
       apart)
   * - 21
     - Shot period 8: two shots start between an edge and its ``done``, and
       with only two shot starts kept the edge is binned against the wrong
       shot.
     - medium
     - SHOT_PERIOD has a floor of 16 cycles, and the binner keeps the last
       three shot starts.
     - ``test=config`` (SHOT_PERIOD written 8)
   * - 22
     - Writes sent back to back arrive every 70 ns, but the command handshake
       can take 75 ns, so a long burst overflows the one held command.
     - medium
     - The command link holds three slots, used in turn, each with its own
       request and acknowledge toggle, so commands may come back to back at
       the full link rate.
     - ``test=config`` (commands back to back with no idle nibble)
   * - 23
     - A start toggle from the TAP that a TAP reset clears looks like a new
       start to the core, so a TAP reset after a run starts another one.
     - medium
     - The MBIST request is a short pulse that returns to 0, and the core
       starts only on its rising edge, once out of reset.
     - ``test=jtag`` (a run started by the request pulse), ``test=resets``
       (TAP reset alone in mid-traffic). A TAP reset after a run is not yet
       in a run.
   * - 24
     - A pixel held high through the core reset rises at the synchronizer
       output after release and counts a false edge.
     - low
     - Accepted. Edge detection starts from a low level, so a pixel high
       through the release counts exactly one edge (case 31).
     - ``test=resets`` (pixels across a core reset)
   * - 25
     - The first words of a packet enter the FIFO at 115 MHz, but the link
       side sees them through a two-flop synchronizer, so it can find the FIFO
       empty right after the header and leave a gap inside the packet.
     - medium
     - The drain writes a packet on consecutive core cycles, and the link
       waits a fixed number of cycles after a header reaches it before
       sending (interface, readout link).
     - ``test=workload`` (``FIGURE drain_link_cycles``)

Findings from the RTL and the testbench
=======================================

The first RTL, its testbench and the first flow runs found the cases below.
Each is fixed in the RTL, the testbench or the flow, and the specification
states the rule.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - The testbench held the resets asserted from time zero. An
       asynchronously reset flop behind a closed clock gate then sees neither
       a clock edge nor a falling reset edge in simulation and keeps its
       power-up value, so GROUP_ENABLE, SHOT_PERIOD, FRAME_SHOTS, LASER and
       GROUP_CONFIG read 0x0000 after reset. The silicon is not affected,
       since its reset acts on the level.
     - medium
     - The testbench starts with the resets released for a few cycles of
       every clock and then asserts them, so every reset has a falling edge.
     - start of every bench run, ``test=config`` (reset values)
   * - 27
     - The sign-off bench compiles a model only for a cell that the sources
       use and do not define. ``sync_cell`` was written from plain flops, so
       the late-resolving synchronizer model was never compiled. No pixel
       resolved late, the age-5 path went unexercised, and ``test=saturation``
       saw no same-bin pair.
     - medium
     - The first stage of every ``sync_cell`` is the kit flop
       ``sg13g2_dfrbpq_2``, which nothing else maps to. The flow marks it
       dont_touch and keeps it off the scan chains, and the bench's model of
       that cell resolves late at random.
     - ``test=saturation`` (``FIGURE same_bin_pairs``), ``test=review``
       (``FIGURE review_late_pairs``)
   * - 28
     - GROUP_CONFIG written in the middle of a frame took effect at once,
       while the frame's other settings hold until its end. In
       ``test=config`` 8 bins of group 2 differ in frame 1, and in
       ``test=random`` (seed 7) EVENTS reads 46 against 57.
     - medium
     - Window, threshold and group enable are latched in
       ``coincidence_group`` at each ``frame_start`` pulse.
     - ``test=config`` (settings changed mid-frame), ``test=random``
   * - 29
     - ``laser_strobe`` has a two-cycle setup path. With SHOT_PERIOD at its
       former floor of 8 and the width clipped to the period less 1, a width
       of 15 gives a strobe high for 7 cycles and low for 1, so the next
       rising edge comes one cycle after the fall.
     - medium
     - SHOT_PERIOD has a floor of 16, the width is clipped to the period less
       2, and the bench asserts that both phases last at least two cycles.
     - ``test=config`` (strobe widths against the shot period), the bench's
       strobe assertion in every run
   * - 30
     - A read of AMBIENT_LO runs from the select flop in ``register_file``
       through the 36-way counter multiplexer in ``pixel_capture`` within one
       cycle. After placement this path misses setup at the slow corner by
       0.254 ns in mode ``func``.
     - medium
     - The ambient read path has one more pipeline stage, and every register
       read is sampled one cycle later, at edge C+4.
     - ``make place reports`` (setup slack in mode ``func``), ``test=resets``
       (ambient counters read after a reset)
   * - 31
     - Case 24 required that a pixel high when edge detection starts counts
       no edge, but the capture RTL starts edge detection from a low level.
       A pixel held high through the core reset counts one edge, and a pulse
       seen only at the 3rd edge after the release is counted when the reset
       synchronizer resolves in time. The bench, which expected no edge for
       that pulse, read 1 from AMBIENT_LO of pixel 7.
     - low
     - The RTL's behaviour is the rule (interface, first access after a
       reset).
     - ``test=resets`` (pixels across a core reset)

Review of the root clock gates
==============================

The root clock gates were added after RTL freeze (specification, sections 4.2,
4.3 and 9.9). The change was reviewed by a reviewer who had no part in it and
saw only the requirements and the changed specification, and who worked
frame boundaries, parking, drains, resets, MBIST and scan cycle by cycle. The
RTL author's own cycle walk found case 32 as well. Each case is fixed in the
RTL or the specification. Cases 32 to 34 each have a directed bench case
that compares the chip's counters and histograms with the reference model.
The cases of 32 and 34 fail on a copy of the RTL without the fix, and the
case of 33 fails on a copy whose binner counts an event that fails the age
check in DROP_RANGE as well. The bench also counts the clock edges at every
converter's ``clk`` pin and checks which converters run at idle and at
partial load.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - Frames run with GROUP_ENABLE = 0 and ``run`` set. The acquisition
       gate closes once the last drain ends, about 88 cycles after a shot,
       and the binner's shot counter freezes there while shots go on. When a
       group is enabled just before a boundary, an event of pixel edges in
       the cycle before the next frame's first shot is binned against the
       frozen shot, near bin 500, where it should have been dropped and
       counted in DROP_RANGE.
     - medium
     - ``running`` is a term of the acquisition enable, so the gate is open
       through every frame. A count frozen after a frame ends lies above the
       largest coarse time.
     - ``test=review`` (frames with no group run past the end of a drain,
       group 4 is enabled 48 cycles before a frame boundary, and a
       coincidence arrives in the cycle before the first shot, which is
       counted in DROP_RANGE and not binned, as in the model)
   * - 33
     - Section 2.4 defines the converter's age over edges that a converter
       whose clock was stopped has not received, and section 4.3 named only
       DROP_AGE for the pre-frame event that follows.
     - low
     - Section 4.3 states that such an event is dropped and counted in
       DROP_AGE or DROP_RANGE. The reference model counts DROP_RANGE.
     - ``test=review`` (coincidence detected in cycle L of a frame of group
       2 started from idle with converters 1 and 2 stopped: the chip counts
       DROP_AGE and the model DROP_RANGE, and their sums agree)
   * - 34
     - ``mbist_active`` falls at edge M+4 and the clear request is set only
       at edge M+5. With ``run`` and a group enable written during an MBIST
       run, a frame starts in cycle M+4, its first shot's events are counted
       in EVENTS, and the clear then wipes them from the histogram.
     - medium
     - The frame controller's hold also covers the flag of an MBIST run that
       was seen and has not ended, so no frame starts before the clear.
     - ``test=mbist`` on the RTL and in ``make gate-mbist`` (``run`` and
       every group enable written during an MBIST run: the first shot comes
       after the 512-cycle clear, and the frames after it match the model)
   * - 35
     - The specification called every root enable an OR of flop outputs,
       and quoted idle at 26.3% beside standard-cell figures that give 26.1%.
     - low
     - The enable is described with its two AND terms, and the ratios and
       figures are quoted from one report.
     - document only

Two further points were raised without a failing case. The specification
does not say whether a drain cut by a link reset still reads and clears its
remaining bins, which parking depends on. The idle power window must start
after the 512-cycle clear that follows the core reset, while every gate is
open. The bench opens its idle window only after the resets and its
640-cycle wait for that clear.

One weakness of the reference model showed while the cases were written.
The model judges a coincidence detected in a frame's first cycle with the
group enables of the frame before. The bench case of case 32 therefore
places its pixel edges one cycle later, sampled at the first shot's edge,
and the case of case 33 runs a frame of group 2 before the one that it
starts from idle, so that both enables agree. The model is not changed. The
extra bench's ``test=first_cycle`` run checks that cycle against the
specification alone: three frames run back to back with groups 0, 1 and 0,
and a coincidence of group 1 in the first cycle of the second frame is
counted in DROP_RANGE, while one in the first cycle of the third is not
counted. The model would count them the other way round.

The four-state simulation of release 1.0 depended on how synthesis mapped
the command link's slot select. The slot words had no reset, so the phase
bits of slots 1 and 2 stay unknown until their first command. With the
phase select mapped to an XOR form based on slot 2, which gives the same
value for every read slot, the first command after reset makes the NOR2
that drives ``deliver`` unknown, and ``readout_valid`` and ``laser_strobe``
become unknown after it. The severity is low, since the fault is in
simulation only and the select is exact for either value of the unread
bit. The phase bit is now cleared on the link clock while the link side,
out of its own reset, sees the core in reset (``phase_clear`` in
``command_link``). No slot is pending at the core then, and the clear is
held off during a link reset, when the core may still take a slot, so the
slot word stays qualified by its request. The data bits keep no reset.
``make four-state`` passes on the synthesized netlist of the fixed RTL and
on a copy of it with the XOR-form select, which failed before the fix.

Review of the always-on set
===========================

Release 1.1 cuts the registers on free-running clocks to the synchronizers,
the pixels' edge detect, the command link's opcode detect and the laser
block, puts the control and link units behind root gates of their own, and
splits the allocator and binner by converter and group (specification,
sections 4.2 to 4.4 and 9.9). Two reviews were made by reviewers who had no
part in the change and saw the requirements and the changed RTL and
specification. The first worked the change with a single control gate, the
second the split of that gate into the register, frame, drain and MBIST
gates, in lockstep with the RTL before the split. Both worked register
reads and writes at idle, a command in the first cycle after a gate
closes, a frame start from idle, a drain meeting a register response, each
reset alone and together with the gates closed, MBIST entry and exit, and
test mode, and found every case at the ports and registers to hold. The
findings below concern power, verification and the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36
     - The host starts MBIST over JTAG and stops ``tck`` in Run-Test/Idle one
       edge after Update-DR, which IEEE 1149.1 allows. The start request
       stays high, and a busy term that follows the synchronized request's
       level holds the control units' clock open at idle until the next
       JTAG access (2,000 of 2,000 edges in an idle window, where none are
       expected). The run itself is correct.
     - medium
     - The MBIST gate follows a change of the synchronized request
       (``start_seen`` differs from ``start_last``), not its level.
     - ``make gate-idle`` (below)
   * - 37
     - With that fix alone, the MBIST gate closes after a core reset before
       the sequencer's settle register has filled, so the start of every
       later MBIST run is missed.
     - high
     - ``settle`` not yet full is a term of the MBIST gate, which passes
       the three settle edges after reset.
     - ``test=mbist`` and ``test=jtag`` of the bench fail on a copy without
       the term (MBIST_STATUS never shows a run)
   * - 38
     - No bench run counts the edges of the new root gates' outputs, so a
       mutant that holds one gate or busy term open is equal at the pins and
       survives, and a regression would show only in the power run.
     - medium
     - A directed run counts the edges of every new gate output in idle
       windows through the hierarchy.
     - ``make gate-idle`` (263 checks), seen to fail on a copy with each
       busy term stuck at 1
   * - 39
     - A single control gate, held open by ``run``, clocked the register
       file, drain, FIFO write side and MBIST sequencer through every frame.
       Its tree drew 0.81 mW in partial load as at full load (clock-tree
       stage estimate), 46.0% of full load in all.
     - medium (power)
     - The register, frame, drain and MBIST gates, each opened by the work
       of its unit.
     - ``make power-cts`` (43.4% with the split), the second review's
       lockstep runs against the RTL before the split (no mismatch in
       state or at the pins)
   * - 40
     - The specification still described the single control gate and named
       the binner's check on ``acquisition_clk``, and this review record
       described an earlier four-state fix.
     - low
     - Sections 4.2, 4.3 and 9.9 and this record rewritten.
     - document only

The directed cases of the change are runs of the extra bench
(``tb/erding_lrc_extra_tb.sv``), written from the interface description and
the specification, and two runs outside it, since the sign-off mutant build
flattens the design and renames its registers, so that no hierarchical name
compiles there. Each was seen to fail on a copy of the RTL with a planted
fault.

=========================  ==================================================  =================================================
Run                        Checks                                              Fails on a copy with
=========================  ==================================================  =================================================
``test=idle``              writes at idle with the strobe of ``run`` at edge   a command one core cycle late, a converter gate
                           C+2, a frame from idle binning coarse time 0 in     without the ``run`` term, a command lost in the
                           every group, the ambient read window, writes swept  first cycle after the group gates close
                           across a frame's last word and a gate's closing
``test=meet``              reads swept across the swap edge, the response      a response that wins over ``drain_start`` in the
                           ahead of the frame for C at most W-5                same cycle
``test=resets``            each reset alone and all three together at idle     FIFO pointer gates without their clears
                           and at minimum length, the first command at the
                           eighth link edge
``test=mbist``             MBIST over JTAG, every macro and converter clock    ``mbist_active`` missing from the converter gates
                           open during the run, status after it, a frame from
                           idle after the clear
``test=test_mode``         every clock pin open in scan capture, exit with     ``test_mode`` missing from the group gates
                           both resets, the laser block released after it
``test=first_cycle``       first cycle of a frame whose group enables differ   groups that take their enable one cycle late
                           from the frame before (section 4.3)
``make``                   all 36 ambient counters preloaded near 0xFFFFFF     ``count_full`` stuck at 0
``ambient-saturation``     through the hierarchy and driven across
``make gate-idle``         edges of every new root gate output over idle       the busy term of each of the register, frame,
                           windows after the clear, a write, a read, a pixel   drain and MBIST units stuck at 1, the link and
                           edge, a frame and its drain, each reset, test-mode  ambient enables stuck at 1, and the MBIST busy
                           exit and an MBIST run with ``tck`` stopped, and     that follows the request's level (with and
                           exact counts for a write at idle (two register      without the settle term)
                           edges) and for the self-clearing controls
=========================  ==================================================  =================================================

The first-cycle run checks the chip against the specification, where the
locked reference model judges that cycle with the previous frame's group
enables. The model is not changed, so its handling of that cycle stays a
listed weakness.

Review of the binner's partial-load change
==========================================

Commit ``451c9e2`` changes ``event_binner`` alone, after RTL freeze, to cut
partial-load power. The cycle count reaches each converter's spacing adder
only in a cycle with ``tdc_start[k]``, the shot counts reach each
converter's coarse-time subtraction only in its ``tdc_done[k]`` cycle, and
each of the three shot counts has a clock gate of its own, enabled by
``shot_start`` or by its own count below 255. One reviewer, who had no part
in the change, worked it against the specification (sections 2.4, 2.5, 3.1
and 4.4) and the interface description.

Each mask is taken only by registers whose gate opens on the same term. The
start records load only through a gate enabled by ``tdc_start[k]``, and
``result_coarse`` only through a gate enabled by ``tdc_done[k]``, so in every
cycle in which either loads, the masked and the unmasked sums are equal. The
shot counts keep the order count 0 <= count 1 <= count 2 from the reset on,
so every count was saturated whenever the single gate before the change was
closed, and a count whose own gate is now closed is saturated too. Its next
value is then 255, which is what ``shot_after`` gives the subtraction. The table below works
one case per row for a 16-cycle shot period, an edge at coarse time c of
the shot that starts in cycle L (so E\ :sub:`h` = L+c+1), age 4, and the next
shot in cycle L+16. ``done`` then comes in cycle L+c+9, the only cycle in
which that converter's subtraction sees the counts.

====  ==========  ====================================  ==========  ===========
c     ``done``    ``shot_after`` (count 0, count 1)     Selected    Coarse time
====  ==========  ====================================  ==========  ===========
6     L+15        16, 17 or more                        count 0     16-6-4 = 6
7     L+16        1 (shot start in the done cycle), 17  count 1     17-6-4 = 7
8     L+17        2, 18                                 count 1     18-6-4 = 8
15    L+24        9, 25                                 count 1     25-6-4 = 15
====  ==========  ====================================  ==========  ===========

The other cases worked were: a grant with no wait, where ``tdc_start[k]`` is
high in cycle D+2 with ``grant_stamp`` of cycle D and the record holds
3 = (S - D) modulo 16; a waiting grant and a stamp that changes with the
start; the counts after the reset (all 255, every gate closed until the
first shot, then 1, 255, 255), at the 16-cycle floor (1, 17, 33, each gate
open), after a gap of more than 255 cycles inside a frame (every gate
closed, then 1, 255, 255 at the next shot), at a swap edge that starts the
next frame (count 1 takes 145) and at a frame from idle; two or more converters
with ``done`` in one cycle, each masked by its own ``done``; a core reset
during a conversion, whose ``done`` meets registers held in reset; MBIST,
where no converter is started; and test mode. In scan capture
``scan_enable`` is low, so every fine gate follows its enable as in
function. In shift every fine gate is open, and the start records of the
RTL then take the masked sum, which the scan flops of the netlist replace
with their scan input. Every case holds, the cycle of every result is
unchanged and no port changes.

The same cases were run in a lockstep simulation of the binner before and
after the change, on one clock with random inputs (shots from every cycle to
none for 2,000 cycles, starts, ``done``, ages, stamps, counter clears and
asynchronous resets): 3 million cycles with no difference in the outputs,
the shot counts, the results or the start records. It differed within 1,200
cycles on each copy with a planted fault of the table below. With the third
arm of finding 41 replaced by a constant it showed no difference when shots
were kept at least 12 or 16 cycles apart, and differed without that floor.

Timing was judged on the clock-tree stage databases of ``451c9e2`` and of
the commit before it, built for this review (``make cts`` and an OpenSTA
session on the placement estimate, slow corner, mode ``func``). ``done``
leaves converter 4 1.33 ns after its clock pin, and the masked sums settle
at 5.29 ns on the path through ``done`` and at 6.71 ns on the path from the
shot counts, so the paths through ``done`` keep at least 1.260 ns of slack
(converter 3). The worst path into a result register has 0.389 ns after the
change and 0.29 ns before it, both on converter 5. The start records keep
at least 3.637 ns, and the enables of the three shot count gates at least
5.47 ns. The routed chip was not built. The findings below concern logic
that serves no result, and the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 41
     - The third shot count is never selected. Shot starts are at least 16
       cycles apart, so in any ``done`` cycle ``shot_after`` of count 1 is at
       least 17, and its offset is at least 17 - 6 - 7 = 4, never negative.
       The count's 8 flops, the gate that this change adds for it, six 9-bit
       subtractions and the last arm of the select serve no result, yet at
       the clock-tree stage the worst path into converter 4's result starts
       at ``shot_elapsed[2]`` (0.689 ns). Both benches pass in every run on a
       copy with that arm replaced by 8'hFF. The header comment of the RTL
       still gives an 8-cycle shot and three counts.
     - low
     - None in release 1.2. Section 2.5 keeps three counts, and count 2
       draws little, since its gate is closed while it is saturated. Its
       removal, with count 1 taken whenever the offset of count 0 is
       negative, is left for a later change, as is the path from it. The
       comment now follows the 16-cycle floor of section 2.5.
     - ``test=shots`` and every other run of both benches, which pass on
       the copy
   * - 42
     - With a 200-cycle shot period, 100 cycles into a shot count 2 is
       saturated and its gate closed while count 0 holds 100. The RTL
       comment says that while a gate is closed every count is saturated,
       and section 4.4 lists one enable for the whole shot history.
     - low
     - The comment and the row of section 4.4 name each count's own gate
       (``shot_start`` or that count below 255).
     - document only

The directed case of the change is a run of the extra bench, of 0.3 s. It
fails on each copy of the RTL below, each also caught by the workload run of
the testbench, and passes on the RTL of ``451c9e2``.

=================  ==================================================  =================================================
Run                Checks                                              Fails on a copy with
=================  ==================================================  =================================================
``test=shots``     a frame from idle of 16 shots of 16 cycles, each    the shot count gates without the ``shot_start``
                   group at every coarse time once, with ``done``      term (all events dropped), the same for counts 1
                   before, on and after the next shot start and pairs  and 2 only (events of the previous shot dropped),
                   of converters finishing together, then at its swap  the gate of count 1 enabled by count 2 below 255
                   edge a frame of two shots 400 cycles apart with     (events of the previous shot binned against a
                   coarse times 0, 3, 127 and 128, an edge in the      frozen count), the subtraction masked with the
                   cycle before the swap edge and its ``done`` after   ``done`` of the cycle before, the spacing masked
                   it, and an edge 4 cycles before a shot after a      with the start of converter k+1
                   saturated gap, then a frame of three shots of 128
                   cycles, where count 2 saturates while count 1
                   counts and edges at coarse times 119 to 127 have
                   their ``done`` after the next shot start, all
                   5,632 bins checked against the specification's
                   bin formula, EVENTS, DROP_RANGE, DROP_AGE and
                   DROP_BUSY
=================  ==================================================  =================================================

Review of the frame controller's fine gates
===========================================

After release 1.1 the frame controller's MBIST and clear flags
(``mbist_active_last``, ``mbist_seen``, ``clear_request``, ``clear_start``)
moved from ``frame_clk`` to the gate ``u_flag_gate``, ``drain_start`` and
``group_active`` to ``u_active_gate``, and the upper byte of the shot timer to
``u_timer_upper_gate``, to cut the frame controller's power in a running
frame. The specification is unchanged by it. The change was reviewed by a
reviewer who had no part in it and saw the requirements, the specification,
the interface description and the changed RTL. No fault was found: in every
case below the registers change at the same edges as before, and the ports
show what the specification states.

The cases were worked cycle by cycle with the rule of section 4.3 that a
gate passes edge n+1 when its enable is high in cycle n. A fine gate passes
an edge only when ``u_frame_gate`` passes it as well, so each case also
checks the frame gate's enable (``busy``, ``run``, ``mbist_active``,
``test_mode``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What holds
   * - Release of the core reset and the first clear
     - ``clear_request`` resets high and opens the flag gate, so
       ``clear_start`` is high in cycle 1 and falls at edge 2.
       ``group_active`` resets to all ones and equals its next value
       through the clear, so the active gate stays closed until the clear
       ends. The next value is then 0 with ``run`` low, which opens the
       gate for the edge that parks every group, and ``busy`` holds the
       frame gate open for that edge.
   * - MBIST start and end
     - ``mbist_active`` is a term of both the flag gate and the frame gate,
       so ``mbist_active_last`` and ``mbist_seen`` are set at edge S+2. In
       cycle M+4 ``mbist_seen`` is still set, so edge M+5 clears it, sets
       ``clear_request`` and lowers ``mbist_active_last``. ``clear_start``
       is high in cycle M+6 and the group flags are set from edge M+6, as
       section 4.3 gives.
   * - MBIST during a clear, and a clear request during MBIST
     - The flags change only while one of the five terms is set, and
       ``clear_issue`` waits for ``mbist_active`` and the running clear as
       before. The clear counter keeps its own gate.
   * - MBIST across a frame boundary
     - The hold stops the swap and the due shot. The lower byte holds at
       0xFF by its own compare with 0xFFFF and the upper gate is closed at
       0xFF, so the timer stays at 0xFFFF, and the swap or shot falls at
       edge M+520, after the clear.
   * - ``run`` set in the first cycle that the gates are closed
     - ``run`` opens the frame gate. ``frame_start`` in cycle F is a term of
       the upper gate, which clears the upper byte at edge F+1, and the new
       group flags differ from the old, which opens the active gate for edge
       F+1.
   * - Swap edge with ``run`` set and with ``run`` cleared
     - ``frame_done`` opens the active gate in either case, so
       ``drain_start`` is high in cycle W and the group flags take the drain
       mask and the new enables at edge W. ``drain_start`` itself opens the
       gate for edge W+1, which lowers it.
   * - Drain end, parking, and enables changed between frames
     - When ``drain_busy`` falls, the next group flags drop every drained
       group that is not enabled, which differs from the flags and opens
       the gate. ``busy`` holds the frame gate open while any group flag is
       set. Every change of a group flag opens the gate in the cycle before
       it.
   * - Shot periods above 255 and up to 0xFFFF
     - The upper byte counts at each carry of the lower byte and is cleared
       at each shot start. At period 256 the shot falls due in the cycle of
       the carry, and the shot start wins, as in the full-width counter.
   * - Strobe against a carry
     - The strobe holds only while bits 15 to 4 of the timer are 0, at most
       15 cycles from the shot start, so no pulse spans a carry. The upper
       byte is 0 from the first edge of every shot.
   * - Test mode and scan capture
     - ``test_mode`` holds the frame gate open. With ``scan_enable`` low the
       fine gates follow their enables, which are high at every edge where
       one of their registers changes, so capture loads the same values as
       on ``frame_clk``. In shift every gate is held open.
   * - Each reset alone
     - A core reset clears all 19 flops at once, and the gates' enables are
       then a function of the reset values. A link reset or a TAP reset
       alone reaches none of them.

The frame controller before and after the change was also compared as a
whole. A miter of both, each under its own frame and acquisition gate
modelled as a latch gate on a free clock, was proved equal in every
register and output by k-induction (SymbiYosys, smtbmc with Yices, depth 6,
from any common state), with ``scan_enable`` held low, and a random
lockstep simulation of 27 million cycles, with the timer at 0xFFFF in 2,611
of them, showed no difference. The proof fails in its base case on copies
without the ``mbist_active``, carry, ``shot_begin`` or ``drain_start`` terms.
With ``scan_enable`` free it fails, because the upper byte loads its count
plus one at every edge in the RTL's scan shift, where the netlist shifts its
chain instead, so this is no case at the ports.

The flops now behind the fine gates feed the enables of the frame, drain,
acquisition, group and converter root gates, and the new gate enables are
fed from the frame's compare logic. The table below gives the worst setup
slack of these paths at the clock-tree stage (``make cts``, slow corner,
mode ``func``, placement-estimated parasitics) for the RTL before the change
(``4ef09db``) and with it, in ns. Every path meets setup with a margin of
more than 5% of the period. The path from ``group_active`` to the
acquisition gate lost 1.8 ns, 0.55 ns of it in the later clock of the
launching flops, and the rest in a placement whose ``group_active`` drives
a slower buffer. The routed chip of the change was not built.

=========================================================  ======  ======
Path                                                       Before  After
=========================================================  ======  ======
any register to ``u_flag_gate``                            --      4.912
any register to ``u_active_gate`` (from ``drain_start``)   --      0.559
any register to ``u_timer_upper_gate``                     --      0.725
``group_active`` to ``u_acquisition_gate``                 2.845   1.074
``group_active`` to the group gates                        3.315   2.691
``group_active`` to the converter gates                    3.309   2.942
``group_active`` to ``u_frame_gate``                       2.944   1.853
``drain_start`` to ``u_drain_gate``                        2.086   2.430
``clear_start`` to ``u_frame_gate``                        2.804   2.805
``mbist_seen`` to ``u_frame_gate``                         4.031   4.594
=========================================================  ======  ======

One point was raised without a failing case. The specification still names
only the shot count and the clear counter as the frame controller's fine
gates (section 4.2), and its power tables predate the change.

The directed cases of the change are two runs of the extra bench. Each was
seen to fail on a copy of the RTL with a planted fault and to pass on the
RTL, and ``make gate-idle`` passes on the change (263 checks). The MBIST run
inside a running frame lies outside the interface's conditions for an MBIST
start, so that part judges only the shot timing, which section 3.1 fixes,
and not the fail bits.

=========================  ==================================================  =================================================
Run                        Checks                                              Fails on a copy with
=========================  ==================================================  =================================================
``test=frame_timer``       frames of shot periods 300, 256 and 513 back to     the upper gate without its carry term, without
                           back: every strobe edge and width, bins at coarse   ``shot_begin`` or without its stop at 0xFF,
                           times 0 to 127 and range drops past 127 across      ``u_active_gate`` without ``drain_start`` or
                           carries, groups 0 and 1 parked during the next      without the change of a group flag,
                           frame once their drain ends and back with clean     ``u_flag_gate`` without ``mbist_active``
                           banks, and a frame of period 0xFFFF with MBIST
                           across its end, swapped at edge D+516 after done
``test=frame_flags``       MBIST at idle with ``run``, enables and a period    the same faults but the stop at 0xFF
                           of 272 written during the run, STATUS showing the
                           clear after it, the first shot at edge D+516, the
                           frame's bins, and a second run with the chip
                           stopped followed by a frame from idle
=========================  ==================================================  =================================================

Surviving mutants
=================

The sign-off mutant run draws 30 mutants over all modules and 20 more in
control logic. On the RTL of release 1.1 the testbench catches 28 of 30 and 16
of 20 (``make signoff`` of commits ``624aab6`` and ``78253e6``, which drew the
same mutants and left the same survivors), against 28 and 17 on the RTL of
release 1.0. The ``make signoff`` runs of releases 1.3 (``71ba96d``) and 1.4
(``22dab08``) caught 28 and 16, and their six survivors are the first six rows
below, at the lines given there. The run of release 1.5 (``60e0978``, the
same RTL as 1.4) caught 28 and 17: it proved the second row's mutant
equivalent, and the other five survived. The table below lists every mutant that
survived the run of release 1.1 or the run before it, with the directed case
that now catches it or the reason why no test at the pins can tell it from the
design. A mutant is named by its line and change, since its number in a run
follows the draw.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Mutant
     - Draw
     - Outcome
   * - ``sync_cell.sv:23``, output flop of the pixel 3 synchronizer never
       reset
     - all
     - Equal at the pins. ``core_clk`` runs through every core reset, which
       lasts at least five cycles (interface, resets). The first stage is
       reset and feeds 0 to the output flop at the first edge, so the output
       is 0 long before the release.
   * - ``pixel_capture.sv:35``, edge-detect flop ``last`` of pixel 28 never
       reset
     - control
     - Equal at the pins for the same reason. ``last`` takes the reset
       synchronizer output at the first edge of the reset.
   * - ``converter_allocator.sv:210``, start flop of converter 0 never reset
     - control
     - Equal at the pins. The converter clocks run through every core reset,
       since ``group_active`` resets high, and the flop's own value is a
       term of its gate's enable, so it clears at an early edge of the
       reset. A stray start then finishes while the binner is still in
       reset, and the clear after the reset follows.
   * - ``coincidence_group.sv:93``, saturated sum of ``g_past[8]`` in group 1
       held as 5 instead of 7
     - all
     - Equal at the pins. A group fires only in a cycle with an edge, so a
       window that holds a saturated sum counts at least 5 + 1 = 6 with the
       mutant, which reaches every threshold (2 to 6), and the sums below it
       are unchanged.
   * - ``frame_controller.sv:133``, bit 4 of ``clear_count - 1`` inverted
     - control
     - Equal at the pins. From 512 the mutated count takes every value from
       511 down to 0 once, in another order, so the clear still lasts 512
       cycles, and only a count of zero is used.
   * - ``pixel_capture.sv:53``, ``count_full`` of pixel 8 stuck at 0
     - control
     - Survives the draw, and is caught by ``make ambient-saturation``. The
       counter wraps instead of saturating at 0xFFFFFF, which takes
       16,777,215 edges, at least 33.5 million core cycles (0.29 s) with one
       edge every two cycles, and no register presets it. The run preloads
       all 36 counters through the RTL hierarchy and drives them across
       0xFFFFFF. It fails on a copy of the RTL with ``count_full`` stuck at
       0. The mutant build flattens the design and renames its registers,
       so the run cannot stand under ``[[extra_bench]]``.
   * - ``coincidence_group.sv:39``, bit 1 of group 3's threshold stuck at 1
       in the compare with 7, so threshold 5 acts as 6
     - all
     - Caught by ``test=config`` (thresholds 2 to 7, one per group, with
       exactly the threshold of edges in one cycle and one fewer).
   * - ``command_link.sv:208``, core-side ``read_slot`` never reset
     - control
     - Caught by ``test=review`` (core reset alone in test mode while the
       core's next slot is 1, then a write and a read of one register).
   * - ``lrc_core.sv``, enable of group 5's clock gate stuck at 1
     - all
     - Caught by ``test=idle`` and ``test=partial`` (no clock edge at the
       macros of a parked group), shown on a copy of the RTL. The mutant is
       no longer drawn on the RTL with the root clock gates.
