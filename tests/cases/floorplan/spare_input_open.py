#!/usr/bin/env python3
# ============================================================================
# spare_input_open.py
# Takes one spare NAND input off its tie net
# ============================================================================

import re
import sys

GROUP = 0
PIN = f"( spare_{GROUP}_nand2 B )"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
net = re.search(rf"^\s*-\s+spare_{GROUP}_low\s[^;]*;", text, re.M)
if not net or PIN not in net.group(0):
    sys.exit(f"spare_input_open: spare_{GROUP}_low of {source} holds no {PIN}")
statement = net.group(0).replace(PIN + " ", "", 1)
with open(target, "w") as handle:
    handle.write(text[:net.start()] + statement + text[net.end():])
print(f"spare_{GROUP}_nand2/B taken off spare_{GROUP}_low")
