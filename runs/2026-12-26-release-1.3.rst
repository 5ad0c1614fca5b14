Release 1.3: three faults at the pins, the strobe's two-cycle exception, and a new layout
=========================================================================================

Three faults of release 1.2 showed at the chip's ports with legal input. A
strobe disable followed by an enable within one frame turned the strobe
back on from the next shot. LOST_FRAMES missed frame packets whose last word
the host had not captured when ``link_rst_n`` fell. Releasing the laser
block while shots ran showed the remainder of a pulse already under way.
The locked testbench now checks LOST_FRAMES exactly and failed
``test=resets`` and ``test=reset_length`` one short on the 1.2 RTL. This
record gives the mends, the directed runs that show them, the two flow
faults that the new layout run found, and the ``make signoff`` run of
commit ``71ba96d``, which is release 1.3. No ECO or metal change was made
on the 1.2 layout: the chip was laid out again from the mended RTL.

Mends
-----

The three mends are commits ``54c2fdd``, ``03334e6`` and ``72d3f9f``.

=======================  ===============================================  ================================================
Fault                    Cause                                            Mend
=======================  ===============================================  ================================================
strobe enabled again     each shot loaded the frame's copy of             ``strobe_armed``, loaded at the frame start and
within its frame         ``strobe_enable`` ANDed with the live bit, and   cleared by any cycle with ``strobe_enable`` low
                         a disable never cleared the copy
LOST_FRAMES one short    ``async_fifo`` advanced the read pointer sent    ``readout_link`` gives ``word_held``, and the
                         to the core when ``readout_link`` popped a       pointer to the core leaves a word out until the
                         word, before the host's capture edge             edge at which the host captures it
cut strobe pulse after   ``laser_blocked`` cleared at any core edge,      the block clears only at an edge where the
the laser block          whatever the strobe register did                 strobe register is low
=======================  ===============================================  ================================================

No other frame setting is combined with its live register, LOST_FRAMES is
the only delivery count of the design, and ``laser_strobe`` is the only
output gated by a flop of its own. The strobe's two-cycle setup exception
in constraints/ports_func.tcl stays on the port. Its comment and the
specification (section 6) give the reason for both paths under it: the
strobe register holds each level for two cycles, and the block clears
only while that register is low, so its edge never reaches the pin.

Directed runs
-------------

Each new run was seen to fail on the 1.2 RTL and to pass on the mended RTL.

=========================  =========================================================  ================
Run                        Failure on the 1.2 RTL                                     Mended RTL
=========================  =========================================================  ================
``test=strobe_reenable``   23 strobe pulses against 11; shot 2 of the second frame    pass, 48 checks
                           fired at edge 857 instead of 1161
``test=header_cut``        16 frames, 5 headers captured, 11 numbers skipped,         pass, 31 checks
                           LOST_FRAMES 3 against 11
``test=laser_release``     first pulses after the release of 6, 1 and 10 cycles at    pass, 166 checks
                           width 15, and 2 and 1 cycles at width 3; 63 errors
``make laser-block``       18 of 27 block changes with the strobe register high;      pass, 688 checks
                           204 errors
locked bench,              LOST_FRAMES 7 against 8, and 10 against 11                 pass
``test=resets`` and
``test=reset_length``
=========================  =========================================================  ================

The first three are runs of the extra bench under ``[[extra_bench]]``. The
laser-block run asserts the exception's reason at every ``core_clk`` edge
through the design's hierarchy, which the mutant build flattens, so it is
built like ``make gate-idle`` and runs in ``make ci`` and among the project
checks.

Layout trials
-------------

A clean build of ``72d3f9f`` (``make final THREADS=6``) and its sign-off
run passed slack, DRC, LVS and every other check of the design but two:

::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst
        u_core.g_bank[2].g_macro[0].u_sram.u_macro/A_WEN 0.6025 ns (at most 0.5952)
   hit-path skew at typical: 12 of 36 pixels fail

The SRAM pins share one net, driven by an ``a21oi_1`` whose input came
from an ``inv_1`` with five loads at 0.50 ns. ``repair_design`` found that
net over its margin in every functional ECO round and changed nothing,
since resizing the driver does not move a slew set by the driver's input.
Nine SRAM inputs were over 0.45 ns on that chip. Commit ``168b831`` gives
the SRAM pins of such a net a buffer of their own in each functional round.

The hit-path failures were the pixels of groups 0 and 5, whose two
converters differed by 0.138 to 0.203 ns at typical against 0.136 ns. Both
groups use converter 5, whose clock pin the routed chip reached at 1.635 ns
against 1.440 to 1.528 ns for the other five. The tree stage had matched
all six within 0.04 ns at slow on its placement estimate. Commit
``5f837bd`` makes the ECO clock round, which runs at typical on the
extraction, match the converter clocks within 0.06 ns with ``buf_1`` cells
on the early clock pins.

The ECO stage of ``5f837bd``, run on the routed database of the first
trial, placed six SRAM input buffers in the first functional round and two
in the second. The clock round brought the converter clock spread from
0.195 ns to 0.134, 0.072 and then under 0.06 ns.

=====================================  ==============  ==============
Trial chip                             ``72d3f9f``     ``5f837bd`` ECO
=====================================  ==============  ==============
Setup, slow (ns)                       +0.480          +0.479
Hold, fast (ns)                        +0.063          +0.059
SRAM pins over their slew limit        2               0
Converter difference, typical (ns)     0.203           0.044
Least hit lead, fast (ns)              0.400           0.487
Partial load / idle, slow              42.0% / 11.2%   42.0% / 11.2%
=====================================  ==============  ==============

Release build
-------------

``make signoff THREADS=7 SIGNOFF_ARGS=--record`` on a clean clone of
``71ba96d`` took 155 minutes, beside the trials and a CI run: 107 to the end of the
sign-off run, and 33 of the rest in the build of the laser-block run. Its ECO stage and GDS are equal (md5)
to those of the ECO trial above, which had run at ``THREADS=6`` on the
routed database of the first trial, and its synthesis to routing equal to
that trial's.

.. code-block:: text

   SIGNOFF PASS erding_lrc: 30 passed; not applicable: lock, frozen, levels, record
   project checks: 11 passed, 1 open, 0 failed      (power_loads 42.0% partial at slow)
   setup    func, mbist +0.479 ns at slow   event_binner.g_converter[3].age_drop -> g_count[0].count[11]
   setup    scan        +2.977 ns at slow   jtag_tap.tdo -> tdo
   hold     every mode  +0.059 ns at fast   converter_allocator.g_converter[0].select[1] -> g_tdc[0].u_tdc
   port skew            link_clk 0.275 ns (0.5), core_clk 0.225 ns (0.5), scan 0.808 ns (1.2)
   clock slew           102.5 ps at typical (150), at frame_controller.shot_start
   hit paths            least lead 1.137 / 0.711 / 0.487 ns at slow / typical / fast,
                        converters of a pixel at most 0.044 ns apart at typical (0.136)
   SRAM inputs          6 nets buffered in the first functional round, 2 in the second
   IR drop 0.26%, mutants 28 of 30 and 16 of 20, coverage 99.5% lines and 96.3% branches,
   faults 23 of 23, 19,665 cells synthesized, 29,130 placed, 30.42 mW at typical

The locked bench's runs took 61 s in that run, against 39.4 s on the 1.2
sign-off run on another machine, and sign-off notes that over 40 s slows
its gatesim and mutants items.

The figures against release 1.2, each from its ``make signoff`` run:

=========================================  ================  ================
Figure                                     1.2 (a08c68e)     1.3 (71ba96d)
=========================================  ================  ================
Setup, func and mbist, slow (ns)           +0.462            +0.479
Hold, fast (ns)                            +0.051            +0.059
Clock slew, typical (ps)                   105.8             102.5
core_clk late skew, func (ns)              1.619             1.477
SRAM clock advance, least (ns)             0.390             0.461
Converters of a pixel, typical (ns)        0.103             0.044
Full-load core power, slow (mW)            22.135            21.994
Idle standard-cell power, slow             11.4%             11.2%
Partial-load core power, slow              42.2%             42.0%
E, (2/3) I, F / 15 (mW)                    0.719, 1.236,     0.689, 1.208,
                                           1.476             1.466
Cells, synthesized / placed                19,726 / 28,944   19,665 / 29,130
=========================================  ================  ================

Partial load stays over its limit. No change of this release aimed at
power, and the 0.2 point by which it fell with the new layout was not
traced to a class.

Build on a new machine
----------------------

A clean clone of ``07d5da3`` (the 1.2 design and flow, with documents and
the extra bench changed after ``a08c68e``) was built with ``make signoff
THREADS=6 SIGNOFF_ARGS=--record`` on the machine of this release. It ended
in ``SIGNOFF PASS``, and its ``make checksums`` equals the list in
runs/2026-12-25-release-1.2.rst in all 70 files, although that list came
from ``THREADS=7`` on another machine.

Not checked
-----------

* The release run (``signoff run --release``) was not run for 1.3. On
  1.2 it failed only on the planted fault of the power-loads check, which
  fails without it while partial load is open, and nothing of that has
  changed.
* No second clean build of ``71ba96d`` was made. The ECO trial's equal ECO
  stage and GDS came from the same routed database, so they show that the
  ECO stage repeats at another thread count, not that the whole build does.
* The class breakdown of partial load (``make power-breakdown``) was run
  on the ECO trial's chip, whose netlist and parasitics equal the
  release's, and was not compared class by class with 1.2.
* ``make ci`` on ``71ba96d`` took 3,250 s, 1,843 s of it in the build of
  the extra bench with the hierarchy probes, which ran beside the release
  build. Of the commits after it, ``e5bb4e5`` merges the run recipes of
  ``make gate-idle`` and ``make laser-block`` into one; the others change
  documents, records and the reason text of the pending row. ``make ci``
  on a clean clone of ``e137db5``, which holds them all, passed in 2,901 s
  (``make gate-idle`` 1,570 s, ``make laser-block`` 2 s on the same probe
  binary).
* The probe build's define ``LRC_GATE_PROBE`` now also serves the
  laser-block run.
