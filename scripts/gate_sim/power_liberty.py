#!/usr/bin/env python3
# ============================================================================
# power_liberty.py : macro Liberty without clock-to-output arcs, for power
# ============================================================================
# OpenSTA propagates activity forward from its graph roots and through the
# flops it knows, so it never reaches the outputs of a macro with a
# clock-to-output arc (SRAM read data, converter result), nor the logic they
# feed, and leaves their simulated activity unused. Without those arcs the
# outputs become roots and take their activity from the VCD. The copy serves
# power only; it must never be used for timing.
import argparse
import re
import sys


def group_end(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def groups(text, kind, start=0, end=None):
    # (start, brace, end) of every group of a kind directly or deeper inside
    end = len(text) if end is None else end
    pattern = re.compile(r"\b%s\s*\([^)]*\)\s*\{" % kind)
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        brace = match.end() - 1
        finish = group_end(text, brace)
        yield match.start(), brace, finish
        position = finish + 1


def strip_cell(cell):
    # Cells with a state model are left alone: OpenSTA propagates through them.
    for kind in ("ff", "latch", "statetable"):
        if re.search(r"\b%s\s*\(" % kind, cell):
            return cell, 0
    removals = []
    for kind in ("pin", "bus"):
        for start, brace, finish in groups(cell, kind):
            body = cell[brace:finish]
            if not re.search(r"direction\s*:\s*\"?output", body) or re.search(r"\bfunction\s*:", body):
                continue
            for timing_start, _, timing_finish in groups(cell, "timing", brace, finish):
                removals.append((timing_start, timing_finish + 1))
    removals = sorted(set(removals))
    result = []
    position = 0
    for start, finish in removals:
        if start < position:
            continue
        result.append(cell[position:start])
        position = finish
    result.append(cell[position:])
    return "".join(result), len(removals)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.liberty) as handle:
        text = handle.read()
    pieces = []
    position = 0
    removed = 0
    for start, _, finish in groups(text, "cell"):
        cell, count = strip_cell(text[start:finish + 1])
        pieces.append(text[position:start])
        pieces.append(cell)
        position = finish + 1
        removed += count
    pieces.append(text[position:])
    with open(args.output, "w") as out:
        out.write("/* Written by scripts/gate_sim/power_liberty.py from %s, for power only */\n" % args.liberty)
        out.write("".join(pieces))
    print("%s: %d clock-to-output arcs removed" % (args.output, removed))


if __name__ == "__main__":
    sys.exit(main())
