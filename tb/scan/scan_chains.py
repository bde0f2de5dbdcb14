#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan_in port to its scan_out port."""
import argparse
import collections
import pathlib
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF([HL])x\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D([HL])Lx\w*_ASAP7_75t_\w+$")
# A chain that ends on a synchronizer's first stage would put a metastable node on a port.
SYNC_FIRST_STAGE = re.compile(r"(^|[./])u_\w*sync\w*/first_stage|pfc_sync\w*/first_stage")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = collections.defaultdict(list)
        self.port_of_net = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for escaped, name, number, other in TOKEN.findall(text):
        if escaped:
            yield ("name", escaped)
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", number)
        else:
            yield ("punct", other)


def read_netlists(paths):
    modules = {}
    for path in paths:
        stream = list(tokens(pathlib.Path(path).read_text()))
        position = 0

        def expression():
            nonlocal position
            kind, value = stream[position]
            if value == "{":
                position += 1
                items = []
                while stream[position][1] != "}":
                    items.extend(expression())
                    if stream[position][1] == ",":
                        position += 1
                position += 1
                return items
            position += 1
            if kind == "number":
                return ["const:" + value]
            if position < len(stream) and stream[position][1] == "[":
                index = stream[position + 1][1]
                position += 3
                return [f"{value}[{index}]"]
            return [value]

        module = None
        while position < len(stream):
            kind, value = stream[position]
            if value == "module":
                module = Module(stream[position + 1][1])
                modules[module.name] = module
                while stream[position][1] != ";":
                    position += 1
                position += 1
            elif value == "endmodule":
                module = None
                position += 1
            elif value in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if stream[position][1] == "[":
                    width = (int(stream[position + 1][1]), int(stream[position + 3][1]))
                    position += 5
                while stream[position][1] != ";":
                    if stream[position][0] == "name":
                        name = stream[position][1]
                        if value != "wire":
                            module.ports[name] = value
                            module.widths[name] = width
                    position += 1
                position += 1
            elif value == "assign":
                position += 1
                left = expression()
                position += 1
                right = expression()
                position += 1
                if len(left) != len(right):
                    sys.exit(f"scan_chains: {path}: assign of unequal widths in {module.name}")
                for target, source in zip(left, right):
                    target, source = module.net(target), module.net(source)
                    if target != source:
                        if target.startswith("const:"):
                            target, source = source, target
                        module.alias[target] = source
            elif kind == "name" and module is not None:
                cell = value
                position += 1
                if stream[position][1] == "#":
                    depth = 0
                    while True:
                        position += 1
                        if stream[position][1] == "(":
                            depth += 1
                        elif stream[position][1] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                    position += 1
                instance = stream[position][1]
                position += 2
                pins = {}
                while stream[position][1] != ")":
                    if stream[position][1] == ",":
                        position += 1
                        continue
                    pin = stream[position + 1][1]
                    position += 3
                    if stream[position][1] == ")":
                        nets = []
                    else:
                        nets = expression()
                    position += 1
                    pins[pin] = nets
                position += 2
                module.instances[instance] = (cell, pins)
            else:
                position += 1
    return modules


def output_pins(library_paths, modules):
    outputs = {}
    for path in library_paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^module (\w+)\s*(?:\(([^;]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            name, header, body = match.groups()
            header = header or ""
            pins = set(re.findall(r"output\s+(?:reg\s+|wire\s+)?(\w+)", header))
            for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                pins.update(item.strip() for item in declaration.split(","))
            outputs[name] = pins
    for name, module in modules.items():
        outputs[name] = {port for port, direction in module.ports.items() if direction == "output"}
    return outputs


def bit_nets(module_of_cell, pin, nets):
    """Port bits of one connection, as (pin bit name, net)."""
    width = module_of_cell.widths.get(pin) if module_of_cell else None
    if width is None or len(nets) == 1 and width[0] == width[1]:
        return [(pin, nets[0])] if nets else []
    high, low = width
    step = -1 if high >= low else 1
    return [(f"{pin}[{bit}]", net) for bit, net in zip(range(high, low + step, step), nets)]


def index(module, modules, outputs):
    for instance, (cell, pins) in module.instances.items():
        child = modules.get(cell)
        for pin, nets in pins.items():
            for pin_bit, net in bit_nets(child, pin, nets):
                net = module.net(net)
                if net.startswith("const:"):
                    continue
                base = pin_bit.split("[")[0]
                if base not in outputs.get(cell, set()):
                    module.loads[net].append((instance, pin_bit))
    for port, direction in module.ports.items():
        if direction != "output":
            continue
        width = module.widths[port]
        if width is None:
            module.port_of_net[module.net(port)] = port
        else:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                module.port_of_net[module.net(f"{port}[{bit}]")] = f"{port}[{bit}]"


def net_of(module, modules, instance, pin_bit):
    cell, pins = module.instances[instance]
    base = pin_bit.split("[")[0]
    for name, net in bit_nets(modules.get(cell), base, pins.get(base, [])):
        if name == pin_bit:
            net = module.net(net)
            return None if net.startswith("const:") else net
    return None


class ChainError(Exception):
    pass


def next_stop(module, modules, net, chain):
    """Follows a net through buffers and inverters to the next scan element of the chain."""
    stops = []
    queue = collections.deque([(net, 0, 0)])
    seen = set()
    while queue:
        current, inverted, cells = queue.popleft()
        if current in seen:
            continue
        seen.add(current)
        if current in module.port_of_net:
            stops.append(("port", module.port_of_net[current], inverted, cells))
        for instance, pin in module.loads.get(current, []):
            cell = module.instances[instance][0]
            if SCAN_FLOP.match(cell) and pin == "SI":
                stops.append(("flop", instance, inverted, cells))
            elif LATCH.match(cell) and pin == "D":
                stops.append(("latch", instance, inverted, cells))
            elif cell in modules and pin.startswith("scan_in["):
                stops.append(("block", (instance, pin), inverted, cells))
            elif PASS_CELLS.match(cell) and pin == "A":
                output = net_of(module, modules, instance, "Y")
                if output is not None:
                    toggled = inverted ^ (1 if "INV" in cell else 0)
                    queue.append((output, toggled, cells + 1))
    scan_stops = [stop for stop in stops if stop[0] != "port" or stop[1].startswith("scan_out[")]
    if not scan_stops:
        raise ChainError(f"chain {chain} is broken: net {net} reaches no scan input or scan_out port")
    if len(scan_stops) > 1:
        names = ", ".join(str(stop[1]) for stop in scan_stops)
        raise ChainError(f"chain {chain} forks at net {net}: {names}")
    return scan_stops[0]


def trace(module, modules, chain, cache):
    """Flops, lockups, inversions and the element names of one chain of a module."""
    key = (module.name, chain)
    if key in cache:
        return cache[key]
    start = f"scan_in[{chain}]"
    if module.ports.get("scan_in") != "input":
        raise ChainError(f"module {module.name} has no scan_in port")
    net = module.net(start)
    result = {"flops": 0, "latches": 0, "inversions": 0, "cells": 0, "elements": [], "edges": "",
              "first": None, "last": None, "blocks": []}
    visited = set()
    while True:
        kind, name, inverted, cells = next_stop(module, modules, net, chain)
        result["inversions"] += inverted
        result["cells"] += cells
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ChainError(f"chain {chain} of {module.name} ends at {name}")
            break
        if name in visited:
            raise ChainError(f"chain {chain} of {module.name} loops at {name}")
        visited.add(name)
        if kind == "flop":
            cell = module.instances[name][0]
            result["flops"] += 1
            result["inversions"] += 1
            result["edges"] += SCAN_FLOP.match(cell).group(1)
            result["first"] = result["first"] or name
            result["last"] = name
            result["elements"].append(name)
            net = net_of(module, modules, name, "QN")
        elif kind == "latch":
            result["latches"] += 1
            # Lower case: the level at which the latch is open
            result["edges"] += LATCH.match(module.instances[name][0]).group(1).lower()
            net = net_of(module, modules, name, "Q")
        else:
            instance, pin = name
            child = modules[module.instances[instance][0]]
            inner_chain = int(pin[len("scan_in["):-1])
            inner = trace(child, modules, inner_chain, cache)
            for field in ("flops", "latches", "inversions", "cells"):
                result[field] += inner[field]
            result["edges"] += inner["edges"]
            result["first"] = result["first"] or f"{instance}/{inner['first']}"
            result["last"] = f"{instance}/{inner['last']}"
            result["elements"].extend(f"{instance}/{element}" for element in inner["elements"])
            result["blocks"].append(f"{instance}.scan_in[{inner_chain}]")
            net = net_of(module, modules, instance, f"scan_out[{inner_chain}]")
        if net is None:
            raise ChainError(f"chain {chain} of {module.name} is broken: output of {name} is unconnected")
    cache[key] = result
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--library", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--hex", required=True, help="chain table for the testbench")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"scan_chains: module {arguments.top} is not in {arguments.netlist}")
    outputs = output_pins(arguments.library, modules)
    for module in modules.values():
        index(module, modules, outputs)
    unknown = sorted({cell for module in modules.values() for cell, _ in module.instances.values()}
                     - set(outputs))
    if unknown:
        sys.exit(f"scan_chains: cells without a model: {' '.join(unknown)}")

    top = modules[arguments.top]
    scan_flops = sum(1 for cell, _ in top.instances.values() if SCAN_FLOP.match(cell))
    cache = {}
    rows = []
    errors = []
    for chain in range(arguments.chains):
        try:
            rows.append((chain, trace(top, modules, chain, cache)))
        except ChainError as error:
            errors.append(str(error))
            rows.append((chain, None))

    # Every scan flop of the top module must sit on one chain.
    on_chains = set()
    for chain, result in rows:
        if result is None:
            continue
        for element in result["elements"]:
            if element in on_chains:
                errors.append(f"flop {element} sits on two chains")
            on_chains.add(element)
    own_flops = {name for name, (cell, _) in top.instances.items() if SCAN_FLOP.match(cell)}
    off_chain = own_flops - on_chains
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops of {arguments.top} are on no chain, "
                      f"for example {sorted(off_chain)[0]}")

    lines = [f"Scan chains of {arguments.top} ({', '.join(arguments.netlist)})", "",
             f"{'chain':>5} {'flops':>6} {'lockups':>7} {'inverting':>9} {'edges':>10} "
             f"{'path cells':>10}  last flop"]
    hex_lines = [f"// Generated by tb/scan/scan_chains.py from {' '.join(arguments.netlist)}",
                 "// per chain: {flops[23:0], inverting, ends on synchronizer first stage}"]
    for chain, result in rows:
        if result is None:
            lines.append(f"{chain:>5} {'broken':>6}")
            hex_lines.append("ffffffc")
            continue
        edges = f"{result['edges'].count('L')}L+{result['edges'].count('H')}H"
        # A rising-edge flop may lead a falling-edge one only through a latch that is open while
        # the clock is low, which holds the bit through the high phase.
        if re.search(r"Hh*L", result["edges"]):
            errors.append(f"chain {chain} has a falling-edge flop after a rising-edge one without "
                          "a lockup latch open while the clock is low, so a bit would pass both "
                          "in one shift cycle")
        synchronizer = bool(SYNC_FIRST_STAGE.search(result["last"] or ""))
        if synchronizer:
            errors.append(f"chain {chain} ends on a synchronizer's first stage: {result['last']}")
        flag = "  SYNCHRONIZER FIRST STAGE" if synchronizer else ""
        through = f"  (through {', '.join(result['blocks'])})" if result["blocks"] else ""
        lines.append(f"{chain:>5} {result['flops']:>6} {result['latches']:>7} "
                     f"{'yes' if result['inversions'] % 2 else 'no':>9} {edges:>10} "
                     f"{result['cells']:>10}  {result['last']}{flag}{through}")
        hex_lines.append(f"{(result['flops'] << 2) | ((result['inversions'] % 2) << 1) | synchronizer:07x}")

    lengths = [result["flops"] for _, result in rows if result is not None]
    if lengths:
        lines += ["", f"{scan_flops} scan flops in {arguments.top}'s own netlist, {sum(lengths)} on the "
                  f"{len(lengths)} chains, longest chain {max(lengths)}, shortest {min(lengths)}, "
                  f"balanced length {-(-sum(lengths) // len(lengths))}"]
    for error in errors:
        lines.append(f"ERROR {error}")
    lines.append("CHAINS FAIL" if errors else "CHAINS PASS")
    pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
    pathlib.Path(arguments.hex).write_text("\n".join(hex_lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
