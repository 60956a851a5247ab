# Functional ECO netlist patch

"""Compares the release netlist and the patched design's netlist, both from flow/synth.tcl,
endpoint by endpoint, and writes the cells and connections that turn the routed database into
the patched design. Usage:

    python3 flow/eco_netlist.py START_SYNTH.v PATCHED_SYNTH.v START_FINAL.v LIB_DIR PATCH.json

Registers, SRAMs, the named root clock gates and the ports cut the netlists into cones. Flat
synthesis restructures logic far from a change, so cones are compared by function, not by
structure: both netlists are simulated on the same random values of every register output and
input port, with bit probabilities from 1/64 to 63/64 so that wide conjunctions such as a
saturated counter are exercised. A register whose next state, test input or clock enable gives
other values gets the patched cone. Registers that synthesis merged under another name are
matched by their next state. Nets of the patched cone whose values a net of the start netlist
has, with a driver that the routed database still holds, are taken from the database. Sign-off's
equivalence check proves the result against the patched netlist.
"""

import gzip
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT_GATE = re.compile(r"^u_gate_[a-z]+\.u_icg$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
TIE = {"TIEHIx1": 1, "TIELOx1": 0}


def clean(token):
    return token.replace("\\", "").strip()


def footprint(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


# Read pin directions and output functions from the kit's Liberty files
def read_library(lib_dir):
    outputs = defaultdict(set)
    functions = {}
    files = sorted(Path(lib_dir).glob("*RVT_SS*.lib*")) + sorted(Path(lib_dir).glob("*SRAM_SS*.lib*"))
    if not files:
        sys.exit(f"eco netlist: no Liberty files in {lib_dir}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = footprint(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if cell and pin and match:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return outputs, functions


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports_in = set()
        self.ports_out = set()
        self.alias = {}
        text = Path(path).read_text()
        widths = {}
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = clean(name)
                bits = [name]
                if width:
                    high, low = (int(x) for x in width.strip("[]").split(":"))
                    step = 1 if high >= low else -1
                    bits = [f"{name}[{i}]" for i in range(low, high + step, step)]
                widths[name] = bits
                (self.ports_in if kind == "input" else self.ports_out).update(bits)
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", text, re.M):
            left_bits = self.expand(left, widths)
            right_bits = self.expand(right, widths)
            if len(left_bits) != len(right_bits):
                sys.exit(f"eco netlist: assign of unequal widths in {path}: {left}")
            for a, b in zip(left_bits, right_bits):
                self.alias[a] = b
        for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                net = clean(net)
                if net:
                    pins[pin] = net
            self.cells[clean(name)] = (master, pins)
        self.drivers = {}
        self.loads = defaultdict(list)

    def expand(self, expression, widths):
        expression = expression.strip()
        if expression.startswith("{"):
            bits = []
            for part in expression.strip("{}").split(","):
                bits.extend(self.expand(part, widths))
            return bits
        name = clean(expression)
        return list(reversed(widths[name])) if name in widths and len(widths[name]) > 1 else [name]

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        return name

    def outputs_of(self, master):
        return self.outputs[footprint(master)]

    def connect(self, outputs):
        self.outputs = outputs
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.net(net)
                pins[pin] = net
                if pin in outputs[footprint(master)]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def constant(net):
    match = re.fullmatch(r"1'[bh]([01])", net)
    return int(match.group(1)) if match else None


class Simulation:
    """Values of every net of one netlist on shared random source values."""

    def __init__(self, netlist, functions, sources):
        self.netlist = netlist
        self.functions = functions
        self.sources = sources
        self.value = {}

    def is_cut(self, name):
        master = footprint(self.netlist.cells[name][0])
        if master.startswith("ICG"):
            return bool(ROOT_GATE.match(name))
        return bool(SEQUENTIAL.match(master))

    def source(self, key):
        return self.sources.get(key)

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            value = constant(current)
            driver = self.netlist.drivers.get(current)
            if value is not None:
                value = MASK if value else 0
            elif driver is None:
                value = self.source(("port", current))
            else:
                name, pin = driver
                master, pins = self.netlist.cells[name]
                base = footprint(master)
                if base in TIE:
                    value = MASK if TIE[base] else 0
                elif self.is_cut(name):
                    value = self.source(("cell", name, pin))
                elif base.startswith("ICG"):
                    value = self.source(("clock", name))
                else:
                    inputs = {p: n for p, n in pins.items() if p not in self.netlist.outputs_of(master)}
                    missing = [n for n in inputs.values() if n not in self.value]
                    if missing:
                        stack.extend(missing)
                        continue
                    code = self.functions.get((base, pin))
                    if code is None:
                        sys.exit(f"eco netlist: no function for {master}/{pin}")
                    value = eval(code, {}, {p: self.value[n] for p, n in inputs.items()}) & MASK
            if value is None:
                sys.exit(f"eco netlist: no source value for net {current}")
            self.value[current] = value
            stack.pop()
        return self.value[net]


PATTERNS = 8192
MASK = (1 << PATTERNS) - 1


class Sources(dict):
    """Random words for register outputs, ports and SRAM outputs, made on first use."""

    def __init__(self, seed):
        super().__init__()
        import random
        self.random = random.Random(seed)
        self.alias = {}

    def __missing__(self, key):
        if key in self.alias:
            value = self[self.alias[key]]
        else:
            value = 0
            for group in range(PATTERNS // 512):
                probability = (group % 8 + 1) / 9 if group % 2 else [1 / 64, 63 / 64, 1 / 16, 15 / 16][group // 2 % 4]
                word = 0
                for bit in range(512):
                    if self.random.random() < probability:
                        word |= 1 << bit
                value |= word << (512 * group)
        self[key] = value
        return value

    def get(self, key, default=None):
        return self[key]


def main():
    start_path, patched_path, final_path, lib_dir, out_path = sys.argv[1:6]
    outputs, functions = read_library(lib_dir)
    start = Netlist(start_path)
    patched = Netlist(patched_path)
    final = Netlist(final_path)
    for netlist in (start, patched, final):
        netlist.connect(outputs)
    print(f"eco netlist: {len(start.cells)} cells in the start netlist, {len(patched.cells)} patched, "
          f"{len(final.cells)} in the routed database")
    sources = Sources(1)

    def registers(netlist):
        return {name for name, (master, pins) in netlist.cells.items()
                if footprint(master).startswith(("DFF", "SDF", "DHL", "DLL")) and "CLK" in pins}

    start_registers = registers(start)
    patched_registers = registers(patched)

    # Clock of a register: its root and the enables of the inferred gates below it
    def clock_of(netlist, name):
        enables = []
        net = netlist.cells[name][1].get("CLK")
        while True:
            if net in netlist.ports_in:
                return {"root": net, "enables": enables, "gate": None}
            driver = netlist.drivers.get(net)
            if driver is None:
                sys.exit(f"eco netlist: clock of {name} has no driver")
            gate, _ = driver
            master, pins = netlist.cells[gate]
            if ROOT_GATE.match(gate):
                return {"root": gate, "enables": enables}
            if not footprint(master).startswith("ICG"):
                sys.exit(f"eco netlist: clock of {name} passes {gate} ({master})")
            enables.insert(0, pins["ENA"])
            net = pins["CLK"]

    def clock_key(simulation, name):
        clock = clock_of(simulation.netlist, name)
        return (clock["root"], tuple(simulation.of(e) for e in clock["enables"]))

    # Match registers that synthesis merged under another name, by next state and clock
    start_only = sorted(start_registers - patched_registers)
    patched_only = sorted(patched_registers - start_registers)
    for round_number in range(8):
        start_sim = Simulation(start, functions, sources)
        patched_sim = Simulation(patched, functions, sources)
        by_state = defaultdict(list)
        for name in start_only:
            pins = start.cells[name][1]
            by_state[(start_sim.of(pins["D"]), clock_key(start_sim, name))].append(name)
        matched = 0
        for name in patched_only:
            if ("cell", name, "QN") in sources.alias:
                continue
            pins = patched.cells[name][1]
            candidates = by_state.get((patched_sim.of(pins["D"]), clock_key(patched_sim, name)), [])
            if len(candidates) >= 1:
                sources.alias[("cell", name, "QN")] = ("cell", candidates[0], "QN")
                sources.pop(("cell", name, "QN"), None)
                matched += 1
        if matched:
            continue

        # A register whose next state reads itself matches only when its group is taken as
        # matched: try each group of start registers against each patched group of the same
        # size, bit for bit, and keep the pairing when every next state then agrees
        def groups(names):
            result = defaultdict(dict)
            for name in names:
                match = re.fullmatch(r"(.*?)(\[\d+\])?_reg", name)
                if match:
                    result[match.group(1)][match.group(2) or ""] = name
            return result
        open_start = [n for n in start_only if n not in {v[1] for v in sources.alias.values()}]
        open_patched = [n for n in patched_only if ("cell", n, "QN") not in sources.alias]
        for patched_base, patched_bits in groups(open_patched).items():
            for start_base, start_bits in groups(open_start).items():
                if set(patched_bits) != set(start_bits):
                    continue
                trial = {("cell", patched_bits[bit], "QN"): ("cell", start_bits[bit], "QN") for bit in patched_bits}
                sources.alias.update(trial)
                for key in trial:
                    sources.pop(key, None)
                trial_sim = Simulation(patched, functions, sources)
                if all(trial_sim.of(patched.cells[patched_bits[bit]][1]["D"]) == start_sim.of(start.cells[start_bits[bit]][1]["D"])
                       for bit in patched_bits):
                    matched += len(trial)
                    break
                for key in trial:
                    del sources.alias[key]
                    sources.pop(key, None)
        if not matched:
            break
    merged = {key[1]: value[1] for key, value in sources.alias.items()}
    start_sim = Simulation(start, functions, sources)
    patched_sim = Simulation(patched, functions, sources)
    print(f"eco netlist: {len(start_only)} start registers and {len(patched_only)} patched registers "
          f"without a namesake, {len(merged)} matched by next state")

    # Compare every input of every cut cell
    def endpoints(simulation):
        result = {}
        netlist = simulation.netlist
        for name, (master, pins) in netlist.cells.items():
            if not simulation.is_cut(name):
                continue
            for pin, net in pins.items():
                if pin in outputs[footprint(master)]:
                    continue
                if pin == "CLK":
                    result[(merged.get(name, name), pin)] = clock_key(simulation, name) \
                        if name in (start_registers | patched_registers) else simulation.of(net)
                else:
                    result[(merged.get(name, name), pin)] = simulation.of(net)
        for port in netlist.ports_out:
            result[("port", port)] = simulation.of(netlist.net(port))
        return result

    start_ends = endpoints(start_sim)
    patched_ends = endpoints(patched_sim)
    changed = sorted(key for key in patched_ends if key in start_ends and patched_ends[key] != start_ends[key])
    added_cells = sorted({name for name, _ in patched_ends if name != "port" and name not in start.cells})
    removed_cells = sorted({name for name, _ in start_ends
                            if name != "port" and name not in patched.cells and name not in merged.values()})
    print(f"eco netlist: {len(changed)} changed endpoints, {len(added_cells)} new cut cells, "
          f"{len(removed_cells)} removed")
    for name, pin in changed:
        print(f"eco netlist: changed {name}/{pin}")
    if removed_cells:
        sys.exit(f"eco netlist: cut cells removed by the patch are not handled: {removed_cells[:10]}")
    if any(name == "port" for name, _ in changed):
        sys.exit("eco netlist: an output port changed its cone")

    # Index the start netlist's nets by value, where the routed database still has the driver
    start_nets = {}
    for net, (name, pin) in start.drivers.items():
        if name in final.cells and footprint(final.cells[name][0]) == footprint(start.cells[name][0]):
            value = start_sim.of(net)
            if value not in (0, MASK):
                start_nets.setdefault(value, (name, pin))

    # Walk the patched cones and decide, net by net, whether to take it from the database
    new_cells = {}
    new_nets = set()
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        value = patched_sim.of(net)
        driver = patched.drivers.get(net)
        literal = constant(net)
        tie = driver is not None and footprint(patched.cells[driver[0]][0]) in TIE
        if literal is not None or tie:
            ref = {"const": literal if literal is not None else TIE[footprint(patched.cells[driver[0]][0])]}
        elif driver is None:
            ref = {"port": net}
        elif driver[0] in added_cells:
            ref = {"net": "eco_" + net}
            new_nets.add(net)
        elif patched_sim.is_cut(driver[0]):
            ref = {"pin": [merged.get(driver[0], driver[0]), driver[1]]}
        elif value in start_nets:
            ref = {"pin": list(start_nets[value])}
        elif MASK ^ value in start_nets:
            ref = {"net": "eco_" + net}
            new_nets.add(net)
            new_cells["inverted " + net] = {"name": f"eco_inverter_{len(new_cells)}", "master": "INVx1_ASAP7_75t_L",
                                           "pins": {"A": {"pin": list(start_nets[MASK ^ value])}, "Y": ref}}
        else:
            name, pin = driver
            ref = {"net": "eco_" + net}
            new_nets.add(net)
            if name not in new_cells:
                new_cells[name] = None
                master, pins = patched.cells[name]
                new_cells[name] = {"name": "eco_" + name, "master": master,
                                   "pins": {p: reference(n) for p, n in pins.items()}}
        references[net] = ref
        return ref

    sys.setrecursionlimit(100000)

    # Endpoints whose data cone changed
    reconnect = []
    clock_changed = set()
    for name, pin in changed:
        patched_name = next((k for k, v in merged.items() if v == name), name)
        if pin == "CLK":
            clock_changed.add(patched_name)
            continue
        reconnect.append({"inst": name, "pin": pin, "to": reference(patched.cells[patched_name][1][pin])})

    # Registers whose clock enable changed: every register of the start gate must change alike
    start_groups = defaultdict(set)
    for name in start_registers:
        clock = clock_of(start, name)
        if clock["enables"]:
            start_groups[start.drivers[start.cells[name][1]["CLK"]][0]].add(name)
    enable_changes = []
    regates = []
    handled = set()
    for name in sorted(clock_changed):
        start_name = merged.get(name, name)
        if start_name in handled:
            continue
        old = clock_of(start, start_name)
        new = clock_of(patched, name)
        if old["root"] != new["root"] or len(old["enables"]) != 1 or len(new["enables"]) != 1:
            sys.exit(f"eco netlist: clock of {name} changed beyond its enable: {old} to {new}")
        gate = start.drivers[start.cells[start_name][1]["CLK"]][0]
        members = start_groups[gate]
        reverse = {v: k for k, v in merged.items()}
        keys = {clock_key(patched_sim, reverse.get(m, m)) for m in members if reverse.get(m, m) in patched.cells}
        if len(keys) == 1:
            enable_changes.append({"gate": gate, "registers": sorted(members),
                                   "enable": reference(new["enables"][0])})
            handled.update(members)
            continue

        # The group splits: the registers whose enable changed get gates of their own beside
        # the leaf gates that clock them now
        by_key = defaultdict(list)
        for member in members:
            patched_member = reverse.get(member, member)
            if patched_member in clock_changed:
                by_key[clock_key(patched_sim, patched_member)].append(member)
        for key, names in by_key.items():
            enable = clock_of(patched, reverse.get(names[0], names[0]))["enables"][0]
            regates.append({"gate": gate, "registers": sorted(names), "enable": reference(enable)})
            handled.update(names)
        handled.add(start_name)

    # New registers: next state, clock class and the start registers of that class
    classes = defaultdict(list)
    for name in start_registers:
        classes[clock_key(start_sim, name)].append(name)
    class_keys = []

    def class_index(key):
        if key not in class_keys:
            class_keys.append(key)
        return class_keys.index(key)

    new_registers = []
    for name in added_cells:
        master, pins = patched.cells[name]
        if name not in patched_registers or not footprint(master).startswith("DFF"):
            sys.exit(f"eco netlist: new cut cell {name} is a {master}, not a flop")
        key = clock_key(patched_sim, name)
        clock = clock_of(patched, name)
        register = {"name": name, "master": master, "root": clock["root"],
                    "D": reference(pins["D"]), "QN": "eco_" + pins["QN"]}
        if key in classes:
            register["class"] = class_index(key)
        elif len(clock["enables"]) == 1:
            register["enable"] = reference(clock["enables"][0])
            any_gate = (clock["root"], "any gate")
            if any_gate not in classes:
                classes[any_gate] = [m for k, members in list(classes.items())
                                     if k[0] == clock["root"] and len(k[1]) == 1 for m in members]
            register["class"] = class_index(any_gate)
        else:
            sys.exit(f"eco netlist: new register {name} has {len(clock['enables'])} enables and no class")
        new_registers.append(register)
        new_nets.add(pins["QN"])

    patch = {
        "reconnect": reconnect,
        "enable_changes": enable_changes,
        "regates": regates,
        "new_registers": new_registers,
        "new_cells": [cell for cell in new_cells.values() if cell is not None],
        "new_nets": sorted("eco_" + net for net in new_nets),
        "merged": merged,
        "classes": [classes[key] for key in class_keys],
    }
    Path(out_path).write_text(json.dumps(patch, indent=1))
    print(f"eco netlist: {len(reconnect)} pins reconnected, {len(enable_changes)} gate enables changed, "
          f"{sum(len(r['registers']) for r in regates)} registers moved to new gates, "
          f"{len(new_registers)} new registers, {len(patch['new_cells'])} new cells, "
          f"{len(patch['new_nets'])} new nets")


if __name__ == "__main__":
    main()
