# Erding-LRC

Erding-LRC is the readout chip of a 36-pixel SPAD line-array lidar receiver,
in IHP SG13G2 at a 115 MHz core clock. It synchronizes and counts the raw
pixel pulses, forms coincidences in six groups of six pixels, times each
coincidence with one of six shared time-to-digital converters, and
accumulates the events in 512-bin histograms held in twelve 512x16 two-port
SRAMs used as ping-pong banks. Frames leave on a 16-bit readout link with a
forwarded clock, configuration arrives on a 4-bit command link, and memory
BIST runs from a JTAG TAP. The chip is one flat level, `erding_lrc`, with a
1,735 um core inside a pad ring of 88 pads on a 2,495 um die.

![Routed chip](doc/images/erding_lrc_routed.png)

The picture shows the GDS of release 1.1, built by `make signoff` from a
clean checkout of commit `78253e6` (drawn by `scripts/picture_routed.py`, the
script of `make picture-route`):
the pad ring with bond pads and seal ring, the six converters in the west
capture strip, the three rows of SRAM pairs with the power grid's straps
over them, the fill, and the empty keep-out of the converter-trim fuse bank
in the core's northeast corner.

## Release 1.1

Release 1.1 is commit `78253e6`. It cuts the registers on free-running
clocks from 315 clock pins to 136, gives the control, link and ambient units
root gates of their own, splits the converter allocator and the binner by
converter and group, and builds the clock structure again from the
floorplan (specification, sections 4.2 to 4.4, 9.9 and 9.10). Every figure
of 1.1 in this README comes from `make signoff THREADS=7
SIGNOFF_ARGS=--record` on a clean clone of that commit and from the release
run on the same build (runs/2026-12-25-release-1.1-free-running-tree.rst).

A first cut of 1.1, commit `624aab6` (runs/2026-12-25-release-1.1.rst),
signed off the same way but left the late skew of `core_clk` at 1.82 ns,
above the 1.76 ns of 1.0. `78253e6` feeds the ambient select gate from the
register gate's drive, builds the free-running tree with branches over
1,200 um instead of 800 um and a chain of root buffers at each of its top
nodes instead of one chain at its centre, raises the hit-path lead margin
after the tree from 0.30 to 0.45 ns, and lets the two hit-path balances
share their pin lookups. The late skew is now 1.36 ns and the hold buffers
1,058. The commits after it add a comparison of the SPEF views with
sign-off's extraction (`make check-views-spef`, run on this build
afterwards), this record, its figures in `runs/signoff.csv` and the
picture.

- `make signoff` ended in **`SIGNOFF PASS`** with 30 checks passed, among
  them DRC, LVS, slack in every mode and corner, clocks, electrical,
  crossings, IR drop, gatesim, coverage, mutants and faults. Its project
  checks gave 10 passes (scan shift, four-state on both netlists, clock
  gating on both, floorplan and routing rules, clock tree, hit-path skew,
  MBIST on the final netlist, the views against the layout) and
  power_loads open, as listed in `signoff/pending`.
- The release run, `signoff run signoff/erding_lrc.toml --release`, ended
  in `SIGNOFF FAIL` with 30 checks passed and one failed: the faults
  check's planted fault of power-loads, a release-only fault, cannot be
  judged because `make power-loads` already fails on the design without it,
  partial load being open. Nothing else failed; the record item passed 35
  of 35 against the figures that this build recorded.

Release 1.1 is therefore declared as not signed off at the partial-load
target, as release 1.0 was at its two power targets. One target of the
specification is missed, a row of `signoff/pending` with
its figure and cause: partial-load core power is 43.5% of full load at slow,
against 40%, after three recorded attempts
(runs/2026-12-25-always-on-set-attempts.rst). About 2.4 mW runs in every
frame whatever the groups do (trunk and free-running tree, the 108 pixel
flops, the frame controller, the binner's shot history and per-converter
coarse-time logic, the acquisition tree), and converters 5 and 1 run for
one active group each. Idle is 11.0% of full load, within its 15%.

Release 1.0 stays buildable at commit `2292f57`, signed off with `SIGNOFF
PASS` but for idle at 21.3% and partial load at 48.2%
(runs/2026-12-25-release-1.0.rst). Its figures stand beside those of 1.1
in the targets table below.

The hand-off views come from `make views` (GDS with seal ring and fill,
abstract LEF, netlist, Liberty and SPEF at slow, typical and fast, the SDC of
each mode). `make check-views` compares every arc of each corner's Liberty
view with flat timing of the routed chip, the abstract's pins with the
GDS and each SPEF view with sign-off's extraction, and doc/integration.rst
gives the figures. The power table of the three workloads is in the
specification, section 9.9, and in doc/integration.rst.

## Status

Closed:

- The chip, built by the project's own flow from the frozen RTL and two
  changes after freeze for power (below): scan chains, a clock structure
  designed from the floorplan, routing, ECO repair, fill, seal ring, GDS
  and the hand-off views.
- `SIGNOFF PASS` of release 1.1: DRC with no violation, LVS, equivalence,
  crossings, slack in every mode and corner, clocks (slew and port skew,
  `link_clk` at 0.195 ns), electrical limits, power, IR drop, the bench on
  RTL and both netlists, coverage, mutants, the rebuilt converter views and
  the planted faults of the project's own checks.
- The project's checks: scan shift, four-state on both netlists, clock
  gating, floorplan and routing rules, clock tree, hit-path skew, MBIST on
  the final netlist and the hand-off views against the layout.
- Idle power, 11.0% of full load at slow against 15%.
- The clock structure's late skew and hold buffers, both below 1.0: late
  skew of `core_clk` 1.36 ns (1.76 ns in 1.0) and 1,058 hold buffers
  (1,612), with every SRAM clocked at least 0.317 ns ahead of its flops.
  The late end is the MBIST compare registers of bank 3, the early end the
  free-running edge-detect registers of pixels 0 and 3.
- The hit-path lead's loss between the tree's estimate and the routed chip,
  traced to the free-running tree's 2 mm root net, which the tree no
  longer has: on release 1.1 the lead at fast moved by -0.07 to +0.04 ns
  from the estimate (runs/2026-12-25-release-1.1-free-running-tree.rst).
- The SPEF views against sign-off's extraction (`make check-views-spef`),
  each of 28,678 nets equal at every corner on the release build.
- Two reviews of the change (doc/design_review.rst, cases 36 to 40), each
  finding fixed, and directed runs of the extra bench
  (`tb/erding_lrc_extra_tb.sv`): register access at idle, commands in the
  first cycle after a gate closes, a frame from idle, a drain meeting a
  response, every reset alone and together, MBIST, test mode, the first
  cycle of a frame with new group enables, ambient saturation (`make
  ambient-saturation`) and the edges of every new root gate at idle (`make
  gate-idle`). Each was seen to fail on a copy of the RTL with a planted
  fault.
- The four-state check's sensitivity to the synthesis mapping, traced to
  the command link's slot phase bit, which is now cleared on the link clock
  while the link sees the core in reset.

Open:

- Partial-load power, 43.5% of full load at slow, as above; the release
  run fails on it.
- Clock slew at typical rose from 106.1 ps on the first cut of 1.1 to
  138.8 ps, within the 150 ps limit. The worst pin is on one leaf net of
  the frame controller's swap-gate tree: seven registers on 0.25 pF behind
  a `buf_16`. The ECO clock round (flow/eco.tcl) judges its slew target of
  0.11 ns before it routes its changes again and does not look after. On
  this chip 3 pins stayed over the target after that reroute (0.127 ns at
  worst), and the later rounds took the worst to 0.139 ns. On the first
  cut none stayed over. The round is not changed in release 1.1.
- Mutants that survive, each with a written reason in the design review:
  registers never reset that take their value in the first edges of every
  reset, a saturated sum that reaches every threshold, a clear counter
  that still counts 512, the ambient saturation (caught by `make
  ambient-saturation` outside the mutant build, which cannot compile a
  hierarchical name), and busy terms that only hold a gate open (caught by
  `make gate-idle`).
- The locked bench's twelve runs took 40.4 s on the sign-off run of
  release 1.1 (about 50 s on earlier runs); sign-off notes that over 40 s
  slows its gatesim and mutants items.
- The reference model judges a coincidence in a frame's first cycle with
  the previous frame's group enables. The extra bench's `first_cycle` run
  checks the chip against the specification there; the model is not
  changed.

## RTL freeze and outline

The RTL is frozen at commit `03b3896`. From there on an RTL change needs a
reason from a report, a review or a failing test, and the coverage check
runs in CI. The last changes before freeze each came from a sign-off
report: the bank flag held once per histogram engine (setup -0.485 ns to
the SRAM address pins), and the group window and threshold held in the
frame controller with the bank clear counted there (setup -0.66 ns into the
group clock gates).

One change was made after freeze, in commit `5772065`: root clock gates for
the acquisition units (converter allocator and binner), for each converter
and for each group's binner lane (specification, sections 4.2 and 4.3). Its
reason is the power-loads and power-breakdown reports of the chip of commit
`cb7c723`, with idle at 26.3% and partial load at 49.3% of full load and two
free-running clock trunks drawing 3.1 mW in every run
(runs/2026-12-24-corner-scale-and-clock-round.rst). The review of the
change (doc/design_review.rst, cases 32 to 35) led to two fixes in the same
commit: the acquisition gate stays open while a frame runs, and no frame
starts between the end of an MBIST run and its clear.

The second change after freeze, for release 1.1, came from the
power-breakdown report of release 1.0 (1.48 mW in the trees of 315
free-running clock pins and about 1.2 mW in the registers on them). It
leaves only the synchronizers, the pixels' edge detect, the command link's
opcode detect and the laser block on free-running clocks, gives the
register, frame, drain, MBIST, ambient and link units root gates that open
in the cycle in which their work arrives, so no port sees a wake-up cycle,
and splits the allocator and binner by converter and group. Sign-off's
slack report on the routed chip added a two-cycle constraint on the
register-read paths from the read address and ambient select, whose hold
an assertion in the register file checks in every bench run.

`make outline` derives the outline from the synthesized netlist of the
frozen RTL and writes `flow/outline.mk`: 354,429 um2 of standard cells and
1,163,502 um2 of macros at 52% of the core less the 300 x 300 um keep-out
give a core of 1,734.7 um, rounded to 1,735 um; the pad ring at its
smallest pitch would allow 1,661 um, so utilization governs. The die is
1,735 + 2 x 380 = 2,495 um and the pads sit 84 um apart. The derivation is
in doc/specification.rst, section Sizing.

## Targets

The table gives every target of the specification against its measured
figure for both releases. For 1.1 "signoff" is `make signoff` on a clean
checkout of commit `78253e6`, "checks" its project checks and "release"
the `--release` run on the same build
(runs/2026-12-25-release-1.1-free-running-tree.rst); for 1.0 the same runs
of commit `2292f57` (runs/2026-12-25-release-1.0.rst). The first cut of 1.1,
`624aab6`, has its figures in runs/2026-12-25-release-1.1.rst.

| Target | Specification | 1.0 | 1.1 | Run |
|---|---|---|---|---|
| Events per core cycle / frame drain | at least 1.5 / at most 3,072 link cycles | 1.5 / 3,072 | 1.5 / 3,072 | signoff |
| Setup at slow, `func` and `mbist` | at least 0 | +0.321 ns | +0.433 ns | signoff |
| Setup at slow, `scan` | at least 0 | +5.756 ns, +3.179 ns at `tdo` | +3.152 ns at `tdo` | signoff |
| Hold, every mode and corner | at least 0 | +0.051 ns | +0.054 ns | signoff |
| Clock slew at typical | at most 150 ps | 139.5 ps | 138.8 ps | signoff |
| Port skew, `scan` / `link_clk` in `func` | at most 1.2 ns / 0.5 ns | 0.902 ns / within | 0.909 ns / 0.195 ns | signoff |
| DRC / LVS | clean | clean / clean | clean / clean | signoff |
| Static IR drop at full-load power | at most 1.6% (2% at 1.25 times the power) | 0.29% | 0.30% | signoff |
| Mutants (all / control) | 26 of 30 / 14 of 20 | 28 / 17 | 28 / 16 | signoff |
| Line and branch coverage | at least 90% | 99.5% / 96.1% | 99.5% / 96.0% | signoff |
| Die area | at most 6,225,025 um2 | 6,225,025 um2 | 6,225,025 um2 | signoff |
| Full-load power (`test=workload`) | recorded | 31.86 mW typical; 23.03 mW core at slow | 31.58 mW typical; 23.03 mW core at slow | signoff; checks |
| Idle standard-cell power, at slow | at most 15% of full load | **21.3% (not met)** | 11.0% | checks |
| Partial-load core power, at slow | at most 40% of full load | **48.2% (not met)** | **43.5% (not met)** | checks |
| Flops behind clock gates | at least 90% | 94.5% | 96.0% of 4,593 | checks |
| Scan shift, four-state, MBIST on the final netlist | pass | pass | pass (16 chains of 275 to 276 flops), pass on both netlists, pass with 12 macros | checks |
| Hit-path skew (routed) | every pixel within 136 ps | pass | pass (least lead 0.414 ns at fast, converters 0.064 ns apart at typical) | checks |
| SRAM clock ahead of its flops | at least 0 | 0.416 ns | 0.317 ns | checks |
| Cells | about 30,000 | 19,343 synthesized, 29,252 placed | 19,328 synthesized, 28,784 placed | signoff |
| Verdict | `SIGNOFF PASS` | `SIGNOFF PASS`; release run `SIGNOFF FAIL` (power open) | `SIGNOFF PASS`; release run `SIGNOFF FAIL` (power open) | signoff; release |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `tb/`, `model/` | self-checking testbench and the extra bench of directed cases, reference model, Murphi protocol models, the four-state and scan-shift benches |
| `views/erding_tdc/` | LEF, Liberty and behavioural model of the converter black box, with their generator |
| `constraints/` | SDC by clock and interface, one top file per mode (`func`, `scan`, `mbist`) |
| `flow/` | the flow's Tcl library and stage scripts, its settings by stage and the derived outline |
| `mk/` | make targets of the project's checks, `make signoff` and the Murphi models |
| `scripts/` | the project's own checks, gate-level simulation and power, stage keys, pictures and the CI steps |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | table of runs, the sign-off figures and a record of each run that decided something |
| `tests/cases/` | bad inputs that each project check must fail on |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the flow through
global placement with its own stops (an unconstrained endpoint, an SDC name
that matches nothing, an illegal macro, an unconnected supply), detailed
placement with the scan chains, `signoff run --early` on the placed
database, the floorplan and scan rules on it, and the two directed runs
that reach into the design's hierarchy (`make ambient-saturation`, `make
gate-idle`). On a clean clone of commit `190d7bb`, with an empty `HOME` and
`THREADS=4`, it passed in 1,153 s, beside a `make signoff` run, and on a
clean clone of `c3f56dd` in 939 s on an otherwise idle machine, and on a
clean clone of `11d5158` in 935 s; the commit after it changes only this
README.

`make signoff` rebuilds everything from a clean checkout: synthesis to GDS
(`make final`), the full `signoff run signoff/erding_lrc.toml`, and every
project check. A project check that fails counts as open only under its own
name in `signoff/pending`, a key without a colon, which the sign-off command
reads as the project's own; anything else fails the target. On a clean
checkout of commit `78253e6` it took 85 minutes with `THREADS=7`, with CI
running beside it for 19 of them.

The release run is `signoff run signoff/erding_lrc.toml --release` on the
build of `make signoff`, with `HOME` set (LVS's Magic stops at start-up
without it). It adds the release bars: nothing may be open, and the planted
fault of the power-loads check runs too.

| Target | What it does |
|---|---|
| `make place reports` | synthesis, floorplan, scan flops and chains, grid, placement and per-mode timing |
| `make final` | clock trees, scan hold, routing, the ECO rounds, fill, GDS with seal ring and the hand-off views |
| `make signoff` | `make final`, the sign-off run and the project checks below; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | hand-off views: GDS, abstract LEF, netlist, Liberty and SPEF at slow, typical and fast, SDC of each mode |
| `make checksums` | md5 of every stage output and hand-off view in `checksums.txt` of the build folder, in flow order, so that two builds compare with `diff` |
| `make scan-shift` | shifts a pattern through all sixteen chains of the final netlist (Icarus) |
| `make four-state` | four-state Icarus run of a netlist: no control output unknown after reset |
| `make clock-gating` | share of flops behind clock gates over every clock, per clock beside it (at least 90%) |
| `make check-floorplan-route` | utilization of the core less the keep-out, keep-out, pads, macros, layers, wires and scan rules on the routed database |
| `make clock-tree` | skew and insertion delay per mode and clock, every SRAM clocked no later than its flops, clock and hold buffer counts |
| `make hit-skew-route` | hit paths of every pixel against its synchronizer on the extracted layout, at slow, typical and fast |
| `make power-loads` | idle and partial-load power against full load at slow, typical beside it, from their bench runs on the final netlist with parasitics |
| `make power-breakdown` | standard-cell power of the same runs by class: trunk, tap trees, clock gates and registers by unit |
| `make gate-mbist` | `test=mbist` on the final netlist with all twelve macros |
| `make power-cts`, `make clock-tree-cts` | the three power runs and the clock report on the clock-tree stage's netlist with placement-estimated parasitics, to judge a clock structure before routing |
| `make ambient-saturation` | the extra bench with every ambient counter preloaded near 0xFFFFFF through the hierarchy |
| `make gate-idle` | the extra bench counting every new root gate's edges in idle windows through the hierarchy |
| `make check-views` | every arc of each corner's Liberty view against flat timing of the routed chip, the abstract's pins against the GDS, and each corner's SPEF view against sign-off's extraction (`make check-views-spef`) |
| `make test-checks`, `make test-checks-final` | every project check against its bad input in `tests/cases/` |
| `make outline` | the outline from the synthesized netlist (run at RTL freeze) |
| `make model` | the two Murphi models and their broken variants (outside CI) |

A stage is redone only when the content of its inputs or settings changes.
`THREADS` sets the thread count (default 8). `build/` may be a link to a
folder outside the checkout. The project's checks read what the flow built
and never rebuild it.

## Tools

The project needs the sign-off command `signoff` (1.6d), Yosys with its
built-in slang front end, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` and the platform files
of `$FLOW_HOME/platforms/ihp-sg13g2`, and, outside CI, `rumur` for the
Murphi models. Only a `SIGNOFF PASS` of `signoff run signoff/erding_lrc.toml`
signs the chip off.
