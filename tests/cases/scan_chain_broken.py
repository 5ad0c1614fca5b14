#!/usr/bin/env python3
# ============================================================================
# scan_chain_broken.py : one scan flop bypassed in a netlist copy
# ============================================================================
# expect: chain  5 FAIL
import re
import sys
from pathlib import Path

CHAIN = 5
BYPASSED = 100


def chain_flops(report, chain):
    flops = []
    inside = False
    for line in Path(report).read_text().splitlines():
        if line.startswith("chain "):
            inside = line.split()[1] == str(chain)
            continue
        fields = line.split()
        if inside and len(fields) >= 3 and fields[1] == "flop":
            flops.append(fields[2])
    return flops


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


# The flop after the bypassed one takes its scan data from the flop before
# it, so the chain is one stage shorter than the report says.
def main():
    netlist, report, output = sys.argv[1:4]
    flops = chain_flops(report, CHAIN)
    if len(flops) <= BYPASSED + 1:
        sys.exit(f"chain {CHAIN} has only {len(flops)} flops in {report}")
    source, skipped, target = flops[BYPASSED - 2:BYPASSED + 1]
    text = Path(netlist).read_text()

    def connections(name):
        found = re.search(r"\s" + re.escape(verilog_name(name)) + r"\s*\((.*?)\);", text, re.S)
        if not found:
            sys.exit(f"{name} not found in {netlist}")
        return found

    source_net = re.search(r"\.Q\((.*?)\)", connections(source).group(1), re.S).group(1)
    target_match = connections(target)
    body = target_match.group(1)
    changed = re.sub(r"\.SCD\((.*?)\)", lambda match: f".SCD({source_net})", body, count=1, flags=re.S)
    if changed == body:
        sys.exit(f"{target} keeps its scan input")
    text = text[:target_match.start(1)] + changed + text[target_match.end(1):]
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text(text)
    print(f"chain {CHAIN}: {skipped} bypassed, {target} now shifts from {source}")


if __name__ == "__main__":
    main()
