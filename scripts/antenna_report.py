"""Verdict of the strict antenna check (scripts/antenna_strict.sh).

Reads the KLayout report of the strict copy of the kit's antenna deck.
Each marker is a gate; its values are the per-layer ratios that the deck
computed. A marker of a cumulative metal rule (Ant.b on a layer) stands
when its ratio is at most 220 against the bar of 200, as 'signoff help
closing' allows for this copy; it is listed. Every other marker fails:
any Ant.b above 220, and every marker of the other rules (poly, contact,
via, diode size and well rules). A report that cannot be read, or a marker
whose ratio cannot be found, fails.

  antenna_report.py REPORT.lyrdb [--instances FILE]

FILE lists instance boxes (name master xmin ymin xmax ymax in um, from
scripts/antenna_instances.tcl); the instance under each marker is named.
"""
import argparse
import bisect
import re
import sys
import xml.etree.ElementTree as ET

METAL_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
               "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
               "TopMetal2": "sum_m1_tm2"}
METAL_ORDER = list(METAL_RATIO)
BAR = 200.0
STANDS = 220.0


def parse(path):
    root = ET.parse(path).getroot()
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        multiplicity = int(item.findtext("multiplicity") or "1")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)
                polygon = [(float(x), float(y)) for x, y in points]
        items.append((category, cell, multiplicity, polygon, values))
    return items


class Instances:
    def __init__(self, path):
        self.boxes = []
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 6:
                    raise ValueError("unparsed instance line: " + line.strip())
                name, master = fields[:2]
                x1, y1, x2, y2 = map(float, fields[2:])
                self.boxes.append((x1, y1, x2, y2, name, master))
        self.boxes.sort()
        self.xmins = [box[0] for box in self.boxes]
        self.widest = max((box[2] - box[0] for box in self.boxes), default=0.0)

    def at(self, x, y):
        hits = []
        low = bisect.bisect_left(self.xmins, x - self.widest)
        high = bisect.bisect_right(self.xmins, x)
        for x1, y1, x2, y2, name, master in self.boxes[low:high]:
            if x1 <= x <= x2 and y1 <= y <= y2:
                hits.append("%s (%s)" % (name, master))
        return ", ".join(hits) if hits else "no instance"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--instances")
    parser.add_argument("--list", type=int, default=40, help="gates listed at most")
    args = parser.parse_args()
    try:
        items = parse(args.report)
        instances = Instances(args.instances) if args.instances else None
    except (ET.ParseError, OSError, ValueError) as error:
        print("antenna-report: cannot read: %s" % error)
        print("ANTENNA STRICT FAIL")
        return 1

    counts = {}
    gates = {}
    problems = []
    for category, cell, multiplicity, polygon, values in items:
        counts[category] = counts.get(category, 0) + multiplicity
        if polygon is None:
            problems.append("a %s marker in %s has no polygon" % (category, cell))
            continue
        key = (cell, tuple(polygon))
        gate = gates.setdefault(key, {"cell": cell, "multiplicity": multiplicity,
                                      "polygon": polygon, "rules": []})
        match = re.match(r"Ant\.b_(\w+)$", category)
        if match and match.group(1) in METAL_RATIO:
            ratio = values.get(METAL_RATIO[match.group(1)])
            if ratio is None:
                problems.append("a %s marker in %s has no %s value" % (category, cell, METAL_RATIO[match.group(1)]))
                continue
            gate["rules"].append((match.group(1), ratio))
        else:
            gate["rules"].append((category, None))

    failing = []
    standing = []
    for gate in gates.values():
        metals = [(layer, ratio) for layer, ratio in gate["rules"] if ratio is not None]
        others = [rule for rule, ratio in gate["rules"] if ratio is None]
        worst = max((ratio for _, ratio in metals), default=0.0)
        first = min((METAL_ORDER.index(layer) for layer, _ in metals), default=None)
        gate["text"] = "%s%s" % (
            "; ".join(filter(None, [
                "ratio %.1f from %s up (bar %.0f)" % (worst, METAL_ORDER[first], BAR) if metals else "",
                ", ".join(others)])),
            "")
        if others or worst > STANDS:
            failing.append(gate)
        else:
            standing.append(gate)

    print("antenna-report: %d markers on %d gates" % (sum(counts.values()), len(gates)))
    for category in sorted(counts):
        print("  %-16s %d" % (category, counts[category]))

    def describe(gate):
        xs = [x for x, _ in gate["polygon"]]
        ys = [y for _, y in gate["polygon"]]
        x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        where = "cell %s at (%.3f, %.3f)" % (gate["cell"], x, y)
        if gate["multiplicity"] != 1:
            where += " x%d" % gate["multiplicity"]
        if instances is not None:
            where += " in " + instances.at(x, y)
        return "%s: %s" % (where, gate["text"])

    for title, group in (("over 220 or another rule, failing", failing),
                         ("over 200 and at most 220, standing", standing)):
        print("gates %s: %d" % (title, len(group)))
        for gate in sorted(group, key=lambda g: g["polygon"])[:args.list]:
            print("  " + describe(gate))
        if len(group) > args.list:
            print("  ... and %d more" % (len(group) - args.list))
    for problem in problems:
        print("antenna-report: " + problem)
    if failing or problems:
        print("ANTENNA STRICT FAIL")
        return 1
    print("ANTENNA STRICT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
