#!/usr/bin/env python3
# ============================================================================
# skip_register.py
# Netlist copy whose chain 3 skips its first register
# ============================================================================

import sys

import netlist_edit

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
registers = netlist_edit.chain_registers(source, 3)

# The second register takes its scan data where the first one does.
entry = netlist_edit.pin_connection(text, registers[0], "SCD")
text = netlist_edit.reconnect(text, registers[1], "SCD", entry)
open(target, "w").write(text)
print("chain 3: %s now shifts from %s, so %s leaves the chain" % (registers[1], entry, registers[0]))
