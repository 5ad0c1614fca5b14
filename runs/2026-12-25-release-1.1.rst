Release 1.1: closing the clock structure of the always-on set
==============================================================

The RTL of release 1.1 (commit ``2119c73``: the always-on set, the control
units' gates, the allocator and binner split, and the two-cycle register
reads) and the clock structure of runs/2026-12-25-always-on-set-attempts.rst
went through routing and the ECO rounds six times before ``make signoff``
passed with only power_loads open, at commit ``624aab6``, the release. A
seventh run, of a change to the clock tree's late end, was not taken. Each
run below was ``make final`` (``make signoff`` from the third on) with
``THREADS=8``; the first was a working build, the others clean clones.

Runs
----

.. code-block:: text

   commit   build          sign-off items that failed (slow unless named)          fix in the next commit
   756bb69  working        recovery -0.313 ns to the fenced pixel flops,           fence dropped (7ba2e84);
                           setup -0.211 ns register select to response,            two-cycle reads with an
                           link_clk port skew 0.762 ns (limit 0.5),                assertion, port pass over
                           clock slew 172 ps at typical (limit 150),               inputs (2119c73)
                           scan port skew 1.341 ns (limit 1.2)
   2119c73  clean clone    clock slew 181 ps at typical, scan port skew            free-running root delay,
                           1.378 ns (FIFO read-pointer synchronizer early);        split by location in the
                           slack, electrical, crossings, equiv passed;             clock round (952eb31)
                           gatesim, power, IR and every project check but
                           power_loads passed on this build
   952eb31  clean clone    fanout 9 on a trunk buffer, setup -0.745 ns from        trunk groups within 8, mux
                           cmd_data[1] (hold delay cells behind port buffers),     on the trunk, no port
                           scan port skew 1.656 ns (link domain late behind        buffers on the command
                           the new root delay); clock slew passed                  input (edf3dfd)
   edf3dfd  clean clone    link_clk port skew 0.755 ns; hit_skew 29 of 36          hit paths balanced on the
                           pixels at typical (see below)                           built tree, port pass over
                                                                                   the command input back, ECO
                                                                                   routes nets left without
                                                                                   wire (65e448b)
   65e448b  clean clone    none but the two pending rows that no longer            rows removed (624aab6)
                           failed (clocks 30 of 31, hit_skew passed)
   624aab6  clean clone    SIGNOFF PASS, project checks 10 passed and              release 1.1
                           power_loads open
   5307a6a  clean clone    SIGNOFF PASS, but hit_skew 12 of 36 pixels at fast      reverted (f0b9940)
                           (least lead -0.061 ns)

The recovery miss came from the synchronizer fence of attempt 2: the
fenced flops' reset arrived through a chain of ``buf_1`` repeaters. The
fence had saved 0.06 mW at the clock-tree stage, so it was dropped. The
register-read miss was a read multiplexer of 7.8 ns between registers that
hold for three cycles, which the constraints now state and an assertion
checks. The clock slew and port-skew misses came from the designed
free-running tree, which reaches its registers about 1.4 ns ahead of the
gated ones, and from the ECO clock round's split, which put one buffer at
the centre of seven pins spread over 900 um.

The chip of edf3dfd
-------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone ended in
SIGNOFF FAIL with 29 checks passed, among them DRC (main and extra rules),
LVS, slack (setup +0.459 ns at slow in func and mbist, hold +0.052 ns at
fast), electrical, IR drop (0.30%), gatesim, coverage, mutants (28 of 30,
16 of 20) and faults (23 of 23). The clocks item failed in one place:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/link_clk: 0.75544 ns (at most 0.5),
   u_core.u_command_link.opcode_seen$_DFF_PN0_/CLK at 1.409, mean 2.164;
   5 of 22 port registers over

Clock slew at typical was 111.2 ps and the port skew of scan 0.868 ns, so
both fixes of ``952eb31`` held. The project checks are listed in the README;
hit_skew failed there (29 of 36 pixels at typical) and power_loads stayed
open at 43.5%.

Clock tree and power, 1.0 against 1.1, from ``make clock-tree`` (func, slow,
routed) and ``make power-loads`` (clock buffers and gates, slow, mW):

.. code-block:: text

                                       1.0 (2292f57)      edf3dfd             1.1 (624aab6)
   core_clk late min / mean / max      2.09 / 2.88 / 3.84  2.09 / 3.00 / 3.79  1.92 / 2.84 / 3.73 ns
   core_clk late skew                  1.76 ns             1.70 ns             1.82 ns
   link_clk late skew                  0.25 ns             1.02 ns             1.02 ns
   SRAM clock advance, least           0.416 ns            0.429 ns            0.432 ns
   trunk buffers and gate drives       16                  28                  28
   clock buffers in all                1,564               1,617               1,667
   hold buffers                        1,612               1,529               1,532
   clock power full / idle / partial   7.853 / 2.317 /     8.054 / 1.063 /     8.169 / 1.121 /
                                       4.691 mW            3.876 mW            3.993 mW

Cause of the two misses of ``edf3dfd``. The link gate puts the readout
registers about a nanosecond after the free-running command registers of the
same clock, and the port pass that buffered the command registers' clock
pins was taken out in ``edf3dfd`` after its hold delay cells broke setup in
``952eb31``. The hit-path check compares each converter's clock with its
pixels' synchronizers: the three buffers at the root of the free-running
tree moved the synchronizers later, and the converters of groups 0 and 1
were clocked 0.17 ns after the other four at typical.

The chip of 65e448b and the release, 624aab6
--------------------------------------------

``65e448b`` brought the port pass over the command input back (the test
clock mux now hangs on the trunk, so the scan round no longer sees a late
capture clock there) and added ``flow/hit_tree_balance.tcl`` after the
tree: 21 buffers on converter clock pins and 56 delay cells ahead of
synchronizers, judged at slow and fast with the tree's estimate. A trial of
the port pass alone on ``edf3dfd`` first stopped in the last ECO round with
FLW-0091: a hold repair that the resizer reverted had left
``g_request_sync[2].d`` without its wire and no cell changed, so eco.tcl now
routes every net with pins and no wire. That trial then passed clocks
(30 of 30) and slack (+0.081 ns setup, +0.039 ns hold, ``signoff run --only
clocks,slack``); its hit_skew still failed, as expected without the balance.

``make signoff`` of a clean clone of ``65e448b`` failed only on the two
pending rows, which the sign-off command and the project checks each
reported as passing items to be removed: ``link_clk`` port skew 0.194 ns,
hit_skew 0 of 36 pixels at every corner. ``624aab6`` removed the rows and
gave the same figures in a clean clone (101 minutes on a loaded machine):

.. code-block:: text

   SIGNOFF PASS erding_lrc: 30 passed; not applicable: lock, frozen, levels, record
   project checks: 10 passed, 1 open, 0 failed      (power_loads 43.8% partial at slow)
   setup    func, mbist +0.358 ns at slow   shot_elapsed[0] -> g_converter[0].result_coarse[7]
   setup    scan        +3.196 ns at slow   jtag_tap.tdo -> tdo
   hold     every mode  +0.051 ns at fast   readout_drain.drain_read[5] -> async_fifo entry[10]
   port skew            link_clk 0.194 ns (0.5), core_clk 0.177 ns (0.5), scan 0.888 ns (1.2)
   clock slew           106.1 ps at typical (150)
   hit paths            least lead 0.620 / 0.317 / 0.162 ns at slow / typical / fast,
                        converters of a pixel at most 0.089 ns apart at typical (0.136)
   IR drop 0.30%, mutants 28 of 30 and 16 of 20, coverage 99.5% lines and 96.0% branches,
   faults 23 of 23, 29,313 cells placed, 31.71 mW at typical

Standard cells of the release build by class (``make power-breakdown``,
slow, mW, full / idle / partial), in the classes of the attempts record:

.. code-block:: text

   free-running tree                0.559    0.559    0.559
   trunk and gate drives            0.755    0.307    0.547
   top-level leaf buffers           3.241    0.206    1.504
   leaf buffers in units            2.755    0.010    1.016
   clock gates                      0.702    0.026    0.300
   registers, pixel_capture         0.904    0.496    0.634
   registers, control and link      1.076    0.290    0.672
   registers, binner, allocator     1.238    0.001    0.636
   registers, groups, engines       3.114    0.005    1.078
   other cells                      2.880    0.026    1.199
   standard cells                  17.224    1.926    8.145

The free-running tree draws 0.559 mW routed against 0.285 mW in the
clock-tree stage estimate of attempt 3. That estimate had neither the three
root stages, added in ``952eb31``, nor routed wires; the difference was not
split between the two.

Two clock-tree stage trials on the build of ``624aab6`` came first (``make
cts``, 4 threads). Hanging the ambient gate on the root buffer, ahead of the
trunk's levels, left the latest pins at 3.88 ns: they are not behind that
gate. Feeding the select gate of ``pixel_capture`` from the register gate's
drive took the late skew at that stage from 1.703 to 1.287 ns and the hold
buffers from 276 to 265, with the same func timing, so it went to a full
run.

``5307a6a`` fed the ambient select gate of ``pixel_capture`` from the
register gate's drive, since its 174 snapshot registers are the late end of
``core_clk``. Its clean ``make signoff`` passed sign-off with a late skew of
1.742 ns and 1,063 hold buffers, but hit_skew failed 12 of 36 pixels at fast
with leads down to -0.061 ns, where ``624aab6`` has 0.162 ns. Both chips
had the same balance at the clock-tree stage (21 converter clock buffers, 56
delay cells, least lead 0.314 ns at fast with the tree's estimate), so the
routed chip of ``5307a6a`` lost about 0.37 ns of lead at fast where
``624aab6`` lost 0.15 ns. The cause of that difference was not traced, so
the change was reverted rather than given a larger margin without a run.

Release run
-----------

``signoff run signoff/erding_lrc.toml --release --out build/signoff/release``
on the build of ``624aab6``, with ``HOME`` set:

.. code-block:: text

   ERROR faults       23 of 24 items passed, 524 s
         error power_full_activity: the command fails without the fault:
         make: *** [mk/gatesim.mk:131: power-loads] Error 1
   PASS  record       35 of 35 items passed
   SIGNOFF FAIL erding_lrc (not signed off): 30 passed; failed: faults;
   not applicable: lock, frozen, levels
   (1,369 s)

Every other item passed, DRC and LVS among them (the kit's extra DRC rules
are not run at a release of over 10,000 cells). The one failure is the
planted fault of the power-loads check, which a release adds: its command,
``make power-loads``, must pass on the design without the fault before the
fault can be judged, and it fails there because partial load is open at
43.8%. The release bars allow nothing open, so release 1.1 stands with this
verdict and the power_loads row in ``signoff/pending``, as release 1.0 did.
A release run of the ``65e448b`` build, made before its figures were
recorded, also failed the record item (excepted endpoints 1,826 against the
1,870 recorded from ``edf3dfd``); the run above compares with the figures
that ``624aab6`` recorded and passes it.

Not checked
-----------

The runs of ``952eb31`` and earlier were stopped once their failing items
were known, so their DRC, LVS and faults items did not all run.
