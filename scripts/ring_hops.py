#!/usr/bin/env python3
# Ring hop structure

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

FORWARD = ("ring_out_valid", "ring_out_token", "ring_out_data")
RECEIVE = {"ring_out_valid": "ring_in_valid", "ring_out_token": "ring_in_token",
           "ring_out_data": "ring_in_data"}


def describe(cells):
    counts = {}
    for instance in cells:
        counts[instance.cell] = counts.get(instance.cell, 0) + 1
    return ", ".join("%d %s" % (count, cell) for cell, count in sorted(counts.items())) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()

    # Read the netlists and the kit's pins
    for path in (arguments.top, arguments.lane):
        if not os.path.isfile(path):
            print("missing netlist %s" % path)
            print("RESULT FAIL missing %s" % path)
            return 1
    print("top netlist %s" % arguments.top)
    print("lane netlist %s" % arguments.lane)
    cells = netlist.read_liberty(netlist.kit_liberty(arguments.flow_home))
    lane_module = netlist.read_netlist(arguments.lane)["kuusamo_lane"]
    top_module = netlist.read_netlist(arguments.top)["kuusamo"]
    blocks = {"kuusamo_lane": netlist.block_directions(lane_module)}
    lane = netlist.Connectivity(lane_module, cells, {})
    top = netlist.Connectivity(top_module, cells, blocks)

    lanes = {}
    for instance in top_module.instances:
        if instance.cell == "kuusamo_lane":
            match = re.match(r"\\?g_lane\[(\d+)\]\.u_lane$", instance.name)
            if not match:
                print("RESULT FAIL lane instance with an unexpected name: %s" % instance.name)
                return 1
            lanes[int(match.group(1))] = instance
    count = len(lanes)
    if count == 0 or sorted(lanes) != list(range(count)):
        print("RESULT FAIL lane instances %s" % sorted(lanes))
        return 1
    print("lanes %d" % count)

    # Sender side inside the lane: output port back to its register
    def sender(port_bit):
        passed, source = netlist.trace_back(lane, lane.find(port_bit), cells, {})
        problems = []
        if source[0] != "cell" or netlist.cell_kind(source[1], cells, {}) != "register":
            problems.append("driven by %s" % format_end(source))
        return passed, source, problems

    # Receiver side inside the lane: input port forward to its registers
    def receiver(port_bit):
        passed, sinks = netlist.trace_forward(lane, lane.find(port_bit), cells, {})
        problems = []
        registers = 0
        for sink, inversions in sinks:
            if sink[0] == "cell" and netlist.cell_kind(sink[1], cells, {}) == "register" and sink[2] == "D":
                registers += 1
            else:
                problems.append("reaches %s" % format_end(sink))
        if registers == 0:
            problems.append("reaches no register")
        return passed, sinks, problems

    # Top wiring between the two lane pins
    def crossing(from_lane, from_port_bit, to_lane, to_port_bit):
        instance = lanes[from_lane]
        port, index = split_bit(from_port_bit)
        bits = instance.pins.get(port)
        if bits is None:
            return [], ["pin %s not connected on lane %d" % (port, from_lane)]
        net = top.find(bits[lane_module.bits_of(port).index(from_port_bit)])
        passed, sinks = netlist.trace_forward(top, net, cells, blocks)
        problems = []
        target_port, _ = split_bit(to_port_bit)
        target_bits = lanes[to_lane].pins.get(target_port, [])
        reached = False
        for sink, inversions in sinks:
            if (sink[0] == "cell" and sink[1] is lanes[to_lane] and sink[2] == target_port
                    and lane_module.bits_of(target_port)[sink[3]] == to_port_bit):
                reached = True
                continue
            problems.append("also reaches %s" % format_end(sink))
        if not reached:
            problems.append("does not reach lane %d %s" % (to_lane, to_port_bit))
        return passed, problems

    # Walk every hop, forward bits from lane i to lane i+1 and the credit back
    failures = 0
    totals = []
    for sending in range(count):
        receiving = (sending + 1) % count
        hop_cells = {"sender": [], "top": [], "receiver": []}
        hop_problems = 0
        bits = []
        for port in FORWARD:
            for bit in lane_module.bits_of(port):
                bits.append((sending, bit, receiving, bit.replace(port, RECEIVE[port], 1)))
        bits.append((receiving, "ring_in_credit", sending, "ring_out_credit"))
        for from_lane, from_bit, to_lane, to_bit in bits:
            send_cells, source, send_problems = sender(from_bit)
            top_cells, top_problems = crossing(from_lane, from_bit, to_lane, to_bit)
            receive_cells, sinks, receive_problems = receiver(to_bit)
            hop_cells["sender"].extend(send_cells)
            hop_cells["top"].extend(top_cells)
            hop_cells["receiver"].extend(receive_cells)
            problems = send_problems + top_problems + receive_problems
            registers = [sink[1].name for sink, _ in sinks if sink[0] == "cell"]
            line = "  lane %d %s -> lane %d %s: from %s, sender %s, top %s, receiver %s, into %s" % (
                from_lane, from_bit, to_lane, to_bit, format_end(source), describe(send_cells),
                describe(top_cells), describe(receive_cells), ", ".join(registers) or "nothing")
            if problems:
                hop_problems += 1
                print("VIOLATION" + line[1:] + ": " + "; ".join(problems))
            else:
                print(line)
        print("hop %d -> %d: %d bits, %d with logic or a stray end; cells on the hop: sender %s; top %s; receiver %s" % (
            sending, receiving, len(bits), hop_problems, describe(hop_cells["sender"]),
            describe(hop_cells["top"]), describe(hop_cells["receiver"])))
        failures += hop_problems
        totals.append(len(bits))

    verdict = "PASS" if failures == 0 else "FAIL"
    print("RESULT %s ring_hop_bits_with_logic %d of %d on %d hops" % (verdict, failures, sum(totals), count))
    return 0


def split_bit(bit):
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    if match:
        return match.group(1), int(match.group(2))
    return bit, None


def format_end(end):
    if end[0] == "port":
        return "port %s" % end[2]
    if end[0] == "cell":
        return "%s %s/%s" % (end[1].cell, end[1].name, end[2])
    if end[0] == "constant":
        return "constant %s" % end[1]
    return "%d drivers on %s" % (end[1], end[2])


if __name__ == "__main__":
    try:
        sys.exit(main())
    except netlist.NetlistError as error:
        print("netlist error: %s" % error)
        print("RESULT FAIL netlist error")
        sys.exit(1)
