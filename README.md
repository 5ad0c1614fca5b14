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

The picture shows the GDS of release 1.2, built by `make signoff` from a
clean checkout of commit `a08c68e` (`make picture-route`): the pad ring with
bond pads and seal ring, the six converters in the west capture strip, the
three rows of SRAM pairs with the power grid's straps over them, the fill,
and the empty keep-out of the converter-trim fuse bank in the core's
northeast corner.

## Targets

Release 1.2 is commit `a08c68e`, release 1.1 commit `78253e6` and release 1.0
commit `2292f57`; each stays buildable. For every release, "signoff" is
`make signoff` on a clean checkout of its commit with `SIGNOFF_ARGS=--record`,
"checks" its project checks and "release" the `--release` run on the same
build. The records are runs/2026-12-25-release-1.2.rst,
runs/2026-12-25-release-1.1-free-running-tree.rst and
runs/2026-12-25-release-1.0.rst.

| Target | Specification | 1.0 | 1.1 | 1.2 | Run |
|---|---|---|---|---|---|
| Events per core cycle / frame drain | at least 1.5 / at most 3,072 link cycles | 1.5 / 3,072 | 1.5 / 3,072 | 1.5 / 3,072 | signoff |
| Setup at slow, `func` and `mbist` | at least 0 | +0.321 ns | +0.433 ns | +0.462 ns | signoff |
| Setup at slow, `scan` | at least 0 | +3.179 ns at `tdo` | +3.152 ns at `tdo` | +3.090 ns at `tdo` | signoff |
| Hold, every mode and corner | at least 0 | +0.051 ns | +0.054 ns | +0.051 ns | signoff |
| Clock slew at typical | at most 150 ps | 139.5 ps | 138.8 ps | 105.8 ps | signoff |
| Port skew, `scan` / `link_clk` in `func` | at most 1.2 ns / 0.5 ns | 0.902 ns / within | 0.909 ns / 0.195 ns | 0.883 ns / 0.236 ns | signoff |
| DRC / LVS | clean | clean / clean | clean / clean | clean / clean | signoff |
| Static IR drop at full-load power | at most 1.6% (2% at 1.25 times the power) | 0.29% | 0.30% | 0.26% | signoff |
| Mutants (all / control) | 26 of 30 / 14 of 20 | 28 / 17 | 28 / 16 | 28 / 16 | signoff |
| Line and branch coverage | at least 90% | 99.5% / 96.1% | 99.5% / 96.0% | 99.5% / 96.3% (96.0% by the locked bench alone) | signoff |
| Die area | at most 6,225,025 um2 | 6,225,025 um2 | 6,225,025 um2 | 6,225,025 um2 | signoff |
| Full-load power (`test=workload`) | recorded | 31.86 mW typical; 23.03 mW core at slow | 31.58 mW typical; 23.03 mW core at slow | 30.52 mW typical; 22.14 mW core at slow | signoff; checks |
| Idle standard-cell power, at slow | at most 15% of full load | **21.3% (not met)** | 11.0% | 11.4% | checks |
| Partial-load core power, at slow | at most 40% of full load | **48.2% (not met)** | **43.5% (not met)** | **42.2% (not met)** | checks |
| Flops behind clock gates | at least 90% | 94.5% | 96.0% of 4,593 | 96.0% of 4,593 | checks |
| Scan shift, four-state, MBIST on the final netlist | pass | pass | pass | pass (16 chains of 275 to 276 flops), pass on both netlists, pass with 12 macros | checks |
| Hit-path skew (routed) | every pixel within 136 ps | pass | pass (least lead 0.414 ns at fast, converters 0.064 ns apart at typical) | pass (least lead 0.457 ns at fast, converters 0.103 ns apart at typical) | checks |
| SRAM clock ahead of its flops | at least 0 | 0.416 ns | 0.317 ns | 0.390 ns | checks |
| Two clean builds of one commit | equal | not compared | not reproduced (a rebuild of `97f1d81` differed from the tree stage on) | 70 of 70 stage outputs equal | release record |
| Cells | about 30,000 | 19,343 synthesized, 29,252 placed | 19,328 synthesized, 28,784 placed | 19,726 synthesized, 28,944 placed | signoff |
| Verdict | `SIGNOFF PASS` | `SIGNOFF PASS`; release run `SIGNOFF FAIL` (power open) | `SIGNOFF PASS`; release run `SIGNOFF FAIL` (power open) | `SIGNOFF PASS`; release run `SIGNOFF FAIL` (power open) | signoff; release |

## Closed and open

Closed in release 1.2:

- `SIGNOFF PASS` on a clean checkout of `a08c68e`: DRC with no violation,
  LVS, equivalence, crossings, slack in every mode and corner, clocks,
  electrical limits, power, IR drop, the bench on RTL and both netlists,
  coverage, mutants, the rebuilt converter views and the planted faults of
  the project's own checks. All project checks but `power_loads` pass.
- A clean build reproduces: two builds of `a08c68e` side by side wrote the
  same 70 stage outputs, from the synthesis netlist to the GDS and every
  view. The causes of the differences found on the way (pin handles sorted
  by address, dates in the SPEF and GDS, the mirror optimization's order,
  the order of a view's timing groups) are fixed in the flow.
- The ECO clock round measures its clock pins again after it routes and
  repairs what is still over 0.11 ns, and every later round that routes
  ends with a clock round. The worst clock pin is 105.8 ps at typical.
- `make power-breakdown` splits the power by root-gate branch and by unit,
  and the specification's power budget is set from it (section 9.9).
- Three changes against partial-load power, each reviewed where it changed
  the RTL (doc/design_review.rst, findings 41 and 42) with directed runs
  of the extra bench: partial load fell from 43.5% to 42.2% of full load.

Open:

- Partial-load power, 42.2% of full load at slow against 40%, after three
  recorded changes; the release run fails on it. The excess over a
  group-scaled partial load is 0.72 mW where about 0.24 mW would meet the
  limit, spread over many small classes (signoff/pending).
- The third shot count of the binner is never selected, and at the tree
  stage it starts the slowest path into a result (review finding 41); it
  is left for a later change.
- `flow/hit_paths.tcl` repeats the pin lookup of `flow/lib/clock_trunk.tcl`.
- Mutants that survive, each with a written reason in the design review.
- The locked bench's twelve runs took 39.4 s on the sign-off run of 1.2;
  sign-off notes that over 40 s slows its gatesim and mutants items.
- The reference model judges a coincidence in a frame's first cycle with
  the previous frame's group enables; the extra bench checks the chip
  against the specification there.
- The converters are black boxes and the fuse bank is absent from the GDS
  (doc/integration.rst).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the flow through
global placement with its own stops, detailed placement with the scan
chains, `signoff run --early` on the placed database, the floorplan and scan
rules, and the two directed runs that reach into the design's hierarchy
(`make ambient-saturation`, `make gate-idle`). On a clean clone of commit
`a08c68e`, with an empty `HOME` and `THREADS=4`, it passed in 1,713 s, of
which 894 s went to `make gate-idle`, nearly all of it one compile unit of
the extra bench, which grew with the three new runs of release 1.2. On a
clean clone of `e228102`, which shares the extra bench's frame comparison
among its runs, it passed in 1,751 s. The commits after it change only this
README.

`make signoff` rebuilds everything from a clean checkout: synthesis to GDS
(`make final`), the full `signoff run signoff/erding_lrc.toml`, and every
project check. A project check that fails counts as open only under its own
name in `signoff/pending`; anything else fails the target. The release run
is `signoff run signoff/erding_lrc.toml --release` on that build, with
`HOME` set. `make checksums` writes the md5 of every stage output in flow
order, so that two builds compare with `diff`; the release record lists
them for release 1.2.

| Target | What it does |
|---|---|
| `make place reports` | synthesis, floorplan, scan flops and chains, grid, placement and per-mode timing |
| `make final` | clock trees, scan hold, routing, the ECO rounds, fill, GDS with seal ring and the hand-off views |
| `make signoff` | `make final`, the sign-off run and the project checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make checksums` | md5 of every stage output and hand-off view in `checksums.txt` of the build folder |
| `make views`, `make check-views` | hand-off views (GDS, abstract LEF, netlist, Liberty and SPEF per corner, SDC per mode), and their comparison with the routed chip |
| `make power-loads`, `make power-breakdown` | idle and partial load against full load on the final netlist; standard-cell power by root-gate branch and by unit |
| `make power-cts`, `make clock-tree-cts` | the same power runs and the clock report at the clock-tree stage, to judge a change before routing |
| `make clock-tree`, `make hit-skew-route` | skew, insertion delay and SRAM clock advance; hit paths of every pixel on the extracted layout |
| `make scan-shift`, `make four-state`, `make clock-gating`, `make gate-mbist` | scan chains, four-state reset, share of gated flops, MBIST on the final netlist |
| `make ambient-saturation`, `make gate-idle` | directed runs of the extra bench through the hierarchy |
| `make test-checks`, `make test-checks-final` | every project check against its bad input in `tests/cases/` |
| `make outline`, `make model` | the outline from the synthesized netlist; the Murphi models (outside CI) |

A stage is redone only when the content of its inputs or settings changes.
`THREADS` sets the thread count (default 8), and `build/` may be a link to
a folder outside the checkout.

## Tools

The project needs the sign-off command `signoff` (1.6d), Yosys with its
built-in slang front end, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` and the platform files
of `$FLOW_HOME/platforms/ihp-sg13g2`, and, outside CI, `rumur` for the
Murphi models. Only a `SIGNOFF PASS` of `signoff run signoff/erding_lrc.toml`
signs the chip off.
