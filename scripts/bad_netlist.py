#!/usr/bin/env python3
# Bad netlists for the check demonstrations

import argparse
import re
import sys


def instance_span(text, name):
    """Start and end of an instance statement, found by its escaped name."""
    pattern = re.compile(r"^\s*\w+\s+%s\s+\(" % re.escape(name), re.M)
    match = pattern.search(text)
    if not match:
        sys.exit("instance %s not found" % name)
    end = text.index(";", match.end())
    return match.start(), end


def replace_pin(text, name, pin, replacement):
    start, end = instance_span(text, name)
    statement = text[start:end]
    match = re.search(r"\.%s\(" % re.escape(pin), statement)
    if not match:
        sys.exit("pin %s not found on %s" % (pin, name))
    depth = 1
    position = match.end()
    while depth:
        if statement[position] == "(":
            depth += 1
        elif statement[position] == ")":
            depth -= 1
        position += 1
    old = statement[match.end():position - 1]
    statement = statement[:match.end()] + replacement(old) + statement[position - 1:]
    return text[:start] + statement + text[end:], old


def add_before_end(text, lines):
    index = text.rindex("endmodule")
    return text[:index] + "\n".join(lines) + "\n" + text[index:]


def escaped(name):
    return "\\" + name if not re.match(r"^[A-Za-z_][\w$]*$", name) else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["break-chain", "ring-logic", "read-stages", "clock-delay"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--lane", type=int, default=2)
    parser.add_argument("--buffers", type=int, default=12)
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        text = handle.read()

    if arguments.mode == "break-chain":
        # Tie one flop's scan input low, which cuts the chain there
        name = None
        with open(arguments.chains) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 3 and fields[0] == str(arguments.chain) and fields[1] == str(arguments.position):
                    name = fields[2].replace("\\[", "[").replace("\\]", "]")
        if name is None:
            sys.exit("chain %d has no position %d" % (arguments.chain, arguments.position))
        text, old = replace_pin(text, escaped(name), "SI", lambda old: "1'b0")
        print("tied SI of %s low (was %s)" % (name, old))

    elif arguments.mode == "ring-logic":
        # Gate one ring bit in the top between two lanes
        lane = escaped("g_lane[%d].u_lane" % arguments.lane)
        text, old = replace_pin(text, lane, "ring_in_valid", lambda old: "bad_ring_gated")
        text = add_before_end(text, [
            " wire bad_ring_gated;",
            " AND2x2_ASAP7_75t_R bad_ring_gate (.A(%s), .B(%s), .Y(bad_ring_gated));" % (old, old)])
        print("put an AND2 on ring_in_valid of lane %d (was %s)" % (arguments.lane, old))

    elif arguments.mode == "read-stages":
        # Add two registers on one read-return bit into a lane
        lane = escaped("g_lane[%d].u_lane" % arguments.lane)
        def first_bit(old):
            bits = old.strip().lstrip("{").split(",")
            replace_pin.first = bits[0].strip()
            return old.replace(bits[0], "bad_read_second", 1)
        text, old = replace_pin(text, lane, "rret_data", first_bit)
        source = replace_pin.first
        text = add_before_end(text, [
            " wire bad_read_first;",
            " wire bad_read_second;",
            " DFFHQNx1_ASAP7_75t_R bad_read_stage1 (.CLK(clk), .D(%s ), .QN(bad_read_first));" % source,
            " DFFHQNx1_ASAP7_75t_R bad_read_stage2 (.CLK(clk), .D(bad_read_first), .QN(bad_read_second));"])
        print("put two registers on rret_data bit %s into lane %d" % (source, arguments.lane))

    elif arguments.mode == "clock-delay":
        # Feed one lane's clock pin through a string of buffers
        lane = escaped("g_lane[%d].u_lane" % arguments.lane)
        last = "bad_clock_%d" % arguments.buffers
        text, old = replace_pin(text, lane, "clk", lambda old: last)
        lines = []
        previous = old
        for index in range(1, arguments.buffers + 1):
            net = "bad_clock_%d" % index
            lines.append(" wire %s;" % net)
            lines.append(" BUFx2_ASAP7_75t_R bad_clock_buffer_%d (.A(%s), .Y(%s));" % (index, previous, net))
            previous = net
        text = add_before_end(text, lines)
        print("put %d buffers on the clock of lane %d (was %s)" % (arguments.buffers, arguments.lane, old))

    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
