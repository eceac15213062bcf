#!/usr/bin/env python3
# Read data register stages

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--source", default="axi_rdata")
    parser.add_argument("--target", default=r"u_tile_buffer\..*u_macro$")
    parser.add_argument("--target-pin", default="wd_in")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()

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
    if not lanes:
        print("RESULT FAIL no lane instances")
        return 1

    # Find the tile buffer macros and their data pins
    targets = []
    for instance in lane_module.instances:
        if instance.cell.startswith("fakeram") and re.search(arguments.target, instance.name.lstrip("\\")):
            bits = instance.pins.get(arguments.target_pin, [])
            targets.extend(lane.find(bit) for bit in bits if not bit.startswith("1'b"))
            print("target %s %s, %d %s bits" % (instance.cell, instance.name, len(bits), arguments.target_pin))
    if not targets:
        print("RESULT FAIL no target macro matches %s" % arguments.target)
        return 1

    # Lane input port of a top net on a lane pin, and the top net of a lane port
    lane_port_of = {}
    for index, instance in lanes.items():
        for pin, bits in instance.pins.items():
            port_bits = lane_module.bits_of(pin)
            if len(port_bits) != len(bits):
                print("RESULT FAIL lane %d pin %s has %d bits for %d" % (index, pin, len(bits), len(port_bits)))
                return 1
            for bit, port_bit in zip(bits, port_bits):
                if not bit.startswith("1'b"):
                    lane_port_of[(index, port_bit)] = top.find(bit)

    # Step back from a net to the nets it depends on, with the register stages between
    def predecessors(context, net):
        connectivity = top if context is None else lane
        for driver in connectivity.drivers.get(net, []):
            if driver[0] == "port":
                if context is not None:
                    outside = lane_port_of.get((context, driver[2]))
                    if outside is not None:
                        yield None, outside, 0
                continue
            instance, pin = driver[1], driver[2]
            kind = netlist.cell_kind(instance, cells, blocks)
            if kind == "block":
                inside_bit = lane_module.bits_of(pin)[driver[3]]
                lane_index = next(index for index, item in lanes.items() if item is instance)
                yield lane_index, lane.find(inside_bit), 0
            elif kind == "register":
                for data_bit in instance.pins.get("D", []):
                    if not data_bit.startswith("1'b"):
                        yield context, connectivity.find(data_bit), 1
            elif kind in ("logic", "buffer", "inverter"):
                directions = cells[instance.cell].pins
                for input_pin, bits in instance.pins.items():
                    if directions.get(input_pin) == "input":
                        for bit in bits:
                            if not bit.startswith("1'b"):
                                yield context, connectivity.find(bit), 0

    # Walk back from each lane's tile buffer, fewest register stages first
    sources = [bit for bit in top_module.bits_of(arguments.source)]
    failures = 0
    worst = 0
    for index in sorted(lanes):
        distance = {}
        queue = collections.deque()
        for net in targets:
            if (index, net) not in distance:
                distance[(index, net)] = 0
                queue.append((index, net))
        while queue:
            node = queue.popleft()
            here = distance[node]
            for context, net, cost in predecessors(*node):
                key = (context, net)
                if key not in distance or distance[key] > here + cost:
                    distance[key] = here + cost
                    if cost == 0:
                        queue.appendleft(key)
                    else:
                        queue.append(key)
        stages = []
        unreached = []
        for bit in sources:
            value = distance.get((None, top.find(bit)))
            if value is None:
                unreached.append(bit)
            else:
                stages.append(value)
        histogram = collections.Counter(stages)
        line = "lane %d: %d of %d %s bits reach the tile buffer, register stages min %s max %s (%s)" % (
            index, len(stages), len(sources), arguments.source, min(stages) if stages else "-",
            max(stages) if stages else "-",
            ", ".join("%d bits at %d" % (count, value) for value, count in sorted(histogram.items())))
        if unreached or not stages or max(stages) + 1 > arguments.limit:
            failures += 1
            print("VIOLATION " + line)
            if unreached:
                print("  not reached: %s" % ", ".join(unreached[:16]) + (" ..." if len(unreached) > 16 else ""))
        else:
            print(line)
        if stages:
            worst = max(worst, max(stages))
        if unreached:
            worst = max(worst, 999)

    # Count the macro's own write edge as the last cycle
    verdict = "PASS" if failures == 0 else "FAIL"
    if worst < 999:
        figure = "read_cycles %d (%d register stages and the write edge)" % (worst + 1, worst)
    else:
        figure = "read_cycles unreached"
    print("RESULT %s %s, limit %d cycles, %d lanes, worst bit of %s" % (
        verdict, figure, arguments.limit, len(lanes), arguments.source))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except netlist.NetlistError as error:
        print("netlist error: %s" % error)
        print("RESULT FAIL netlist error")
        sys.exit(1)
