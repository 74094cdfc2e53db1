#!/usr/bin/env python3
"""Functional ECO patch from a routed netlist to a resynthesized one."""

import argparse
import json
import math
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
STDCELL_LIB = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_LIBS = [os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lib", name + "_typ_1p20V_25C.lib")
             for name in ("RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
                          "RM_IHPSG13_1P_512x64_c2_bm_bist")]
SCAN_PINS = {"SCD", "SCE"}
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")
PATTERNS = 4096
# A difference can be rarer than the search's patterns show: the revision byte
# of ID differs at one address in 1,024 and only in a read. A wide run finds
# such patterns, and a few of each differing endpoint join the search's.
WIDE_PATTERNS = 65536
RARE_KEPT = 4
# A net is matched by its signature only if it is neither almost always 0 nor
# almost always 1 over the patterns (1/64 of them), since a rare term (a wide
# AND, say) would otherwise match another rare term that differs from it.
RARE = 64
# An existing net is read by a new cell only if its driver lies within this
# distance (database units) of the rectified gate, and a leaf (register,
# macro or port) from anywhere. A far net would bring a long wire onto a
# driver sized for its own loads, so its gate is copied instead.
REUSE_RADIUS = 30000


def read_liberty(path):
    """Input pins, output functions and sequential flags of every cell."""
    cells = {}
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
            if match and cell is None:
                cell = {"inputs": [], "functions": {}, "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                if pin is None and re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", text):
                    cell["sequential"] = True
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
                if match and pin is None and depth == cell_depth + 1:
                    pin = match.group(1)
                    pin_depth = depth
                elif pin is not None and depth == pin_depth + 1:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                    if match:
                        if match.group(1) == "input":
                            cell["inputs"].append(pin)
                        else:
                            cell["functions"].setdefault(pin, None)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if match:
                        cell["functions"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    for cell in cells.values():
        for function in cell["functions"].values():
            if function is None or re.search(r"\bI?QN?\b|int_", function):
                cell["sequential"] = True
    return cells


def compile_function(function):
    expression = function.strip()
    if expression == "1":
        return lambda pins, mask: mask
    if expression == "0":
        return lambda pins, mask: 0
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    code = compile("(" + expression + ") & mask", function, "eval")
    return lambda pins, mask: eval(code, {}, {"pins": pins, "mask": mask})


def to_json(verilog, output):
    script = "read_liberty -lib %s; read_verilog %s; hierarchy -top pelotas_dse; write_json %s" % (
        " ".join([STDCELL_LIB] + SRAM_LIBS), verilog, output)
    subprocess.run(["yosys", "-q", "-p", script], check=True)


class Netlist:
    """A flat gate-level netlist, read through Yosys's JSON, one bit per net."""

    def __init__(self, path, library, functions):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        module = modules["pelotas_dse"]
        self.library = library
        self.functions = functions
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(set)
        self.next_bit = 0
        for name, port in module["ports"].items():
            bits = port["bits"]
            keys = [name if len(bits) == 1 else "%s[%d]" % (name, index) for index in range(len(bits))]
            self.ports[name] = (port["direction"], bits, keys)
            for bit, key in zip(bits, keys):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", key)
                else:
                    self.loads[bit].add(("port", key))
        for name, cell in module["cells"].items():
            self.add_cell(name, cell["type"], cell["connections"], cell.get("port_directions", {}))
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, name if len(net["bits"]) == 1 else "%s[%d]" % (name, index))
                    self.next_bit = max(self.next_bit, bit + 1)
        self._order = None

    def add_cell(self, name, master, connections, directions=None):
        if not directions:
            entry = self.library[master]
            directions = {pin: "input" for pin in entry["inputs"]}
            directions.update({pin: "output" for pin in entry["functions"]})
        self.cells[name] = {"type": master, "conn": {pin: list(bits) for pin, bits in connections.items()},
                            "dir": directions}
        for pin, bits in connections.items():
            for index, bit in enumerate(bits):
                if directions.get(pin) == "output":
                    self.driver[bit] = ("cell", name, pin, index)
                else:
                    self.loads[bit].add(("cell", name, pin, index))
        self._order = None

    def remove_cell(self, name):
        cell = self.cells.pop(name)
        for pin, bits in cell["conn"].items():
            for index, bit in enumerate(bits):
                if cell["dir"].get(pin) == "output":
                    self.driver.pop(bit, None)
                else:
                    self.loads[bit].discard(("cell", name, pin, index))
        self._order = None

    def move_load(self, load, bit):
        """Connects an input pin or output port to another net."""
        if load[0] == "port":
            direction, bits, keys = self.ports[re.sub(r"\[\d+\]$", "", load[1])]
            old = bits[keys.index(load[1])]
            bits[keys.index(load[1])] = bit
        else:
            _, name, pin, index = load
            old = self.cells[name]["conn"][pin][index]
            self.cells[name]["conn"][pin][index] = bit
        self.loads[old].discard(load)
        self.loads[bit].add(load)
        self._order = None
        return old

    def new_bit(self, name):
        bit = self.next_bit
        self.next_bit += 1
        self.names[bit] = name
        return bit

    def kind(self, name):
        entry = self.library.get(self.cells[name]["type"])
        if entry is None:
            return "macro"
        return "sequential" if entry["sequential"] else "logic"

    def pin_key(self, name, pin, index):
        if len(self.cells[name]["conn"][pin]) == 1:
            return "%s/%s" % (name, pin)
        return "%s/%s[%d]" % (name, pin, index)

    def logic_driver(self, bit):
        driver = self.driver.get(bit)
        if driver and driver[0] == "cell" and self.kind(driver[1]) == "logic":
            return driver[1]
        return None

    def inputs(self, name):
        cell = self.cells[name]
        return [bit for pin, bits in cell["conn"].items() if cell["dir"].get(pin) != "output" for bit in bits]

    def outputs(self, name):
        cell = self.cells[name]
        return [bit for pin, bits in cell["conn"].items() if cell["dir"].get(pin) == "output" for bit in bits]

    def leaves(self):
        """Inputs, register and macro outputs, by name."""
        found = {}
        for direction, bits, keys in self.ports.values():
            if direction == "input":
                found.update(zip(keys, bits))
        for name, cell in self.cells.items():
            if self.kind(name) != "logic":
                for pin, bits in cell["conn"].items():
                    if cell["dir"].get(pin) == "output":
                        for index, bit in enumerate(bits):
                            found[self.pin_key(name, pin, index)] = bit
        return found

    def endpoints(self):
        """Outputs, register and macro inputs, by name; scan pins and ports aside."""
        found = {}
        for name, (direction, bits, keys) in self.ports.items():
            if direction == "output" and not name.startswith("scan_out"):
                found.update(zip(keys, bits))
        for name, cell in self.cells.items():
            if self.kind(name) != "logic":
                for pin, bits in cell["conn"].items():
                    if cell["dir"].get(pin) != "output" and pin not in SCAN_PINS:
                        for index, bit in enumerate(bits):
                            found[self.pin_key(name, pin, index)] = bit
        return found

    def order(self):
        """Logic cells in topological order."""
        if self._order is not None:
            return self._order
        pending = {}
        users = defaultdict(list)
        for name in self.cells:
            if self.kind(name) != "logic":
                continue
            sources = {self.logic_driver(bit) for bit in self.inputs(name)} - {None}
            pending[name] = len(sources)
            for source in sources:
                users[source].append(name)
        ready = [name for name, count in pending.items() if count == 0]
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(ordered) != len(pending):
            raise SystemExit("eco_patch: combinational loop")
        self._order = ordered
        return ordered

    def evaluate(self, name, signal, mask):
        cell = self.cells[name]
        pins = {pin: signal.get(bits[0], 0) for pin, bits in cell["conn"].items() if cell["dir"].get(pin) != "output"}
        for pin, function in self.functions[cell["type"]].items():
            if pin in cell["conn"]:
                signal[cell["conn"][pin][0]] = function(pins, mask)

    def simulate(self, values, mask):
        signal = {"0": 0, "1": mask, "x": 0, "z": 0}
        signal.update(values)
        for name in self.order():
            self.evaluate(name, signal, mask)
        return signal

    def fanout_cells(self, bit):
        """Logic cells in the transitive fanout of a net, in topological order."""
        position = {name: index for index, name in enumerate(self.order())}
        found = set()
        stack = [bit]
        while stack:
            for load in self.loads.get(stack.pop(), ()):
                if load[0] == "cell" and load[1] not in found and self.kind(load[1]) == "logic":
                    found.add(load[1])
                    stack.extend(self.outputs(load[1]))
        return sorted(found, key=position.get)

    def cover(self, endpoint_bits):
        """For each net, the endpoints (a bit set) in its transitive fanout."""
        cover = defaultdict(int)
        for index, bit in enumerate(endpoint_bits):
            cover[bit] |= 1 << index
        for name in reversed(self.order()):
            reach = 0
            for bit in self.outputs(name):
                reach |= cover.get(bit, 0)
            if reach:
                for bit in self.inputs(name):
                    cover[bit] |= reach
        return cover


class Eco:
    def __init__(self, base, revised, locations, hold, seed, patterns=PATTERNS):
        self.base = base
        self.revised = revised
        self.locations = locations
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.extra = {}
        self.random = random.Random(seed)
        self.hold = hold
        self.aliases = {}
        self.places = {}
        self.log = []

    def say(self, text):
        self.log.append(text)
        print(text)

    # leaf values, shared by name, with merged registers aliased
    def values(self):
        keys = set(self.base_leaves) | set(self.revised_leaves)
        values = {key: self.random.getrandbits(self.patterns) | (self.extra.get(key, 0) << self.patterns)
                  for key in sorted(keys)}
        for key, value in self.hold.items():
            values[key] = self.mask if value else 0
        for base_key, revised_key in self.aliases.items():
            values[base_key] = values[revised_key]
        return values

    def simulate(self):
        values = self.values()
        self.base_signal = self.base.simulate({bit: values[key] for key, bit in self.base_leaves.items()}, self.mask)
        self.revised_signal = self.revised.simulate(
            {bit: values[key] for key, bit in self.revised_leaves.items()}, self.mask)

    def rare_patterns(self, wide):
        """Keeps the patterns of a wide random run on which an endpoint differs."""
        patterns = self.patterns
        self.patterns, self.mask, self.extra = wide, (1 << wide) - 1, {}
        values = self.values()
        self.base_signal = self.base.simulate({bit: values[key] for key, bit in self.base_leaves.items()}, self.mask)
        self.revised_signal = self.revised.simulate(
            {bit: values[key] for key, bit in self.revised_leaves.items()}, self.mask)
        base_ends, revised_ends = self.base.endpoints(), self.revised.endpoints()
        picks = set()
        differing = 0
        for key in base_ends:
            if key not in revised_ends:
                continue
            differ = self.base_signal.get(base_ends[key], 0) ^ self.revised_signal.get(revised_ends[key], 0)
            if not differ:
                continue
            differing += 1
            taken = 0
            while differ and taken < RARE_KEPT:
                low = differ & -differ
                picks.add(low.bit_length() - 1)
                differ ^= low
                taken += 1
        picks = sorted(picks)
        self.extra = {key: sum(((value >> position) & 1) << index for index, position in enumerate(picks))
                      for key, value in values.items()}
        self.patterns = patterns
        self.mask = (1 << (patterns + len(picks))) - 1
        self.say("wide run: %d patterns, %d endpoints differ, %d patterns kept for the search"
                 % (wide, differing, len(picks)))
        self.simulate()

    def differences(self):
        base_ends, revised_ends = self.base.endpoints(), self.revised.endpoints()
        return sorted(key for key in base_ends if key in revised_ends
                      and self.base_signal.get(base_ends[key], 0) != self.revised_signal.get(revised_ends[key], 0))

    def match_registers(self):
        """Pairs registers that synthesis merged under different names."""
        self.base_leaves, self.revised_leaves = self.base.leaves(), self.revised.leaves()
        base_only = [key for key in self.base_leaves if key not in self.revised_leaves]
        revised_only = [key for key in self.revised_leaves if key not in self.base_leaves]
        base_ends, revised_ends = self.base.endpoints(), self.revised.endpoints()
        for base_key in base_only:
            for revised_key in revised_only:
                if revised_key in self.aliases.values():
                    continue
                self.aliases[base_key] = revised_key
                self.simulate()
                base_cell, revised_cell = base_key.rsplit("/", 1)[0], revised_key.rsplit("/", 1)[0]
                same = all(self.base_signal.get(base_ends.get(base_cell + "/" + pin)) ==
                           self.revised_signal.get(revised_ends.get(revised_cell + "/" + pin))
                           for pin in ("D", "CLK", "RESET_B"))
                if same:
                    self.say("merged register: %s is %s" % (base_cell, revised_cell))
                    break
                del self.aliases[base_key]
        self.simulate()
        unmatched = [key for key in revised_only if key not in self.aliases.values()]
        if unmatched:
            raise SystemExit("eco_patch: registers of the new netlist not in the base: %s" % ", ".join(unmatched))
        self.dead_registers = [key.rsplit("/", 1)[0] for key in base_only if key not in self.aliases]
        for name in self.dead_registers:
            self.say("register only in the base: %s" % name)

    def weighty(self, value):
        ones = bin(value).count("1")
        return self.patterns // RARE <= ones <= self.patterns - self.patterns // RARE

    def base_index(self, excluded):
        index = defaultdict(list)
        for bit, value in self.base_signal.items():
            if isinstance(bit, int) and bit not in excluded and bit in self.base.driver:
                index[value].append(bit)
        return index

    def place_of(self, bit):
        driver = self.base.driver.get(bit)
        if driver and driver[0] == "cell":
            return self.locations.get(driver[1])
        return None

    def nearest(self, bits, anchor):
        if not anchor or len(bits) == 1:
            return bits[0]

        def distance(bit):
            place = self.place_of(bit)
            return math.dist(place, anchor) if place else float("inf")
        return min(bits, key=distance)

    def close(self, bit, anchor):
        if not self.locations or not anchor:
            return True
        place = self.place_of(bit)
        return place is not None and math.dist(place, anchor) <= REUSE_RADIUS

    def copy_cone(self, root, index, anchor):
        """The revised gates behind root that the base lacks, and the base nets they read."""
        gates, reads = [], {}
        seen = set()

        # Buffers of the new netlist are not copied: a new cell reads the
        # buffer's source, and the layout's own buffering stays as it is.
        def visit(bit):
            if bit in seen or not isinstance(bit, int):
                return
            seen.add(bit)
            value = self.revised_signal.get(bit, 0)
            name = self.revised.logic_driver(bit)
            if name is None:
                if not index.get(value):
                    raise LookupError(self.revised.names.get(bit, bit))
                reads[bit] = self.nearest(index[value], anchor)
                return
            if self.weighty(value) and index.get(value):
                near = [candidate for candidate in index[value] if self.close(candidate, anchor)]
                if near:
                    reads[bit] = self.nearest(near, anchor)
                    return
            if BUFFERS.match(self.revised.cells[name]["type"]):
                source = self.revised.inputs(name)[0]
                visit(source)
                reads[bit] = ("through", source)
                return
            for source in self.revised.inputs(name):
                visit(source)
            gates.append(name)
        visit(root)
        return gates, reads

    def rectify(self):
        """Points in the base whose replacement by a revised net removes the differences."""
        self.points = []
        differences = self.differences()
        self.say("endpoints that differ: %d" % len(differences))
        for key in differences[:20]:
            self.say("  %s" % key)
        while differences:
            # one unit at a time, the other units' differences aside
            unit = unit_of(differences[0])
            group = [key for key in differences if unit_of(key) == unit]
            others = set(differences) - set(group)
            if len(group) == 1:
                best = self.endpoint_point(group[0], others)
            else:
                best = self.best_point(group, others)
            if best is None:
                raise SystemExit("eco_patch: no single net rectifies %d endpoints in %s" % (len(group), unit))
            self.apply_point(*best)
            differences = self.differences()
            self.say("endpoints still differing: %d" % len(differences))

    def endpoint_point(self, key, others):
        """A lone endpoint is rectified at its own input net. A search of
        its whole cone, hrdata[0]'s read multiplexer, had not ended when
        its run was stopped 8 minutes in (r67)."""
        base_ends, revised_ends = self.base.endpoints(), self.revised.endpoints()
        point, root = base_ends[key], revised_ends[key]
        if not self.base.logic_driver(point) or not isinstance(root, int):
            return None
        fanout = self.base.fanout_cells(point)
        excluded = {point} | {bit for name in fanout for bit in self.base.outputs(name)}
        try:
            gates, reads = self.copy_cone(root, self.base_index(excluded), self.place_of(point))
        except LookupError:
            return None
        signal = dict(self.base_signal)
        signal[point] = self.revised_signal[root]
        for name in fanout:
            self.base.evaluate(name, signal, self.mask)
        common = [(base_ends[name], revised_ends[name]) for name in base_ends
                  if name in revised_ends and name not in others]
        if any(signal.get(base_bit, 0) != self.revised_signal.get(revised_bit, 0) for base_bit, revised_bit in common):
            return None
        return (len(gates), point, root, False, gates, reads)

    def best_point(self, differences, others=()):
        base_ends, revised_ends = self.base.endpoints(), self.revised.endpoints()
        base_cover = self.base.cover([base_ends[key] for key in differences])
        revised_cover = self.revised.cover([revised_ends[key] for key in differences])
        full = (1 << len(differences)) - 1
        widest = max(base_cover.values())
        candidates = [bit for bit, reach in base_cover.items()
                      if reach == widest and self.base.logic_driver(bit)]
        position = {name: index for index, name in enumerate(self.base.order())}
        candidates.sort(key=lambda bit: position[self.base.logic_driver(bit)])
        common = [(base_ends[key], revised_ends[key]) for key in base_ends
                  if key in revised_ends and key not in others]
        found = None
        for point in candidates:
            anchor = self.place_of(point)
            fanout = self.base.fanout_cells(point)
            excluded = {point} | {bit for name in fanout for bit in self.base.outputs(name)}
            index = self.base_index(excluded)
            options = []
            for bit, reach in revised_cover.items():
                if reach & widest != widest or not isinstance(bit, int):
                    continue
                try:
                    gates, reads = self.copy_cone(bit, index, anchor)
                except LookupError:
                    continue
                for inverted in (False, True):
                    options.append((len(gates) + inverted, bit, inverted, gates, reads))
            options.sort(key=lambda option: option[0])
            for cost, bit, inverted, gates, reads in options:
                if found and cost >= found[0]:
                    break
                value = self.revised_signal[bit] ^ (self.mask if inverted else 0)
                signal = dict(self.base_signal)
                signal[point] = value
                for name in fanout:
                    self.base.evaluate(name, signal, self.mask)
                wrong = sum(1 for base_bit, revised_bit in common
                            if signal.get(base_bit, 0) != self.revised_signal.get(revised_bit, 0))
                if wrong == 0 or (widest != full and wrong < len(differences)):
                    found = (cost, point, bit, inverted, gates, reads)
                    break
        return found

    def apply_point(self, cost, point, root, inverted, gates, reads):
        base = self.base
        self.say("rectified at %s (driver %s) by %s%s, %d new cells" % (
            base.names.get(point, point), base.logic_driver(point), "not " if inverted else "",
            self.revised.names.get(root, root), cost))
        mapping = {}

        def resolve(bit):
            if bit in mapping:
                return mapping[bit]
            read = reads[bit]
            return resolve(read[1]) if isinstance(read, tuple) else read

        for name in gates:
            cell = self.revised.cells[name]
            connections = {}
            for pin, bits in cell["conn"].items():
                if cell["dir"].get(pin) == "output":
                    new = base.new_bit("revb_eco_net_%d" % len(self.new_cells()))
                    mapping[bits[0]] = new
                    connections[pin] = [new]
                else:
                    connections[pin] = [resolve(bit) if isinstance(bit, int) else bit for bit in bits]
            base.add_cell("revb_eco_%d" % len(self.new_cells()), cell["type"], connections)
        source = resolve(root)
        if inverted:
            new = base.new_bit("revb_eco_net_%d" % len(self.new_cells()))
            cell_name = "revb_eco_%d" % len(self.new_cells())
            base.add_cell(cell_name, "sg13g2_inv_1", {"A": [source], "Y": [new]})
            source = new
        for load in sorted(base.loads[point]):
            base.move_load(load, source)
        # New cells take the place of the gate whose loads they take over.
        anchor = self.place_of(point)
        for name in self.new_cells():
            if anchor and name not in self.places:
                self.places[name] = anchor
        self.points.append(point)
        self.simulate()

    def new_cells(self):
        return [name for name in self.base.cells if name.startswith("revb_eco_")]

    def observed(self, bit, register):
        """Whether a register output reaches anything but its own inputs and the scan chain."""
        seen = set()
        stack = [bit]
        while stack:
            for load in self.base.loads.get(stack.pop(), ()):
                if load[0] == "port":
                    if not load[1].startswith("scan_out"):
                        return True
                    continue
                name, pin = load[1], load[2]
                kind = self.base.kind(name)
                if kind == "logic":
                    if name not in seen:
                        seen.add(name)
                        stack.extend(self.base.outputs(name))
                elif pin not in SCAN_PINS and name != register:
                    return True
        return False

    def scan_targets(self, bit, path):
        """SCD pins and scan_out ports behind a register output, through buffers."""
        targets = []
        for load in list(self.base.loads.get(bit, ())):
            if load[0] == "port":
                targets.append(load)
            elif load[2] == "SCD":
                targets.append(load)
            elif BUFFERS.match(self.base.cells[load[1]]["type"]):
                path.append(load[1])
                targets.extend(self.scan_targets(self.base.outputs(load[1])[0], path))
        return targets

    def live_loads(self, bit):
        """Loads of a net, antenna diodes aside."""
        return [load for load in self.base.loads.get(bit, ())
                if load[0] == "port" or self.base.outputs(load[1])]

    def sweep(self, start):
        """Removes the logic and registers that nothing reads any longer."""
        base = self.base
        removed = []
        queue = list(start)
        self.undriven = {bit for bit, loads in base.loads.items() if loads and bit not in base.driver}
        while queue:
            bit = queue.pop()
            driver = base.driver.get(bit)
            if not driver or driver[0] != "cell" or driver[1] not in base.cells:
                continue
            name = driver[1]
            kind = base.kind(name)
            if kind == "macro":
                continue
            if kind == "sequential":
                if name not in self.dead_registers or self.observed(bit, name):
                    continue
                path = []
                targets = self.scan_targets(bit, path)
                scan_in = base.cells[name]["conn"].get("SCD", [None])[0]
                for target in targets:
                    base.move_load(target, scan_in)
                self.say("dead register %s, chain joined around it (%d buffers on its scan output)"
                         % (name, len(path)))
                queue.extend(bit for path_cell in path for bit in base.outputs(path_cell))
            elif any(self.live_loads(output) for output in base.outputs(name)):
                continue
            for output in base.outputs(name):
                for load in list(base.loads.get(output, ())):
                    if load[0] == "cell" and not base.outputs(load[1]):
                        base.remove_cell(load[1])
                        removed.append(load[1])
            sources = [bit for pin, bits in base.cells[name]["conn"].items()
                       if base.cells[name]["dir"].get(pin) != "output" and pin != "CLK" for bit in bits]
            base.remove_cell(name)
            removed.append(name)
            queue.extend(bit for bit in sources if isinstance(bit, int))
        lost = {bit for bit, loads in base.loads.items() if loads and bit not in base.driver}
        if lost - self.undriven:
            raise SystemExit("eco_patch: swept drivers of nets that still have loads: %s"
                             % ", ".join(str(base.names.get(bit, bit)) for bit in lost - self.undriven))
        return removed


def unit_of(key):
    """Top-level instance of an endpoint, or the port itself."""
    return key.split("/")[0].split(".")[0]


def netref(base, bit, new_names):
    if bit in new_names:
        return "new %s" % new_names[bit]
    if bit in ("0", "1"):
        raise SystemExit("eco_patch: constant on a new cell's pin")
    driver = base.driver[bit]
    if driver[0] == "port":
        return "port {%s}" % driver[1]
    return "pin {%s} %s" % (driver[1], driver[2])


def write_patch(path, eco, original, removed, header):
    base = eco.base
    added = eco.new_cells()
    new_names = {}
    for name in added:
        for bit in base.outputs(name):
            new_names[bit] = base.names[bit]
    lines = [header, "", "set eco_cells {"]
    for name in added:
        lines.append("    {%s %s}" % (name, base.cells[name]["type"]))
    lines += ["}", "", "set eco_places {"]
    for name in added:
        if name in eco.places:
            lines.append("    {%s %d %d}" % (name, *eco.places[name]))
    lines += ["}", "", "set eco_connections {"]
    for name in added:
        cell = base.cells[name]
        for pin, bits in sorted(cell["conn"].items()):
            lines.append("    {{%s} %s {%s}}" % (name, pin, netref(base, bits[0], new_names)))
    for load, bit in sorted(original.items()):
        if load[0] == "cell" and load[1] not in base.cells:
            continue
        current = eco_current(base, load)
        if current == bit:
            continue
        if load[0] == "port":
            lines.append("    {port {%s} {%s}}" % (load[1], netref(base, current, new_names)))
        elif load[1] in base.cells:
            lines.append("    {{%s} %s {%s}}" % (load[1], load[2], netref(base, current, new_names)))
    lines += ["}", "", "set eco_removed {"]
    for name in removed:
        lines.append("    {%s}" % name)
    lines += ["}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def eco_current(base, load):
    if load[0] == "port":
        direction, bits, keys = base.ports[re.sub(r"\[\d+\]$", "", load[1])]
        return bits[keys.index(load[1])]
    return base.cells[load[1]]["conn"][load[2]][load[3]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="Verilog netlist written from the base database")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--locations", help="instance locations (name x y) of the base database")
    parser.add_argument("--hold", action="append", default=["scan_en=0"], help="input held in the base, PORT=0|1")
    parser.add_argument("--patch", required=True, help="Tcl patch for flow/eco_revb.tcl")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=PATTERNS,
                        help="random patterns for the search; the final check always uses %d" % WIDE_PATTERNS)
    parser.add_argument("--wide", type=int, default=WIDE_PATTERNS,
                        help="patterns of the run whose differing patterns join the search's; 0 for none")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    library = read_liberty(STDCELL_LIB)
    functions = {name: {pin: compile_function(function) for pin, function in entry["functions"].items()}
                 for name, entry in library.items() if not entry["sequential"]}
    netlists = []
    for label, verilog in (("base", args.base), ("revised", args.revised)):
        path = os.path.join(args.work, label + ".json")
        to_json(verilog, path)
        netlists.append(Netlist(path, library, functions))
    base, revised = netlists
    locations = {}
    if args.locations:
        with open(args.locations) as handle:
            for line in handle:
                name, x, y = line.split()
                locations[name] = (float(x), float(y))
    hold = dict(item.split("=") for item in args.hold)
    hold = {key: int(value) for key, value in hold.items()}

    # compare and rectify
    eco = Eco(base, revised, locations, hold, args.seed, args.patterns)
    eco.match_registers()
    if args.wide:
        eco.rare_patterns(args.wide)
    original = {}
    for bit, loads in list(base.loads.items()):
        for load in loads:
            original[load] = bit
    eco.rectify()

    # sweep from every net that lost loads, and from the registers only the base has
    start = list(eco.points)
    for name in eco.dead_registers:
        start.extend(base.outputs(name))
    removed = eco.sweep(start)
    eco.say("cells added: %d, removed: %d" % (len(eco.new_cells()), len(removed)))

    # fresh patterns on the patched netlist
    eco.random = random.Random(args.seed + 1000)
    eco.patterns = WIDE_PATTERNS
    eco.mask = (1 << WIDE_PATTERNS) - 1
    eco.extra = {}
    eco.base_leaves, eco.revised_leaves = base.leaves(), revised.leaves()
    eco.simulate()
    left = eco.differences()
    eco.say("patched netlist, fresh patterns: %d endpoints differ" % len(left))
    base_ends, revised_ends = base.endpoints(), revised.endpoints()
    merged_base = {key.rsplit("/", 1)[0] for key in eco.aliases}
    merged_revised = {key.rsplit("/", 1)[0] for key in eco.aliases.values()}
    extra = [key for key in set(base_ends) - set(revised_ends) if key.rsplit("/", 1)[0] not in merged_base]
    missing = [key for key in set(revised_ends) - set(base_ends) if key.rsplit("/", 1)[0] not in merged_revised]
    eco.say("endpoints only in the patched base: %d, only in the revised netlist: %d" % (len(extra), len(missing)))

    header = "# generated by scripts/eco_patch.py from %s and %s, do not edit" % (args.base, args.revised)
    write_patch(args.patch, eco, original, removed, header)
    with open(os.path.splitext(args.patch)[0] + ".log", "w") as handle:
        handle.write("\n".join(eco.log) + "\n")
    return 1 if left or extra or missing else 0


if __name__ == "__main__":
    sys.exit(main())
