#!/usr/bin/env python3
# ============================================================================
# spare_clocked.py
# Netlist copy with one spare flip-flop on the core clock
# ============================================================================

import sys

import netlist_edit

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# A spare that is clocked is a register like any other, so it must be chained.
text = netlist_edit.reconnect(text, "spare_0_flop", "CLK", "clk_core")
open(target, "w").write(text)
print("spare_0_flop clocked by clk_core")
