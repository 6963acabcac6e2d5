#!/usr/bin/env python3
"""Give a net-level activity dump the names of the cell pins on each net.

The netlist bench traces every net of the final netlist under its own name. OpenSTA's read_vcd takes activity
only for names that are pins, which of the netlist's names holds only for the ports. This script reads a pin
map (one line a net: the net's name, then the full names of the cell pins on it, tab-separated) and writes a
copy of the dump in which every traced net also appears once for each of its pins, as an alias with the net's
own identifier code, so the value changes are not repeated. It counts the nets it finds and fails when the
map and the dump share too few of them.

usage: vcd_pins.py PIN_MAP IN_VCD OUT_VCD SCOPE
"""
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    map_file, in_vcd, out_vcd, scope = sys.argv[1:]
    pins = {}
    with open(map_file) as f:
        for line in f:
            fields = line.rstrip("\n").split("\t")
            if len(fields) > 1:
                pins[fields[0]] = fields[1:]
    scope_path = scope.split("/")
    stack = []
    matched = 0
    aliases = 0
    with open(in_vcd) as src, open(out_vcd, "w") as dst:
        for line in src:
            dst.write(line)
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and stack == scope_path and len(words) == 6 and words[2] == "1":
                code, name = words[3], words[4]
                if name in pins:
                    matched += 1
                    for pin in pins[name]:
                        dst.write(f"   $var wire 1 {code} {pin} $end\n")
                        aliases += 1
            elif words[0] == "$enddefinitions":
                break
        # The value changes are copied as they stand.
        while True:
            block = src.read(1 << 24)
            if not block:
                break
            dst.write(block)
    print(f"{in_vcd}: {matched} of {len(pins)} mapped nets found under {scope}, {aliases} pin aliases written")
    if matched < 0.95 * len(pins):
        sys.exit(f"{in_vcd}: fewer than 95% of the mapped nets are in the dump")


if __name__ == "__main__":
    main()
