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

The picture shows the GDS of release 1.3, built by `make signoff` from a
clean checkout of commit `71ba96d` (`make picture-route`): the pad ring with
bond pads and seal ring, the six converters in the west capture strip, the
three rows of SRAM pairs with the power grid's straps over them, the fill,
and the empty keep-out of the converter-trim fuse bank in the core's
northeast corner.

## Targets

Release 1.3 is commit `71ba96d` and release 1.2 commit `a08c68e`; releases
1.1 (`78253e6`) and 1.0 (`2292f57`) are given in their records. Each stays
buildable. For every release, "signoff" is `make signoff` on a clean
checkout of its commit with `SIGNOFF_ARGS=--record` and "checks" its project
checks. The records are runs/2026-12-26-release-1.3.rst and
runs/2026-12-25-release-1.2.rst.

| Target | Specification | 1.2 | 1.3 | Run |
|---|---|---|---|---|
| Events per core cycle / frame drain | at least 1.5 / at most 3,072 link cycles | 1.5 / 3,072 | 1.5 / 3,072 | signoff |
| Setup at slow, `func` and `mbist` | at least 0 | +0.462 ns | +0.479 ns | signoff |
| Setup at slow, `scan` | at least 0 | +3.090 ns at `tdo` | +2.977 ns at `tdo` | signoff |
| Hold, every mode and corner | at least 0 | +0.051 ns | +0.059 ns | signoff |
| Clock slew at typical | at most 150 ps | 105.8 ps | 102.5 ps | signoff |
| Port skew, `scan` / `link_clk` in `func` | at most 1.2 ns / 0.5 ns | 0.883 ns / 0.236 ns | 0.808 ns / 0.275 ns | signoff |
| DRC / LVS | clean | clean / clean | clean / clean | signoff |
| Static IR drop at full-load power | at most 1.6% (2% at 1.25 times the power) | 0.26% | 0.26% | signoff |
| Mutants (all / control) | 26 of 30 / 14 of 20 | 28 / 16 | 28 / 16 | signoff |
| Line and branch coverage | at least 90% | 99.5% / 96.3% | 99.5% / 96.3% | signoff |
| Die area | at most 6,225,025 um2 | 6,225,025 um2 | 6,225,025 um2 | signoff |
| Full-load power (`test=workload`) | recorded | 30.52 mW typical; 22.14 mW core at slow | 30.42 mW typical; 21.99 mW core at slow | signoff; checks |
| Idle standard-cell power, at slow | at most 15% of full load | 11.4% | 11.2% | checks |
| Partial-load core power, at slow | at most 40% of full load | **42.2% (not met)** | **42.0% (not met)** | checks |
| Flops behind clock gates | at least 90% | 96.0% of 4,593 | 96.0% of 4,593 | checks |
| Scan shift, four-state, MBIST on the final netlist | pass | pass | pass (16 chains of 275 to 276 flops), pass on both netlists, pass with 12 macros | checks |
| Hit-path skew (routed) | every pixel within 136 ps | pass (least lead 0.457 ns at fast, converters 0.103 ns apart at typical) | pass (least lead 0.487 ns at fast, converters 0.044 ns apart at typical) | checks |
| SRAM clock ahead of its flops | at least 0 | 0.390 ns | 0.461 ns | checks |
| Laser block changes only while the strobe register is low | reason of the strobe's two-cycle path (section 6) | not asserted | pass, 688 checks | checks |
| Cells | about 30,000 | 19,726 synthesized, 28,944 placed | 19,665 synthesized, 29,130 placed | signoff |
| Verdict | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | signoff |

## Closed and open

Closed in release 1.3:

- A disable of the laser strobe holds for the rest of its frame, so an
  enable written within the frame waits for the next one
  (`test=strobe_reenable`).
- LOST_FRAMES counts every frame packet that the host did not capture
  whole: the FIFO's read pointer counts a word only after the host's
  capture edge (`test=header_cut`, and the locked bench's exact check in
  `test=resets` and `test=reset_length`).
- The laser block clears only while the strobe register is low, so the
  first pulse after leaving scan starts at a shot and runs its full width
  (`test=laser_release`). The strobe's two-cycle exception covers both
  paths to the pin, each with its reason in constraints/ports_func.tcl and
  the specification (section 6), and `make laser-block` asserts the
  block's reason at every clock edge.
- The locked bench passes every run, and no row of it stands in
  `signoff/pending`.
- The documents state the GROUP_CONFIG reset at every history depth, the
  commands that meet a reset in pin terms, the allocator's pointer, the
  strobe disable's edge, a dropped AMBIENT_LO read, a read that meets a
  frame packet, the synchronizer model's late window, and the checks that
  protect the synchronizers and the hit paths.
- The ECO's functional rounds buffer SRAM inputs whose slew repair cannot
  reach, and its clock round matches the six converter clocks at typical
  on the extraction. The first layout of the mended RTL failed on both
  (runs/2026-12-26-release-1.3.rst).
- `SIGNOFF PASS` on a clean checkout of `71ba96d`, with every project check
  but `power_loads` passing. Release 1.3 is a new layout run from the mended
  RTL; no ECO or metal change was made on the 1.2 layout, so no patch of one
  stands in the tree.
- A clean build of `07d5da3` (the 1.2 design and flow) on this release's
  machine wrote the 70 stage outputs listed for release 1.2.

Open:

- Partial-load power, 42.0% of full load at slow against 40%. The excess
  over a group-scaled partial load is 0.69 mW where about 0.26 mW would meet
  the limit, spread over many small classes (signoff/pending).
- The third shot count of the binner is never selected (review finding 41);
  it is left for a later change.
- `flow/hit_paths.tcl` repeats the pin lookup of `flow/lib/clock_trunk.tcl`.
- The extra bench repeats the write that starts a run from idle in three
  tasks. flow/eco.tcl finds the converters again rather than sharing the
  lookup of flow/hit_tree_balance.tcl, and its clock round measures the
  converter clocks twice a pass.
- Mutants that survive, each with a written reason in the design review.
- The locked bench's runs took 61 s on the sign-off run of 1.3 (39.4 s on
  1.2, on another machine); sign-off notes that over 40 s slows its gatesim
  and mutants items.
- The reference model judges a coincidence in a frame's first cycle with
  the previous frame's group enables; the extra bench checks the chip
  against the specification there.
- The converters are black boxes and the fuse bank is absent from the GDS
  (doc/integration.rst).
- `make ci` took 3,250 s on a clean clone of `71ba96d` and 2,901 s on one of
  `e137db5`, against an aim of about 20 minutes. 1,843 s and 1,570 s of it
  went to the build of the extra bench with the hierarchy probes
  (`make gate-idle`); the first ran beside the release build. The same
  build took 1,997 s of the release's project checks (`make laser-block`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the flow through
global placement with its own stops, detailed placement with the scan
chains, `signoff run --early` on the placed database, the floorplan and scan
rules, and the four directed runs that reach into the design's hierarchy
(`make ambient-saturation`, `make gate-idle`, `make laser-block`,
`make tail-cut`). On a
clean clone of commit `71ba96d`, with an empty `HOME` and `THREADS=4`, it
passed in 3,250 s, beside the release build. On a clean clone of
`634985d`, which adds the release's records and documents, it passed in
2,974 s. On a clean clone of `e137db5`, which adds the merge of the
recipes of `make gate-idle` and `make laser-block` into one (`e5bb4e5`) and
release 1.3's commit and figures in the power paragraphs of the documents,
it passed in 2,901 s (`make gate-idle` 1,570 s, `make laser-block` 2 s on
the same probe binary). The commits after it change this README, the
run records and the line wrapping of two specification paragraphs.

`make signoff` rebuilds everything from a clean checkout: synthesis to GDS
(`make final`), the full `signoff run signoff/erding_lrc.toml`, and every
project check. A project check that fails counts as open only under its own
name in `signoff/pending`; anything else fails the target. The release run
is `signoff run signoff/erding_lrc.toml --release` on that build, with
`HOME` set. `make checksums` writes the md5 of every stage output in flow
order, so that two builds compare with `diff`; the release records list
them.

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
| `make ambient-saturation`, `make gate-idle`, `make laser-block`, `make tail-cut` | directed runs of the extra bench through the hierarchy |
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
