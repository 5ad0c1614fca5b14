#!/usr/bin/env python3
# ============================================================================
# derive_outline.py : core and die from utilization or pad ring
# ============================================================================
"""Derives the chip outline from the synthesized netlist at RTL freeze.

The core is the larger of two squares: the one in which the synthesized
standard cells and the macros fill the target share of the core less the
keep-out, and the one that the pad ring leaves inside its pads at their
smallest pitch. Writes flow/outline.mk.
"""
import argparse
import math
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def cell_counts(stat_path, top):
    """Instance counts of the top module from Yosys' stat report."""
    counts = {}
    in_top = False
    with open(stat_path) as stat:
        for line in stat:
            if re.match(r"^=== ", line):
                in_top = line.strip() == f"=== {top} ==="
                continue
            match = re.match(r"^\s+(\d+)\s+[0-9.E+]+\s+(\S+)\s*$", line)
            if in_top and match and match.group(2) != "cells":
                counts[match.group(2)] = int(match.group(1))
    if not counts:
        sys.exit(f"derive_outline: no cell counts in {stat_path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--keepout", type=float, required=True)
    parser.add_argument("--ring", type=float, nargs=4, required=True,
                        metavar=("SEALRING", "BONDPAD", "IO_LENGTH", "CORE_GAP"))
    parser.add_argument("--pads", type=int, required=True, help="pads on each edge")
    parser.add_argument("--pad-width", type=float, required=True)
    parser.add_argument("--min-gap", type=float, required=True, help="narrowest filler between pads")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    counts = cell_counts(args.stat, args.top)

    # cell and macro areas
    cell_area = 0.0
    macro_area = 0.0
    missing = []
    for name, count in counts.items():
        if name not in sizes:
            missing.append(name)
            continue
        width, height = sizes[name]
        if name.startswith("sg13g2_IOPad") or name.startswith("bondpad"):
            continue
        if name.startswith("sg13g2_"):
            cell_area += count * width * height
        else:
            macro_area += count * width * height
    if missing:
        sys.exit(f"derive_outline: no LEF size for {', '.join(sorted(missing))}")

    # core from utilization
    keepout_area = args.keepout ** 2
    core_utilization = math.sqrt((cell_area + macro_area) / args.utilization + keepout_area)

    # core from the pad ring
    sealring, bondpad, io_length, core_gap = args.ring
    ring_inner = 2 * (sealring + bondpad + io_length)
    die_ring = ring_inner + args.pads * args.pad_width + (args.pads - 1) * args.min_gap
    core_ring = die_ring - ring_inner - 2 * core_gap

    core = math.ceil(max(core_utilization, core_ring))
    die = int(round(core + ring_inner + 2 * core_gap))
    pitch = math.floor((die - ring_inner - args.pad_width) / (args.pads - 1))
    governs = "utilization" if core_utilization >= core_ring else "pad ring"
    utilization = (cell_area + macro_area) / (core ** 2 - keepout_area)

    with open(args.output, "w") as out:
        out.write(f"""# ============================================================================
# outline.mk : chip outline derived at RTL freeze
# ============================================================================
# Written by scripts/derive_outline.py (make outline); do not edit.
#
# standard cells, synthesized   {cell_area:12.0f} um2
# macros (SRAMs, converters)    {macro_area:12.0f} um2
# keep-out                      {keepout_area:12.0f} um2
# core from {args.utilization:.0%} utilization    {core_utilization:12.1f} um
# core from the pad ring        {core_ring:12.1f} um  (die {die_ring:.1f} um at {args.pad_width:.0f} um pads, {args.min_gap:.0f} um apart)
# governed by                   {governs}
# utilization at this core      {utilization:12.1%}
DIE_SIZE     ?= {die}
CORE_SIZE    ?= {core}
IO_PAD_PITCH ?= {pitch}
""")
    print(f"outline: core {core} um, die {die} um, pad pitch {pitch} um ({governs}; "
          f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, {utilization:.1%})")


if __name__ == "__main__":
    main()
