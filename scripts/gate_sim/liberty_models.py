#!/usr/bin/env python3
# ============================================================================
# liberty_models.py : simulation models of kit cells from Liberty
# ============================================================================
# The kit's Verilog models build their flops from user-defined primitives,
# which Verilator evaluates wrongly (a flop never takes a 1), so each cell is
# written again from its Liberty function, ff, latch and clock-gate groups,
# with nonblocking flops.
import argparse
import re
import sys


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\-+\'*&|^\[\]:]+|[(){};,]')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        yield match.group(0)


def unquote(value):
    return value[1:-1] if value.startswith('"') else value


def parse(text):
    root = Group("root", [])
    stack = [root]
    stream = list(tokens(text))
    index = 0
    while index < len(stream):
        token = stream[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        following = stream[index + 1] if index + 1 < len(stream) else ""
        if following == ":":
            stack[-1].attributes[token] = unquote(stream[index + 2])
            index += 3
            while index < len(stream) and stream[index] != ";" and stream[index] != "}":
                index += 1
            if index < len(stream) and stream[index] == ";":
                index += 1
            continue
        if following == "(":
            close = index + 2
            args = []
            while stream[close] != ")":
                if stream[close] != ",":
                    args.append(unquote(stream[close]))
                close += 1
            after = stream[close + 1] if close + 1 < len(stream) else ""
            if after == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                index = close + 2 if after == ";" else close + 1
            continue
        index += 1
    return root


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------
# Liberty precedence: inversion, then XOR, then AND, then OR.
class Expression:
    def __init__(self, text):
        self.items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&|+^()]", text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError("trailing " + str(self.peek()))
        return result

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            result = "(~" + self.parse_unary() + ")"
        else:
            item = self.take()
            if item == "(":
                result = self.parse_or()
                if self.take() != ")":
                    raise ValueError("unbalanced parentheses")
            elif item in ("0", "1"):
                result = "1'b" + item
            elif item and re.match(r"[A-Za-z_]", item):
                result = item
            else:
                raise ValueError("unexpected " + str(item))
        while self.peek() == "'":
            self.take()
            result = "(~" + result + ")"
        return result


def verilog(function):
    return Expression(function).parse()


# ----------------------------------------------------------------------------
# cell models
# ----------------------------------------------------------------------------
def edge(expression):
    # clocked_on and enables are a pin or its inversion
    plain = expression.strip()
    match = re.fullmatch(r"\(?\s*([A-Za-z_][A-Za-z0-9_]*)\s*\)?", plain)
    if match:
        return "posedge", match.group(1)
    match = re.fullmatch(r"!\s*([A-Za-z_][A-Za-z0-9_]*)|([A-Za-z_][A-Za-z0-9_]*)\s*'", plain)
    if match:
        return "negedge", match.group(1) or match.group(2)
    raise ValueError("clock expression " + expression)


def state_lines(group, sequential):
    state, inverse = group.args[0], group.args[1]
    clear = group.attributes.get("clear")
    preset = group.attributes.get("preset")
    both = group.attributes.get("clear_preset_var1", "L")
    lines = ["  /* verilator tracing_off */", "  logic %s;" % state, "  logic %s;" % inverse]
    if clear:
        lines.append("  wire clear_now = %s;" % verilog(clear))
    if preset:
        lines.append("  wire preset_now = %s;" % verilog(preset))

    # asynchronous clear and preset, then the clock or the enable
    steps = []
    if clear and preset:
        steps.append("if (clear_now && preset_now) %s <= 1'b%s;" % (state, "1" if both == "H" else "0"))
    if clear:
        steps.append("if (clear_now) %s <= 1'b0;" % state)
    if preset:
        steps.append("if (preset_now) %s <= 1'b1;" % state)

    if sequential:
        polarity, clock = edge(group.attributes["clocked_on"])
        events = ["%s %s" % (polarity, clock)]
        if clear:
            events.append("posedge clear_now")
        if preset:
            events.append("posedge preset_now")
        steps.append("%s <= %s;" % (state, verilog(group.attributes["next_state"])))
        lines.append("  always @(%s) begin" % " or ".join(events))
    else:
        steps.append("if (%s) %s <= %s;" % (verilog(group.attributes["enable"]), state, verilog(group.attributes["data_in"])))
        lines.append("  always_latch begin")
    lines.append("    " + " else ".join(steps))
    lines.append("  end")
    # with clear and preset both active the two outputs must differ
    if clear and preset and both == group.attributes.get("clear_preset_var2", both):
        raise ValueError("clear_preset_var1 equals clear_preset_var2")
    lines.append("  assign %s = ~%s;" % (inverse, state))
    return lines


def clock_gate(cell, pins):
    # The latch is open while the clock is low, so the enable seen at the
    # rising edge is the one set up in the low phase before it.
    kind = cell.attributes["clock_gating_integrated_cell"]
    clock = [p.args[0] for p in pins if p.attributes.get("clock_gate_clock_pin") == "true"][0]
    enable = [p.args[0] for p in pins if p.attributes.get("clock_gate_enable_pin") == "true"][0]
    test = [p.args[0] for p in pins if p.attributes.get("clock_gate_test_pin") == "true"]
    output = [p.args[0] for p in pins if p.attributes.get("clock_gate_out_pin") == "true"][0]
    if kind not in ("latch_posedge", "latch_posedge_precontrol"):
        raise ValueError("clock gate kind " + kind)
    opened = enable + (" | " + test[0] if test else "")
    return [
        "  /* verilator tracing_off */",
        "  logic enabled;",
        "  always_latch begin",
        "    if (!%s) enabled = %s;" % (clock, opened),
        "  end",
        "  assign %s = %s & enabled;" % (output, clock),
    ]


def model(cell):
    name = cell.args[0]
    pins = [p for p in cell.children("pin") if p.attributes.get("direction") in ("input", "output")]
    if cell.children("bus") or cell.children("bundle"):
        raise ValueError("bus pins in " + name)
    for pin in pins:
        if "three_state" in pin.attributes:
            raise ValueError("three-state output in " + name)
    ports = ["  %s logic %s" % (p.attributes["direction"], p.args[0]) for p in pins]
    lines = ["/* verilator tracing_on */", "module %s (" % name, ",\n".join(ports), ");"]

    if "clock_gating_integrated_cell" in cell.attributes:
        lines += clock_gate(cell, pins)
    else:
        for group in cell.children("ff"):
            lines += state_lines(group, True)
        for group in cell.children("latch"):
            lines += state_lines(group, False)
        if cell.children("statetable"):
            raise ValueError("state table in " + name)
        for pin in pins:
            if pin.attributes["direction"] == "output":
                if "function" not in pin.attributes:
                    raise ValueError("output without function in " + name)
                lines.append("  assign %s = %s;" % (pin.args[0], verilog(pin.attributes["function"])))
    lines.append("endmodule")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--skip", nargs="*", default=[])
    args = parser.parse_args()

    with open(args.liberty) as handle:
        library = parse(handle.read()).groups[0]
    written = []
    left = []
    with open(args.output, "w") as out:
        out.write("// Written by scripts/gate_sim/liberty_models.py from %s\n" % args.liberty)
        out.write("`timescale 1ns/1ps\n")
        for cell in library.children("cell"):
            name = cell.args[0]
            if name in args.skip:
                continue
            try:
                text = model(cell)
            except (ValueError, KeyError, IndexError) as error:
                left.append("%s (%s)" % (name, error))
                continue
            out.write("\n" + text + "\n")
            written.append(name)
    print("models: %d cells written, %d skipped by request" % (len(written), len(args.skip)))
    for entry in left:
        print("no model: " + entry)
    if not written:
        sys.exit(1)


if __name__ == "__main__":
    main()
