#!/usr/bin/env python3
# ============================================================================
# check_views_spef.py : a SPEF view against sign-off's extraction
# ============================================================================
# Run by make check-views-spef, once for each corner. The view and sign-off's
# file of the same corner are read net by net: every net of either must be
# in the other, with the same total capacitance and the same sum of
# resistances within the tolerance. Both files give capacitance in units of
# their own C_UNIT, which carries the corner's scale, so the units are
# applied before the comparison. A file that cannot be read, or holds no
# net, fails.
import argparse
import sys

UNIT_SCALE = {"F": 1e12, "PF": 1.0, "NF": 1e3, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}


class SpefError(Exception):
    pass


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net."""
    cap_unit = None
    res_unit = None
    names = {}
    caps = {}
    res = {}
    section = None
    net = None
    try:
        channel = open(path, encoding="ascii", errors="replace")
    except OSError as error:
        raise SpefError(f"{path}: {error.strerror}")
    with channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*C_UNIT":
                cap_unit = float(fields[1]) * UNIT_SCALE[fields[2].upper()]
            elif head == "*R_UNIT":
                res_unit = float(fields[1]) * UNIT_SCALE[fields[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = None
            elif head == "*D_NET":
                if len(fields) != 3:
                    raise SpefError(f"{path}:{number}: unparsed *D_NET line")
                net = names.get(fields[1], fields[1])
                if net in caps:
                    raise SpefError(f"{path}:{number}: net {net} given twice")
                caps[net] = float(fields[2])
                res[net] = 0.0
                section = "net"
            elif head == "*END":
                net = None
                section = None
            elif section == "map" and head.startswith("*"):
                if len(fields) != 2:
                    raise SpefError(f"{path}:{number}: unparsed name map line")
                names[head] = fields[1]
            elif head == "*RES" and net is not None:
                section = "res"
            elif head in ("*CONN", "*CAP") and net is not None:
                section = "net"
            elif section == "res" and net is not None and not head.startswith("*"):
                if len(fields) != 4:
                    raise SpefError(f"{path}:{number}: unparsed resistor line")
                res[net] += float(fields[3])
    if cap_unit is None or res_unit is None:
        raise SpefError(f"{path}: no *C_UNIT or *R_UNIT line")
    if not caps:
        raise SpefError(f"{path}: no net")
    for net in caps:
        caps[net] *= cap_unit
        res[net] *= res_unit
    return caps, res


# Floors under which a net's reference value counts as this value, so that
# nets of almost no capacitance or resistance do not give huge ratios.
CAP_FLOOR_PF = 1e-4
RES_FLOOR_OHM = 1.0


def relative(value, reference, floor):
    """Difference of a value from its reference, relative to the reference."""
    return abs(value - reference) / max(abs(reference), floor)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest relative difference of a net's capacitance or resistance")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        view_caps, view_res = read_spef(args.view)
        ref_caps, ref_res = read_spef(args.reference)
    except (SpefError, ValueError, KeyError) as error:
        print(f"FAIL spef {args.corner}: {error}")
        return 1

    failures = []
    only_view = sorted(set(view_caps) - set(ref_caps))
    only_ref = sorted(set(ref_caps) - set(view_caps))
    for net in only_view[:10]:
        failures.append(f"{net}: in the view, not in sign-off's extraction")
    for net in only_ref[:10]:
        failures.append(f"{net}: in sign-off's extraction, not in the view")
    # One pass over the common nets: each net's two differences, the largest
    # of each with its net, and the nets over the tolerance.
    caps = (0.0, "")
    ress = (0.0, "")
    over = []
    for net in sorted(set(view_caps) & set(ref_caps)):
        cap_difference = relative(view_caps[net], ref_caps[net], CAP_FLOOR_PF)
        res_difference = relative(view_res[net], ref_res[net], RES_FLOOR_OHM)
        if cap_difference > caps[0]:
            caps = (cap_difference, net)
        if res_difference > ress[0]:
            ress = (res_difference, net)
        if cap_difference > args.tolerance or res_difference > args.tolerance:
            over.append(net)
    for net in over[:20]:
        failures.append(f"{net}: capacitance {view_caps[net]:.6g} pF against {ref_caps[net]:.6g} pF, "
                        f"resistance {view_res[net]:.6g} ohm against {ref_res[net]:.6g} ohm")

    total_view = sum(view_caps.values())
    total_ref = sum(ref_caps.values())
    summary = (f"spef {args.corner}: {len(view_caps)} nets in the view, {len(ref_caps)} in sign-off's "
               f"extraction, {len(only_view)} and {len(only_ref)} missing from the other, "
               f"{len(over)} over {args.tolerance:.1%}; total capacitance {total_view:.4f} pF against "
               f"{total_ref:.4f} pF; largest capacitance difference {caps[0]:.3%} ({caps[1] or 'none'}), "
               f"largest resistance difference {ress[0]:.3%} ({ress[1] or 'none'})")
    with open(args.report, "w") as channel:
        channel.write(f"# {args.view} against {args.reference}\n")
        channel.write(summary + "\n")
        for failure in failures:
            channel.write(f"fail {failure}\n")
    for failure in failures:
        print(f"FAIL spef {args.corner}: {failure}")
    print(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
