#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MARGIN = 256
LONGEST_RUN = 12


def normalize(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


def read_chains(path):
    """Chain file lines: chain, position, instance."""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise netlist.NetlistError("%s line %d unparsed: %r" % (path, number, text))
            chain, position = int(fields[0]), int(fields[1])
            members = chains.setdefault(chain, [])
            if position != len(members):
                raise netlist.NetlistError("%s line %d: position %d after %d members" % (
                    path, number, position, len(members)))
            members.append(normalize(fields[2]))
    return chains


class Tracer:
    """Follow a chain from a scan input through SI pins to a scan output.

    Counts every inversion on the way, QN outputs and inverters alike."""

    def __init__(self, module, connectivity, cells, blocks, block_chains):
        self.module = module
        self.connectivity = connectivity
        self.cells = cells
        self.blocks = blocks
        self.block_chains = block_chains

    def trace(self, port_bit):
        flops = []
        inverters = 0
        net = self.connectivity.find(port_bit)
        steps = 0
        while True:
            steps += 1
            if steps > 200000:
                return flops, inverters, "no end after 200000 steps"
            passed, sinks = netlist.trace_forward(self.connectivity, net, self.cells, self.blocks)
            chain_sinks = []
            for sink, inversions in sinks:
                if sink[0] == "port" and sink[1] == "scan_out":
                    chain_sinks.append((sink, inversions))
                elif sink[0] == "cell":
                    kind = netlist.cell_kind(sink[1], self.cells, self.blocks)
                    if kind == "register" and sink[2] == "SI":
                        chain_sinks.append((sink, inversions))
                    elif kind == "register" and sink[2] == "D" and "SI" not in self.cells[sink[1].cell].pins:
                        # A plain register, such as a retiming stage, shifts through its data input
                        chain_sinks.append((sink, inversions))
                    elif kind == "block" and sink[2] == "scan_in":
                        chain_sinks.append((sink, inversions))
            if len(chain_sinks) != 1:
                where = ", ".join(describe(sink) for sink, _ in chain_sinks) or "no scan input or scan_out"
                return flops, inverters, "after %d flops the chain reaches %s" % (len(flops), where)
            sink, inversions = chain_sinks[0]
            inverters += inversions
            if sink[0] == "port":
                return flops, inverters, sink[2]
            instance = sink[1]
            if netlist.cell_kind(instance, self.cells, self.blocks) == "block":
                inner_port = "scan_in[%d]" % (len(instance.pins["scan_in"]) - 1 - sink[3])
                inner = self.block_chains.get(inner_port)
                if inner is None or inner[2] is None:
                    return flops, inverters, "block %s chain %s has no trace" % (instance.name, inner_port)
                inner_flops, inner_inverters, inner_out = inner
                flops.extend("%s/%s" % (normalize(instance.name), name) for name in inner_flops)
                inverters += inner_inverters
                out_index = len(instance.pins["scan_out"]) - 1 - int(inner_out[inner_out.index("[") + 1:-1])
                out_bit = instance.pins["scan_out"][out_index]
                net = self.connectivity.find(out_bit)
                continue
            flops.append(normalize(instance.name))
            directions = self.cells[instance.cell].pins
            outputs = [(pin, bits) for pin, bits in instance.pins.items()
                       if directions.get(pin) == "output" and bits and not bits[0].startswith("1'b")]
            if len(outputs) != 1:
                return flops, inverters, "flop %s has %d outputs connected" % (instance.name, len(outputs))
            pin, bits = outputs[0]
            if pin == "QN":
                inverters += 1
            net = self.connectivity.find(bits[0])


def describe(end):
    if end[0] == "port":
        return "port %s" % end[2]
    return "%s %s/%s" % (end[1].cell, normalize(end[1].name), end[2])


def trace_level(module, connectivity, cells, blocks, block_chains):
    tracer = Tracer(module, connectivity, cells, blocks, block_chains)
    traces = {}
    for bit in module.bits_of("scan_in"):
        flops, inverters, end = tracer.trace(bit)
        if end is not None and not end.startswith("scan_out"):
            traces[bit] = (flops, inverters, None, end)
        else:
            traces[bit] = (flops, inverters, end, None)
    return traces


def bit_index(bit):
    return int(bit[bit.index("[") + 1:-1])


def write_bench(path, module, width, cycles, clocks):
    clock_lines = "\n".join("  always #5 %s = ~%s;" % (clock, clock) for clock in clocks)
    clock_regs = "\n".join("  reg %s = 1'b0;" % clock for clock in clocks)
    with open(path, "w") as handle:
        handle.write("""// Generated by scripts/scan_shift.py

`timescale 1ns/1ps

module scan_shift_tb;

%s
  reg [%d:0] stimulus [0:%d];
  reg [%d:0] scan_in = 0;
  wire [%d:0] scan_out;
  integer cycle;
  integer log;

%s

  %s dut (
%s
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    $readmemb("stimulus.txt", stimulus);
    log = $fopen("response.txt", "w");
    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      @(negedge %s);
      $fdisplay(log, "%%b", scan_out);
    end
    $fclose(log);
    $display("shift simulation done after %d cycles");
    $finish;
  end

endmodule
""" % (clock_regs, width - 1, cycles - 1, width - 1, width - 1, clock_lines,
       module.name, tie_inputs(module, clocks), cycles, clocks[0], cycles))


def tie_inputs(module, clocks):
    """Connect the clocks, and hold every other input low."""
    lines = []
    for port in module.port_order:
        if port in ("scan_en", "test_mode", "scan_in", "scan_out"):
            continue
        if port in clocks:
            lines.append("    .%s (%s)," % (port, port))
        elif module.ports.get(port) == "input":
            lines.append("    .%s (%d'd0)," % (port, len(module.bits_of(port))))
        else:
            lines.append("    .%s ()," % port)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["kuusamo_lane", "kuusamo"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-chains")
    parser.add_argument("--work", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    inputs = [arguments.netlist, arguments.chains]
    if arguments.level == "kuusamo":
        if not arguments.lane_netlist or not arguments.lane_chains:
            print("RESULT FAIL the top needs the lane's netlist and chain file")
            return 1
        inputs += [arguments.lane_netlist, arguments.lane_chains]
    for path in inputs:
        if not path or not os.path.isfile(path):
            print("missing input %s" % path)
            print("RESULT FAIL missing %s" % path)
            return 1
        print("input %s" % path)

    # Trace every chain in the netlists
    cells = netlist.read_liberty(netlist.kit_liberty(arguments.flow_home))
    failures = []
    block_chains = {}
    blocks = {}
    netlists = [arguments.netlist]
    if arguments.level == "kuusamo":
        netlists.append(arguments.lane_netlist)
        lane_module = netlist.read_netlist(arguments.lane_netlist)["kuusamo_lane"]
        lane = netlist.Connectivity(lane_module, cells, {})
        for bit, (flops, inverters, end, problem) in trace_level(lane_module, lane, cells, {}, {}).items():
            block_chains[bit] = (flops, inverters, end)
            if problem:
                failures.append("lane chain %s: %s" % (bit, problem))
        blocks["kuusamo_lane"] = netlist.block_directions(lane_module)
        lane_file = read_chains(arguments.lane_chains)
    module = netlist.read_netlist(arguments.netlist)[arguments.level]
    connectivity = netlist.Connectivity(module, cells, blocks)
    traces = trace_level(module, connectivity, cells, blocks, block_chains)
    listed = read_chains(arguments.chains)

    # Expected length and polarity of each chain
    width = len(module.bits_of("scan_in"))
    lane_count = sum(1 for instance in module.instances if instance.cell == "kuusamo_lane")
    expected = {}
    retiming = {}
    for bit in sorted(module.bits_of("scan_in"), key=bit_index):
        index = bit_index(bit)
        flops, inverters, end, problem = traces[bit]
        own = [name for name in flops if "/" not in name]
        if problem:
            failures.append("chain %d: %s" % (index, problem))
        elif end != "scan_out[%d]" % index:
            failures.append("chain %d ends at %s" % (index, end))
        if index in listed and own != listed[index]:
            first = next((position for position, (a, b) in enumerate(zip(own, listed[index])) if a != b),
                         min(len(own), len(listed[index])))
            failures.append("chain %d: netlist order differs from the chain file at position %d (%d flops traced, %d listed)" % (
                index, first, len(own), len(listed[index])))
        if index not in listed and own and not (arguments.level == "kuusamo" and index < 4 * lane_count):
            failures.append("chain %d: %d own flops, none listed" % (index, len(own)))
        retiming[index] = len(own) if index not in listed else 0
        polarity = inverters % 2
        expected[index] = (len(flops), polarity, inverters)
        print("traced chain %d: %d flops (%d in lanes), %d inversions with the QN outputs, %s at %s%s" % (
            index, len(flops), len(flops) - len(own), inverters, "inverted" if polarity else "true",
            end or "-", "" if not problem else ", BROKEN: " + problem))

    # Length from the chain files. A lane chain at the top adds the lane's own, and
    # the top's registers that it passes unlisted (retiming stages).
    file_length = {}
    for index in range(width):
        file_length[index] = len(listed.get(index, []))
        if arguments.level == "kuusamo" and index < 4 * lane_count:
            file_length[index] += len(lane_file.get(index % 4, [])) + retiming[index]
            if retiming[index]:
                print("chain %d passes %d top registers outside the chain file" % (index, retiming[index]))
    for index in listed:
        if index >= width:
            failures.append("chain file lists chain %d beyond scan_in[%d:0]" % (index, width - 1))

    # Simulate a random stream through every chain at once
    longest = max([length for length, _, _ in expected.values()] +
                  [len(members) for members in listed.values()] + [1])
    if arguments.level == "kuusamo":
        longest = max([longest] + [len(members) + 64 for members in lane_file.values()])
    cycles = longest + MARGIN
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    generator = random.Random(arguments.seed)
    # Hold each value for a random run of cycles. Fewer toggles keep the logic behind
    # the flops quiet, which sets the simulation's speed, and a wrong length still
    # shows at every change.
    columns = []
    for _ in range(width):
        column = []
        value = generator.randint(0, 1)
        while len(column) < cycles:
            column.extend([value] * generator.randint(1, LONGEST_RUN))
            value ^= 1
        columns.append(column[:cycles])
    stimulus = [[columns[index][cycle] for index in range(width)] for cycle in range(cycles)]
    with open(os.path.join(work, "stimulus.txt"), "w") as handle:
        for row in stimulus:
            handle.write("".join(str(row[index]) for index in reversed(range(width))) + "\n")
    clocks = ["clk"] if arguments.level == "kuusamo_lane" else ["clk", "hclk"]
    write_bench(os.path.join(work, "scan_shift_tb.v"), module, width, cycles, clocks)

    # Cell models from the kit's typical Liberty, with the project's own clock gate
    libraries = [path for path in netlist.kit_liberty(arguments.flow_home) if "fakeram" not in path]
    script = os.path.join(work, "models.ys")
    with open(script, "w") as handle:
        for path in libraries:
            handle.write("read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch %s\n" % path)
        handle.write("write_verilog -noattr %s\n" % os.path.join(work, "cell_models.v"))
    run(["yosys", "-q", "-s", script], work, "models.log")
    models = os.path.join(work, "cell_models.v")
    with open(models) as handle:
        text = handle.read()
    for name in re.findall(r"^module (ICG\w+)", text, re.M):
        print("unexpected clock gate model from Liberty: %s" % name)
        print("RESULT FAIL clock gate model clash")
        return 1
    # Taps and fill have no Liberty and no pins
    physical = set(connectivity.unknown) | (set(lane.unknown) if arguments.level == "kuusamo" else set())
    with open(models, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text)
        for name in sorted(physical):
            handle.write("\nmodule %s;\nendmodule\n" % name)

    sources = [models, os.path.join(PROJECT, "tb", "kuusamo_icg_model.v"),
               os.path.join(PROJECT, "tb", "kuusamo_sram_models.v")] + \
        [os.path.abspath(path) for path in netlists] + [os.path.join(work, "scan_shift_tb.v")]
    print("compiling %d files" % len(sources))
    run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb"] + sources, work, "compile.log")
    print("simulating %d cycles" % cycles)
    run(["vvp", "-n", "scan_shift.vvp"], work, "simulate.log")

    # Measure each chain: the first known output and the stream after it
    with open(os.path.join(work, "response.txt")) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles:
        print("RESULT FAIL %d response lines for %d cycles" % (len(rows), cycles))
        return 1
    for row in rows:
        if len(row) != width or set(row) - set("01xzXZ"):
            print("RESULT FAIL unparsed response line %r" % row)
            return 1
    measured_ok = 0
    for index in range(width):
        column = [row[width - 1 - index] for row in rows]
        known = [position for position, value in enumerate(column) if value in "01"]
        if not known:
            failures.append("chain %d: scan_out[%d] never known" % (index, index))
            print("measured chain %d: never known" % index)
            continue
        # A chain of n flops shows the stream n - 1 samples late
        delay = known[0]
        polarity = int(column[delay]) ^ stimulus[0][index]
        mismatches = 0
        for position in range(delay, cycles):
            value = column[position]
            if value not in "01" or int(value) != stimulus[position - delay][index] ^ polarity:
                mismatches += 1
        checked = cycles - delay
        length, expected_polarity, inverters = expected[index]
        problems = []
        if mismatches:
            problems.append("%d of %d samples wrong" % (mismatches, checked))
        if checked < 64:
            problems.append("only %d samples after the first known one" % checked)
        if delay + 1 != length:
            problems.append("length %d, %d traced" % (delay + 1, length))
        if polarity != expected_polarity:
            problems.append("polarity %s, %s traced" % (
                "inverted" if polarity else "true", "inverted" if expected_polarity else "true"))
        if delay + 1 != file_length[index]:
            problems.append("length %d, %d in the chain files" % (delay + 1, file_length[index]))
        print("measured chain %d: length %d, %s, %d samples checked%s" % (
            index, delay + 1, "inverted" if polarity else "true", checked,
            "" if not problems else ", FAIL: " + "; ".join(problems)))
        if problems:
            failures.append("chain %d: %s" % (index, "; ".join(problems)))
        else:
            measured_ok += 1

    for failure in failures:
        print("VIOLATION %s" % failure)
    total = sum(length for length, _, _ in expected.values())
    verdict = "PASS" if not failures and measured_ok == width else "FAIL"
    print("RESULT %s scan_chains_shifting %d of %d (%d flops in all, longest %d, %d problems)" % (
        verdict, measured_ok, width, total, longest, len(failures)))
    return 0


def run(command, work, log):
    with open(os.path.join(work, log), "w") as handle:
        status = subprocess.call(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        with open(os.path.join(work, log)) as handle:
            tail = handle.read().splitlines()[-20:]
        print("\n".join(tail))
        raise netlist.NetlistError("%s exited with %d" % (command[0], status))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except netlist.NetlistError as error:
        print("error: %s" % error)
        print("RESULT FAIL %s" % error)
        sys.exit(1)
