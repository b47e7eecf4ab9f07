#!/usr/bin/env python3
# -----------------------------------------------------------------
# drop_sdf_cells.py  Removes the entries of one cell type from SDF
# -----------------------------------------------------------------
"""The top's SDF times each lane as a cell of the lane's view. The lanes are
simulated as their own netlists with their own SDF, so those entries would
count the lane's delays twice and are removed. The wires that end at a pin
of such a cell can't be annotated once it is gone, so they are removed too
and the largest of their delays is printed."""

import argparse
import re
import sys

CELLTYPE = re.compile(r'\(CELLTYPE\s+"([^"]*)"\)')
INSTANCE = re.compile(r'\(INSTANCE\s+(\S+)\)')
WIRE     = re.compile(r'\(INTERCONNECT\s+\S+\s+(\S+)\s+(.*)\)\s*$')
DELAY    = re.compile(r'[-0-9.]+')
UNIT     = re.compile(r'\(TIMESCALE\s+(\S+)\)')


def cells(lines):
    """Yields (first line, line after the last, celltype, instance) of every
    CELL entry; parentheses are counted a line at a time."""
    depth = 0
    start = None
    for number, line in enumerate(lines):
        if depth == 1 and line.lstrip().startswith("(CELL") and not line.lstrip().startswith("(CELLTYPE"):
            start = number
            celltype = ""
            instance = ""
        if start is not None:
            if not celltype and CELLTYPE.search(line):
                celltype = CELLTYPE.search(line).group(1)
            if not instance and INSTANCE.search(line):
                instance = INSTANCE.search(line).group(1)
        depth += line.count("(") - line.count(")")
        if start is not None and depth == 1:
            yield start, number + 1, celltype, instance
            start = None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--celltype", required=True, help="cell type whose entries are removed")
    parser.add_argument("sdf_in")
    parser.add_argument("sdf_out")
    arguments = parser.parse_args()

    with open(arguments.sdf_in) as handle:
        lines = handle.readlines()
    dropped = [False] * len(lines)
    instances = set()
    kept = 0
    for start, end, celltype, instance in cells(lines):
        if celltype == arguments.celltype:
            dropped[start:end] = [True] * (end - start)
            instances.add(instance)
        else:
            kept += 1
    if not instances:
        sys.exit(f"drop_sdf_cells.py: {arguments.sdf_in} has no cell of type {arguments.celltype}")

    # Wires into a removed cell's pins
    unit = next((UNIT.search(line).group(1) for line in lines[:40] if UNIT.search(line)), "1ns")
    wires = 0
    longest = 0.0
    for number, line in enumerate(lines):
        match = WIRE.search(line)
        if match and match.group(1).rsplit(".", 1)[0] in instances:
            dropped[number] = True
            wires += 1
            longest = max([longest] + [abs(float(value)) for value in DELAY.findall(match.group(2))])

    with open(arguments.sdf_out, "w") as handle:
        handle.writelines(line for line, drop in zip(lines, dropped) if not drop)
    print(f"drop_sdf_cells.py: {len(instances)} cells of type {arguments.celltype} removed, {kept} kept; "
          f"{wires} wires into their pins removed, the longest {longest:.3f} in units of {unit}")


if __name__ == "__main__":
    main()
