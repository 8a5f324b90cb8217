#!/usr/bin/env python3
# ============================================================================
# check_macro_clocks.py
# Each SRAM clock pin driven through its own port gate
# ============================================================================

import argparse
import re
import sys

PORT_GATES = {"clk0": "u_write_gate", "clk1": "u_read_gate"}
GATE_CELL = "u_cell"
GATE_CLOCK_PIN = "CLK"
GATE_OUTPUT_PIN = "GCLK"
CLOCK_BUFFER = re.compile(r"__clkbuf_[0-9]+$")
CLOCK_INVERTER = re.compile(r"__clkinv(lp)?_[0-9]+$")
CONSTANT = re.compile(r"^[0-9]*'[bBhHdDoO][0-9a-fA-FxXzZ_]+$|^[0-9]+$")
LONGEST_TRACE = 1000


class ParseError(Exception):
    pass


# ============================================================================
# LEF pin directions
# ============================================================================

def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and len(words) > 1 and macro:
                    pin = re.sub(r"\[.*", "", words[1])
                elif words[0] == "DIRECTION" and len(words) > 1 and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not directions:
        raise ParseError("no MACRO with pins in the LEF files")
    return directions


# ============================================================================
# Verilog netlist
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>[0-9]*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[0-9]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"line {line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    return tokens


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise ParseError("the netlist ends inside a statement")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        self.index += 1
        if expected is not None and token[1] != expected:
            raise ParseError(f"expected {expected!r}, found {token[1]!r}")
        return token

    def done(self):
        return self.index >= len(self.tokens)

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise ParseError(f"expected a name, found {value!r}")
        return value

    def skip_range(self):
        if self.peek()[1] == "[":
            while self.take()[1] != "]":
                pass

    # one net, a constant or a concatenation, returned as a list of bits
    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            self.take()
            return [value]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            high = self.take()[1]
            if self.peek()[1] == ":":
                raise ParseError(f"part select of {name} in a connection")
            self.take("]")
            return [f"{name}[{high}]"]
        return [name]


def read_netlist(path):
    with open(path) as handle:
        reader = Reader(tokenize(handle.read()))
    netlist = Netlist()
    while not reader.done():
        keyword = reader.identifier()
        if keyword == "module":
            if netlist.module is not None:
                raise ParseError("more than one module")
            netlist.module = reader.identifier()
            while reader.take()[1] != ";":
                pass
        elif keyword in ("input", "output", "inout", "wire"):
            reader.skip_range()
            names = [reader.identifier()]
            while reader.take()[1] == ",":
                names.append(reader.identifier())
            if keyword == "input":
                netlist.inputs.update(names)
            elif keyword == "output":
                netlist.outputs.update(names)
        elif keyword == "assign":
            target = reader.expression()
            reader.take("=")
            source = reader.expression()
            reader.take(";")
            if len(target) != len(source):
                raise ParseError(f"assign of {len(source)} bits to {len(target)}")
            for left, right in zip(target, source):
                netlist.aliases[left] = right
        elif keyword == "endmodule":
            if netlist.module is None:
                raise ParseError("endmodule without module")
        else:
            cell = keyword
            name = reader.identifier()
            if name in netlist.instances:
                raise ParseError(f"instance {name} appears twice")
            pins = {}
            reader.take("(")
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.identifier()
                reader.take("(")
                pins[pin] = [] if reader.peek()[1] == ")" else reader.expression()
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take()
            reader.take(")")
            reader.take(";")
            netlist.instances[name] = (cell, pins)
    if netlist.module is None:
        raise ParseError("no module in the netlist")
    return netlist


# ============================================================================
# Clock tracing
# ============================================================================

def net_drivers(netlist, directions):
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell not in directions:
            raise ParseError(f"cell {cell} of {name} is in no LEF file")
        for pin, bits in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                raise ParseError(f"pin {pin} of {name} ({cell}) is not in the LEF of {cell}")
            if direction == "OUTPUT":
                for bit in bits:
                    drivers.setdefault(bit, []).append((name, pin))
    return drivers


def single_net(bits, what):
    if len(bits) != 1:
        return None, f"{what} has {len(bits)} bits connected"
    if CONSTANT.match(bits[0]):
        return None, f"{what} is tied to {bits[0]}"
    return bits[0], None


# Follows a net back through clock buffers and inverters to the first other
# driver, and returns (driver, pin, net, buffers, inversions) or an error.
def trace_back(netlist, drivers, net):
    buffers = 0
    inversions = 0
    seen = set()
    while len(seen) < LONGEST_TRACE:
        while net in netlist.aliases:
            net = netlist.aliases[net]
        if CONSTANT.match(net):
            return None, f"reaches the constant {net}"
        if net in seen:
            return None, f"loops at net {net}"
        seen.add(net)
        found = drivers.get(net, [])
        if net in netlist.inputs:
            found = found + [("port", net)]
        if not found:
            return None, f"net {net} has no driver"
        if len(found) > 1:
            return None, f"net {net} has {len(found)} drivers"
        driver, pin = found[0]
        if driver == "port":
            return ("port", pin, net, buffers, inversions), None
        cell, pins = netlist.instances[driver]
        if CLOCK_BUFFER.search(cell) or CLOCK_INVERTER.search(cell):
            if CLOCK_INVERTER.search(cell):
                inversions += 1
            buffers += 1
            net, error = single_net(pins.get("A", []), f"input A of {driver}")
            if error:
                return None, error
            continue
        return (driver, pin, net, buffers, inversions), None
    return None, f"passes more than {LONGEST_TRACE} cells"


def check_pin(netlist, drivers, macro, clock_pin, clocks):
    label = f"{macro}/{clock_pin}"
    cell, pins = netlist.instances[macro]
    net, error = single_net(pins.get(clock_pin, []), label)
    if error:
        return False, f"{label}: {error}"

    found, error = trace_back(netlist, drivers, net)
    if error:
        return False, f"{label}: {error}"
    gate, pin, _, chain, inversions = found
    wrapper = macro.rsplit("/", 1)[0] if "/" in macro else ""
    expected = "/".join(part for part in (wrapper, PORT_GATES[clock_pin], GATE_CELL) if part)
    if gate == "port":
        return False, f"{label}: reaches the port {pin} through {chain} buffers without a gate"
    if pin != GATE_OUTPUT_PIN:
        return False, f"{label}: driven by {gate}/{pin} ({netlist.instances[gate][0]}), not by a gate's {GATE_OUTPUT_PIN}"
    if gate != expected:
        return False, f"{label}: driven by the gate {gate}, not by {expected}"
    if inversions % 2:
        return False, f"{label}: {inversions} inverters between {gate} and the pin"

    gate_pins = netlist.instances[gate][1]
    net, error = single_net(gate_pins.get(GATE_CLOCK_PIN, []), f"{gate}/{GATE_CLOCK_PIN}")
    if error:
        return False, f"{label}: {error}"
    found, error = trace_back(netlist, drivers, net)
    if error:
        return False, f"{label}: the clock of {gate} {error}"
    source, pin, _, tree, inversions = found
    if source != "port":
        return False, (f"{label}: the clock of {gate} comes from {source}/{pin} "
                       f"({netlist.instances[source][0]}), not from the clock tree")
    if pin not in clocks:
        return False, f"{label}: the clock of {gate} comes from the port {pin}, which is no clock"
    if inversions % 2:
        return False, f"{label}: {inversions} inverters between {pin} and {gate}"
    return True, (f"{label}: {gate} and {chain} buffers, "
                  f"the gate clocked from {pin} through {tree} buffers")


def main():
    parser = argparse.ArgumentParser(description="Checks that every SRAM clock pin is driven through its own port gate.")
    parser.add_argument("netlist", help="routed Verilog netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF file with pin directions, repeated")
    parser.add_argument("--clock", action="append", required=True, help="clock input port, repeated")
    parser.add_argument("--macro", default="sky130_sram_*", help="pattern of the SRAM cell names")
    arguments = parser.parse_args()

    try:
        directions = read_lef_directions(arguments.lef)
        netlist = read_netlist(arguments.netlist)
        drivers = net_drivers(netlist, directions)
    except (OSError, ParseError) as error:
        print(f"FAIL  macro clocks: cannot read the inputs: {error}")
        print("macro clocks: FAIL")
        return 2

    for clock in arguments.clock:
        if clock not in netlist.inputs:
            print(f"FAIL  macro clocks: the clock {clock} is no input of {netlist.module}")
            print("macro clocks: FAIL")
            return 2

    pattern = re.compile("^" + re.escape(arguments.macro).replace(r"\*", ".*") + "$")
    macros = sorted(name for name, (cell, _) in netlist.instances.items() if pattern.match(cell))
    if not macros:
        print(f"FAIL  macro clocks: no instance of {arguments.macro} in {arguments.netlist}")
        print("macro clocks: FAIL")
        return 2

    failures = 0
    for macro in macros:
        for clock_pin in PORT_GATES:
            passed, message = check_pin(netlist, drivers, macro, clock_pin, arguments.clock)
            print(("PASS  " if passed else "FAIL  ") + message)
            failures += not passed
    count = 2 * len(macros)
    if failures:
        print(f"macro clocks: FAIL ({failures} of {count} pins)")
        return 1
    print(f"macro clocks: PASS ({count} pins of {len(macros)} macros)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
