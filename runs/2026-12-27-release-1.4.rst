Release 1.4: the tail judgement at a link reset, an electrical ECO round, and a new layout
==========================================================================================

With one group enabled, SHOT_PERIOD 100 and FRAME_SHOTS 3, frame packets of
513 words follow each other on the readout link. When ``link_rst_n`` fell a
few picoseconds after the ``link_clk`` edge at which the host captured the
last word of a packet, and the first stage of a read-pointer bit's
synchronizer into the core resolved late while the link reset's did not,
LOST_FRAMES rose by 2: the packet that the host held whole was counted with
the next one, which the reset cut. This record gives the mend, the directed
run that shows it, the electrical failure of the first layout of the mended
RTL and the ECO round that mends it, and the ``make signoff`` run of commit
``22dab08``, which is release 1.4. No ECO or metal change was made on the
1.3 layout: the chip was laid out again from the mended RTL.

Mend
----

The FIFO's read pointer and the link reset cross into the core through
separate two-flop synchronizers, and ``readout_drain`` judged a finished
frame (``tail_lost``) in the first core cycle in which it saw the link
reset, from the FIFO space of that cycle. A pointer update that the link
side made before the reset could reach the core one cycle after the reset.

Commit ``e09575c`` judges the tail in the second cycle in which the core
sees the reset (``link_reset_seen``). ``async_fifo`` still clears the write
pointer that it sends to the link side in the first cycle, so the reset
lengths of the interface description stand, and clears the binary pointer
from which it counts its space one cycle later, so that the space in the
second cycle counts from the words written before the reset. Words that the
drain offers in the first cycle of the reset, which the FIFO drops, no
longer count as written after the tail. The pointer that the link side
holds for two link edges into its reset is unchanged: with the reset
resolving late, the judgement samples the pointer at most 2 x 8.695 + 1 ns
= 18.4 ns after the reset, and the held pointer changes no earlier than the
third link edge, 20 ns after it.

The other decisions of the core that use ``link_reset_in_core`` were read
(``command_link``, ``register_file``, ``frame_controller``, ``lose_now`` of
``readout_drain``): none compares a synchronized FIFO pointer with it, and
no count depends on one. The command link's request toggles cross beside
it, so a command completed at the link edge before the reset is delivered or
withdrawn as the two synchronizers resolve. In the link domain the write
pointer passes a third flop (``write_binary_seen``) after its synchronizer,
so ``core_reset_in_link`` arrives no later than a pointer change that a core
reset makes.

Directed run
------------

``make tail-cut`` runs ``+test=tail_cut`` of the extra bench on the probe
build of ``make gate-idle``, since it forces the first synchronizer stages
through the design's hierarchy. It looks for packet ends whose next core
edge lies less than 1 ns after the host's capture edge, where the
synchronizer model may resolve either way, and forces the stages of the
pointer bit that moved there and of the link reset:

==============================  ====================  ================================  ======================
Case                            Reset after edge n    Before the mend (``1535e3f``)     Mended (``e09575c``)
==============================  ====================  ================================  ======================
pointer late, reset in time     3 ps                  LOST_FRAMES +2, 1 frame lost      +1
pointer in time, reset late     3 ps                  +1                                +1
both in time                    3 ps                  +1                                +1
both late                       3 ps                  +1                                +1
reset late, before edge n+1     9,995 ps              +1                                +1
==============================  ====================  ================================  ======================

Before the mend the run failed with one error in 122 checks; on the mended
RTL it passed all 122. The last case is the latest judgement against the
held pointer: there the core sampled the pointer 28.08 ns after edge n, and
the link side cleared it at 30 ns. The run takes about 2 s on the probe
binary.

Layout trial
------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
``e09575c`` built the chip in about 75 minutes, and its sign-off run passed
26 checks (slack, clocks, LVS, mutants, coverage, gate-level simulation and
20 more) and failed one before it was stopped, with DRC, goals and faults
still running, once the layout was known to need a new ECO stage:

::

   FAIL  electrical   19 of 28 items passed
     slew/func/slow:  4 pins over; worst g_bank[0].g_macro[1] B_ADDR[7] 0.696 ns (at most 0.5952)
     capacitance/func/slow: fanout7429/X 362.3 fF (at most 300),
                            g_bank[1].g_macro[1] A_DOUT[8] 70.3 fF (at most 64)

The last functional ECO round's ``repair_design`` had split a net and given
the new net a ``sg13g2_buf_1`` (``fanout7429``), which routed across 700 um
to 15 pins, 9 of them antenna diodes; the two ``o21ai_1`` gates behind it drove the SRAM address
pins. ``repair_design`` judges the nets that it builds without their wires,
and no round after it read the extraction at the slow corner. The flow's own
count on that database agreed with sign-off: 4 slew and 2 capacitance pins
beside the 20 pad pins that face the board.

Commit ``faaf265`` adds the electrical round after the last functional
round. It reads the extraction at both corners and mends every net with a
pin over its limit: a buffer or inverter driver gets the next size, any
other driver a ``sg13g2_buf_4`` beside it, and SRAM inputs over 0.45 ns
their buffer, as in the functional rounds; it repeats on its own extraction
while nets stay over, at most twice. Run on the routed database of the
trial (``eco/func_last``), it resized ``fanout7429`` to ``buf_2``, buffered
the SRAM output and four address pins, routed 12 nets, and left only the 20
pad pins over a limit; setup (+0.576 ns at slow) and hold (+0.051 ns at
fast) did not move.

Release build
-------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
``22dab08`` took 173 minutes, beside a CI run for its first hour, 37 of them
in the probe build of the laser-block and tail-cut runs. Its netlist, its
databases from floorplan to routing, the routing's extraction and the
databases of its ECO rounds up to ``func_last`` are equal (md5) to those of
the trial of ``e09575c``, and its ``eco/electrical.odb`` equals that of the
electrical round's trial above.

.. code-block:: text

   SIGNOFF PASS erding_lrc: 30 passed; not applicable: lock, frozen, levels, record
   project checks: 12 passed, 1 open, 0 failed      (power_loads 42.4% partial at slow)
   setup    func, mbist +0.576 ns at slow   cmd_data[1] -> command_link.opcode_seen
   setup    scan        +2.966 ns at slow   jtag_tap.tdo -> tdo
   hold     every mode  +0.051 ns at fast   frame_controller.accumulate_bank[0] -> g_bank[0] written_bin[5]
   port skew            link_clk 0.287 ns (0.5), core_clk 0.181 ns (0.5), scan 0.871 ns (1.2)
   clock slew           105.3 ps at typical (150), at frame_controller.accumulate_bank[4]
   hit paths            least lead 1.096 / 0.683 / 0.468 ns at slow / typical / fast,
                        converters of a pixel at most 0.058 ns apart at typical (0.136)
   electrical round     fanout7429 to buf_2, 1 SRAM output and 4 SRAM address pins buffered
   IR drop 0.27%, mutants 28 of 30 and 16 of 20, coverage 99.5% lines and 96.4% branches,
   faults 23 of 23, 19,761 cells synthesized, 29,154 placed, 30.75 mW at typical

The figures against release 1.3, each from its ``make signoff`` run:

=========================================  ================  ================
Figure                                     1.3 (71ba96d)     1.4 (22dab08)
=========================================  ================  ================
Setup, func and mbist, slow (ns)           +0.479            +0.576
Hold, fast (ns)                            +0.059            +0.051
Clock slew, typical (ps)                   102.5             105.3
core_clk late skew, func (ns)              1.477             1.416
SRAM clock advance, least (ns)             0.461             0.386
Converters of a pixel, typical (ns)        0.044             0.058
Full-load core power, slow (mW)            21.994            22.333
Idle standard-cell power, slow             11.2%             11.4%
Partial-load core power, slow              42.0%             42.4%
E, (2/3) I, F / 15 (mW)                    0.689, 1.208,     0.772, 1.257,
                                           1.466             1.489
Cells, synthesized / placed                19,665 / 29,130   19,761 / 29,154
=========================================  ================  ================

The mend adds 96 synthesized cells. The new layout run moved the worst
setup path from the binner's age check to the command link's input
register. Partial load stays over its limit and rose by 0.4 point; no change
of this release aimed at power, and the rise was not traced to a class
(``make power-breakdown`` was not run).

Not checked
-----------

* The release run (``signoff run --release``) was not run for 1.4, as for
  1.3. On 1.2 it failed only on the planted fault of the power-loads check,
  which fails without it while partial load is open.
* No second clean build of ``22dab08`` was made. Its stages up to the
  electrical round equal those of the trial builds (md5), which shows that
  they repeat; the last scan round, the GDS and the views were built once.
* The link side's hold of the read pointer by a clock gate whose enable
  falls with the reset's asynchronous assertion was read, not simulated: a
  reset within the gate's setup time before a ``link_clk`` edge may load the
  cleared pointer, or a mix of bits, early. It is listed as open in the
  README.
* The electrical round's repeat passes and its buffer for a driver that
  cannot grow on a net other than an SRAM output did not run on this chip:
  after its first routing no net was over a limit.
* ``make tail-cut`` forces the synchronizer stages only at packet ends whose
  next core edge lies within the model's 1 ns window; the locked bench's
  reset runs place link resets at random and resolve the stages at random.
* ``make ci`` on ``22dab08`` passed in 3,624 s beside the release build.
  The commits after it change the README, this record, runs.csv and
  signoff.csv, the picture, the reason of the pending row and the design
  review's text.
