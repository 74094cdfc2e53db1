#!/usr/bin/env python3
"""Counts the standard cells that an ECO added, resized, moved or removed."""

import argparse
import os
import subprocess
import sys
import tempfile

# Filler cells are removed and placed again by every ECO, so they are not
# counted. Macros are listed apart: they are frozen and must not change.
DUMP_TCL = r"""
read_db {odb}
set handle [open {out} w]
foreach inst [[ord::get_db_block] getInsts] {{
    set master [$inst getMaster]
    if {{[$master getType] eq "CORE_SPACER"}} continue
    puts $handle [list [$inst getName] [$master getName] [$master isBlock] {{*}}[$inst getLocation] [$inst getOrient]]
}}
close $handle
"""


def dump(odb, scratch, label):
    out = os.path.join(scratch, label + ".txt")
    script = os.path.join(scratch, label + ".tcl")
    with open(script, "w") as handle:
        handle.write(DUMP_TCL.format(odb=odb, out=out))
    log = open(os.path.join(scratch, label + ".log"), "w")
    return subprocess.Popen(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                            stdout=log, stderr=subprocess.STDOUT), out


def read_dump(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            name, master, block, x, y, orient = line.rsplit(" ", 5)
            name = name.strip("{}")
            cells[name] = (master, block == "1", int(x), int(y), orient.strip())
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="database before the ECO")
    parser.add_argument("--eco", required=True, help="database after the ECO")
    parser.add_argument("--budget", type=int, default=300, help="most standard cells that may change")
    parser.add_argument("--report", help="file for the list of changed cells")
    args = parser.parse_args()

    for path in (args.base, args.eco):
        if not os.access(path, os.R_OK):
            print("FAIL cannot read %s" % path)
            return 2
    with tempfile.TemporaryDirectory() as scratch:
        jobs = [dump(args.base, scratch, "base"), dump(args.eco, scratch, "eco")]
        for process, out in jobs:
            if process.wait() != 0 or not os.path.exists(out):
                print("FAIL openroad could not list the cells of a database (status %d)" % process.returncode)
                return 2
        base, eco = read_dump(jobs[0][1]), read_dump(jobs[1][1])

    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, (master, block, x, y, orient) in sorted(base.items()):
        if name not in eco:
            changes["removed"].append((name, master))
            continue
        new_master, _, new_x, new_y, new_orient = eco[name]
        if new_master != master:
            changes["resized"].append((name, "%s -> %s" % (master, new_master)))
        if (new_x, new_y, new_orient) != (x, y, orient):
            changes["moved"].append((name, "(%d %d %s) -> (%d %d %s)" % (x, y, orient, new_x, new_y, new_orient)))
    for name, (master, block, x, y, orient) in sorted(eco.items()):
        if name not in base:
            changes["added"].append((name, master))

    macros = {name for name, entry in list(base.items()) + list(eco.items()) if entry[1]}
    changed_macros = sorted({name for entries in changes.values() for name, _ in entries if name in macros})
    counted = {kind: [entry for entry in entries if entry[0] not in macros] for kind, entries in changes.items()}
    # A cell that is both resized and moved counts once.
    cells = {name for entries in counted.values() for name, _ in entries}

    lines = ["%-8s %d" % (kind, len(entries)) for kind, entries in counted.items()]
    lines.append("%-8s %d (budget %d)" % ("total", len(cells), args.budget))
    if changed_macros:
        lines.append("macros changed: %s" % ", ".join(changed_macros))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n\n")
            for kind, entries in counted.items():
                for name, detail in entries:
                    handle.write("%s %s %s\n" % (kind, name, detail))

    if changed_macros or len(cells) > args.budget:
        print("FAIL %d standard cells changed, budget %d%s" % (
            len(cells), args.budget, ", and macros changed" if changed_macros else ""))
        return 1
    print("PASS %d standard cells changed, budget %d" % (len(cells), args.budget))
    return 0


if __name__ == "__main__":
    sys.exit(main())
