#!/usr/bin/env python3
# ============================================================================
# netlist_cfg_unreset.py
# Routed netlist with the configuration unit out of reset
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(\\u_cfg/[^ ]*\$_DFFE?_PN0P?_\s*\([^;]*?\.RESET_B\()([^)]*)(\))", re.S)
text, count = pattern.subn(r"\g<1>1'b1\g<3>", text)
if count < 100:
    sys.exit("netlist_cfg_unreset: only %d registers of u_cfg found" % count)
print("netlist_cfg_unreset: %d registers of u_cfg held out of reset" % count)
open(target, "w").write(text)
