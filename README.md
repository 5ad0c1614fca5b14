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

The picture shows the GDS of release 1.0, built by `make signoff` from a
clean checkout of commit `2292f57` (`make picture-route`): the pad ring with
bond pads and seal ring, the six converters in the west capture strip, the
three rows of SRAM pairs with the power grid's straps over them, the fill,
and the empty keep-out of the converter-trim fuse bank in the core's
northeast corner. The placed floorplan is in `doc/images/erding_lrc_placed.png`.

## Release 1.0

Release 1.0 is declared at commit `2292f57`. Every figure in this README
comes from that commit's two runs, recorded in runs/2026-12-25-release-1.0.rst:

- `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean checkout ended
  in **`SIGNOFF PASS`**, 30 checks passed, and its project checks gave 9
  passes and one open item, `power_loads`.
- `signoff run signoff/erding_lrc.toml --release` on the same build ended in
  **`SIGNOFF FAIL`**: 30 checks passed and one failed, the faults item, in
  one entry. The planted fault of the power-loads check runs only at a
  release, and its command fails on the clean copy as well, since the
  power-loads check is open. Every other release bar passed, the record
  item included (35 of 35 figures within 2% of `runs/signoff.csv`). DRC ran
  the kit's main rules only, as at every release of over 10,000 cells; the
  `make signoff` run passed them with the extra rules too.

Later commits change the documents, and commit `b0211fe` the bench's
model files alone: the SRAM and converter models share one instance-path
parser in the model package, and the bench one clock-state judgement. On
it, `signoff run --only design,bench,gatesim` passed (14, 17 and 24 items),
as did `make gate-mbist`, `make four-state` on both netlists and CI with
28 of 30 and 17 of 20 mutants caught.

**The chip is not signed off at two targets of the specification**: idle
power is 21.3% and partial-load power 48.2% of full load at slow, against
15% and 40%. The row `power_loads` in `signoff/pending` holds them with their
cause, after three recorded attempts (runs/2026-12-24-root-gates-and-trunk.rst).
The units that must see every clock edge, with the tree to their 315 clock
pins, draw about 2.7 mW in every run, which alone is over 15% of full load;
partial load would need the power that all workloads share to stay under
10% of full load. Every other target is met.

The hand-off views come from `make views` (GDS with seal ring and fill,
abstract LEF, netlist, Liberty and SPEF at slow, typical and fast, the SDC of
each mode), and doc/integration.rst lists each view with how it was made and
what it was compared with. The power table of the three workloads is in the
specification, section 9.9, and in doc/integration.rst. MBIST passes on the
final netlist with all twelve macros, and a fault injected into three
macros' models is reported for those macros alone (`make gate-mbist`,
sign-off's faults item).

## Status

Closed:

- The chip, built by the project's own flow from RTL that is frozen but for
  one change after freeze, the root clock gates (below): scan chains, a
  clock trunk designed from the floorplan, routing, ECO repair, fill, seal
  ring, GDS and the hand-off views.
- Sign-off: DRC with no violation, LVS, equivalence, crossings, slack in
  every mode and corner, clocks, electrical limits, power, IR drop, the bench
  on RTL and both netlists, coverage, mutants, the rebuilt converter views
  and the planted faults of the project's own checks.
- The project's checks: scan shift, four-state on both netlists, clock
  gating, floorplan and routing rules, clock tree, hit-path skew and MBIST on
  the final netlist.
- The review of the root clock gates (doc/design_review.rst, cases 32 to 35):
  each case is fixed, and cases 32 to 34 have directed bench cases that fail
  on a copy of the RTL without the fix. The bench counts the clock edges at
  every SRAM and converter clock pin and checks which of them stop at idle
  and at partial load.

Open:

- Idle and partial-load power, as above.
- Five mutants survive, each with a written reason in the design review:
  four cannot be told apart at the pins, and one needs 16.7 million pixel
  edges.
- The bench's twelve runs took 55 s together in the sign-off run and 80 s
  in CI, where sign-off asks for under 40 s so that gate-level runs and
  mutants stay short; every run passed within the tool's time-outs.
- The reference model judges a coincidence detected in a frame's first
  cycle with the previous frame's group enables, so the bench cases of
  review cases 32 and 33 are placed where the chip and the model agree
  (doc/design_review.rst).
- The four-state check is sensitive to the synthesis mapping: one variant of
  the acquisition enable, not landed, left an unknown in the command link's
  slot path in the gate-level run.
- The ECO stage places its fillers after routing, where the route stage
  places them before.

The clock trunk of `core_clk` is built by `flow/cts.tcl`: every root gate at
the centre of the clock pins below it with a `buf_16` drive, a root buffer
above the south pad, one buffer at the core's centre and four branch
buffers, and three taps for the free-running units. It gives an SRAM
clock advance of at least 0.416 ns, but a late skew of 1.76 ns (`make
clock-tree`, func, slow) and 1,612 hold buffers, since the free-running
branch is not padded to the gated trees' depth.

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

`make outline` derives the outline from the synthesized netlist of the
frozen RTL and writes `flow/outline.mk`: 354,429 um2 of standard cells and
1,163,502 um2 of macros at 52% of the core less the 300 x 300 um keep-out
give a core of 1,734.7 um, rounded to 1,735 um; the pad ring at its
smallest pitch would allow 1,661 um, so utilization governs. The die is
1,735 + 2 x 380 = 2,495 um and the pads sit 84 um apart. The derivation is
in doc/specification.rst, section Sizing.

## Targets

The table gives every target of the specification against its measured
figure. "signoff" is `make signoff` on a clean checkout of commit `2292f57`,
"checks" its project checks and "release" the `--release` run on the same
build (runs/2026-12-25-release-1.0.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Events per core cycle / frame drain | at least 1.5 / at most 3,072 link cycles | 1.5 / 3,072 | signoff |
| Setup at slow, `func` and `mbist` | at least 0 | +0.321 ns | signoff |
| Setup at slow, `scan` | at least 0 | +5.756 ns between registers, +3.179 ns at `tdo` | signoff |
| Hold, every mode and corner | at least 0 | +0.051 ns (fast, every mode) | signoff |
| Clock slew at typical / port skew in `scan` | at most 150 ps / 1.2 ns | 139.5 ps / 0.902 ns | signoff |
| DRC / LVS | clean | clean / clean | signoff |
| Static IR drop at full-load power | at most 1.6% (2% at 1.25 times the power) | 0.29% (fed at the pads) | signoff |
| Mutants (all / control) | 85% / 70% | 28 of 30 / 17 of 20 | signoff |
| Line and branch coverage | at least 90% | 99.5% / 96.1% | signoff |
| Die area | at most 6,225,025 um2 | 6,225,025 um2 (2,495 um square) | signoff |
| Full-load power (`test=workload`) | recorded | 31.86 mW at typical (sign-off); 23.03 mW core at slow (power-loads) | signoff; checks |
| Idle / partial-load power, at slow | at most 15% / 40% of full load | **21.3% / 48.2% (not met)** | checks |
| Flops behind clock gates | at least 90% | 94.5% of all 4,591 flops (core_clk 95.6%) | checks |
| Scan shift, four-state, MBIST on the final netlist | pass | pass (16 chains of 275 to 276 flops), pass on both netlists, pass with 12 macros | checks |
| Hit-path skew (routed) / SRAM clock arrival | pass | 0 of 36 pixels fail at any corner / every SRAM at least 0.416 ns ahead of its flops | checks |
| Cells | about 30,000 | 19,343 synthesized, 29,252 placed | signoff |
| Release bars | nothing open | `SIGNOFF FAIL`: faults, the power-loads check fails on the clean copy too (open) | release |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `tb/`, `model/` | self-checking testbench, reference model, Murphi protocol models, the four-state and scan-shift benches |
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
database, and the floorplan and scan rules on it. On a clean clone of
commit `2292f57`, with an empty `HOME` and `THREADS=4`, it passed in 496 s.

`make signoff` rebuilds everything from a clean checkout: synthesis to GDS
(`make final`), the full `signoff run signoff/erding_lrc.toml`, and every
project check. A project check that fails counts as open only under its own
name in `signoff/pending`, a key without a colon, which the sign-off command
reads as the project's own; anything else fails the target. On a clean
checkout of commit `2292f57` it took 97 minutes with `THREADS=8`.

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
| `make scan-shift` | shifts a pattern through all sixteen chains of the final netlist (Icarus) |
| `make four-state` | four-state Icarus run of a netlist: no control output unknown after reset |
| `make clock-gating` | share of flops behind clock gates over every clock, per clock beside it (at least 90%) |
| `make check-floorplan-route` | utilization of the core less the keep-out, keep-out, pads, macros, layers, wires and scan rules on the routed database |
| `make clock-tree` | skew and insertion delay per mode and clock, every SRAM clocked no later than its flops, clock and hold buffer counts |
| `make hit-skew-route` | hit paths of every pixel against its synchronizer on the extracted layout, at slow, typical and fast |
| `make power-loads` | idle and partial-load power against full load at slow, typical beside it, from their bench runs on the final netlist with parasitics |
| `make power-breakdown` | standard-cell power of the same runs by class: trunk, tap trees, clock gates and registers by unit |
| `make gate-mbist` | `test=mbist` on the final netlist with all twelve macros |
| `make check-views` | every arc of each corner's Liberty view against flat timing of the routed chip, and the abstract's pins against the GDS |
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
