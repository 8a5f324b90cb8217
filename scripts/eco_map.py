#!/usr/bin/env python3
# ============================================================================
# eco_map.py
# Maps a patched unit's synthesis onto the base netlist
# ============================================================================

import argparse
import random
import re
import sys

SEQUENTIAL = ("dfrtp", "dfstp", "dfxtp", "sdfrtp", "sdfstp", "sdfxtp", "dfrbp", "edfxtp",
              "dlclkp", "sdlclkp", "dlxtp", "dlxtn")
SPARE_FUNCTIONS = {
    "or2":   ("X", "A|B"),
    "nor2":  ("Y", "~(A|B)"),
    "nand2": ("Y", "~(A&B)"),
    "and2":  ("X", "A&B"),
    "xor2":  ("X", "A^B"),
    "inv":   ("Y", "~A"),
    "buf":   ("X", "A"),
    "mux2":  ("X", "(S&A1)|(~S&A0)"),
}


# ============================================================================
# Liberty functions
# ============================================================================

def block_end(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = text[match.end():block_end(text, match.end())]
        pins = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end():block_end(body, pin.end())]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        cells[match.group(1)] = pins
    return cells


def python_expression(function):
    function = function.replace("!", "~").replace("*", "&").replace("+", "|")
    function = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", "&", function)
    return re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', function)


# ============================================================================
# Netlist of one module
# ============================================================================

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


class Module:
    def __init__(self, path, module, library):
        text = open(path).read()
        match = re.search(r"^module %s\b.*?^endmodule" % re.escape(module), text, re.S | re.M)
        if not match:
            sys.exit("eco_map: module %s not found in %s" % (module, path))
        text = match.group(0)
        self.inputs = set()
        self.outputs = set()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]*\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        self.gates = {}
        self.sinks = {}
        self.registers = {}
        self.free = set(self.inputs)
        submodule_pins = []
        for cell, instance, body in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.S | re.M):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            instance = clean(instance)
            pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body) if net.strip()}
            if cell not in library:
                for pin, net in pins.items():
                    self.sinks["%s/%s" % (instance, pin)] = net
                    submodule_pins.append((instance, pin, net))
                continue
            kind = cell.split("__")[1].rsplit("_", 1)[0]
            directions = library[cell]
            if kind in SEQUENTIAL:
                self.registers[instance] = pins
                for pin, net in pins.items():
                    if directions[pin][0] == "output":
                        self.free.add(net)
                    else:
                        self.sinks["%s/%s" % (instance, pin)] = net
                continue
            for pin, net in pins.items():
                if directions[pin][0] != "output":
                    continue
                if kind == "conb":
                    expression = "1" if pin == "HI" else "0"
                else:
                    expression = python_expression(directions[pin][1])
                inputs = {name: pins[name] for name, (direction, _) in directions.items()
                          if direction == "input" and name in pins}
                self.gates[net] = (instance, cell, inputs, expression)
        # a submodule output (a clock gate's gclk) goes by its pin, since
        # the two syntheses give its net different names
        self.pin_names = {}
        for instance, pin, net in submodule_pins:
            if net not in self.gates and net not in self.inputs:
                self.free.add(net)
                self.pin_names[net] = "%s/%s" % (instance, pin)
        for net in self.outputs:
            self.sinks["port/" + net] = net

    def evaluate(self, values, width, overrides=None):
        mask = (1 << width) - 1
        overrides = overrides or {}
        cache = dict(values)

        def value(net):
            if net in cache:
                return cache[net]
            if net in ("1'b0", "1'h0"):
                return 0
            if net in ("1'b1", "1'h1"):
                return mask
            if net in overrides:
                result = overrides[net](value) & mask
            elif net in self.gates:
                _, _, inputs, expression = self.gates[net]
                if expression in ("0", "1"):
                    result = mask if expression == "1" else 0
                else:
                    result = eval(expression, {"v": {pin: value(source) for pin, source in inputs.items()}}) & mask
            else:
                raise KeyError("net %s has no driver and no value" % net)
            cache[net] = result
            return result

        return value


# ============================================================================
# Patch table
# ============================================================================

def read_patch(path, prefix):
    gates = {}
    loads = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit("eco_map: %s line %d: expected gate, kind, pin and net" % (path, number))
        gate, kind, pin, net = fields
        net = net if net.startswith("new:") else net[len(prefix):] if net.startswith(prefix) else None
        if net is None:
            sys.exit("eco_map: %s line %d: net outside %s" % (path, number, prefix))
        if kind == "load":
            loads.append((gate[len(prefix):], pin, net))
            continue
        if kind not in SPARE_FUNCTIONS:
            sys.exit("eco_map: %s line %d: %s is not a spare kind" % (path, number, kind))
        gates.setdefault(gate, {"kind": kind, "pins": {}})["pins"][pin] = net
    for gate, entry in gates.items():
        output, expression = SPARE_FUNCTIONS[entry["kind"]]
        needed = set(re.findall(r"[A-Z]\w*", expression)) | {output}
        if set(entry["pins"]) != needed:
            sys.exit("eco_map: gate %s (%s) has pins %s, needs %s" % (gate, entry["kind"],
                     " ".join(sorted(entry["pins"])), " ".join(sorted(needed))))
    return gates, loads


def patch_overrides(gates):
    overrides = {}
    for gate, entry in gates.items():
        output, expression = SPARE_FUNCTIONS[entry["kind"]]
        pins = dict(entry["pins"])
        target = pins.pop(output)
        code = re.sub(r"\b([A-Z]\w*)\b", r'value(pins["\1"])', expression)

        def function(value, pins=pins, code=code):
            return eval(code, {"value": value, "pins": pins})

        overrides[target] = function
    return overrides


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", help="routed netlist of the base, for the names the patch uses")
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--vectors", type=int, default=1 << 16)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    base = Module(arguments.base, arguments.module, library)
    patched = Module(arguments.patched, arguments.module, library)
    prefix = arguments.instance + "/"
    failures = []

    # registers and inputs must pair by name
    if set(base.registers) != set(patched.registers):
        failures.append("registers differ: base only %s, patched only %s" % (
            sorted(set(base.registers) - set(patched.registers))[:5],
            sorted(set(patched.registers) - set(base.registers))[:5]))
    free_base = {base.pin_names.get(net, net) for net in base.free}
    free_patched = {patched.pin_names.get(net, net) for net in patched.free}
    if free_base != free_patched:
        failures.append("inputs differ: %s" % sorted(free_base ^ free_patched)[:5])

    width = arguments.vectors
    random.seed(arguments.seed)
    values = {net: random.getrandbits(width) for net in sorted(free_base)}

    def start(module):
        return {net: values[module.pin_names.get(net, net)] for net in module.free}

    base_value = base.evaluate(start(base), width)
    patched_value = patched.evaluate(start(patched), width)

    changed = sorted(sink for sink in base.sinks if sink in patched.sinks and
                     base_value(base.sinks[sink]) != patched_value(patched.sinks[sink]))
    changed_registers = sorted({sink.rsplit("/", 1)[0] for sink in changed})
    print("eco_map: %d of %d register and output pins of %s change, on %d registers" % (
        len(changed), len(base.sinks), arguments.module, len(changed_registers)))
    for register in changed_registers:
        print("  changed  %s" % register)

    # registers that synthesis may have removed
    missing = sorted(set(patched.registers) - set(base.registers))
    print("eco_map: %d registers of the patched synthesis are missing from the base" % len(missing))

    # the patch applied to the base
    gates, loads = read_patch(arguments.patch, prefix)
    for gate, entry in gates.items():
        for pin, net in entry["pins"].items():
            if not net.startswith("new:") and net not in base.gates and net not in base.free:
                failures.append("gate %s pin %s: net %s is not in the base" % (gate, pin, net))
    overrides = patch_overrides(gates)
    patched_base = base.evaluate(start(base), width, overrides)
    moved = {("%s/%s" % (register, pin)): net for register, pin, net in loads}
    for register, pin, net in loads:
        if "%s/%s" % (register, pin) not in base.sinks:
            failures.append("load %s/%s is not a register pin of the base" % (register, pin))
    mismatches = []
    for sink in sorted(base.sinks):
        if sink not in patched.sinks:
            continue
        net = moved.get(sink, base.sinks[sink])
        if patched_base(net) != patched_value(patched.sinks[sink]):
            mismatches.append(sink)
    kinds = {}
    for entry in gates.values():
        kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + 1
    print("eco_map: the patch takes %d spare gates (%s) and %d flip-flops, and moves %d register pins" % (
        len(gates), ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())), 0, len(loads)))
    if mismatches:
        failures.append("%d pins differ from the patched synthesis after the patch: %s" % (
            len(mismatches), " ".join(mismatches[:8])))
    else:
        print("eco_map: with the patch, every register and output pin of %s equals the patched synthesis "
              "on %d random vectors" % (arguments.module, width))

    # the names the patch uses must stand in the routed netlist
    if arguments.routed:
        routed = open(arguments.routed).read()
        for gate, entry in gates.items():
            for pin, net in entry["pins"].items():
                if not net.startswith("new:") and ("\\%s%s " % (prefix, net)) not in routed:
                    failures.append("net %s%s is not in the routed netlist" % (prefix, net))
        for register, pin, net in loads:
            if ("\\%s%s " % (prefix, register)) not in routed:
                failures.append("register %s%s is not in the routed netlist" % (prefix, register))

    for failure in failures:
        print("eco_map: FAIL %s" % failure)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
