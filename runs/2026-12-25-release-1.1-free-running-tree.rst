Release 1.1 again: the free-running tree rebuilt, late skew falls
=================================================================

The first cut of release 1.1 (commit ``624aab6``,
runs/2026-12-25-release-1.1.rst) left the late skew of ``core_clk`` at
1.818 ns, above the 1.76 ns of release 1.0, and the one change tried against
it (``5307a6a``, the ambient select gate fed from the register gate's drive)
lost the hit-path lead at fast on its routed chip for a cause that was not
traced. This record traces that cause, judges two clock-tree structures at
the clock-tree stage, routes one of them, and gives the ``make signoff`` run
of commit ``78253e6`` that is now release 1.1.

Cause
-----

Clock arrivals of every register and gate clock pin at slow, late, were
read on the routed databases of both chips (OpenROAD with the flow's
extraction, the func constraints; an inspection script outside the
repository) and sorted by the first clock-network instance above each pin:
the free-running tree (below ``clock_always_on_root_*``), the gated trees,
and the link and test clocks.

.. code-block:: text

                               624aab6 (routed)          5307a6a (routed)
   free-running, 136 pins      2.50 to 3.36 ns           2.73 to 3.59 ns
   gated registers             1.92 to 3.73 ns           1.85 to 3.18 ns
   late end                    snapshot registers of     free-running pixel
                               pixel_capture, 3.73 ns    synchronizers, 3.59 ns
   early end                   MBIST settle registers (gated, behind the MBIST
                               gate), 1.92 and 1.85 ns

Two faults of the free-running tree stood behind this. Its branches grouped
within 800 um (width plus height), and the capture strip, about 1,400 um
tall, was split in halves level by level: six branch levels, leaves one to
five levels deep, and the pixel synchronizers of pixels 20 and 30 at the
bottom of a chain of fanout-two buffers. And one chain of three root
buffers at the centre of the tree drove the capture strip and the control
region over one net of about 2 mm. Routed, that net took 0.48 pF and its
stage 0.35 ns at fast on ``624aab6``, and 0.57 pF and 0.56 ns on
``5307a6a``, since its route moved with the placement. Every pixel
synchronizer is clocked through it, while the converters are clocked from
the trunk at their own gates. Against ``624aab6``, the lead of ``5307a6a``
at fast fell by 0.20 to 0.25 ns on every pixel: its synchronizers' clock
came later (their arrival counted from it fell by 0.17 ns at the median),
and the later converter's arrival counted from its own clock rose by 0.05
ns at the median. The select gate itself clocks no register of the hit
paths.

Clock-tree stage trials
-----------------------

Both trials start from the placement of ``624aab6`` (its build copied), with
the select gate fed from the register gate's drive and a hit-lead margin of
0.45 ns, and run ``make cts``, ``make clock-tree-cts`` and, for the first,
``make power-cts`` (7 threads each, side by side). Figures at slow with the
placement estimate:

.. code-block:: text

                                   624aab6    5307a6a    trial A    trial B
   branch diameter                 800 um     800 um     1,200 um   1,200 um
   root chains                     one        one        one per    one
                                                         top node
   core_clk late min / max, ns     2.147 /    2.147 /    2.041 /    2.386 /
                                   3.850      3.434      3.626      3.686
   late skew, ns                   1.703      1.287      1.585      1.300
   free-running pins, ns           -          2.35-3.43  2.04-2.93  2.39-3.01
   synchronizer delay cells        56         56         11         45
   idle / partial (power-cts)      11.4% /    -          11.3% /    -
                                   43.6%                 43.5%

The late end of both trials is the MBIST compare registers of bank 5 behind
the group gate, which the changed trunk (the trunk is grouped again when its
loads move) put 0.2 ns later than on ``5307a6a``. Trial A takes the
free-running tree off the long net: three top nodes (the main part of the
capture strip, a small group beside it, the control region), each with a
chain of three ``buf_8`` at its own location, hang on the trunk, whose
``buf_16`` span the distance. Its free-running pins reach their clock
earlier, so only 11 synchronizers needed a further delay cell. It was routed,
since the net whose routed delay moved the lead is gone from it; trial B
keeps that net.

Routed trial
------------

Trial A (commit ``3ffe08e``; ``make final``, ``make hit-skew-route`` and
``make clock-tree`` with ``THREADS=8`` on the copied build, then ``signoff
run --only clocks,slack``):

.. code-block:: text

   hit paths   least lead 0.967 / 0.611 / 0.418 ns at slow / typical / fast,
               converters of a pixel at most 0.062 ns apart at typical;
               lead change from the tree-stage estimate at fast -0.068 to
               +0.044 ns (624aab6: 0.03 to 0.18 ns lost, 5307a6a: 0.25 to 0.41)
   clock tree  core_clk late 1.852 / 2.802 / 3.206 ns, late skew 1.355 ns,
               1,057 hold buffers, SRAM advance at least 0.314 ns
   sign-off    slack 63 of 63 (setup +0.371 ns, hold +0.054 ns), clocks 30 of 30
               (clock slew 136.7 ps at typical, scan port skew 0.909 ns)

The late end is now the MBIST compare registers of bank 3 (3.21 ns) and the
early end the free-running edge-detect registers of pixels 0 and 3 (1.85
ns), whose leaf has one branch level fewer above it than its
neighbours. ``78253e6`` adds to this flow only the shared pin lookups of the
hit-path balances; rebuilt with it, the placement and tree stages wrote
identical balance reports.

Release build, 78253e6
----------------------

``make signoff THREADS=7 SIGNOFF_ARGS=--record`` on a clean clone, 85
minutes, with CI running beside it for 19 of them:

.. code-block:: text

   SIGNOFF PASS erding_lrc: 30 passed; not applicable: lock, frozen, levels, record
   project checks: 10 passed, 1 open, 0 failed      (power_loads 43.5% partial at slow)
   setup    func, mbist +0.433 ns at slow   shot_elapsed[0] -> g_converter[4].result_coarse[7]
   setup    scan        +3.152 ns at slow   jtag_tap.tdo -> tdo
   hold     every mode  +0.054 ns at fast   readout_drain.drain_read[5] -> async_fifo entry[10]
   port skew            link_clk 0.195 ns (0.5), core_clk 0.261 ns (0.5), scan 0.909 ns (1.2)
   clock slew           138.8 ps at typical (150), at frame_controller.accumulate_bank[4]
   hit paths            least lead 0.963 / 0.607 / 0.414 ns at slow / typical / fast,
                        converters of a pixel at most 0.064 ns apart at typical (0.136)
   IR drop 0.30%, mutants 28 of 30 and 16 of 20, coverage 99.5% lines and 96.0% branches,
   faults 23 of 23, 28,784 cells placed, 31.58 mW at typical

Clock tree, ``make clock-tree`` (func, slow, routed), and clock power
(clock buffers and gates, ``make power-loads``, slow):

.. code-block:: text

                                       1.0 (2292f57)      624aab6             78253e6
   core_clk late min / mean / max      2.09 / 2.88 / 3.84  1.92 / 2.84 / 3.73  1.85 / 2.80 / 3.21 ns
   core_clk late skew                  1.76 ns             1.82 ns             1.36 ns (1.355)
   link_clk late skew                  0.25 ns             1.02 ns             1.02 ns
   SRAM clock advance, least           0.416 ns            0.432 ns            0.317 ns
   trunk buffers and gate drives       16                  28                  28
   clock buffers in all                1,564               1,667               1,657
   hold buffers                        1,612               1,532               1,058
   clock power full / idle / partial   7.853 / 2.317 /     8.169 / 1.121 /     8.069 / 1.078 /
                                       4.691 mW            3.993 mW            3.890 mW

Standard cells by class (``make power-breakdown``, slow, mW, full / idle /
partial), 624aab6 against 78253e6:

.. code-block:: text

                                    624aab6                    78253e6
   free-running tree                0.559  0.559  0.559        0.505  0.505  0.505
   trunk and gate drives            0.755  0.307  0.547        0.722  0.308  0.524
   top-level leaf buffers           3.241  0.206  1.504        3.223  0.217  1.472
   leaf buffers in units            2.755  0.010  1.016        2.763  0.010  1.021
   clock gates                      0.702  0.026  0.300        0.703  0.026  0.300
   registers, pixel_capture         0.904  0.496  0.634        0.903  0.496  0.633
   registers, control and link      1.076  0.290  0.672        1.077  0.290  0.672
   registers, binner, allocator     1.238  0.001  0.636        1.233  0.001  0.633
   registers, groups, engines       3.114  0.005  1.078        3.111  0.005  1.078
   other cells                      2.880  0.026  1.199        2.869  0.025  1.204
   standard cells                  17.224  1.926  8.145       17.108  1.882  8.042

Idle is 11.0% of full-load standard-cell power and partial load 43.5% of
full-load core power at slow (11.0% and 43.4% at typical). The rebuilt
free-running tree draws 0.054 mW less in every run; partial load is still
over its limit, for the causes of runs/2026-12-25-always-on-set-attempts.rst.

The clock slew rose from 106.1 to 138.8 ps at typical, within 150 ps, at
``accumulate_bank[4]`` of the frame controller, on a leaf net of its
swap-gate tree (seven registers, 0.25 pF, behind a ``buf_16``). The ECO
clock round judges its target of 0.11 ns before it routes its changes again
(``eco_figures_clock_typ.rpt``): on this build 3 pins stayed over it after
the reroute (0.127 ns at worst), where the first cut had none, and the
later rounds took the worst to 0.139 ns. On the first cut the same register
had a split buffer of its own from that round. The SRAM
advance fell from 0.432 to 0.317 ns at bank 2, macro 0; the window of the
specification (section Clock distribution) is 0 to about 4 ns, and hold at
the macros is in sign-off's slack item, which passed.

After the run, ``make check-views-spef`` of commit ``190d7bb`` compared the
build's three SPEF views with sign-off's extraction of the same corners:
28,678 nets each, none missing, no difference in total capacitance or
summed resistance.

Release run
-----------

``signoff run signoff/erding_lrc.toml --release --out build/signoff/release``
on the build of ``78253e6``, with ``HOME`` set, 20 minutes:

.. code-block:: text

   ERROR faults       23 of 24 items passed, 460 s
         error power_full_activity: the command fails without the fault:
         make: *** [mk/gatesim.mk:131: power-loads] Error 1
   PASS  record       35 of 35 items passed
   SIGNOFF FAIL erding_lrc (not signed off): 30 passed; failed: faults;
   not applicable: lock, frozen, levels

Every other item passed, DRC and LVS among them (the kit's extra DRC rules
are not run at a release of over 10,000 cells). As at the first cut, the one
failure is the planted fault of the power-loads check, whose command must
pass on the design without the fault before the fault can be judged, and
fails there because partial load is open at 43.5%.

Not checked
-----------

The inspection scripts that sorted clock arrivals by tree and printed the
root net's stages were run from outside the repository and are not part of
the flow or its checks. Trial B was judged at the clock-tree stage only.
The ECO clock round's missing check after its reroute, which let the clock
slew rise, is not mended in this release.
