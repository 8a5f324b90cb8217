# ============================================================================
# netlist_edit.py
# Pin reconnection in a copy of a flat netlist
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))

import scan_chains


def chain_registers(path, chain):
    netlist = scan_chains.Netlist(path, scan_chains.read_directions(scan_chains.default_lefs()))
    registers, _, _, _, problem = scan_chains.trace_chain(netlist, chain, "scan_in", "scan_out")
    if problem:
        sys.exit("chain %d of %s is already broken: %s" % (chain, path, problem))
    return registers


def statement_span(text, instance):
    """Start and end of the statement that instantiates an instance."""
    match = re.search(r"(\\%s|\b%s)\s+\(" % (re.escape(instance), re.escape(instance)), text)
    if not match:
        sys.exit("no instance %s in the netlist" % instance)
    return match.start(), text.index(";", match.start())


def pin_connection(text, instance, pin):
    start, end = statement_span(text, instance)
    match = re.search(r"\.%s\s*\(\s*([^()]*?)\s*\)" % pin, text[start:end])
    if not match:
        sys.exit("instance %s has no pin %s" % (instance, pin))
    return match.group(1)


def reconnect(text, instance, pin, connection):
    start, end = statement_span(text, instance)
    statement, count = re.subn(r"\.%s\s*\(\s*[^()]*?\s*\)" % pin, ".%s(%s)" % (pin, connection), text[start:end])
    if count != 1:
        sys.exit("instance %s has %d pins %s" % (instance, count, pin))
    return text[:start] + statement + text[end:]
