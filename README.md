# Erding-LRC

Erding-LRC is the readout chip of a 36-pixel SPAD line-array lidar receiver,
in IHP SG13G2 at a 115 MHz core clock. It synchronizes and counts the raw
pixel pulses, forms coincidences in six groups of six pixels, times each
coincidence with one of six shared time-to-digital converters, and
accumulates the events in 512-bin histograms held in twelve 512x16 two-port
SRAMs used as ping-pong banks. Frames leave on a 16-bit readout link with a
forwarded clock, configuration arrives on a 4-bit command link, and memory
BIST runs from a JTAG TAP. The chip is one flat level, `erding_lrc`, inside
a pad ring of 88 pads on a 2,600 um die.

![Placed floorplan](doc/images/erding_lrc_placed.png)

The picture shows the placed chip of commit `02cd00a`: the pad ring, the six
converters (orange) in the west capture strip, the three rows of SRAM pairs
facing each other across their engine channels, and the keep-out of the
converter-trim fuse bank in the core's northeast corner (red).

## Status

The RTL of every unit is written at full size and passes all twelve
testbench runs. The chip is placed, clock-tree built, routed and streamed to
GDS with seal ring by the project's own flow, but it is **not signed off**:
the full `signoff` run and the open items below remain. Open items are
listed with their figures in `signoff/pending` and `tb/pending`.

Targets against the figures measured so far. Each figure names the run that
gave it; runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained events per core cycle (`bench_events_per_cycle`) | at least 1.5 | 1.5 | bench, test=workload, commit `c41a009` |
| Frame drain in link cycles (`bench_drain_link_cycles`) | at most 3,072 | 3,072 | bench, test=workload, commit `c41a009` |
| Placed setup slack at slow, `func` and `mbist` | within 5% of 8.695 ns (-0.43 ns) | -0.261 ns (readout ports, ideal clocks) | place_after_reconciliation, commit `02cd00a` |
| Routed setup slack at slow, `func` and `mbist` | met | -0.914 ns, fixed in RTL since | route_first, commit `646f437` |
| Routed hold at fast, `func` and `mbist` | met | +0.017 ns | route_first, commit `646f437` |
| Hit paths, converter before synchronizer and within 136 ps | every pixel, every corner | 0 of 36 pixels fail (placed) | place_hit_balance, commit `646f437` |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 24 of 30 / 16 of 20 | mutants, commit `646f437` |
| Flops behind clock gates | at least 90% | 94.6% (count from synthesis) | place_after_reconciliation |
| Idle and partial-load power, static IR drop | 15%, 40%, 1.6% | not yet measured | |
| Timing closed in `scan` | met | not met: shift paths unstitched, hold -2.26 ns | route_first |

The plan counts on about 30,000 cells. Synthesis gives 19,150 cells at
`HISTORY_DEPTH` 16 (17,661 at 8), and placement 23,788; `HISTORY_DEPTH` is
set to 16, the value that comes nearest (runs/2026-12-23-first-synthesis-and-placement.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `tb/`, `model/` | self-checking testbench, reference model, Murphi protocol models |
| `views/erding_tdc/` | LEF, Liberty and behavioural model of the converter black box, with their generator |
| `constraints/` | SDC by clock and interface, one top file per mode (`func`, `scan`, `mbist`) |
| `flow/` | the flow's Tcl library and stage scripts, and its settings by stage |
| `scripts/` | the project's own checks (floorplan and scan rules, hit-path skew, clock skew) and helpers |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that each project check must fail on |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks, the flow through global
placement with its own stops (an unconstrained endpoint, an SDC name that
matches nothing, an illegal macro, an unconnected supply), `signoff run
--early` on the placed database, and the floorplan and scan rules. On this
machine it takes about seven minutes.

Other targets:

| Target | What it does |
|---|---|
| `make place reports` | synthesis, floorplan, scan flops, grid, placement and per-mode timing |
| `make final` | clock tree, routing, fill, GDS with seal ring and the hand-off views |
| `make hit-skew` | hit paths of every pixel against its synchronizer at slow, typical and fast |
| `make test-checks` | every project check against its bad input in `tests/cases/` |
| `make model` | the two Murphi models and their broken variants (outside CI) |

A stage is redone only when the content of its inputs or settings changes.
`THREADS` sets the thread count (default 8). `build/` may be a link to a
folder outside the checkout.

## Tools

The project needs the sign-off command `signoff` (1.6d), Yosys with its
built-in slang front end, OpenROAD and OpenSTA, Verilator, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` and the platform files of
`$FLOW_HOME/platforms/ihp-sg13g2`, and, outside CI, `rumur` for the Murphi
models. Only a `SIGNOFF PASS` of `signoff run signoff/erding_lrc.toml` signs
the chip off.
