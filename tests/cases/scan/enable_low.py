#!/usr/bin/env python3
# ============================================================================
# enable_low.py
# Netlist copy with one scan enable of chain 5 tied low
# ============================================================================

import sys

import netlist_edit

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
registers = netlist_edit.chain_registers(source, 5)

register = registers[len(registers) // 2]
text = netlist_edit.reconnect(text, register, "SCE", "1'b0")
open(target, "w").write(text)
print("chain 5: scan enable of %s tied low" % register)
