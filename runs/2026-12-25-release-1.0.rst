Release 1.0
===========

Release 1.0 is commit ``2292f57``. Its two runs were made on a clean clone
of that commit, in a folder outside the checkout of record, with ``HOME``
set: ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, and then
``signoff run signoff/erding_lrc.toml --release --out build/signoff/release``
on the same build.

Changes since the signed-off chip of ``4d57d16``
------------------------------------------------

- Flow procedures shared (``0dd005a``): the driver, output and pad walks in
  flow/lib/netlist.tcl, the trunk's cell names in flow/lib/clock_names.tcl,
  and one timing-model script for the three corners.
- The power-loads row of ``signoff/pending`` under a key without a colon
  (``e1a0d19``).
- Bench cases for review cases 32, 33 and 34, and clock-edge counts at the
  converters' clock pins (``2292f57``). The RTL and the constraints did not
  change.

Before the release run, the flow of ``0dd005a`` was run again in the
working build from the floorplan on. Its floorplan, placement, CTS, ECO
and final databases, the netlist, the DEF and the three Liberty views were
byte for byte those of the clean build of ``4d57d16``; the SPEF differed
only in its date line, and the GDS only in the dates of its library and
structure records. The release build gave the same: ``eco/final.odb``, the
DEF and the netlist equal those of ``4d57d16``, and ``make picture-route``
wrote the same picture.

make signoff
------------

The flow ran from synthesis to the hand-off views in 21 stages (2,725 s of
stage time), and the whole target took 5,822 s. The last lines of the
sign-off run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1836 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       23 of 23 items passed, 552 s
           note: 1 faults are planted only at a release
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS erding_lrc: 30 passed; not applicable: lock, frozen, levels, record

The lock item is not applicable outside the project's folder; ``signoff
lock`` in the checkout of record passed. The recorded ``runs/signoff.csv``
equals the one of ``4d57d16``. The project checks of the same target:

.. code-block:: text

   PASS   scan_shift         make scan-shift                22 s
   PASS   four_state         make four-state                 5 s
   PASS   four_state_final   make four-state-final          10 s
   PASS   clock_gating       make clock-gating               2 s
   PASS   clock_gating_final make clock-gating-final         6 s
   PASS   floorplan_route    make check-floorplan-route     16 s
   PASS   clock_tree         make clock-tree               115 s
   PASS   hit_skew           make hit-skew-route            54 s
   OPEN   power_loads        make power-loads              312 s
   PASS   gate_mbist         make gate-mbist               158 s
   project checks: 9 passed, 1 open, 0 failed
   make signoff exit 0 after 5822 s

The bench gained the review cases, and its runs took 55 s together
(sign-off's note: over 40 s makes gatesim and mutants slow). Coverage and
the mutant draw gave the figures of ``4d57d16``: 99.5% of lines, 96.1% of
branches, 28 of 30 and 17 of 20 mutants, with the survivors 17, 22, 91, 94
and 102 of before.

Figures
-------

The table gives the figures of the sign-off run (report of
``build/signoff/erding_lrc``).

.. code-block:: text

   setup, slow, func and mbist       +0.321 ns  (forward_older to SRAM A_DIN, group 2)
   setup, slow, scan                 +5.756 ns between registers, +3.179 ns at tdo
   hold, fast, every mode            +0.051 ns
   clock slew at typical             139.5 ps   (limit 150), 0 of 4,592 pins over
   port skew in scan, slow           0.902 ns   (limit 1.2)
   DRC                               no violation
   LVS                               22 of 22 items
   IR drop                           0.29% (limit 1.6%)
   power, test=workload, typical     31.86 mW
   coverage, lines / branches        99.5% / 96.1%
   mutants, all / control            28 of 30 / 17 of 20
   faults planted                    23 of 23 caught (one more only at release)
   converter views rebuilt           4 of 4 equal
   cells                             19,343 synthesized, 29,252 placed

Power-loads on the same build, at slow (typical beside it): idle 21.3%
(21.4%) and partial load 48.2% (48.3%) of full load, with standard cells
at 17.114, 3.641 and 9.129 mW and core power at 23.029, 3.653 and 11.108 mW
for the workload, idle and partial-load runs.

signoff --release
-----------------

``signoff run signoff/erding_lrc.toml --release --out build/signoff/release``
on the same build took 1,708 s. Its last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1107 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   ERROR faults       23 of 24 items passed, 596 s
           error power_full_activity: the command fails without the fault: make: *** [mk/gatesim.mk:131: power-loads] Error 1
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF FAIL erding_lrc (not signed off): 30 passed; failed: faults; not applicable: lock, frozen, levels

The one failure follows from the open power row. The fault
``power_full_activity`` is planted only at a release; its command, ``make
power-loads``, must pass on a clean copy and fail with the fault, and on the
clean copy it fails on the idle and partial-load ratios. The other 23
planted faults were caught, the figures lie within 2% of
``runs/signoff.csv``, and every other item passed, as in the ``make
signoff`` run. The pending row of the project's own check was read without
complaint.

Release 1.0 is therefore declared as not signed off at the idle and
partial-load power targets, as the requirements allow after three recorded
attempts, and goes on from this routed database.

After the release
-----------------

Commit ``b0211fe`` moved the instance-path parser that the SRAM and
converter models each carried into the model package, and gave the bench's
SRAM and converter clock checks one judgement of stopped, running and open.
On the working build, whose chip equals the release's,
``signoff run --only design,bench,gatesim`` passed 14, 17 and 24 items (the
bench's runs took 52 s in all), ``make gate-mbist`` passed with 12 macros,
``make four-state`` passed on both netlists, and CI on a clean clone passed
with 28 of 30 and 17 of 20 mutants caught.
