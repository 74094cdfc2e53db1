#!/usr/bin/env python3
"""Wire capacitance and resistance of every net in a SPEF file, largest first."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("--top", type=int, default=0)
parser.add_argument("--skip", default="clk", help="comma-separated name parts to leave out")
args = parser.parse_args()

names = {}
nets = []
section = None
current = None
with open(args.spef) as spef:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if line.startswith("*D_NET"):
            section = "net"
            fields = line.split()
            name = names.get(fields[1], fields[1])
            current = [name, float(fields[2]), 0.0]
            nets.append(current)
            continue
        if line.startswith("*RES"):
            section = "res"
            continue
        if line.startswith("*END"):
            section = None
            continue
        if section == "map" and line.startswith("*") and len(line.split()) == 2:
            key, value = line.split(None, 1)
            names[key] = value.strip()
        elif section == "res" and line.strip() and not line.startswith("*"):
            current[2] += float(line.split()[-1])
if not nets:
    sys.exit("no nets in " + args.spef)

skip = [part for part in args.skip.split(",") if part]
nets = [net for net in nets if not any(part in net[0] for part in skip)]
nets.sort(key=lambda net: -net[1])
for name, cap, res in nets[: args.top or len(nets)]:
    print("%s %.4f %.1f" % (name.replace("\\", ""), cap, res))
