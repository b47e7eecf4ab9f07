#!/usr/bin/env python3
# -----------------------------------------------------------------
# saif_pins.py  Net activity of a SAIF file onto cell pins
# -----------------------------------------------------------------
# The simulator records each net once, in the scope where it is declared,
# and no cell of the kit. The timer reads activity at cell pins, so every
# net's toggles are written again under each cell pin that the net joins.
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# -----------------------------------------------------------------
# SAIF
# -----------------------------------------------------------------
def parse(text):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise ValueError("unbalanced parentheses")
    return stack[0][0]


def field(node, key):
    for item in node[1:]:
        if isinstance(item, list) and item and item[0] == key:
            return item
    return None


# Scope path (tuple of names) to {net: [(key, value), ...]}
def scopes(node, path, found):
    name = unescape(node[1])
    here = path + (name,)
    for item in node[2:]:
        if not isinstance(item, list) or not item:
            continue
        if item[0] == "NET":
            nets = found.setdefault(here, {})
            for net in item[1:]:
                nets[unescape(net[0])] = [tuple(entry) for entry in net[1:]]
        elif item[0] == "INSTANCE":
            scopes(item, here, found)
    return found


# -----------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
MODULE = re.compile(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule", re.S)
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"(?:\s*\[\d+\])?)?\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\s+", "", name)


# Module name to ({net: [(instance, pin)]}, {instance: cell})
def read_netlist(path):
    modules = {}
    for module in MODULE.finditer(Path(path).read_text()):
        pins = defaultdict(list)
        cells = {}
        for cell, instance, body in INSTANCE.findall(module.group(2)):
            cell = clean(cell)
            if cell in KEYWORDS:
                continue
            instance = clean(instance)
            cells[instance] = cell
            for pin, net in CONNECTION.findall(body):
                if net:
                    pins[clean(net)].append((instance, pin))
        modules[clean(module.group(1))] = (pins, cells)
    return modules


# -----------------------------------------------------------------
# Output
# -----------------------------------------------------------------
def entries(values):
    return " ".join(f"({' '.join(entry)})" for entry in values)


def write_scope(out, nets, module, modules, children, depth):
    pins, cells = modules[module]
    by_instance = defaultdict(list)
    for net, values in nets.items():
        for instance, pin in pins.get(net, []):
            if cells[instance] in modules:
                continue
            by_instance[instance].append((pin, values))
    indent = "  " * depth
    for instance, connections in sorted(by_instance.items()):
        out.append(f"{indent}(INSTANCE {escape(instance)}")
        out.append(f"{indent}  (NET")
        out.extend(f"{indent}    ({escape(pin)} {entries(values)})" for pin, values in connections)
        out.append(f"{indent}  )")
        out.append(f"{indent})")
    for child, child_nets in children:
        out.append(f"{indent}(INSTANCE {escape(child)}")
        write_scope(out, child_nets, cells[child], modules, [], depth + 1)
        out.append(f"{indent})")
    return len(by_instance)


def main():
    parser = argparse.ArgumentParser(description="Net activity of a SAIF file onto cell pins")
    parser.add_argument("saif", help="the simulator's SAIF file")
    parser.add_argument("output", help="SAIF file with cell pins")
    parser.add_argument("--scope", required=True, help="the top instance, as top/instance/...")
    parser.add_argument("--top", required=True, help="the top module of the netlists")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        tree = parse(Path(arguments.saif).read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL saif_pins: {arguments.saif}: {error}")
        return 1
    found = {}
    for item in tree[1:]:
        if isinstance(item, list) and item and item[0] == "INSTANCE":
            scopes(item, (), found)
    modules = {}
    for netlist in arguments.netlists:
        modules.update(read_netlist(netlist))
    scope = tuple(arguments.scope.split("/"))
    if scope not in found or arguments.top not in modules:
        print(f"FAIL saif_pins: no scope {arguments.scope} in the SAIF or no module {arguments.top}")
        return 1

    # Hardened children of the top, such as the lanes, get scopes of their own
    top_cells = modules[arguments.top][1]
    children = [(child, found[scope + (child,)]) for child in sorted(top_cells)
                if top_cells[child] in modules and scope + (child,) in found]

    duration = field(tree, "DURATION")
    timescale = field(tree, "TIMESCALE")
    out = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN )',
           '(PROGRAM_NAME "saif_pins")', '(DIVIDER / )',
           f"(TIMESCALE {' '.join(timescale[1:])})", f"(DURATION {duration[1]})"]
    for name in scope:
        out.append(f"(INSTANCE {escape(name)}")
    # The timer takes the top scope's nets that are ports, and passes over
    # the rest
    out.append("  (NET")
    out.extend(f"    ({escape(net)} {entries(values)})" for net, values in found[scope].items())
    out.append("  )")
    cells = write_scope(out, found[scope], arguments.top, modules, children, 1)
    out.extend(")" for _ in scope)
    out.append(")")
    Path(arguments.output).write_text("\n".join(out) + "\n")
    print(f"saif_pins: {len(found[scope])} top nets, {cells} top cells, "
          f"{len(children)} hardened children, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
