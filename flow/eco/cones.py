#!/usr/bin/env python3
"""Plan a functional ECO: copy the changed registers' fan-in cones from a resynthesized netlist
into a routed one.

Both netlists come as Yosys JSON, the new one flattened. Registers, macros and ports keep their
names between the two, while gate and net names do not, so every net is known by its function:
each cell is simulated on the same random vectors in both netlists, from the same values at
register outputs, macro outputs and input ports. A register input, macro input or output port
whose function differs is a changed endpoint. Its new cone is copied gate by gate, down to the
first net whose function the routed netlist already has, and the routed gates that then drive
nothing are swept. Random vectors only propose the cut: the sign-off equivalence check proves
the result against the new netlist.
"""

import argparse
import fnmatch
import json
import os
import random
import re
import sys

VECTORS = 2048
MASK = (1 << VECTORS) - 1


# LIBERTY
def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = braced(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                pin_body = braced(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r'\bbus\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                bus_body = braced(body, bus.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', bus_body)
                pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
            sequential = re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b', body) is not None
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def braced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced braces in Liberty")


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, "<liberty>", "eval")


# NETLIST
class Netlist:
    def __init__(self, path, library, separator):
        module = json.load(open(path))["modules"]
        top = [name for name, body in module.items() if body.get("attributes", {}).get("top")]
        body = module[top[0]] if top else module[max(module, key=lambda name: len(module[name].get("cells", {})))]
        self.library = library
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.port_bits = {}
        self.output_ports = {}
        self.names = {}
        self.original = {}
        for name, port in body["ports"].items():
            for index, bit in enumerate(port["bits"]):
                key = port_key(name, index, len(port["bits"]))
                if port["direction"] == "input":
                    self.port_bits[key] = bit
                    self.driver[bit] = ("port", key)
                else:
                    self.output_ports[key] = bit
        for name, net in body.get("netnames", {}).items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, net_key(name, index, len(net["bits"]), net.get("offset", 0),
                                                       net.get("upto", 0), separator))
        for raw, cell in body["cells"].items():
            if cell["type"] not in library:
                continue
            # Flattening joins names with dots, and OpenROAD with slashes, while a generate scope
            # keeps its dot in both, so names are compared with every dot made a slash.
            name = raw.replace(".", "/")
            self.original[name] = raw
            self.cells[name] = cell
            for pin, bits in cell["connections"].items():
                direction = library[cell["type"]]["pins"].get(pin, ("input", None))[0]
                for bit in bits:
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def kind(self, name):
        return self.library[self.cells[name]["type"]]

    def is_combinational(self, name):
        cell = self.kind(name)
        if cell["sequential"]:
            return False
        outputs = [pin for pin, (direction, function) in cell["pins"].items() if direction == "output"]
        return bool(outputs) and all(cell["pins"][pin][1] is not None for pin in outputs)

    def pin_bit(self, name, pin):
        bits = self.cells[name]["connections"].get(pin)
        return bits[0] if bits else None


def port_key(name, index, width):
    return name if width == 1 else "%s[%d]" % (name, index)


def net_key(name, index, width, offset, upto, separator):
    name = name.replace(separator, "/") if separator else name
    if width == 1:
        return name
    return "%s[%d]" % (name, (offset + width - 1 - index) if upto else (offset + index))


# SIMULATION
class Simulation:
    """Bit-parallel values of every net, from shared random values at the leaves."""

    def __init__(self, netlist, leaves, functional_zero):
        self.netlist = netlist
        self.leaves = leaves
        self.functional_zero = functional_zero
        self.values = {}
        self.functions = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(VECTORS)
        return self.leaves[key]

    def value(self, bit):
        if bit in ("0", "x", "z"):
            return 0
        if bit == "1":
            return MASK
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            if source[0] == "port":
                port = source[1]
                base = port.split("[")[0]
                self.values[current] = 0 if base in self.functional_zero else self.leaf(("port", port))
                stack.pop()
                continue
            name, pin = source
            if not self.netlist.is_combinational(name):
                cell_type = self.netlist.cells[name]["type"]
                if pin.endswith("_N"):
                    self.values[current] = MASK & ~self.leaf(("cell", name, pin[:-2]))
                else:
                    self.values[current] = self.leaf(("cell", name, pin))
                stack.pop()
                continue
            cell = self.netlist.cells[name]
            inputs, code = self.compiled(cell["type"], pin)
            pending = [cell["connections"][port][0] for port in inputs
                       if cell["connections"][port][0] not in self.values
                       and cell["connections"][port][0] not in ("0", "1", "x", "z")]
            if pending:
                stack.extend(pending)
                continue
            scope = {port: self.value(cell["connections"][port][0]) for port in inputs}
            self.values[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.values[bit]

    def compiled(self, cell_type, pin):
        key = (cell_type, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.netlist.library[cell_type]["pins"][pin][1])
        return self.functions[key]


def informative(value):
    ones = bin(value).count("1")
    return VECTORS // 32 < ones < VECTORS - VECTORS // 32


# ENDPOINTS
SCAN_PINS = {"SCD", "SCE"}


def endpoints(netlist):
    found = {}
    for name, cell in netlist.cells.items():
        kind = netlist.kind(name)
        if netlist.is_combinational(name):
            continue
        for pin, bits in cell["connections"].items():
            direction, function = kind["pins"].get(pin, ("input", None))
            if direction != "input" or pin in SCAN_PINS or pin.upper().startswith("CLK") or not bits:
                continue
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else "%s[%d]" % (pin, index)
                found[("cell", name, label)] = bit
    for port, bit in netlist.output_ports.items():
        found[("port", port)] = bit
    return found


# PLAN
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="flattened Yosys JSON of the new synthesis")
    parser.add_argument("--routed", required=True, help="Yosys JSON of the routed netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--zero", nargs="*", default=["scan_en", "test_mode"],
                        help="input ports held at 0 in functional mode")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the layout drives and the synthesis ties, such as scan outputs")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True, help="the change list, as Tcl data")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    library = liberty_cells(args.liberty)
    new = Netlist(args.new, library, ".")
    routed = Netlist(args.routed, library, None)
    leaves = {}
    new_sim = Simulation(new, leaves, set(args.zero))
    routed_sim = Simulation(routed, leaves, set(args.zero))

    new_ends = endpoints(new)
    routed_ends = endpoints(routed)
    problems = []
    only_new = sorted(set(new_ends) - set(routed_ends))
    for key in only_new:
        problems.append("endpoint %s is only in the new netlist" % "/".join(key[1:]))
    changed = []
    compared = 0
    for key in sorted(set(new_ends) & set(routed_ends)):
        if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.inserted):
            continue
        compared += 1
        if new_sim.value(new_ends[key]) != routed_sim.value(routed_ends[key]):
            changed.append(key)
    if problems:
        print("\n".join(problems[:20]))
        sys.exit("eco: the netlists differ in more than logic")

    # Every routed net by its function; ties and buffers give several, and the first in name
    # order is taken.
    by_value = {}
    for bit in sorted(set(routed.driver) | set(routed.loads), key=str):
        if not isinstance(bit, int):
            continue
        value = routed_sim.value(bit)
        if informative(value):
            by_value.setdefault(value, []).append(bit)

    new_cells = []
    realized = {}
    counter = [0]

    def realize(bit):
        if bit in realized:
            return realized[bit]
        value = new_sim.value(bit)
        if isinstance(bit, str):
            raise SystemExit("eco: a changed cone reaches constant %s" % bit)
        if informative(value) and value in by_value:
            realized[bit] = ("routed", by_value[value][0])
            return realized[bit]
        source = new.driver.get(bit)
        if source is None or source[0] == "port" or not new.is_combinational(source[0]):
            raise SystemExit("eco: no routed net carries new net %s" % new.names.get(bit, bit))
        name, pin = source
        cell = new.cells[name]
        counter[0] += 1
        instance = "%s_cell_%d" % (args.prefix, counter[0])
        net = "%s_net_%d" % (args.prefix, counter[0])
        realized[bit] = ("new", net)
        connections = {}
        for port, bits in cell["connections"].items():
            direction = library[cell["type"]]["pins"][port][0]
            if direction == "output":
                if port != pin and bits[0] in new.loads:
                    raise SystemExit("eco: %s has a second output in use" % name)
                connections[port] = ("new", net) if port == pin else None
            else:
                connections[port] = realize(bits[0])
        new_cells.append((instance, cell["type"], name, connections))
        return realized[bit]

    reconnect = []
    for key in changed:
        kind, name, pin = key
        target = realize(new_ends[key])
        reconnect.append((name, pin, routed_ends[key], target))

    # SWEEP
    # A routed gate is dead once none of its outputs has a load other than antenna diodes.
    loads = {bit: list(items) for bit, items in routed.loads.items()}
    for name, pin, old_bit, target in reconnect:
        loads[old_bit] = [item for item in loads.get(old_bit, []) if item != (name, pin)]
    used = set()
    for instance, cell_type, origin, connections in new_cells:
        for port, target in connections.items():
            if target and target[0] == "routed":
                used.add(target[1])
    for name, pin, old_bit, target in reconnect:
        if target[0] == "routed":
            used.add(target[1])

    def diode(item):
        pins = library[routed.cells[item[0]]["type"]]["pins"].values()
        return all(direction != "output" for direction, function in pins)

    output_bits = set(routed.output_ports.values())
    removed = []
    dead_nets = []
    work = sorted({r[2] for r in reconnect}, key=str)
    seen = set()
    while work:
        bit = work.pop()
        if bit in seen or bit in output_bits or bit in used or not isinstance(bit, int):
            continue
        real_loads = [item for item in loads.get(bit, []) if not diode(item)]
        if real_loads:
            continue
        source = routed.driver.get(bit)
        if source is None or source[0] == "port" or not routed.is_combinational(source[0]):
            continue
        name = source[0]
        outputs = [bits[0] for port, bits in routed.cells[name]["connections"].items()
                   if library[routed.cells[name]["type"]]["pins"][port][0] == "output"]
        if any([item for item in loads.get(out, []) if not diode(item)] or out in output_bits or out in used
               for out in outputs):
            continue
        seen.add(bit)
        removed.append(name)
        for out in outputs:
            removed.extend(item[0] for item in loads.get(out, []) if diode(item))
            dead_nets.append(out)
        for port, bits in routed.cells[name]["connections"].items():
            if library[routed.cells[name]["type"]]["pins"][port][0] != "output":
                loads[bits[0]] = [item for item in loads.get(bits[0], []) if item[0] != name]
                work.append(bits[0])

    # OUTPUT
    def net_name(target):
        if target[0] == "new":
            return target[1]
        return routed.names[target[1]]

    for path in (args.tcl, args.report):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(args.tcl, "w") as out:
        out.write("# Written by flow/eco/cones.py\n")
        out.write("set eco_new_cells {\n")
        for instance, cell_type, origin, connections in new_cells:
            pins = " ".join("{%s %s}" % (port, tcl_word(net_name(target)))
                            for port, target in sorted(connections.items()) if target)
            out.write("    {%s %s %s {%s}}\n" % (instance, cell_type, tcl_word(origin), pins))
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for name, pin, old_bit, target in reconnect:
            out.write("    {%s %s %s %s}\n" % (tcl_word(routed.original[name]), pin, tcl_word(routed.names[old_bit]),
                                               tcl_word(net_name(target))))
        out.write("}\n")
        out.write("set eco_removed {\n")
        for name in sorted(set(removed)):
            out.write("    %s\n" % tcl_word(routed.original[name]))
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write("endpoints compared: %d\n" % compared)
        out.write("endpoints changed: %d\n" % len(changed))
        for name, pin, old_bit, target in reconnect:
            out.write("    %s/%s from %s to %s\n" % (name, pin, routed.names.get(old_bit, old_bit), net_name(target)))
        out.write("cells added: %d\n" % len(new_cells))
        for instance, cell_type, origin, connections in new_cells:
            out.write("    %s %s (as %s)\n" % (instance, cell_type, origin))
        out.write("cells removed: %d\n" % len(set(removed)))
        for name in sorted(set(removed)):
            out.write("    %s %s\n" % (name, routed.cells[name]["type"]))
    print(open(args.report).read())


def tcl_word(text):
    return "{%s}" % text


if __name__ == "__main__":
    main()
