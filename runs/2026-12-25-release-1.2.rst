Release 1.2: partial-load power, a build that reproduces, clock slew after the ECO clock round
==============================================================================================

Release 1.1 (commit ``78253e6``) met every target of the specification but
partial-load power, 43.5% of full load at slow against 40%. A clean build of
``97f1d81`` elsewhere did not reproduce it: the exception count of the
record item differed (1,938 against 1,934), setup came out at +0.346 ns
against +0.433 ns and the clock slew at 112.7 ps against 138.8 ps. This
record gives the causes and fixes, three changes against partial-load
power, the ECO clock round's new passes, and the ``make signoff`` run and
release run of commit ``a08c68e``, which is release 1.2.

Reproducible build
------------------

Two clean builds of ``97f1d81`` on one machine wrote equal synthesis
netlists and placements and different tree-stage databases. Four causes
were found and fixed, each at the place where the order or the content
came from:

* ``port_registers`` in flow/cts.tcl sorted OpenSTA pin handles, which print
  as memory addresses, so the port clock buffers were inserted and numbered
  in a different order from run to run. The pins are now sorted by name
  (commit ``b645aa4``, runs/2026-12-25-reproducible-build.rst).
* ``write_spef`` stamps the time of the run on the ``*DATE`` line, and
  KLayout stamps the GDS library and cells. The routed SPEFs now carry the
  fixed date of the tool's estimate writer, and the GDS is written without
  time stamps (``3c98756``). The kit's seal ring script still stamps its
  own GDS, so ``make checksums`` hashes that file with its dates set to
  zero.
* Two clean builds of ``544736a`` side by side at ``THREADS=7`` then agreed
  in 67 of the 70 files of ``make checksums``. The tree stage's
  ``cts_func.odb`` differed in one register of the FIFO: the mirror
  optimization at the end of that stage mirrored 12,721 cells in one build
  and 12,722 in the other from equal placements (``DPL-0020``), since it
  visits nets of equal length in the order of their addresses. The next
  stage's own mirroring happened to agree. ``a08c68e`` removes the pass
  from placement, the tree stage and scan hold. It had shortened the placed
  wire by 1.2%.
* The slow Liberty view, and its copy among the views, held the two
  timing groups of ``link_rst_n`` (``core_clk`` and ``link_clk``) in
  opposite order in the two builds, the groups being equal otherwise. ``flow/timing_model.tcl`` now writes each
  pin's groups sorted by related pin and timing type (``4400a39``). Three
  runs of that stage on one database wrote the same file.

The flow and the scripts that feed it were read for every sort,
dictionary, array and file list ordered by an object handle, and for hash
order, globbing and time, and no other was found. The two orders inside the
tools (mirroring and the timing model writer) showed only in the twin
builds. ``make place THREADS=4`` of
``97f1d81`` from an empty folder gave the four checksums of the clean build that did
not reproduce the release (synthesis netlist ``91789b8c``, floorplan
``ead11039``, global placement ``e8540516``, placement ``9b5bbe17``), so
nothing before the tree stage depended on the build.

Two clean clones of ``a08c68e`` were built side by side on this machine at
``THREADS=7``, from empty build folders: ``make signoff THREADS=7
SIGNOFF_ARGS=--record`` in one and ``make final THREADS=7`` in the other,
each followed by ``make checksums``. The two ``checksums.txt`` are equal in
all 70 files. They are, relative to the build folder:

.. code-block:: text

   synth/erding_lrc.v                 d1a891352e83cd9fb51fb53a41ce7188
   floorplan/floorplan.odb            cd9752043963563086005c993039df58
   place/global_place.odb             1579409e08ee9f8aa3a20a9ebe0349a8
   place/place.odb                    1bdb357866b09cd10200be2738ba417a
   place/scan_chains.txt              d9e1832925d2b655096eb90cdb3b3477
   cts/cts_func.odb                   6d4578e35404e86c4bb18f594adbfc51
   cts/cts.odb                        e47eeeb236c8a64af847e6c4d8b7da89
   route/global_route.odb             7b17a33c0d23c182cd4d57332f6af3ae
   route/final.odb                    f9950cade80c249797c20ab4ff46d34f
   route/route.spef                   58787e7a331445ec608b28b37dcf9b86
   eco/clock.odb                      3b8e9ee81ecd4c6c5ca210eddba9c35c
   eco/clock.spef                     20979e327f1cecfe13234f7e211f9729
   eco/func.odb                       e317e457e551719a7c6460f03fa4ef8b
   eco/func.spef                      b6241c1a26a3234b5cd96b4482d3845a
   eco/func_second.odb                6d5015bfed98d7c1b6b94e5df118bbcc
   eco/func_second.spef               4df44a9002c438f112af1f59763fe737
   eco/scan.odb                       d9aba77d7159de974e0c2f14020139f1
   eco/scan.spef                      c56154e898e233242029ccf8c481b1ab
   eco/scan_fast.odb                  ab38c5ceb8b5d2f19481bdc9e32a126a
   eco/scan_fast.spef                 044174383638029b4bd2ccba925fd160
   eco/func_last.odb                  1a18b0e356c90a546be5e41022598fe7
   eco/func_last.spef                 afb84c2b606064f72bd1cad0f9f42ab7
   eco/final.odb                      faff94f0f385007dfbbe9886535d4588
   eco/final.spef                     afb84c2b606064f72bd1cad0f9f42ab7
   final/erding_lrc.def               f9ffac9538204106b83b18bb969e85d3
   final/erding_lrc.v                 a6b2fe9ddb11985816cf868c0a82421f
   final/erding_lrc_power.v           638446f64bec4212540bd15e255315e1
   final/erding_lrc.lef               68fdb911dd04e6ed8835f916f66546a8
   final/erding_lrc.spef              afb84c2b606064f72bd1cad0f9f42ab7
   final/keepout.txt                  22f36bea14d78748e707e8a60b42ef02
   final/erding_lrc_slow.lib          35d7af6a8c99a7709595cfe766bf015c
   final/erding_lrc_typ.lib           9a322b5a702bebdf36fe2383584673c4
   final/erding_lrc_fast.lib          c7f7308b7b551287be886b9446889f52
   final/sealring.gds                 2c199ae74c5628d267ab7c014ea5d860  (GDS dates removed)
   final/erding_lrc.gds               320a19bad1e738a4e36cc52199c21483
   final/sdc/func.sdc                 1306a7542f1e31fdf89d37bddc0d6f36
   final/sdc/mbist.sdc                63bee543674d0272e5178c8078041dfb
   final/sdc/scan.sdc                 9d1e8dfa74f672f2fe3045ea1bf67a8d
   final/sdc/clocks_func.tcl          34872655073a2f52cec88bb4a888e64d
   final/sdc/clocks_scan.tcl          75dafdd85700a6bbbd578b37cbf5d768
   final/sdc/crossings_jtag.tcl       3c6e946f85ab84cbb4364575e443f94c
   final/sdc/crossings_link.tcl       b5cf9c0790f999fe9076b3f89f3e7c1f
   final/sdc/environment.tcl          793f5dda4c335c9d8c5967f1fe3a9c2b
   final/sdc/paths_core.tcl           880704f8ab1cfa012209f772eb6e03b9
   final/sdc/ports_func.tcl           0c83e215a615410aac12cf41efbfe30f
   final/sdc/ports_scan.tcl           5e4ff6a84aa51522511d6e60037295f1
   views/erding_lrc.gds               320a19bad1e738a4e36cc52199c21483
   views/erding_lrc.lef               68fdb911dd04e6ed8835f916f66546a8
   views/erding_lrc.v                 a6b2fe9ddb11985816cf868c0a82421f
   views/erding_lrc_slow.lib          35d7af6a8c99a7709595cfe766bf015c
   views/erding_lrc_typ.lib           9a322b5a702bebdf36fe2383584673c4
   views/erding_lrc_fast.lib          c7f7308b7b551287be886b9446889f52
   views/erding_lrc_slow.spef         0af547a2678f0929e939f00d1b33c4fc
   views/erding_lrc_typ.spef          afb84c2b606064f72bd1cad0f9f42ab7
   views/erding_lrc_fast.spef         099108bd2d8c0665d53bee37970ca0a0
   views/sdc/func.sdc                 1306a7542f1e31fdf89d37bddc0d6f36
   views/sdc/mbist.sdc                63bee543674d0272e5178c8078041dfb
   views/sdc/scan.sdc                 9d1e8dfa74f672f2fe3045ea1bf67a8d
   views/sdc/clocks_func.tcl          34872655073a2f52cec88bb4a888e64d
   views/sdc/clocks_scan.tcl          75dafdd85700a6bbbd578b37cbf5d768
   views/sdc/crossings_jtag.tcl       3c6e946f85ab84cbb4364575e443f94c
   views/sdc/crossings_link.tcl       b5cf9c0790f999fe9076b3f89f3e7c1f
   views/sdc/environment.tcl          793f5dda4c335c9d8c5967f1fe3a9c2b
   views/sdc/paths_core.tcl           880704f8ab1cfa012209f772eb6e03b9
   views/sdc/ports_func.tcl           0c83e215a615410aac12cf41efbfe30f
   views/sdc/ports_scan.tcl           5e4ff6a84aa51522511d6e60037295f1
   erding_tdc/erding_tdc.lef          9f8a14a99a70e2e634e8d468e51888d4
   erding_tdc/erding_tdc_slow.lib     e16cf83d6bdc09ba56c1079e287e8a51
   erding_tdc/erding_tdc_typ.lib      36ffa4809e6418b254f463f1bde1dbfb
   erding_tdc/erding_tdc_fast.lib     49e668d8d04ae9be6205849c6dca7ab5

The sign-off run of ``544736a``, the build whose two tree-stage databases
and slow views differed, passed as well (SIGNOFF PASS, the same project
checks, partial load 42.2%); ``a08c68e`` supersedes it.

Partial-load power
------------------

With F the full-load core power, I the idle core power and E the power that
partial load draws beyond I + (F - I) / 3, the limit of 40% holds while
(2/3) I + E stays at or under F / 15. On the 1.1 chip E was 1.098 mW and had
to fall to about 0.27 mW. ``make power-breakdown`` now splits the top-level
leaf buffers and the root gates' drives by root gate, and counts each logic
cell for the unit whose registers, gates or macros it feeds. On the routed
1.1 chip (slow, mW, full / idle / partial, then E) the largest causes were:

.. code-block:: text

   registers of event_binner          0.806 / 0.001 / 0.468   0.198
   logic of event_binner              0.693 / 0.001 / 0.382   0.151
   acquisition branch                 0.151 / 0.000 / 0.151   0.101
   registers of frame_controller      0.193 / 0.039 / 0.192   0.101
   frame branch                       0.123 / 0.000 / 0.123   0.082
   converter branches                 0.435 / 0.000 / 0.208   0.064
   drives of acquisition and frame    0.083 / 0.000 / 0.083   0.055
   leaf buffers of event_binner       0.538 / 0.001 / 0.233   0.053

Per instance, the binner's start records (``slot_space``, 0.111 mW in
partial load against 0.125 mW at full load) and results (``result_coarse``)
took a new value at their D pins in every cycle from the cycle count and
the shot counts, although they load only at a start or a result; the shot
counts, 0.115 mW in both runs, saw every edge, the saturated third one too.
The acquisition and frame branches clocked 10 and 23 pins with 10 and 11
buffers, mostly ``buf_8``, in separate trees for registers and gates. Eleven
registers of the frame controller and its timer's upper byte saw every
edge of a frame although they change at frame events only.

Three changes were made, each at one of these causes, each estimated
against the budget before it was built and judged with ``make power-cts``
(netlist of the tree stage with placement-estimated parasitics, slow). They
are cumulative:

==========================================================  =====  =======  =====  =========  ======
Change                                                      Idle   Partial  E      (2/3) I    F / 15
==========================================================  =====  =======  =====  =========  ======
none (the tree stage of ``78253e6``)                        11.3%  43.5%    1.046  1.265      1.510
1. binner: time base held off between events, shot counts   11.3%  42.9%    0.901  1.240      1.490
   gated one by one (``451c9e2``)
2. frame and acquisition branches on leaves of ``buf_4``    11.3%  42.6%    0.817  1.240      1.482
   built from their pin locations (``4ef09db``)
3. frame controller: flags, group flags and the timer's     11.4%  42.3%    0.732  1.229      1.466
   upper byte behind fine gates (``5bc6b87``)
==========================================================  =====  =======  =====  =========  ======

The changes were expected to cut E by about 0.41 mW (specification,
section Power budget) and cut it by 0.31 mW in the estimate. The first and
third changed the RTL after freeze, each with the review of
doc/design_review.rst (findings 41 and 42, no fault in the frame
controller) and directed runs of the extra bench (``test=shots``,
``test=frame_timer``, ``test=frame_flags``), each seen to fail on copies
with planted faults. The locked testbench and its models are unchanged and
pass. A fourth change was not made. What is left of E is spread over the
converter branches, the trunk and drives, the ambient branch and the
binner and frame controller, none of them above 0.1 mW, and (2/3) I alone
takes 1.23 mW of the 1.47 mW under F / 15.

Clock slew after the ECO clock round
------------------------------------

The ECO clock round judged its target of 0.11 ns at typical before it
routed its changes again. On the 1.1 build three pins stayed over it after
that reroute (0.127 ns), and the functional rounds took the worst to
0.139 ns with the net's own wire unchanged: the swap-gate leaf net of the
frame controller kept 1,099 ohm, and its coupling rose from 89 fF after the
clock round to 105 fF after ``eco_func`` and 109 fF after
``eco_func_second``, as those rounds routed their nets beside it. The round
(``ed8f452``) now extracts the database that it wrote in a session of its
own, measures every clock pin again, and resizes or splits the drivers of
what is still over, for at most three passes. Every other round that routes
nets ends with a clock round on its own database. Each pass writes its pin
count and worst slew to ``eco_figures_*_clock*.rpt``.

On a run of the changed stage on the 1.1 build's routed database the worst
clock pin went from 0.465 ns before the round to 0.128 ns after its first
reroute (4 pins over), to 0.109 ns after one further pass, and stayed at
0.107 ns through the functional rounds; the 1.1 chip had ended at 0.139 ns.
On the release build of ``a08c68e``:

.. code-block:: text

   eco_clock, before its repair              36 pins over 0.11 ns, worst 0.245 ns
   eco_clock, after its reroute              0 pins over, worst 0.109 ns
   eco_func, closing clock round             2 pins over (0.113 ns), repaired to 0.106 ns
   eco_func_second, eco_func_last, eco_scan  0 pins over, worst 0.106 ns
   sign-off, typical                         105.8 ps at the worst clock pin

Release build, a08c68e
----------------------

``make signoff THREADS=7 SIGNOFF_ARGS=--record`` on a clean clone took 82
minutes, the second clean build (``make final THREADS=7``) 41 minutes
beside it, and the end of the sign-off run of ``544736a`` overlapped both:

.. code-block:: text

   SIGNOFF PASS erding_lrc: 30 passed; not applicable: lock, frozen, levels, record
   project checks: 10 passed, 1 open, 0 failed      (power_loads 42.2% partial at slow)
   setup    func, mbist +0.462 ns at slow   cmd_data[2] -> u_command_link.opcode_seen
   setup    scan        +3.090 ns at slow   jtag_tap.tdo -> tdo
   hold     every mode  +0.051 ns at fast   readout_drain.bin_group[5] -> g_bank[3] clear_addr[8]
   port skew            link_clk 0.236 ns (0.5), core_clk 0.246 ns (0.5), scan 0.883 ns (1.2)
   clock slew           105.8 ps at typical (150), at event_binner.g_converter[1].result_coarse[2]
   hit paths            least lead 1.094 / 0.676 / 0.457 ns at slow / typical / fast,
                        converters of a pixel at most 0.103 ns apart at typical (0.136)
   IR drop 0.26%, mutants 28 of 30 and 16 of 20, coverage 99.5% lines and 96.3% branches,
   faults 23 of 23, 19,726 cells synthesized, 28,944 placed, 30.52 mW at typical

The slowest path inside the core is no longer the binner's coarse time: the
time base reaches it through an AND with ``tdc_done`` now, and the worst
setup path at slow is the command input into the opcode detect, which was
+0.46 ns on the 1.1 chip too.

Clock tree (``make clock-tree``, func, slow, routed):

.. code-block:: text

                                       1.1 (78253e6)         1.2 (a08c68e)
   core_clk late min / mean / max      1.85 / 2.80 / 3.21 ns  1.91 / 2.83 / 3.53 ns
   core_clk late skew                  1.355 ns               1.619 ns
   link_clk late skew                  1.02 ns                1.13 ns
   SRAM clock advance, least           0.317 ns               0.390 ns
   clock buffers in all                1,657                  1,635
   hold buffers                        1,058                  841

The late skew of ``core_clk`` rose. No target of the specification bounds
it, and hold, the SRAM advance and the hit paths pass with more room than on
1.1. Its cause was not traced on this build.

Power (``make power-loads``, slow, mW, full / idle / partial) and the
breakdown by branch and unit (``make power-breakdown``) of the routed chips
of 1.1 and 1.2:

.. code-block:: text

                                         1.1 (78253e6)            1.2 (a08c68e)
   core power                            23.028 / 1.894 / 10.024  22.135 / 1.854 / 9.333
   partial / full, idle / full           43.5%, 11.0%             42.2%, 11.4%
   E, (2/3) I, F / 15                    1.085, 1.263, 1.535      0.719, 1.236, 1.476
   acquisition branch                    0.151 / 0.000 / 0.151    0.034 / 0.000 / 0.034
   frame branch                          0.123 / 0.000 / 0.123    0.059 / 0.000 / 0.059
   drives of acquisition and frame       0.083 / 0.000 / 0.083    0.076 / 0.000 / 0.076
   converter branches                    0.435 / 0.000 / 0.208    0.295 / 0.000 / 0.152
   group branches                        1.888 / 0.001 / 0.609    1.727 / 0.001 / 0.558
   registers of event_binner             0.806 / 0.001 / 0.468    0.704 / 0.001 / 0.299
   logic of event_binner                 0.693 / 0.001 / 0.382    0.732 / 0.001 / 0.338
   leaf buffers of event_binner          0.538 / 0.001 / 0.233    0.379 / 0.001 / 0.184
   registers of frame_controller         0.193 / 0.039 / 0.192    0.123 / 0.039 / 0.116
   leaf buffers of frame_controller      0.049 / 0.000 / 0.049    0.028 / 0.000 / 0.028
   free-running tree                     0.505 / 0.505 / 0.505    0.517 / 0.517 / 0.517
   standard cells                        17.108 / 1.882 / 8.041   16.216 / 1.843 / 7.351

Partial load is 42.2% at slow (42.1% at typical) against 40%, and idle
11.4%, within 15%. On the routed chip the three changes cut E by 0.37 mW,
more than the 0.31 mW of the estimates. The classes that each change aimed
at fell as planned; the group and converter branches fell too, with the
placement, which lowers full load as much as partial load.

Release run
-----------

``signoff run signoff/erding_lrc.toml --release --out build/signoff/release``
on the build of ``a08c68e``, with ``HOME`` set, 23 minutes:

.. code-block:: text

   ERROR faults       23 of 24 items passed, 496 s
         error power_full_activity: the command fails without the fault:
         make: *** [mk/gatesim.mk:131: power-loads] Error 1
   PASS  record       35 of 35 items passed
   SIGNOFF FAIL erding_lrc (not signed off): 30 passed; failed: faults;
   not applicable: lock, frozen, levels

Every other item passed, DRC and LVS among them. As for 1.1, the one
failure is the planted fault of the power-loads check, whose command must
pass on the design without the fault before the fault can be judged, and
fails there because partial load is open at 42.2%. The record item passed
35 of 35 against the figures that this build wrote with ``--record``,
among them 1,818 excepted endpoints.

Not checked
-----------

* Builds at another thread count, or on another machine after placement,
  were not compared.
* The rise of the late skew of ``core_clk`` from 1.355 to 1.619 ns was not
  traced.
* The clock round that closes ``eco_func_last`` could change clock buffers
  after the last functional hold repair. It found no pin over its target on
  this build and changed nothing, and sign-off's hold passed.
* Power comes from gate-level activity without cell delays, so glitch power
  is left out of every figure above.
* ``flow/hit_paths.tcl`` still repeats the pin lookup of
  ``flow/lib/clock_trunk.tcl``.
