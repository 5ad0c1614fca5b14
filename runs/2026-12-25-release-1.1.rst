Release 1.1: closing the clock structure of the always-on set
==============================================================

The RTL of release 1.1 (commit ``2119c73``: the always-on set, the control
units' gates, the allocator and binner split, and the two-cycle register
reads) and the clock structure of runs/2026-12-25-always-on-set-attempts.rst
went through routing and the ECO rounds four times before sign-off passed
its timing, clock and electrical items. Each run below was ``make final``
(``make signoff`` from the third on) with ``THREADS=8``; the first was a
working build, the others clean clones.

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
   edf3dfd  clean clone    see below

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

                                       1.0 (2292f57)      1.1 candidate (edf3dfd)
   core_clk late min / mean / max      2.09 / 2.88 / 3.84  2.09 / 3.00 / 3.79 ns
   core_clk late skew                  1.76 ns             1.70 ns
   link_clk late skew                  0.25 ns             1.02 ns
   SRAM clock advance, least           0.416 ns            0.429 ns
   trunk buffers and gate drives       16                  28
   clock buffers in all                1,564               1,617
   hold buffers                        1,612               1,529
   clock power full / idle / partial   7.853 / 2.317 /     8.054 / 1.063 /
                                       4.691 mW            3.876 mW

Cause of the two new misses. The link gate puts the readout registers about
a nanosecond after the free-running command registers of the same clock,
and the port pass that buffered the command registers' clock pins was
taken out in ``edf3dfd`` after its hold delay cells broke setup in
``952eb31``; with the test clock mux now on the trunk, the scan round no
longer sees that late capture clock, so the pass can come back. The hit-path
check compares each converter's clock with its pixels' synchronizers: the
three buffers at the root of the free-running tree moved the synchronizers
later, and the trunk regrouped within the fanout limit reaches the converter
gates at depths up to 0.175 ns apart. Both need the converter gates balanced
with the synchronizers, which this session did not run.

Not checked
-----------

The runs of ``952eb31`` and earlier were stopped once their failing items
were known, so their DRC, LVS and faults items did not all run.
