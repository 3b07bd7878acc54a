#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_spef.py
# Start parasitics without the nets that the ECO touched
# ----------------------------------------------------------------------------

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_spef.py START_SPEF TOUCHED_NETS OUTPUT_SPEF")
    source, touched_file, output = sys.argv[1:]
    touched = set(open(touched_file).read().split())

    names = {}
    dropped = 0
    with open(source) as spef, open(output, "w") as result:
        in_map = False
        keep = True
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                index, _, name = line.rstrip("\n").partition(" ")
                names[index] = name
            if line.startswith("*D_NET"):
                in_map = False
                net = line.split()[1]
                net = names.get(net, net)
                keep = net.replace("\\", "") not in touched
                if not keep:
                    dropped += 1
            if keep:
                result.write(line)
            if line.startswith("*END"):
                keep = True
    print(f"eco_spef: {dropped} touched nets left to the estimates")


if __name__ == "__main__":
    main()
