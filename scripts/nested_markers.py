#!/usr/bin/env python3
# Top drc markers on the lane's SRAMs
#
# The lane's drc takes its SRAMs, which have no layout, as their LEF pins, and counts
# no marker inside their outlines. The top's drc reads the lane's GDS, in which the
# SRAM cells are empty, and counts every marker. This check stands in for the top's
# drc on the SRAMs nested in the lanes: it reads the markers of every rule that the
# top's drc failed, and fails on each one that lies outside an SRAM's outline, as
# placed in its lane and the lane in the top.

import argparse
import json
import os
import re
import sys

ORIENTATIONS = ("N", "S", "FN", "FS")


def read_components(path, masters):
    """Instances of the named masters in a DEF: name, master, x, y and orientation."""
    found = []
    units = None
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            match = pattern.match(line)
            if match and match.group(2) in masters:
                found.append((match.group(1), match.group(2), int(match.group(3)),
                              int(match.group(4)), match.group(5)))
    if units is None:
        raise ValueError("no UNITS line in %s" % path)
    return [(name, master, x / units, y / units, orient) for name, master, x, y, orient in found]


def read_size(path, macro):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"MACRO %s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not match:
        raise ValueError("no SIZE of %s in %s" % (macro, path))
    return float(match.group(1)), float(match.group(2))


def to_local(x, y, origin_x, origin_y, orient, width, height):
    """A point in the parent's frame, in the frame of an instance placed there."""
    if orient not in ORIENTATIONS:
        raise ValueError("orientation %s is not handled" % orient)
    u = x - origin_x
    v = y - origin_y
    if orient in ("S", "FN"):
        u = width - u
    if orient in ("S", "FS"):
        v = height - v
    return u, v


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--markers", required=True, help="the top's drc violations.txt")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--macro-lef", action="append", required=True,
                        help="LEF of a macro in the block that has no layout")
    parser.add_argument("--tolerance", type=float, default=0.0,
                        help="how far outside an outline a marker may lie, in um")
    arguments = parser.parse_args()

    for path in [arguments.report, arguments.markers, arguments.top_def, arguments.block_def,
                 arguments.block_lef] + arguments.macro_lef:
        if not os.path.isfile(path):
            print("missing %s" % path)
            print("RESULT FAIL missing %s" % path)
            return 1

    # Rules that the top's drc failed
    with open(arguments.report) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        print("RESULT FAIL no drc section in %s" % arguments.report)
        return 1
    rules = sorted(item["name"][len("rule/"):] for item in drc.get("items", [])
                   if item["name"].startswith("rule/") and item["status"] != "pass")
    print("drc status %s; failed rules: %s" % (drc.get("status"), ", ".join(rules) or "none"))

    # The block's copies in the top, and the macros in the block
    macro_sizes = {}
    for path in arguments.macro_lef:
        with open(path) as handle:
            for name in re.findall(r"^MACRO (\S+)", handle.read(), re.M):
                macro_sizes[name] = read_size(path, name)
    block_size = read_size(arguments.block_lef, arguments.block)
    blocks = read_components(arguments.top_def, {arguments.block})
    macros = read_components(arguments.block_def, set(macro_sizes))
    print("%d copies of %s (%.3f x %.3f um); %d macros without layout in it: %s" % (
        len(blocks), arguments.block, block_size[0], block_size[1], len(macros),
        ", ".join("%s %s" % (name, master) for name, master, _, _, _ in macros)))
    if not blocks or not macros:
        print("RESULT FAIL no %s" % ("block copies" if not blocks else "macros"))
        return 1

    # Each marker of a failed rule, inside a macro's outline or not
    tolerance = arguments.tolerance
    inside = {}
    outside = {}
    unparsed = 0
    with open(arguments.markers) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] not in rules:
                continue
            try:
                x1, y1, x2, y2 = (float(value) for value in fields[1:5])
            except ValueError:
                unparsed += 1
                print("unparsed marker line: %s" % line.rstrip())
                continue
            if len(fields) != 5:
                unparsed += 1
                print("unparsed marker line: %s" % line.rstrip())
                continue
            rule = fields[0]
            place = None
            for corner in ((x1, y1), (x2, y2)):
                for block_name, _, bx, by, borient in blocks:
                    # Round off the sums' float error: a marker on an SRAM's edge
                    # (lane 0's metadata SRAM at y = 74.016 um) read 1e-14 um outside
                    u, v = (round(value, 6) for value in
                            to_local(corner[0], corner[1], bx, by, borient, *block_size))
                    if not (0 <= u <= block_size[0] and 0 <= v <= block_size[1]):
                        continue
                    for macro_name, master, mx, my, morient in macros:
                        width, height = macro_sizes[master]
                        p, q = (round(value, 6) for value in to_local(u, v, mx, my, morient, width, height))
                        if -tolerance <= p <= width + tolerance and -tolerance <= q <= height + tolerance:
                            place = (block_name, macro_name)
                            break
                    if place:
                        break
                if place is None:
                    break
            if place:
                inside[rule] = inside.get(rule, 0) + 1
            else:
                outside.setdefault(rule, []).append((x1, y1, x2, y2))

    for rule in rules:
        count_in = inside.get(rule, 0)
        misses = outside.get(rule, [])
        print("rule %-10s %6d markers inside the SRAMs of the lanes, %d outside" % (rule, count_in, len(misses)))
        for box in misses[:10]:
            print("VIOLATION %s at (%.3f, %.3f) outside every SRAM of the lanes" % (rule, box[0], box[1]))
    if unparsed:
        print("RESULT FAIL %d unparsed marker lines" % unparsed)
        return 1
    total_out = sum(len(misses) for misses in outside.values())
    total_in = sum(inside.values())
    if total_out:
        print("RESULT FAIL %d markers outside the lanes' SRAMs (%d inside)" % (total_out, total_in))
        return 1
    print("RESULT PASS %d markers, all inside the lanes' SRAMs" % total_in)
    return 0


if __name__ == "__main__":
    sys.exit(main())
