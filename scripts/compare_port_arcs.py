#!/usr/bin/env python3
"""Compare every port timing arc of two sets of Liberty timing views.

    python3 scripts/compare_port_arcs.py OLD_DIR NEW_DIR [--out REPORT]

OLD_DIR and NEW_DIR hold the hand-off views (pelotas_dse_MODE_CORNER.lib, as
`make handoff` writes them). For each of the six views in both folders, each
arc (pin, related pin, timing type, and constraint or delay table) is
matched by name, and the change of every table value, new minus old, is
reported: the smallest and largest change over the arcs of one kind (hold and
setup at inputs, removal and recovery, clock-to-output at outputs), and the
arcs present in only one of the folders. The script exits 1 when a view is
missing or unreadable, when a view has no arcs, or when the two folders do not
hold the same arcs, so that an arc lost in the new views can't pass unseen.
"""

import argparse
import pathlib
import re
import sys

VIEWS = [f"pelotas_dse_{mode}_{corner}.lib"
         for mode in ("func", "shift")
         for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")]
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(text):
    """Nested groups: (kind, args, attributes, children)."""
    toks = tokens(text)
    pos = 0

    def group(kind, args):
        nonlocal pos
        attrs, children = {}, []
        while pos < len(toks):
            tok = toks[pos]
            if tok == "}":
                pos += 1
                return (kind, args, attrs, children)
            name = tok
            pos += 1
            if pos < len(toks) and toks[pos] == ":":
                pos += 1
                value = []
                while toks[pos] != ";":
                    value.append(toks[pos])
                    pos += 1
                pos += 1
                attrs[name] = " ".join(value).strip('"')
            elif pos < len(toks) and toks[pos] == "(":
                pos += 1
                inner = []
                while toks[pos] != ")":
                    if toks[pos] != ",":
                        inner.append(toks[pos].strip('"'))
                    pos += 1
                pos += 1
                if pos < len(toks) and toks[pos] == "{":
                    pos += 1
                    children.append(group(name, inner))
                else:
                    if pos < len(toks) and toks[pos] == ";":
                        pos += 1
                    attrs.setdefault(name, inner)
            else:
                raise ValueError(f"unexpected token {name!r} at {pos}")
        raise ValueError("unbalanced braces")

    # library (NAME) { ... }
    while pos < len(toks) and toks[pos] != "{":
        pos += 1
    pos += 1
    return group("library", [])


def arcs(path):
    """{(pin, related_pin, timing_type, table): [values]} of the cell's pins."""
    lib = parse(path.read_text())
    found = {}

    def walk(node):
        kind, args, attrs, children = node
        if kind == "pin":
            for child in children:
                if child[0] != "timing":
                    continue
                t_attrs, t_children = child[2], child[3]
                for table in t_children:
                    if table[0] not in TABLES:
                        continue
                    values = table[2].get("values", [])
                    numbers = [float(v) for item in values for v in item.split(",") if v.strip()]
                    key = (args[0], t_attrs.get("related_pin", ""), t_attrs.get("timing_type", "combinational"),
                           table[0])
                    found[key] = numbers
        for child in children:
            walk(child)

    walk(lib)
    return found


def kind_of(key):
    timing_type = key[2]
    if timing_type.startswith("hold"):
        return "hold at inputs"
    if timing_type.startswith("setup"):
        return "setup at inputs"
    if timing_type.startswith("removal"):
        return "removal at inputs"
    if timing_type.startswith("recovery"):
        return "recovery at inputs"
    return f"{timing_type.replace('_', ' ')} delay to outputs" if timing_type != "combinational" else "combinational delay"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--out")
    args = parser.parse_args()
    lines = [f"port arcs, new ({args.new}) against old ({args.old}); change = new - old, ns", ""]
    failed = []
    for view in VIEWS:
        paths = [pathlib.Path(args.old) / view, pathlib.Path(args.new) / view]
        try:
            old, new = (arcs(p) for p in paths)
        except (OSError, ValueError) as error:
            failed.append(f"{view}: {error}")
            continue
        if not old or not new:
            failed.append(f"{view}: no arcs read ({len(old)} old, {len(new)} new)")
            continue
        only_old = sorted(set(old) - set(new))
        only_new = sorted(set(new) - set(old))
        lines.append(f"{view}: {len(old)} old and {len(new)} new arc tables, "
                     f"{len(only_old)} only in old, {len(only_new)} only in new")
        groups = {}
        for key in sorted(set(old) & set(new)):
            if len(old[key]) != len(new[key]):
                failed.append(f"{view}: {key} has {len(old[key])} old and {len(new[key])} new values")
                continue
            changes = [b - a for a, b in zip(old[key], new[key])]
            # clock insertion arcs have no related pin: one line for each clock pin
            column = key[1] or key[0]
            group = groups.setdefault((kind_of(key), column), {"arcs": 0, "changes": [], "old": [], "new": []})
            group["arcs"] += 1
            group["changes"].extend(changes)
            group["old"].extend(old[key])
            group["new"].extend(new[key])
        lines.append(f"  {'kind':38s} {'clock':8s} {'tables':>6s}  {'old min':>8s} {'old max':>8s}"
                     f"  {'new min':>8s} {'new max':>8s}  {'change min':>10s} {'change max':>10s}")
        for (kind, related), group in sorted(groups.items()):
            lines.append(f"  {kind:38s} {related:8s} {group['arcs']:6d}  {min(group['old']):8.3f} {max(group['old']):8.3f}"
                         f"  {min(group['new']):8.3f} {max(group['new']):8.3f}"
                         f"  {min(group['changes']):10.3f} {max(group['changes']):10.3f}")
        for key in only_old:
            lines.append(f"  only in old: {' '.join(key)}")
        for key in only_new:
            lines.append(f"  only in new: {' '.join(key)}")
        if only_old or only_new:
            failed.append(f"{view}: {len(only_old)} arcs only in old, {len(only_new)} only in new")
        lines.append("")
    for item in failed:
        lines.append(f"FAIL {item}")
    lines.append("compare_port_arcs: " + ("FAIL" if failed else "PASS, the same arcs in both"))
    text = "\n".join(lines) + "\n"
    if args.out:
        pathlib.Path(args.out).write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
