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

The picture shows the GDS of release 1.5, built by `make signoff` from a
clean checkout of commit `60e0978` (`make picture-route`): the pad ring with
bond pads and seal ring, the six converters in the west capture strip, the
three rows of SRAM pairs with the power grid's straps over them, the fill,
and the empty keep-out of the converter-trim fuse bank in the core's
northeast corner.

## Targets

Release 1.5 is commit `60e0978` and release 1.4 commit `22dab08`; releases
1.3 (`71ba96d`), 1.2 (`a08c68e`), 1.1 (`78253e6`) and 1.0 (`2292f57`) are
given in their records. Each stays buildable. For every release, "signoff"
is `make signoff` on a clean checkout of its commit with
`SIGNOFF_ARGS=--record` and "checks" its project checks. The records are
runs/2026-12-27-release-1.5.rst and runs/2026-12-27-release-1.4.rst.

| Target | Specification | 1.4 | 1.5 | Run |
|---|---|---|---|---|
| Events per core cycle / frame drain | at least 1.5 / at most 3,072 link cycles | 1.5 / 3,072 | 1.5 / 3,072 | signoff |
| Setup at slow, `func` and `mbist` | at least 0 | +0.576 ns | +0.562 ns | signoff |
| Setup at slow, `scan` | at least 0 | +2.966 ns at `tdo` | +2.977 ns at `tdo` | signoff |
| Hold, every mode and corner | at least 0 | +0.051 ns | +0.051 ns | signoff |
| Clock slew at typical | at most 150 ps | 105.3 ps | 98.6 ps | signoff |
| Port skew, `scan` / `link_clk` in `func` | at most 1.2 ns / 0.5 ns | 0.871 ns / 0.287 ns | 0.873 ns / 0.301 ns | signoff |
| Slew and capacitance limits | every pin | pass (the first layout of its RTL failed, see its record) | pass | signoff |
| DRC / LVS | clean | clean by sign-off's deck, but 2 markers of TM2.bR on the core ring, which it did not report / clean | clean, TM2.bR included through the own deck / clean | signoff |
| Static IR drop at full-load power | at most 1.6% (2% at 1.25 times the power) | 0.27% | 0.27% | signoff |
| Mutants (all / control) | 26 of 30 / 14 of 20 | 28 / 16 | 28 / 17 | signoff |
| Line and branch coverage | at least 90% | 99.5% / 96.4% | 99.5% / 96.4% | signoff |
| Die area | at most 6,225,025 um2 | 6,225,025 um2 | 6,225,025 um2 | signoff |
| Full-load power (`test=workload`) | recorded | 30.75 mW typical; 22.33 mW core at slow | 30.77 mW typical; 22.36 mW core at slow | signoff; checks |
| Idle standard-cell power, at slow | at most 15% of full load | 11.4% | 11.4% | checks |
| Partial-load core power, at slow | at most 40% of full load | **42.4% (not met)** | **42.4% (not met)** | checks |
| Flops behind clock gates | at least 90% | 96.0% of 4,595 | 96.0% of 4,595 | checks |
| Scan shift, four-state, MBIST on the final netlist | pass | pass (16 chains of 275 to 276 flops), pass on both netlists, pass with 12 macros | pass (16 chains of 275 to 276 flops), pass on both netlists, pass with 12 macros | checks |
| Hit-path skew (routed) | every pixel within 136 ps | pass (least lead 0.468 ns at fast, converters 0.058 ns apart at typical) | pass (least lead 0.467 ns at fast, converters 0.058 ns apart at typical) | checks |
| SRAM clock ahead of its flops | at least 0 | 0.386 ns | 0.383 ns | checks |
| Laser block changes only while the strobe register is low | reason of the strobe's two-cycle path (section 6) | pass, 688 checks | pass, 688 checks | checks |
| LOST_FRAMES at a link reset after the capture of a packet's last word, with either synchronizer late | the packets the host did not receive whole | pass, 5 cases, 122 checks | pass, 5 cases, 122 checks | checks |
| Cells | about 30,000 | 19,761 synthesized, 29,154 placed | 19,761 synthesized, 29,164 placed | signoff |
| Verdict | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | signoff |

## Closed and open

Closed in release 1.5:

- The core ring's VDD and VSS lines, 10 um wide, lie 5.0 um apart, the
  least TopMetal2 space beside a line wider than 5.0 um over a run of more
  than 50 um (rule TM2.bR of the SG13G2 layout rules, section 5.25). They
  lay 2.0 um apart in 1.4: two markers of the rule, at (1247.52, 366.28) and
  (1247.52, 2128.52) um; the outer (VDD) ring moved 3 um outward.
- Sign-off's DRC did not report TM2.bR: the kit's deck holds it among its
  recommended rules, and run by hand with them on, it reported no marker on
  the 2.0 um ring. Sign-off now runs the own deck
  `signoff/decks/topmetal2.drc` beside the kit's (`[decks] own` in
  `signoff/erding_lrc.toml`, item `own/topmetal2`). On the floorplan of
  1.4 it gave the two markers at the places above; `make deck-cases` runs
  it on twelve cases of known marker count, and a planted fault narrows its
  space (runs/2026-12-27-release-1.5.rst).
- `SIGNOFF PASS` on a clean checkout of `60e0978`, with every project check
  but `power_loads` passing. Release 1.5 is a new layout run of the RTL of
  1.4 from the changed ring; no ECO or metal change was made on the 1.4
  layout.

What releases 1.4 and 1.3 closed is listed in their records.

Open:

- Partial-load power, 42.4% of full load at slow against 40% (42.4% on
  1.4, 42.0% on 1.3). The excess over a group-scaled partial load is
  0.77 mW where about 0.23 mW would meet the limit (signoff/pending). No
  change of 1.4 or 1.5 aimed at power.
- Found by reasoning, not simulated: the link side holds the read pointer
  sent to the core by a clock gate whose enable falls with the link reset's
  asynchronous assertion, and the flop's input changes at the same moment.
  A `link_rst_n` that falls within the gate's setup time before a
  `link_clk` edge may let that edge load the cleared pointer, or a mix of
  bits, into the pointer the core judges against. The testbench's models
  resolve no flop late but the synchronizers' first stages, so no run can
  show it.
- The held pointer lasts at least 1.6 ns beyond the latest sample of the
  core's judgement at the nominal clock periods (1.9 ns in the last case of
  `make tail-cut`); a `link_clk` faster than 100 MHz would shorten that.
- The third shot count of the binner is never selected (review finding 41);
  it is left for a later change.
- `flow/hit_paths.tcl` repeats the pin lookup of `flow/lib/clock_trunk.tcl`.
- The extra bench repeats the write that starts a run from idle in three
  tasks. flow/eco.tcl finds the converters again rather than sharing the
  lookup of flow/hit_tree_balance.tcl, and its clock round measures the
  converter clocks twice a pass.
- Mutants that survive, each with a written reason in the design review.
- The locked bench's runs took 42 s on the sign-off run of 1.5 (62 s on
  1.4); sign-off notes that over 40 s slows its
  gatesim and mutants items.
- The reference model judges a coincidence in a frame's first cycle with
  the previous frame's group enables; the extra bench checks the chip
  against the specification there.
- The converters are black boxes and the fuse bank is absent from the GDS
  (doc/integration.rst).
- `make ci` took 2,316 s on a clean clone of `60e0978`, beside the release
  build, and 2,092 s and 2,325 s on ones of `7b0b5ec` and `dc511d4`,
  against an aim of about 20 minutes; 1,190 s, 1,143 s and 1,288 s of it
  went to the build of the extra bench
  with the hierarchy probes (`make gate-idle`), on which `make laser-block`
  and `make tail-cut` then took 1 s and 2 s.
- The spec's section 9.9 and the integration notes give the power rows of
  release 1.3; those of 1.4 and 1.5 are in their records.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the four directed
runs that reach into the design's hierarchy (`make ambient-saturation`,
`make gate-idle`, `make laser-block`, `make tail-cut`), sign-off's own DRC
deck on its cases (`make deck-cases`), the flow through global placement
with its own stops, detailed placement with the scan chains, `signoff run
--early` on the placed database, and the floorplan and scan rules. On a
clean clone of commit `60e0978`, with an empty `HOME` and `THREADS=4`, it
passed in 2,316 s, beside the release build (`make gate-idle` 1,190 s,
`make deck-cases` 27 s). On a clean clone of `7b0b5ec`, which adds the
release's records, the picture, the pending row's reason, the design
review's text and a header comment of the own deck, it passed in 2,092 s
alone (`make gate-idle` 1,143 s), and on one of `dc511d4`, which adds its
figure, in 2,325 s alone. The commit after that shortens the comment on the
own deck in signoff/erding_lrc.toml to a pointer to the deck's header, adds
rows of runs/runs.csv and this sentence.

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
| `make deck-cases` | sign-off's own DRC deck (`signoff/decks/`) on cases of known marker count |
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
signs the chip off. Its DRC runs the kit's deck, which did not report rule
TM2.bR on this chip (see release 1.5), and the project's own deck for that
rule, `signoff/decks/topmetal2.drc`, which it lists under `[decks] own`.
