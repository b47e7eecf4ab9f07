#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_chains.py  Traces scan chains through placed netlists
# ---------------------------------------------------------------

import argparse
import re
import sys

SCAN_FLOP   = re.compile(r"^SDF([HL])x")
BUFFER      = re.compile(r"^(BUF|HB)")
INVERTER    = re.compile(r"^(INV|CKINV)")
TOKEN       = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class ChainError(Exception):
    pass


# ---------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.loads = {}
        self.pins = {}

    def bits(self, tokens):
        """Net bits of one connection, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            part = []
            depth = 0
            for token in tokens[1:-1]:
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                if token == "," and depth == 0:
                    bits.extend(self.bits(part))
                    part = []
                else:
                    part.append(token)
            bits.extend(self.bits(part))
            return bits
        name = tokens[0].lstrip("\\")
        if "'" in name:
            width, value = name.split("'", 1)
            return ["const"] * int(width)
        if len(tokens) >= 4 and tokens[1] == "[":
            return [f"{name}[{tokens[2]}]"]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    modules = {}
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            tokens = tokens[1:]
            if not tokens:
                continue
        keyword = tokens[0]
        if keyword == "module":
            module = Module(tokens[1].lstrip("\\"))
            modules[module.name] = module
        elif keyword in ("input", "output", "inout", "wire"):
            width = None
            rest = tokens[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if width:
                    module.widths[name] = width
                if keyword != "wire":
                    module.ports[name] = keyword
        elif keyword == "assign":
            raise ChainError(f"{path}: assign statements are not read: {' '.join(tokens)}")
        else:
            cell = keyword
            name = tokens[1].lstrip("\\")
            body = tokens[3:-1]
            pins = {}
            index = 0
            while index < len(body):
                if body[index] == ".":
                    pin = body[index + 1]
                    depth = 0
                    start = index + 3
                    end = start
                    while True:
                        token = body[end]
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = module.bits(body[start:end])
                    index = end + 1
                else:
                    index += 1
            module.instances.append((cell, name, pins))
    for module in modules.values():
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                count = len(nets)
                for position, net in enumerate(nets):
                    bit = count - 1 - position
                    key = pin if count == 1 else f"{pin}[{bit}]"
                    module.loads.setdefault(net, []).append((cell, name, key))
                    module.pins[(name, key)] = net
    return modules


# ---------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------
def next_stops(module, net, parity, is_block, gates):
    """Chain elements reached from a net through buffers, inverters and, out of
    a hardened block, the two-input AND gates that clamp its outputs."""
    stops = []
    stack = [(net, parity)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if module.ports.get(net.split("[")[0]) == "output" and net.startswith("scan_out"):
            stops.append(("port", net, parity))
        for cell, name, pin in module.loads.get(net, []):
            if SCAN_FLOP.match(cell) and pin == "SI":
                stops.append(("flop", (cell, name), parity))
            elif is_block(cell) and pin.startswith("scan_in["):
                stops.append(("block", (cell, name, pin), parity))
            elif BUFFER.match(cell) and pin == "A":
                stack.append((module.pins[(name, "Y")], parity))
            elif INVERTER.match(cell) and pin == "A":
                stack.append((module.pins[(name, "Y")], parity ^ 1))
            elif gates is not None and cell.startswith("AND2") and pin in ("A", "B"):
                gates.append(name)
                stack.append((module.pins[(name, "Y")], parity))
    return stops


def trace(modules, top, index, block_chains):
    """One chain from scan_in[index] to scan_out[index]."""
    module = modules[top]
    net = f"scan_in[{index}]"
    parity = 0
    elements = []
    rising = 0
    gates = None
    clamps = []
    while True:
        stops = next_stops(module, net, parity, lambda cell: cell in block_chains, gates)
        if gates:
            clamps.extend(gates)
        gates = None
        if len(stops) != 1:
            where = ", ".join(str(stop[1]) for stop in stops) or "nothing"
            raise ChainError(f"{top} chain {index}: after {len(elements)} flops the net {net} reaches {where}")
        kind, what, parity = stops[0]
        if kind == "port":
            if what != f"scan_out[{index}]":
                raise ChainError(f"{top} chain {index} ends at {what}")
            return {"elements": elements, "parity": parity, "latency": rising, "clamps": clamps}
        if kind == "flop":
            cell, name = what
            edge = SCAN_FLOP.match(cell).group(1)
            elements.append({"name": name, "edge": edge, "parity_in": parity, "rising_before": rising})
            if edge == "H":
                rising += 1
            net = module.pins[(name, "QN")]
            parity ^= 1
        else:
            cell, name, pin = what
            bit = int(pin[len("scan_in["):-1])
            inner = block_chains[cell][bit]
            for element in inner["elements"]:
                elements.append({"name": f"{name}.{element['name']}", "edge": element["edge"],
                                 "parity_in": parity ^ element["parity_in"],
                                 "rising_before": rising + element["rising_before"]})
            rising += inner["latency"]
            parity ^= inner["parity"]
            net = module.pins[(name, f"scan_out[{bit}]")]
            gates = []


def scan_flop_count(modules, top, block_counts):
    count = 0
    for cell, name, pins in modules[top].instances:
        if SCAN_FLOP.match(cell):
            count += 1
        elif cell in block_counts:
            count += block_counts[cell]
    return count


# ---------------------------------------------------------------
# Output for the bench
# ---------------------------------------------------------------
def sv_name(path):
    return ".".join("\\" + part + " " if re.search(r"[^A-Za-z0-9_]", part) else part for part in path)


def write_include(path, chains, load_cycles, loaded, bench_dut):
    lines = ["// Generated by tests/scan/scan_chains.py from the placed netlists; do not edit.",
             f"localparam int CHAINS      = {len(chains)};",
             f"localparam int LOAD_CYCLES = {load_cycles};"]
    lines.append("localparam int LATENCY [CHAINS] = '{" + ", ".join(str(chain["latency"]) for chain in chains) + "};")
    lines.append("localparam int FLOPS [CHAINS] = '{" + ", ".join(str(len(chain["elements"])) for chain in chains) + "};")
    lines.append("localparam bit INVERTS [CHAINS] = '{" + ", ".join(str(chain["parity"]) for chain in chains) + "};")
    patterns = []
    for chain in chains:
        patterns.append('"' + "".join(str(bit) for bit in chain["load"]) + '"')
    lines.append("localparam string LOAD_PATTERN [CHAINS] = '{")
    lines.append(",\n".join("  " + pattern for pattern in patterns))
    lines.append("};")
    lines.append(f"localparam int LOADED_FLOPS = {len(loaded)};")
    lines.append("")
    lines.append("// Flops that the load pattern sets to 0, by their inverted output")
    lines.append("function automatic int loaded_flop_errors();")
    lines.append("  int errors = 0;")
    for chain_index, name in loaded:
        reference = bench_dut + "." + sv_name([name]) + ".QN"
        lines.append(f"  if ({reference} !== 1'b1) begin")
        lines.append(f"    errors++;")
        lines.append(f'    $display("ERROR: chain {chain_index}: {name} holds %b after the load", !{reference});')
        lines.append("  end")
    lines.append("  return errors;")
    lines.append("endfunction")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], help="BLOCK=CHAINS, a hardened block inside")
    parser.add_argument("--load-zero", default=None, help="instance prefix of flops to load with 0")
    parser.add_argument("--dut", default="dut")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        modules.update(read_netlist(path))

    try:
        block_chains = {}
        block_counts = {}
        for entry in arguments.block:
            block, count = entry.split("=")
            block_chains[block] = [trace(modules, block, index, {}) for index in range(int(count))]
            block_counts[block] = scan_flop_count(modules, block, {})
            on_chains = sum(len(chain["elements"]) for chain in block_chains[block])
            if on_chains != block_counts[block]:
                raise ChainError(f"{block}: {block_counts[block]} scan flops, {on_chains} on its chains")

        chains = [trace(modules, arguments.top, index, block_chains) for index in range(arguments.chains)]
        total = scan_flop_count(modules, arguments.top, block_counts)
        on_chains = sum(len(chain["elements"]) for chain in chains)
        names = [element["name"] for chain in chains for element in chain["elements"]]
        if on_chains != total or len(set(names)) != len(names):
            raise ChainError(f"{arguments.top}: {total} scan flops, {on_chains} on its chains, "
                             f"{len(names) - len(set(names))} twice")
    except ChainError as error:
        print(f"FAIL scan chains: {error}")
        return 1

    # Load pattern: after LOAD_CYCLES shifts each chosen flop holds 0
    load_cycles = max(chain["latency"] for chain in chains)
    loaded = []
    for index, chain in enumerate(chains):
        chain["load"] = [0] * load_cycles
        for element in chain["elements"]:
            if arguments.load_zero and element["name"].startswith(arguments.load_zero):
                if element["edge"] != "H":
                    print(f"FAIL scan chains: {element['name']} is a falling-edge flop")
                    return 1
                chain["load"][load_cycles - 1 - element["rising_before"]] = element["parity_in"]
                loaded.append((index, element["name"]))
    if arguments.load_zero and not loaded:
        print(f"FAIL scan chains: no scan flop named {arguments.load_zero}*")
        return 1

    write_include(arguments.out, chains, load_cycles, loaded, arguments.dut)
    for index, chain in enumerate(chains):
        print(f"chain {index:2d}: {len(chain['elements']):5d} flops, latency {chain['latency']:5d}, "
              f"{'inverts' if chain['parity'] else 'keeps'} polarity, from {chain['elements'][0]['name']}")
    for index, chain in enumerate(chains):
        for clamp in chain["clamps"]:
            if ".u_isolation." not in clamp:
                print(f"note: chain {index} leaves its block through the gate {clamp}, not named as a clamp")
    print(f"{total} scan flops on {len(chains)} chains; {len(loaded)} flops loaded with 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
