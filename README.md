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

The picture shows the GDS that `make final` built from commit `cb7c723`:
the pad ring with bond pads and seal ring, the six converters in the west
capture strip, the three rows of SRAM pairs with the power grid's straps
over them, the fill, and the empty keep-out of the converter-trim fuse bank
in the core's northeast corner. The placed floorplan is in
`doc/images/erding_lrc_placed.png`.

## Status

The RTL is frozen and the chip is built from it: scan chains, clock trees,
routing, ECO repair, fill, seal ring and GDS by the project's own flow.
`signoff run signoff/erding_lrc.toml --record` on the chip that
`make final` built from commit `cb7c723` ended in **`SIGNOFF PASS`**: 29
checks passed, among them DRC with no violation, LVS, equivalence,
crossings, slack in every mode and corner, clocks, electrical limits,
power, IR drop, coverage and mutants (runs/2026-12-24-signoff-pass.rst).

One requirement is still open, and the sign-off command does not judge it:
idle and partial-load power, 26.3% and 49.3% of full load against 15% and
40%, from the project's power-loads check (`project:power_loads` in
`signoff/pending`). The two clock trunks draw 3.1 mW in every bench run,
15% of full load by themselves (`make power-breakdown`); meeting the
limits needs a clock gate at the root of the acquisition units, an RTL
change after freeze, and a trunk of fewer and smaller buffers.

The chip passed once two flow changes were made
(runs/2026-12-24-corner-scale-and-clock-round.rst). The flow now reads
each extraction, and sets its estimates, at sign-off's capacitance scale
for each corner (1.12 at slow, 0.88 at fast), which it had missed. The
ECO stage starts with a clock slew round and ends with a functional and a
fast scan round.

## RTL freeze and outline

The RTL is frozen at commit `03b3896`. From there on an RTL change needs a
reason from a report, a review or a failing test, and the coverage check
runs in CI. The last changes before freeze each came from a sign-off
report: the bank flag held once per histogram engine (setup -0.485 ns to
the SRAM address pins), and the group window and threshold held in the
frame controller with the bank clear counted there (setup -0.66 ns into the
group clock gates).

`make outline` derives the outline from the synthesized netlist of the
frozen RTL and writes `flow/outline.mk`: 354,429 um2 of standard cells and
1,163,502 um2 of macros at 52% of the core less the 300 x 300 um keep-out
give a core of 1,734.7 um, rounded to 1,735 um; the pad ring at its
smallest pitch would allow 1,661 um, so utilization governs. The die is
1,735 + 2 x 380 = 2,495 um and the pads sit 84 um apart. The derivation is
in doc/specification.rst, section Sizing.

## Targets

Each figure names the run that gave it; runs are recorded in `runs/`.
"signoff" is the full `signoff run --record` on the chip of `cb7c723`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Events per core cycle / frame drain | at least 1.5 / at most 3,072 link cycles | 1.5 / 3,072 | signoff, `cb7c723` |
| Setup at slow, `func` and `mbist` | at least 0 | +0.315 ns | signoff |
| Hold, every mode and corner | at least 0 | +0.051 ns (fast, every mode) | signoff |
| Setup in `scan` | at least 0 | +2.918 ns | signoff |
| Clock slew at typical / port skew in `scan` | at most 150 ps / 1.2 ns | 121.7 ps / 0.689 ns | signoff |
| DRC / LVS | clean | 0 violations / clean | signoff |
| Static IR drop at full-load power | at most 1.6% | 0.29% (fed at the pads) | signoff |
| Mutants (all / control) | 85% / 70% | 26 of 30 / 16 of 20 | signoff |
| Line and branch coverage | at least 90% | 99.5% / 96.1% | signoff |
| Full-load power (`test=workload`, typical) | recorded | 32.17 mW (sign-off); 20.99 mW cells, 7.15 mW SRAM (make power-loads) | signoff; make power-loads on `cb7c723` |
| Idle / partial-load power | at most 15% / 40% of full load | 26.3% / 49.3% | make power-loads on `cb7c723` |
| Flops behind clock gates | at least 90% | 95.6% of core_clk flops (4,164 of 4,357) | make clock-gating on `cb7c723` |
| Scan shift, four-state, MBIST on the final netlist, hit-path skew (routed), SRAM clock arrival | pass | pass, pass, pass, 0 of 36 pixels fail, every SRAM ahead of its flops | make project-checks on `cb7c723` (9 passed, power-loads open) |
| Cells | about 30,000 | 19,361 synthesized, 29,017 placed | signoff; make check-floorplan-route on `cb7c723` |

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
database, and the floorplan and scan rules on it. On a clean clone of commit `cb7c723` it passed in 8 minutes.

`make signoff` rebuilds everything from a clean checkout: synthesis to GDS
(`make final`), the full `signoff run signoff/erding_lrc.toml`, and every
project check. A project check that fails counts as open only under its own
key in `signoff/pending` (`project:NAME`, a key that names no design, so
that the sign-off command reads it as the project's own); anything else fails the
target.

| Target | What it does |
|---|---|
| `make place reports` | synthesis, floorplan, scan flops and chains, grid, placement and per-mode timing |
| `make final` | clock trees, scan hold, routing, the ECO rounds, fill, GDS with seal ring and the hand-off views |
| `make signoff` | `make final`, the sign-off run and the project checks below |
| `make scan-shift` | shifts a pattern through all sixteen chains of the final netlist (Icarus) |
| `make four-state` | four-state Icarus run of a netlist: no control output unknown after reset |
| `make clock-gating` | share of flops behind clock gates, per clock (at least 90%) |
| `make check-floorplan-route` | utilization of the core less the keep-out, keep-out, pads, macros, layers, wires and scan rules on the routed database |
| `make clock-tree` | skew and insertion delay per mode and clock, and every SRAM clocked no later than its flops |
| `make hit-skew-route` | hit paths of every pixel against its synchronizer on the extracted layout, at slow, typical and fast |
| `make power-loads` | idle and partial-load power against full load, from their bench runs on the final netlist with parasitics |
| `make gate-mbist` | `test=mbist` on the final netlist with all twelve macros |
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
