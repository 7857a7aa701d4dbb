#!/usr/bin/env python3
"""Library max_transition back on a model's clock pin"""

import re
import sys

path, pin, value = sys.argv[1], sys.argv[2], sys.argv[3]
with open(path) as handle:
    lines = handle.read().split("\n")

# Find the pin's group and its own max_transition, ahead of its first timing group
opening = re.compile(rf'^\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{')
start = next((index for index, line in enumerate(lines) if opening.match(line)), None)
if start is None:
    sys.exit(f"fault: {path} has no pin {pin}")
index = start + 1
while not re.match(r"\s*(max_transition\s*:|timing\s*\(|\})", lines[index]):
    index += 1
if not re.match(r"\s*max_transition\s*:", lines[index]):
    sys.exit(f"fault: pin {pin} of {path} has no max_transition")

# Put the value back
old = lines[index].strip()
lines[index] = re.sub(r":\s*[^;]*;", f": {value};", lines[index])
with open(path, "w") as handle:
    handle.write("\n".join(lines))
print(f"fault: {pin} of {path}: '{old}' -> '{lines[index].strip()}'")
