#!/usr/bin/env python3
"""Drop one budget reference from built hand-off constraints"""

import re
import sys

path, name = sys.argv[1], sys.argv[2]
with open(path) as handle:
    text = handle.read()

# Leave the budgets on the clock edge at the port, without the reference register
pattern = re.compile(rf"^set {name} \{{(-clock \w+) -reference_pin \{{[^}}]*\}}\}}$", flags=re.M)
text, count = pattern.subn(rf"set {name} {{\1}}", text)
if count != 1:
    sys.exit(f"fault: {path} sets no reference {name}")

with open(path, "w") as handle:
    handle.write(text)
print(f"fault: dropped the reference register of {name} from {path}")
