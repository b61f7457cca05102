#!/usr/bin/env python3
# Scan chain tracer

import argparse
import json
import re
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},.;:=]")
CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+?)(?:x[0-9p]+(?:DC|f)?)?_ASAP7_75t_(?:R|L|SL)$")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

# one quarter of the shift period is the unit of time: scan_in changes at 1, rising edges at 0 mod 4,
# falling edges at 2 mod 4, and scan_out is sampled at 3 mod 4
QUARTERS = 4


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.connections = {}
        self.assigns = {}

    def connect(self, net, instance, pin):
        self.connections.setdefault(net, []).append((instance, pin))


def report(message):
    print(f"scan chains: {message}", flush=True)


def statements(path):
    """Yield (line, tokens) for each statement of a netlist, and fail on text that is not Verilog."""
    buffer = []
    start = None
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.split("//", 1)[0]
            if not text.strip():
                continue
            position = 0
            stripped = text.rstrip()
            while position < len(stripped):
                match = TOKEN.match(stripped, position)
                if match is None:
                    if stripped[position].isspace():
                        position += 1
                        continue
                    raise NetlistError(f"{path}:{number}: cannot parse '{stripped.strip()}'")
                token = match.group(0)
                position = match.end()
                if start is None:
                    start = number
                if token == "endmodule" and not buffer:
                    yield number, ["endmodule"]
                    start = None
                    continue
                if token == ";":
                    yield start, buffer
                    buffer = []
                    start = None
                else:
                    buffer.append(token)
    if buffer:
        raise NetlistError(f"{path}:{start}: statement without its ';'")


def parse_range(tokens, index):
    """Return (msb, lsb, next index) of an optional [msb:lsb]."""
    if index < len(tokens) and tokens[index] == "[":
        if tokens[index + 2] != ":" or tokens[index + 4] != "]":
            raise ValueError("range")
        return int(tokens[index + 1]), int(tokens[index + 3]), index + 5
    return None, None, index


def parse_expression(tokens, index):
    """Return (list of bit names, MSB first, next index) of a net, bit, constant or concatenation."""
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            part, index = parse_expression(tokens, index)
            bits.extend(part)
            if tokens[index] == ",":
                index += 1
        return bits, index + 1
    if "'" in token:
        width, value = token.split("'")
        base = value[0].lower() if value[0] not in "sS" else value[1].lower()
        digits = value[1:] if value[0] not in "sS" else value[2:]
        number = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], index + 1
    if index + 1 < len(tokens) and tokens[index + 1] == "[":
        if tokens[index + 3] != "]":
            raise ValueError("part select")
        return [f"{token}[{tokens[index + 2]}]"], index + 4
    return [token], index + 1


def expand(module, name):
    """Bit names of a net or port, MSB first."""
    if name in module.ports and module.ports[name][1] is not None:
        direction, msb, lsb = module.ports[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def parse(path, modules):
    report(f"reading {path}")
    started = time.time()
    module = None
    wires = {}
    for line, tokens in statements(path):
        try:
            keyword = tokens[0]
            if keyword == "module":
                module = Module(tokens[1])
                wires = {}
            elif module is None:
                raise ValueError("statement outside a module")
            elif keyword == "endmodule":
                modules[module.name] = module
                module = None
            elif keyword in ("input", "output", "inout"):
                msb, lsb, index = parse_range(tokens, 1)
                for name in tokens[index:]:
                    if name != ",":
                        module.ports[name] = (keyword, msb, lsb)
            elif keyword == "wire":
                msb, lsb, index = parse_range(tokens, 1)
                for name in tokens[index:]:
                    if name != ",":
                        wires[name] = (msb, lsb)
            elif keyword == "assign":
                target, index = parse_expression(tokens, 1)
                if tokens[index] != "=":
                    raise ValueError("assign")
                source, index = parse_expression(tokens, index + 1)
                if index != len(tokens) or len(target) != len(source):
                    raise ValueError("assign widths")
                for left, right in zip(target, source):
                    module.assigns[left] = right
            else:
                master, instance = tokens[0], tokens[1]
                if tokens[2] != "(" or tokens[-1] != ")":
                    raise ValueError("instance")
                pins = {}
                index = 3
                while index < len(tokens) - 1:
                    if tokens[index] == ",":
                        index += 1
                        continue
                    if tokens[index] != "." or tokens[index + 2] != "(":
                        raise ValueError("connection")
                    pin = tokens[index + 1]
                    if tokens[index + 3] == ")":
                        index += 4
                        continue
                    bits, index = parse_expression(tokens, index + 3)
                    if tokens[index] != ")":
                        raise ValueError("connection end")
                    index += 1
                    pins[pin] = bits
                module.instances[instance] = (master, pins)
        except (ValueError, IndexError, KeyError) as error:
            raise NetlistError(f"{path}:{line}: cannot parse statement '{' '.join(tokens[:12])}' ({error})")
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    report(f"read {path} in {time.time() - started:.1f} s")


def index_connections(module, modules):
    """Map every bit net to the instance pins on it, with bus pins split into bits."""
    for instance, (master, pins) in module.instances.items():
        block = modules.get(master)
        for pin, bits in pins.items():
            if len(bits) == 1 and (block is None or block.ports.get(pin, (None, None))[1] is None):
                module.connect(bits[0], instance, pin)
                continue
            # Macros without a netlist (memories, the sensor) never drive a chain: keep their bits by position.
            if block is None:
                for position, bit in enumerate(bits):
                    module.connect(bit, instance, f"{pin}#{position}")
                continue
            if pin not in block.ports:
                raise NetlistError(f"{module.name}: {instance} connects {pin}, which {master} does not have")
            names = expand(block, pin)
            if len(names) != len(bits):
                raise NetlistError(f"{module.name}: {instance}.{pin} has {len(bits)} bits, its port {len(names)}")
            for name, bit in zip(names, bits):
                module.connect(bit, instance, name)


class Chains:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def pin_net(self, module, instance, pin):
        """Return the bit net on a pin of an instance, or None where the pin is open."""
        master, pins = module.instances[instance]
        if pin in pins:
            return pins[pin][0]
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if match and match.group(1) in pins:
            names = expand(self.modules[master], match.group(1))
            return pins[match.group(1)][names.index(pin)]
        return None

    def drivers(self, module, net):
        """Return every driver of a net: ("assign", source net) or (instance, pin)."""
        found = [("assign", module.assigns[net])] if net in module.assigns else []
        for instance, pin in module.connections.get(net, []):
            master = module.instances[instance][0]
            if master in self.modules:
                port = re.sub(r"\[\d+\]$", "", pin)
                if self.modules[master].ports[port][0] == "output":
                    found.append((instance, pin))
            elif CELL.match(master) and pin in CELL_OUTPUTS:
                found.append((instance, pin))
        return found

    def trace(self, module_name, chain):
        """Return the stages of one chain from scan_in to scan_out and a fault, or None if it is whole."""
        key = (module_name, chain)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        stages = []
        fault = None
        net = f"scan_out[{chain}]"
        steps = 0
        while True:
            steps += 1
            if steps > 4 * len(module.instances) + 16:
                fault = f"loop at net {net}"
                break
            if net == f"scan_in[{chain}]":
                break
            if net.startswith("scan_in["):
                fault = f"reaches {net} instead of scan_in[{chain}]"
                break
            if net.startswith("1'b"):
                fault = f"starts at the constant {net}"
                break
            port = module.ports.get(re.sub(r"\[\d+\]$", "", net))
            if port is not None and port[0] == "input":
                fault = f"starts at the input port {net}"
                break
            found = self.drivers(module, net)
            if len(found) != 1:
                fault = f"net {net} has {len(found)} drivers"
                break
            instance, pin = found[0]
            if instance == "assign":
                net = pin
                continue
            master = module.instances[instance][0]
            if master in self.modules:
                match = re.match(r"^scan_out\[(\d+)\]$", pin)
                if match is None:
                    fault = f"passes through {instance}.{pin}, which is no scan output"
                    break
                inner, inner_fault = self.trace(master, int(match.group(1)))
                if inner_fault:
                    fault = f"inside {instance} ({master}): chain {match.group(1)} {inner_fault}"
                    break
                stages.extend(reversed(inner))
                net = self.pin_net(module, instance, f"scan_in[{match.group(1)}]")
                if net is None:
                    fault = f"{instance}.scan_in[{match.group(1)}] is open"
                    break
                continue
            base = CELL.match(master).group("base") if CELL.match(master) else master
            if base in ("SDFH", "SDFL") and pin == "QN":
                stages.append(("P" if base == "SDFH" else "N", True, instance))
                net = self.pin_net(module, instance, "SI")
            elif base in ("BUF", "HB1", "HB2", "HB3", "HB4", "CKBUF") and pin == "Y":
                net = self.pin_net(module, instance, "A")
            elif base in ("INV", "CKINVDC", "CKINV") and pin == "Y":
                stages.append(("I", True, instance))
                net = self.pin_net(module, instance, "A")
            elif base in ("DLL", "DHL") and pin == "Q":
                stages.append(("L" if base == "DLL" else "H", False, instance))
                net = self.pin_net(module, instance, "D")
            else:
                fault = f"driven by {instance} ({master}.{pin}), which is no scan stage"
                break
            if net is None:
                fault = f"{instance} has an open chain input"
                break
        stages.reverse()
        self.cache[key] = (stages, fault)
        return stages, fault


def shift_delay(stages):
    """Cycles from a bit on scan_in to the same bit at scan_out, sampled late in each cycle."""
    moment = 1
    for kind, _, _ in stages:
        if kind == "P":
            moment = QUARTERS * (moment // QUARTERS + 1)
        elif kind == "N":
            moment = QUARTERS * ((moment - 2) // QUARTERS + 1) + 2
        elif kind == "L" and moment % QUARTERS < 2:
            moment = QUARTERS * (moment // QUARTERS) + 2
        elif kind == "H" and moment % QUARTERS >= 2:
            moment = QUARTERS * (moment // QUARTERS + 1)
    return max(0, -(-(moment - 3) // QUARTERS))


def instance_text(module):
    """The device instance: clocks on the shift clock, test pins high, scan ports to the bench, other inputs low."""
    lines = [f"{module.name} device ("]
    connections = []
    for name, (direction, msb, lsb) in sorted(module.ports.items()):
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input" and name.startswith("clk_"):
            connections.append(f"    .{name}(shift_clock)")
        elif direction == "input" and name in ("test_mode", "scan_en"):
            connections.append(f"    .{name}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    try:
        for path in arguments.netlists:
            parse(path, modules)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        for module in modules.values():
            index_connections(module, modules)
        top = modules[arguments.top]
        for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
            if port not in top.ports:
                raise NetlistError(f"{arguments.top} has no port {port}")
        direction, msb, lsb = top.ports["scan_out"]
        count = abs(msb - lsb) + 1 if msb is not None else 1

        # trace each chain
        chains = Chains(modules)
        table = []
        for chain in range(count):
            stages, fault = chains.trace(arguments.top, chain)
            flops = sum(1 for kind, _, _ in stages if kind in "PN")
            latches = sum(1 for kind, _, _ in stages if kind in "LH")
            inverting = sum(1 for _, invert, _ in stages if invert) % 2 == 1
            delay = shift_delay(stages)
            table.append({"chain": chain, "flops": flops, "latches": latches, "delay": delay,
                          "inverting": inverting, "fault": fault,
                          "first": stages[0][2] if stages else None})
            state = f"BROKEN, {fault}" if fault else "whole"
            report(f"chain {chain}: {flops} flops, {latches} lockup latches, shift delay {delay} cycles, "
                   f"{'inverting' if inverting else 'not inverting'}, {state}")
    except (NetlistError, OSError) as error:
        report(f"FAIL {error}")
        return 2

    # chain table and device instance for the testbench
    longest = max(entry["delay"] for entry in table)
    with open(f"{arguments.out}/scan_chains.svh", "w") as header:
        header.write(f"localparam int CHAINS = {count};\n")
        header.write(f"localparam int LONGEST = {longest};\n")
        header.write("localparam int DELAY [CHAINS] = '{%s};\n" % ", ".join(str(entry["delay"]) for entry in table))
        header.write("localparam bit INVERTING [CHAINS] = '{%s};\n"
                     % ", ".join("1'b1" if entry["inverting"] else "1'b0" for entry in table))
    with open(f"{arguments.out}/scan_device.svh", "w") as header:
        header.write(instance_text(top))
    with open(f"{arguments.out}/scan_chains.json", "w") as summary:
        json.dump(table, summary, indent=1)

    # Fail on a broken chain only now, so that the testbench still runs and shows the break.
    broken = [entry["chain"] for entry in table if entry["fault"]]
    flops = sum(entry["flops"] for entry in table)
    report(f"{count} chains, {flops} flops, longest shift {longest} cycles")
    if broken:
        report(f"FAIL broken chains: {', '.join(map(str, broken))}")
        return 1
    report("every chain runs from its scan_in to its scan_out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
