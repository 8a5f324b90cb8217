#!/usr/bin/env python3
# ============================================================================
# rewire.py
# Netlist copies with one SRAM clock chain miswired
# ============================================================================

import argparse
import re
import sys

PIN = r"\.%s\s*\(\s*([^()]*?)\s*\)"


def statement_span(text, instance):
    match = re.search(r"\\%s\s+\(" % re.escape(instance), text)
    if not match:
        sys.exit("no instance %s in the netlist" % instance)
    return match.start(), text.index(";", match.start())


def connection(text, instance, pin):
    start, end = statement_span(text, instance)
    match = re.search(PIN % pin, text[start:end])
    if not match:
        sys.exit("instance %s has no pin %s" % (instance, pin))
    return match.group(1)


def reconnect(text, instance, pin, net):
    start, end = statement_span(text, instance)
    written = net + " " if net.startswith("\\") else net
    statement, count = re.subn(PIN % pin, lambda _: ".%s(%s)" % (pin, written), text[start:end])
    if count != 1:
        sys.exit("instance %s has %d pins %s" % (instance, count, pin))
    return text[:start] + statement + text[end:]


# The cell whose input is the gate's output: the first chain buffer, or the
# macro itself where the gate drives the pin alone
def first_load(text, net, macro, clock_pin):
    pattern = re.compile(r"\.(A|%s)\s*\(\s*%s\s*\)" % (clock_pin, re.escape(net)))
    for match in pattern.finditer(text):
        head = text.rfind(";", 0, match.start()) + 1
        name = re.match(r"\s*\S+\s+\\(\S+)", text[head:match.start()])
        if name:
            return name.group(1), match.group(1)
    sys.exit("nothing loads %s" % net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["bypass", "other_gate", "gate_behind_gate", "tied_clock"])
    parser.add_argument("wrapper", help="SRAM wrapper instance, such as u_p1_a/u_delay_line")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    wrapper = arguments.wrapper
    macro = wrapper + "/u_macro"
    write_gate = wrapper + "/u_write_gate/u_cell"
    read_gate = wrapper + "/u_read_gate/u_cell"

    if arguments.case == "bypass":
        # the write chain taken from the net that clocks its gate
        tree_net = connection(text, write_gate, "CLK")
        load, pin = first_load(text, connection(text, write_gate, "GCLK"), macro, "clk0")
        text = reconnect(text, load, pin, tree_net)
        note = "%s/%s now hangs on %s, ahead of %s" % (load, pin, tree_net, write_gate)
    elif arguments.case == "other_gate":
        # the read chain fed by the write gate
        load, pin = first_load(text, connection(text, read_gate, "GCLK"), macro, "clk1")
        write_clock = connection(text, write_gate, "GCLK")
        text = reconnect(text, load, pin, write_clock)
        note = "%s/%s now hangs on %s, the output of %s" % (load, pin, write_clock, write_gate)
    elif arguments.case == "gate_behind_gate":
        # the read gate clocked from the write gate's output
        write_clock = connection(text, write_gate, "GCLK")
        text = reconnect(text, read_gate, "CLK", write_clock)
        note = "%s/CLK now hangs on %s, the output of %s" % (read_gate, write_clock, write_gate)
    else:
        text = reconnect(text, read_gate, "CLK", "1'b0")
        note = "%s/CLK tied low" % read_gate

    open(arguments.target, "w").write(text)
    print("%s: %s" % (arguments.case, note))


if __name__ == "__main__":
    main()
