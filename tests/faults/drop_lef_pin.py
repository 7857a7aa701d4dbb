#!/usr/bin/env python3
"""Drop one pin from a built LEF abstract"""

import sys

path, pin = sys.argv[1], sys.argv[2]
with open(path) as handle:
    lines = handle.read().split("\n")

# Cut the lines from PIN to its END
start = next((index for index, line in enumerate(lines) if line.split() == ["PIN", pin]), None)
if start is None:
    sys.exit(f"fault: {path} has no pin {pin}")
end = next(index for index in range(start, len(lines)) if lines[index].split() == ["END", pin])
del lines[start:end + 1]

with open(path, "w") as handle:
    handle.write("\n".join(lines))
print(f"fault: dropped pin {pin} ({end + 1 - start} lines) from {path}")
