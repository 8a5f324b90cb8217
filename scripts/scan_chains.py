#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Traces the scan chains of a flat gate netlist
# ============================================================================

import argparse
import collections
import os
import re
import sys

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df[a-z]+_[0-9]+$")
LATCH     = re.compile(r"^sky130_fd_sc_hd__dl[a-z]*_[0-9]+$")
BUFFER    = re.compile(r"^sky130_fd_sc_hd__(clk|dly)?(buf|bufbuf|dlygate[0-9a-z]*)_[0-9]+$")
INVERTER  = re.compile(r"^sky130_fd_sc_hd__(clk)?(inv|invlp|bufinv)_[0-9]+$")
TIE       = re.compile(r"^sky130_fd_sc_hd__conb_[0-9]+$")
SPARE     = re.compile(r"^spare_[0-9]+_[a-z0-9]+$")
ZERO      = re.compile(r"^[0-9]*'[bB]0+$")

# Spare flip-flops stay out of the chains with these pins tied low
SPARE_TIED_PINS = ("CLK", "D", "SCD", "SCE")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


# ============================================================================
# Library pin directions
# ============================================================================

def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram_dir = os.path.join(pdk_root, "sky130A/libs.ref/sky130_sram_macros/lef")
    lefs = [os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")]
    for name in ("sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_2kbyte_1rw1r_32x512_8",
                 "sky130_sram_1kbyte_1rw1r_32x256_8"):
        lefs.append(os.path.join(sram_dir, name + ".lef"))
    return lefs


def read_directions(paths):
    """Output pin names of every LEF macro."""
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1].startswith("OUTPUT"):
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not outputs:
        raise NetlistError("no LEF macro read from %s" % ", ".join(paths))
    return outputs


# ============================================================================
# Netlist
# ============================================================================

def net_key(tokens):
    """One name for a connection: 'a[3]' for both a bus bit and an escaped name."""
    text = "".join(tokens)
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, outputs):
        self.masters = {}
        self.pins = collections.defaultdict(dict)
        self.drivers = {}
        self.inputs = set()
        self.output_ports = set()
        self.alias = {}
        self.read(path, outputs)

    def read(self, path, outputs):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
        if len(modules) != 1:
            raise NetlistError("%s holds %d modules; a flat netlist has one" % (path, len(modules)))
        statements = modules[0].split(";")

        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout"):
                self.declare_ports(head, tokens[1:])
            elif head in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif head == "assign":
                equal = tokens.index("=")
                self.alias[net_key(tokens[1:equal])] = net_key(tokens[equal + 1:])
            else:
                self.add_instance(tokens, outputs, statement)

        for (inst, pin), net in list(self.pin_nets()):
            if pin in outputs.get(self.masters[inst], ()):
                if net in self.drivers:
                    raise NetlistError("net %s has two drivers, %s and %s" % (net, self.drivers[net][0], inst))
                self.drivers[net] = (inst, pin)

    def declare_ports(self, direction, tokens):
        width = None
        if tokens and tokens[0] == "[":
            close = tokens.index("]")
            high, low = int(tokens[1]), int(tokens[3])
            width = (min(high, low), max(high, low))
            tokens = tokens[close + 1:]
        for name in (token for token in tokens if token != ","):
            name = name.lstrip("\\")
            bits = [name] if width is None else ["%s[%d]" % (name, bit) for bit in range(width[0], width[1] + 1)]
            target = self.inputs if direction == "input" else self.output_ports
            target.update(bits)

    def add_instance(self, tokens, outputs, statement):
        if len(tokens) < 3 or tokens[2] != "(":
            raise NetlistError("cannot read the statement '%s'" % " ".join(statement.split())[:120])
        master, name = tokens[0], tokens[1].lstrip("\\")
        if master not in outputs:
            raise NetlistError("instance %s of %s, which no LEF defines" % (name, master))
        self.masters[name] = master
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while end < len(tokens):
                    if tokens[end] in "({":
                        depth += 1
                    elif tokens[end] in ")}":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                connection = tokens[start:end]
                if connection and connection[0] != "{":
                    self.pins[name][pin] = net_key(connection)
                index = end + 1
            else:
                index += 1

    def pin_nets(self):
        for inst, pins in self.pins.items():
            for pin, net in pins.items():
                yield (inst, pin), self.resolve(net)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def net(self, inst, pin):
        net = self.pins[inst].get(pin)
        return None if net is None else self.resolve(net)

    def port_net(self, port):
        """Net that an output port carries, through assign statements."""
        return self.resolve(port)


# ============================================================================
# Chains
# ============================================================================

def trace_chain(netlist, chain, scan_in, scan_out, limit=100000):
    """Registers of one chain from scan_in to scan_out, lock-up latches, buffers, inversions."""
    registers = []
    latches = []
    buffers = 0
    inverted = 0
    target = "%s[%d]" % (scan_in, chain)
    net = netlist.port_net("%s[%d]" % (scan_out, chain))
    for _ in range(limit):
        if net == target:
            registers.reverse()
            return registers, latches, buffers, inverted, None
        if net in netlist.inputs:
            return registers, latches, buffers, inverted, "reaches input %s, not %s" % (net, target)
        if net is None or net not in netlist.drivers:
            where = registers[-1] if registers else "scan_out[%d]" % chain
            return registers, latches, buffers, inverted, "net %s before %s has no driver" % (net, where)
        inst, pin = netlist.drivers[net]
        master = netlist.masters[inst]
        if SCAN_FLOP.match(master):
            if pin == "Q_N":
                inverted ^= 1
            registers.append(inst)
            net = netlist.net(inst, "SCD")
        elif LATCH.match(master):
            if pin == "Q_N":
                inverted ^= 1
            latches.append(inst)
            net = netlist.net(inst, "D")
        elif BUFFER.match(master):
            buffers += 1
            net = netlist.net(inst, "A")
        elif INVERTER.match(master):
            inverted ^= 1
            buffers += 1
            net = netlist.net(inst, "A")
        else:
            return registers, latches, buffers, inverted, "passes through %s (%s), pin %s" % (inst, master, pin)
    return registers, latches, buffers, inverted, "no end after %d cells" % limit


def tied_low(netlist, inst, pin):
    """True for a pin on a constant 0 or on the low output of a tie cell."""
    net = netlist.net(inst, pin)
    if net is None:
        return False
    if ZERO.match(net):
        return True
    driver = netlist.drivers.get(net)
    return driver is not None and TIE.match(netlist.masters[driver[0]]) is not None and driver[1] == "LO"


def read_report(path):
    """Chain lengths and end registers that the stitch stage wrote."""
    chains = {}
    pattern = re.compile(r"^chain\s+(\d+)\s+registers\s+(\d+)\s+lockups\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)\s*$")
    for line in open(path):
        if not line.strip():
            continue
        match = pattern.match(line)
        if not match:
            raise NetlistError("unread line in %s: %s" % (path, line.strip()))
        chain = int(match.group(1))
        chains[chain] = {
            "registers": int(match.group(2)),
            "lockups": int(match.group(3)),
            "first": match.group(4).replace("\\", ""),
            "last": match.group(5).replace("\\", ""),
        }
    if not chains:
        raise NetlistError("no chain in %s" % path)
    return chains


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report", help="chain report of the stitch stage, to hold the chains to")
    parser.add_argument("--lef", action="append", help="LEF files for pin directions (default: the kit's)")
    parser.add_argument("--plusargs", help="file to write the bench's chain lengths to")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()

    failed = 0

    def result(passed, name, detail):
        nonlocal failed
        print("%s  %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            failed += 1

    try:
        netlist = Netlist(args.netlist, read_directions(args.lef or default_lefs()))
        report = read_report(args.report) if args.report else None
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print("FAIL  %-22s cannot check: %s" % ("scan trace", error))
        return 1

    lengths = {}
    inverted_chains = {}
    on_chain = collections.Counter()
    for chain in range(args.chains):
        registers, latches, buffers, inverted, problem = trace_chain(netlist, chain, args.scan_in, args.scan_out)
        for register in registers:
            on_chain[register] += 1
        name = "chain %d" % chain
        if problem:
            result(False, name, "broken after %d registers: %s" % (len(registers), problem))
        else:
            result(True, name, "%d registers, %d lock-up latches, %d buffers%s from %s to %s" % (
                len(registers), len(latches), buffers, ", inverted" if inverted else "", registers[0], registers[-1]))
        lengths[chain] = len(registers)
        inverted_chains[chain] = inverted

        if report is not None:
            claimed = report.get(chain)
            if claimed is None:
                result(False, name + " report", "the stitch report has no chain %d" % chain)
            elif problem:
                result(False, name + " report", "the report claims %d registers" % claimed["registers"])
            else:
                agree = (claimed["registers"] == len(registers) and claimed["lockups"] == len(latches)
                         and claimed["first"] == registers[0] and claimed["last"] == registers[-1])
                result(agree, name + " report", "report: %d registers, %d lock-up latches, %s to %s" % (
                    claimed["registers"], claimed["lockups"], claimed["first"], claimed["last"]))
                lengths[chain] = claimed["registers"]

    scan_flops = [inst for inst, master in netlist.masters.items() if SCAN_FLOP.match(master)]
    spares = [inst for inst in scan_flops if on_chain[inst] == 0 and SPARE.match(inst)
              and all(tied_low(netlist, inst, pin) for pin in SPARE_TIED_PINS)]
    missing = [inst for inst in scan_flops if on_chain[inst] == 0 and inst not in spares]
    repeated = [inst for inst, count in on_chain.items() if count > 1]
    result(not missing and not repeated, "every scan register",
           "%d scan registers, %d on no chain%s, %d on more than one, %d tied spares outside the chains" % (
               len(scan_flops), len(missing), " (first %s)" % missing[0] if missing else "", len(repeated),
               len(spares)))
    if not scan_flops:
        result(False, "scan registers", "the netlist holds no scan register")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for chain in range(args.chains):
                handle.write("+chain%d_length=%d\n" % (chain, lengths[chain]))
                handle.write("+chain%d_inverted=%d\n" % (chain, inverted_chains[chain]))

    print("scan trace: %s, %d failed" % ("PASS" if failed == 0 else "FAIL", failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
