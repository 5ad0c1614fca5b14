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

![Routed chip](doc/images/erding_lrc_routed.png)

The picture shows the GDS of commit `3679cf9` as `make final` built it: the
pad ring with bond pads and seal ring, the six converters in the west
capture strip, the three rows of SRAM pairs with the power grid's straps
over them, and the empty keep-out of the converter-trim fuse bank in the
core's northeast corner. The placed floorplan is in
`doc/images/erding_lrc_placed.png`.

## Status

The RTL of every unit is written at full size and passes all twelve
testbench runs. The chip is placed, clock-tree built, routed and streamed to
GDS with seal ring and fill by the project's own flow, and one full
`signoff` run has been made on it (runs/2026-12-24-first-full-signoff.rst).
The chip is **not signed off**: that run ended in `SIGNOFF FAIL`, and every
miss stands with its figure in `signoff/pending` (the command allows one
pending list, so the bench's rows would go there too; none is open). The
RTL is not frozen.

Closed: the full-size RTL and bench, the throughput goals, the Murphi
models, the placed slack within 5% of the period in `func` and `mbist`,
the hit-path balance of every pixel, mutants and coverage, LVS, the IR-drop
limit (an estimate), the floorplan and scan-flop rules in CI.

Open: routed setup and hold in `func` and `mbist`, `scan` timing (chains
not stitched), slew and capacitance after routing, clock port skew and
clock slew, DRC of the fill, one gate-level random start, the project's
power, clock-gating, scan-shift and four-state scripts, and RTL freeze with
the derived outline.

Targets against the figures measured so far. Each figure names the run that
gave it; runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained events per core cycle (`bench_events_per_cycle`) | at least 1.5 | 1.5 | first_full_signoff, commit `3679cf9` |
| Frame drain in link cycles (`bench_drain_link_cycles`) | at most 3,072 | 3,072 | first_full_signoff |
| Placed setup slack at slow, `func` and `mbist` | within 5% of 8.695 ns (-0.43 ns) | -0.331 ns (readout ports against the forwarded clock, ideal clocks) | place_current, commit `9f67452` |
| Routed setup slack at slow, `func` and `mbist` | at least 0 | -0.485 ns | first_full_signoff |
| Routed hold, `func` and `mbist` | at least 0 at every corner | -0.182 ns (slow), -0.029 ns (fast) | first_full_signoff |
| Timing in `scan` | met | setup +2.78 ns, hold -2.10 ns | first_full_signoff |
| Hit paths: converters before the synchronizer, matched within 136 ps | every pixel, every corner | 0 of 36 pixels fail (placed) | place_hit_balance, commit `646f437` |
| Static IR drop at full-load power | at most 1.6% | 0.34% (estimate, fed at the pads) | first_full_signoff |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 16 of 20 | first_full_signoff |
| RTL line and branch coverage | at least 90% | 99.5% / 96.1% | first_full_signoff |
| DRC (IHP decks) | no violation | 571,116, almost all in the fill | first_full_signoff |
| LVS | clean | clean (22 of 22 items) | first_full_signoff |
| Flops behind clock gates | at least 90% | 94.6% (count from synthesis, no project script yet) | place_after_reconciliation |
| Full-load power (`test=workload`, typical) | recorded | 33.97 mW | first_full_signoff |
| Idle and partial-load power | at most 15% and 40% of full load | not yet measured | |

The plan counts on about 30,000 cells. Synthesis gives 19,150 cells at
`HISTORY_DEPTH` 16 (17,661 at 8), and placement 23,788; `HISTORY_DEPTH` is
set to 16, the value that comes nearest (runs/2026-12-23-first-synthesis-and-placement.rst).
The routed chip holds 28,100 placed cells with fill and repair.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `tb/`, `model/` | self-checking testbench, reference model, Murphi protocol models |
| `views/erding_tdc/` | LEF, Liberty and behavioural model of the converter black box, with their generator |
| `constraints/` | SDC by clock and interface, one top file per mode (`func`, `scan`, `mbist`) |
| `flow/` | the flow's Tcl library and stage scripts, and its settings by stage |
| `scripts/` | the project's own checks (floorplan and scan rules, hit-path skew, clock skew), stage keys, pictures and the CI steps |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that each project check must fail on |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks, the flow through global
placement with its own stops (an unconstrained endpoint, an SDC name that
matches nothing, an illegal macro, an unconnected supply), detailed
placement, `signoff run --early` on the placed database, and the floorplan
and scan rules on it. On a clean clone it took 9 minutes on this machine,
with other runs beside it.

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
