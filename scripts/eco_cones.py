#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Fan-in cones of changed registers for a functional ECO
# ============================================================================

"""Copies the logic in front of the named registers of one module from the
netlist of the changed RTL, for the layout's ECO stage to build.

Both netlists are hierarchical and come from the same synthesis script: the
new one from the changed RTL, the old one from the released RTL. A cone runs
from each data pin of a named register back to register outputs and module
inputs. Register outputs are named by the register, and a module input by a
pin of the old module that reads it, so the layout finds each by name. Inputs
that the old module lacks are named as ports, for the ECO stage to resolve.

The result is a Tcl data file of eco_source, eco_cell and eco_target lines.
"""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?e?df|s?dl|dlx|dlr)")
CLOCK_AND_RESET_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "RESET_B", "SET_B"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?|\[[0-9]+\]|[(),;.{}]|[0-9]+'[bhd][0-9a-fA-F]+")


def default_lef():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")


def fail(message):
    print(f"FAIL  eco cones: {message}")
    sys.exit(1)


# ============================================================================
# Netlist reading
# ============================================================================

def read_pin_directions(path):
    """Direction of every pin of every LEF macro."""
    directions = {}
    macro = None
    pin = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            directions[macro] = {}
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            directions[macro][pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return directions


def module_text(path, name):
    text = open(path).read()
    match = re.search(r"^module " + re.escape(name) + r"\(.*?^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {name} in {path}")
    return match.group(0)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def parse_module(path, name):
    """Ports, port widths and cell instances of one gate-level module."""
    text = module_text(path, name)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        low, high = 0, 0
        if width:
            high, low = (int(x) for x in width[1:-1].split(":"))
        for port in names.split(","):
            ports[port.strip()] = (direction, low, high)

    body = text[text.index(");") + 2:]
    body = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", body, flags=re.M)
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"module {name} of {path} holds assign statements, which this script does not follow")
    cells = []
    for statement in body.split(");\n"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(":
            fail(f"unparsed statement in {name}: {statement[:80]}")
        master, instance = tokens[0], clean(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                if tokens[position + 2] != "(":
                    fail(f"unparsed pin of {instance}: {statement[:80]}")
                if tokens[position + 3] == ")":
                    position += 4
                    continue
                net = clean(tokens[position + 3])
                if position + 4 < len(tokens) and tokens[position + 4].startswith("["):
                    net += tokens[position + 4]
                    position += 1
                if tokens[position + 4] != ")":
                    fail(f"pin {pin} of {instance} is not one net: {statement[:80]}")
                pins[pin] = net
                position += 5
            else:
                position += 1
        cells.append((master, instance, pins))
    return ports, cells


def register_base(instance):
    """The RTL name of a register cell, without the suffix synthesis adds."""
    return instance.split("$", 1)[0]


# ============================================================================
# Cones
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the released RTL")
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True, help="instance path of the module in the layout")
    parser.add_argument("--registers", required=True, nargs="+", help="patterns of RTL register names")
    parser.add_argument("--lef", default=default_lef())
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_pin_directions(args.lef)
    new_ports, new_cells = parse_module(args.new, args.module)
    old_ports, old_cells = parse_module(args.old, args.module)

    def is_sequential(master):
        return bool(SEQUENTIAL.match(master))

    def pin_direction(master, pin):
        if master not in directions or pin not in directions[master]:
            fail(f"no direction for {master}/{pin} in {args.lef}")
        return directions[master][pin]

    def port_of(net):
        """The input port name of a net, or None."""
        base = net.split("[", 1)[0]
        if base in new_ports and new_ports[base][0] == "input":
            return net
        return None

    driver = {}
    for master, instance, pins in new_cells:
        for pin, net in pins.items():
            if pin_direction(master, pin) == "OUTPUT":
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (master, instance, pin)

    # A reader of each input port in the released module. Gates come before
    # registers, whose data pins the layout may have given hold buffers.
    old_reader = {}
    for master, instance, pins in old_cells:
        for pin, net in pins.items():
            base = net.split("[", 1)[0]
            if base in old_ports and old_ports[base][0] == "input" and pin_direction(master, pin) == "INPUT":
                if net not in old_reader or (old_reader[net][2] and not is_sequential(master)):
                    old_reader[net] = (instance, pin, is_sequential(master))

    targets = []
    for master, instance, pins in new_cells:
        if is_sequential(master) and any(fnmatch.fnmatchcase(register_base(instance), pattern)
                                         for pattern in args.registers):
            targets.append((master, instance, pins))
    for pattern in args.registers:
        if not any(fnmatch.fnmatchcase(register_base(instance), pattern) for _, instance, _ in targets):
            fail(f"no register of {args.module} matches {pattern}")

    cone_cells = {}
    sources = {}

    def trace(net):
        if net in sources or net in cone_cells:
            return
        port = port_of(net)
        if port is not None:
            sources[net] = ("port", port)
            return
        if net not in driver:
            fail(f"net {net} in a cone has no driver")
        master, instance, pin = driver[net]
        if is_sequential(master):
            sources[net] = ("register", register_base(instance), pin)
            return
        cone_cells[net] = (master, instance)
        pins = dict(new_cells_by_name[instance][1])
        for input_pin, input_net in pins.items():
            if pin_direction(master, input_pin) == "INPUT":
                trace(input_net)

    new_cells_by_name = {instance: (master, pins) for master, instance, pins in new_cells}
    for master, instance, pins in targets:
        for pin, net in pins.items():
            if pin_direction(master, pin) == "INPUT" and pin not in CLOCK_AND_RESET_PINS:
                trace(net)

    # ========================================================================
    # Tcl data
    # ========================================================================

    prefix = args.instance + "/"
    net_names = {}

    def eco_net(net):
        if net not in net_names:
            net_names[net] = f"{prefix}eco_{len(net_names)}"
        return net_names[net]

    lines = [
        "# Generated by scripts/eco_cones.py: the cones in front of the changed",
        f"# registers of {args.module}, from {os.path.basename(args.new)}",
        f"# registers: {' '.join(args.registers)}",
        "",
    ]
    for net, source in sorted(sources.items()):
        if source[0] == "register":
            lines.append(f"eco_source {{{eco_net(net)}}} register {{{prefix}{source[1]}}} {source[2]}")
        elif source[1] in old_reader:
            instance, pin, _ = old_reader[source[1]]
            lines.append(f"eco_source {{{eco_net(net)}}} reader {{{prefix}{instance}}} {pin}")
        else:
            lines.append(f"eco_source {{{eco_net(net)}}} port {{{args.instance}.{source[1]}}} -")
    masters = Counter()
    for net, (master, instance) in sorted(cone_cells.items(), key=lambda item: item[1][1]):
        pins = new_cells_by_name[instance][1]
        connections = " ".join(f"{pin} {{{eco_net(pin_net)}}}" for pin, pin_net in sorted(pins.items()))
        lines.append(f"eco_cell {{{prefix}eco_{clean(instance).strip('_')}}} {master} {{{connections}}}")
        masters[master] += 1
    for master, instance, pins in targets:
        for pin, net in sorted(pins.items()):
            if pin_direction(master, pin) == "INPUT" and pin not in CLOCK_AND_RESET_PINS:
                lines.append(f"eco_target {{{prefix}{register_base(instance)}}} {pin} {{{eco_net(net)}}}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"eco cones: {len(targets)} registers, {len(cone_cells)} cells, {len(sources)} sources "
          f"({sum(1 for s in sources.values() if s[0] == 'register')} registers, "
          f"{sum(1 for s in sources.values() if s[0] == 'port')} ports)")
    for master, count in masters.most_common():
        print(f"  {count:4d}  {master}")
    unresolved = [s[1] for s in sources.values() if s[0] == "port" and s[1] not in old_reader]
    if unresolved:
        print(f"note  ports new to the module, resolved by the layout stage: {' '.join(sorted(unresolved))}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
