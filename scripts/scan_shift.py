#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : gate-level scan shift through every chain
# ============================================================================
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHAIN_COUNT = 16
CHAIN_LINE = re.compile(
    r"^chain (\d+) length (\d+) scan_in pixel\[(\d+)\] scan_out readout_data\[(\d+)\] lockups (\d+)")
COMPILE_SECONDS = 600
RUN_SECONDS = 600


def fail(message):
    print(f"scan-shift FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# chain report
# ----------------------------------------------------------------------------
# The bench drives pixel[i] and reads readout_data[i] for chain i, so the
# report must hold exactly chains 0 to 15 on those ports.
def read_chains(path):
    if not path.is_file():
        fail(f"no chain report at {path}")
    lengths = {}
    for line in path.read_text().splitlines():
        found = CHAIN_LINE.match(line)
        if not found:
            continue
        chain, length, scan_in, scan_out = (int(value) for value in found.groups()[:4])
        if scan_in != chain or scan_out != chain:
            fail(f"chain {chain} enters on pixel[{scan_in}] and leaves on readout_data[{scan_out}]")
        if chain in lengths:
            fail(f"chain {chain} is listed twice in {path}")
        lengths[chain] = length
    if sorted(lengths) != list(range(CHAIN_COUNT)):
        fail(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAIN_COUNT - 1}")
    return [lengths[chain] for chain in range(CHAIN_COUNT)]


# ----------------------------------------------------------------------------
# cell models
# ----------------------------------------------------------------------------
# Standard cells come from their Liberty functions, whose flops update by
# non-blocking assignment, so a flop behind a deeper clock tree branch still
# samples the old value of its neighbour. The clock gate, whose Liberty has
# only a state table, is modelled in tb/scan_shift_cells.sv.
def cell_models(liberty, out_dir):
    models = out_dir / "cells.v"
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"
    result = run(["yosys", "-p", script], out_dir / "cells.log", COMPILE_SECONDS,
                 dict(os.environ, TMPDIR="/tmp"))
    if result != 0 or not models.is_file():
        fail(f"yosys could not read {liberty}, see {out_dir / 'cells.log'}")
    return models


def run(command, log_path, seconds, environment=None):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=seconds,
                                  env=environment).returncode
        except subprocess.TimeoutExpired:
            log.write(f"\ntimed out after {seconds} s\n")
            return 124


# ----------------------------------------------------------------------------
# simulation
# ----------------------------------------------------------------------------
def main():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    platform = Path(os.environ.get("PLATFORM_DIR", ""))
    parser = argparse.ArgumentParser(description="scan shift through every chain of a chip netlist")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--liberty", type=Path,
                        default=platform / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")
    parser.add_argument("--pads", type=Path, default=kit / "sg13g2_io" / "verilog" / "sg13g2_io.v")
    parser.add_argument("--converter", type=Path, default=Path("views/erding_tdc/erding_tdc_model.sv"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.liberty, arguments.pads, arguments.converter):
        if not path.is_file():
            fail(f"missing input {path}")
    lengths = read_chains(arguments.chains)
    arguments.out.mkdir(parents=True, exist_ok=True)

    models = cell_models(arguments.liberty, arguments.out)

    program = arguments.out / "scan_shift.vvp"
    sources = ["tb/scan_shift_tb.sv", "tb/scan_shift_cells.sv", str(models), str(arguments.pads),
               str(arguments.converter), str(arguments.netlist)]
    compile_log = arguments.out / "compile.log"
    if run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(program)] + sources,
           compile_log, COMPILE_SECONDS) != 0:
        print(compile_log.read_text()[-3000:])
        fail(f"the netlist did not compile, see {compile_log}")

    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    run_log = arguments.out / "run.log"
    status = run(["vvp", "-n", str(program), f"+seed={arguments.seed}"] + plusargs, run_log, RUN_SECONDS)
    text = run_log.read_text()
    print("\n".join(line for line in text.splitlines() if line.startswith(("chain", "SCAN SHIFT"))))
    if status != 0 or "SCAN SHIFT PASS" not in text or "FAIL" in text:
        fail(f"simulation exit {status}, see {run_log}")
    print(f"scan-shift PASS: {CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)} flops on {arguments.netlist}")


if __name__ == "__main__":
    main()
