"""Plant a mixed clock net in a copy of a routed DEF."""

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_blocks(lines):
    """Yield (name, first line, last line of the connection list) for each net of the NETS section."""
    section = False
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ["NETS"]:
            section = True
        elif words[:2] == ["END", "NETS"]:
            return
        elif section and words[:1] == ["-"]:
            first = index
            while "+" not in lines[index] and ";" not in lines[index]:
                index += 1
            yield words[1], first, index
        index += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    print(f"plant: reading {args.def_file}", flush=True)
    with open(args.def_file) as handle:
        lines = handle.readlines()
    components = {}
    for line in lines:
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if found and found.group(1) not in components:
            components[found.group(1)] = found.group(2)
    connections = {}
    where = {}
    for name, first, last in net_blocks(lines):
        text = "".join(lines[first:last + 1]).split("+")[0]
        connections[name] = CONNECTION.findall(text)
        where[name] = (first, last)

    # Pick a leaf of the free clk_core tree: a buffer-driven net of register clock pins alone
    def is_tree_cell(inst):
        return re.match(r"^(BUF|INV|CKINV|HB|ICG)", components.get(inst, "")) is not None

    leaf = None
    for name in sorted(connections):
        pins = connections[name]
        loads = [(inst, pin) for inst, pin in pins if pin not in ("Y", "GCLK") and inst != "PIN"]
        drivers = [inst for inst, pin in pins if pin == "Y" and components.get(inst, "").startswith("BUF")]
        if name.startswith("clknet_leaf_") and name.endswith("_clk_core") and drivers and loads \
                and all(pin == "CLK" and not is_tree_cell(inst) for inst, pin in loads):
            leaf = name
            break
    # And a spare buffer, whose input is on its cluster's tie net, so that no clock net loses a pin
    buffer = None
    for name in sorted(connections):
        for inst, pin in connections[name]:
            if pin == "A" and re.match(r"^spare_\w+_buf$", inst) and components.get(inst, "").startswith("BUF"):
                buffer = (inst, name)
                break
        if buffer:
            break
    # Move the buffer's input onto the leaf, which then feeds a tree cell and drives registers
    inst, old_net = buffer
    first, last = where[old_net]
    pattern = re.compile(r"\(\s*" + re.escape(inst) + r"\s+A\s*\)")
    for index in range(first, last + 1):
        lines[index] = pattern.sub("", lines[index], count=1)
    first, _ = where[leaf]
    head, plus, tail = lines[first].partition("+")
    lines[first] = head.rstrip("\n") + f" ( {inst} A )" + (" " + plus + tail if plus else "\n")
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"plant: {inst}/A moved from {old_net} onto {leaf}, which drives "
          f"{len(connections[leaf]) - 1} register clock pins; written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
