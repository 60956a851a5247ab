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
matched by their next state.

Before cones are copied, the routed database's own netlist is searched for rectification
points: a net whose loads, moved onto one net of the patched design, give every changed endpoint
behind it its patched value and every other endpoint behind it its old value. Candidates are
tried in the order of the changed endpoints that they reach; each is simulated with the net
forced to 0 and to 1, which gives the values that the replacement must have where it matters,
and the cheapest net of the patched design with those values is built. A rectification is kept
where it saves at least RECTIFY_SAVING cells against copies of the cones that it mends. The
endpoints left get the patched cone. Nets of a patched cone whose values a net of the routed
database has are taken from the database.

The patch is then applied to the routed database's netlist in memory and simulated: every
endpoint must read its patched value, and every other input of a register, clock gate, SRAM or
output port its old one, or the script fails. This is a random simulation on PATTERNS patterns,
not a proof; sign-off's equivalence check proves the result against the patched netlist.
"""

import gzip
import os
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT_GATE = re.compile(r"^u_gate_[a-z]+\.u_icg$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
TIE = {"TIEHIx1": 1, "TIELOx1": 0}
DEBUG = bool(os.environ.get("ECO_NETLIST_DEBUG"))
# A rectification must save this many cells against copies of the cones that it mends
RECTIFY_SAVING = 8
# ECO_NETLIST_FAULT=drop-load seeds a wrong patch, to see the final simulation fail
FAULT = os.environ.get("ECO_NETLIST_FAULT", "")
# Registers that a formal check found changed, one a line
FORCED_FILE = os.environ.get("ECO_NETLIST_FORCED", "flow/eco_forced.txt")


def clean(token):
    return token.replace("\\", "").strip()


def footprint(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


# Read pin directions and output functions from the kit's Liberty files
def read_library(lib_dir):
    outputs = defaultdict(set)
    functions = {}
    files = sorted(Path(lib_dir).glob("*RVT_SS*.lib*")) + sorted(Path(lib_dir).glob("*SRAM_SS*.lib*")) + \
        sorted(Path(lib_dir).glob("fakeram*.lib"))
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
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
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
                net = net.strip()
                if net.startswith("{"):
                    # A bus pin joined to a concatenation: one pin a bit, the first the highest
                    bits = [clean(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    continue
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
                if pin not in outputs[footprint(master)] and pin.split("[")[0] in outputs[footprint(master)]:
                    outputs[footprint(master)].add(pin)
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
        waiting = set()
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                waiting.discard(current)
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
                        if current in waiting:
                            sys.exit(f"eco netlist: combinational loop through net {current}")
                        waiting.add(current)
                        stack.extend(missing)
                        continue
                    code = self.functions.get((base, pin))
                    if code is None:
                        sys.exit(f"eco netlist: no function for {master}/{pin}")
                    value = eval(code, {}, {p: self.value[n] for p, n in inputs.items()}) & MASK
            if value is None:
                sys.exit(f"eco netlist: no source value for net {current}")
            self.value[current] = value
            waiting.discard(current)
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

    # The routed database's netlist, simulated on the same values. Its endpoints must read what
    # the start netlist's do before the patch.
    for name in added_cells:
        master, pins = patched.cells[name]
        if "QN" in pins:
            final.cells[name] = (master, {"QN": "eco_" + pins["QN"]})
            final.drivers["eco_" + pins["QN"]] = (name, "QN")
    final_sim = Simulation(final, functions, sources)
    for net in list(final.drivers):
        final_sim.of(net)
    final_ports = defaultdict(list)
    for port in final.ports_out:
        final_ports[final.net(port)].append(port)

    def is_end(netlist, simulation, name):
        return simulation.is_cut(name) or footprint(netlist.cells[name][0]).startswith("ICG")

    def final_endpoints(simulation):
        result = {}
        for name, (master, pins) in final.cells.items():
            if not is_end(final, simulation, name):
                continue
            for pin, net in pins.items():
                if pin != "CLK" and pin not in outputs[footprint(master)]:
                    result[(name, pin)] = simulation.of(net)
        for port in final.ports_out:
            result[("port", port)] = simulation.of(final.net(port))
        return result

    original_ends = final_endpoints(final_sim)
    # The scan outputs are tied low in the synthesized netlists and driven by the chains' last
    # flops in the database: they keep the database's values
    differ = sorted(key for key, value in start_ends.items()
                    if key[1] != "CLK" and key in original_ends and original_ends[key] != value
                    and not (key[0] == "port" and key[1].startswith("scan_out")))
    for name, pin in differ[:20]:
        print(f"eco netlist: the routed database differs from the start netlist at {name}/{pin}")
    if differ:
        sys.exit(f"eco netlist: {len(differ)} endpoints of the routed database differ from the start netlist")
    targets = dict(original_ends)
    for name, pin in changed:
        if pin != "CLK":
            if (name, pin) not in targets:
                sys.exit(f"eco netlist: changed endpoint {name}/{pin} is not in the routed database")
            targets[(name, pin)] = patched_ends[(name, pin)]

    # A leaf gate whose registers all change their enable alike takes the patched enable: its
    # enable pin, and those of the gates in the database that share its enable net, may change
    gate_members = defaultdict(set)
    for name in start_registers:
        if clock_of(start, name)["enables"]:
            gate_members[start.drivers[start.cells[name][1]["CLK"]][0]].add(name)
    reverse_merged = {v: k for k, v in merged.items()}
    for name, pin in changed:
        if pin != "CLK":
            continue
        gate = start.drivers[start.cells[name][1]["CLK"]][0]
        new_clock = clock_of(patched, reverse_merged.get(name, name))
        if gate not in final.cells or len(new_clock["enables"]) != 1:
            continue
        keys = {clock_key(patched_sim, reverse_merged.get(m, m)) for m in gate_members[gate]
                if reverse_merged.get(m, m) in patched.cells}
        if len(keys) != 1:
            continue
        enable_net = final.cells[gate][1].get("ENA")
        for other, pin_name in final.loads.get(enable_net, []):
            if pin_name == "ENA" and footprint(final.cells[other][0]).startswith("ICG"):
                targets[(other, "ENA")] = patched_sim.of(new_clock["enables"][0])

    # Index the routed database's nets by value. Drivers that the start netlist has come first,
    # then repair buffers; a net that only scan inputs or nothing read is left out.
    blocked = set()
    final_nets = {}

    def index_final(simulation):
        final_nets.clear()
        ranked = []
        for net, (name, pin) in final.drivers.items():
            loads = final.loads.get(net, [])
            if not loads or all(p in ("SI", "SE") for _, p in loads):
                continue
            master = footprint(final.cells[name][0])
            if master.startswith("ICG") or simulation.is_cut(name):
                continue
            value = simulation.of(net)
            if value in (0, MASK):
                continue
            ranked.append((0 if name in start.cells else 1, net, name, pin, value))
        for rank, net, name, pin, value in sorted(ranked):
            final_nets.setdefault(value, []).append((name, pin, net))

    def lookup(value):
        for name, pin, net in final_nets.get(value, []):
            if net not in blocked:
                return name, pin
        return None

    index_final(final_sim)

    # Walk the patched cones and decide, net by net, whether to take it from the database
    new_cells = {}
    new_nets = set()
    references = {}

    # Whether a net of the routed database's netlist reads a blocked net through logic
    taint_memo = {}

    def tainted(net):
        if not blocked:
            return False
        key = (net, len(blocked), next(iter(blocked)))
        if key in taint_memo:
            return taint_memo[key]
        seen = set()
        stack = [net]
        result = False
        while stack and not result:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in blocked:
                result = True
                break
            driver = final.drivers.get(current)
            if driver is None or is_end(final, final_sim, driver[0]):
                continue
            master, pins = final.cells[driver[0]]
            stack.extend(n for p, n in pins.items() if p not in outputs[footprint(master)])
        taint_memo[key] = result
        return result

    def usable(ref):
        if "pin" in ref:
            return final.cells[ref["pin"][0]][1].get(ref["pin"][1]) not in blocked
        if "net" in ref and ref["net"] in final.drivers:
            return not tainted(ref["net"])
        return True

    copies_made = [0]

    def reference(net):
        suffix = ""
        if net in references:
            ref = references[net]
            if usable(ref):
                return ref
            # The existing copy reads a net that the rectification in progress replaces: make
            # another copy
            copies_made[0] += 1
            suffix = f"_copy{copies_made[0]}"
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
            new_nets.add("eco_" + net)
        elif patched_sim.is_cut(driver[0]):
            ref = {"pin": [merged.get(driver[0], driver[0]), driver[1]]}
        elif lookup(value):
            ref = {"pin": list(lookup(value))}
        elif lookup(MASK ^ value):
            ref = {"net": "eco_" + net + suffix}
            new_nets.add(ref["net"])
            new_cells["inverted " + net + suffix] = {"name": f"eco_inverter_{len(new_cells)}",
                                                    "master": "INVx1_ASAP7_75t_L",
                                                    "pins": {"A": {"pin": list(lookup(MASK ^ value))}, "Y": ref}}
        else:
            name, pin = driver
            ref = {"net": "eco_" + net + suffix}
            new_nets.add(ref["net"])
            if name + suffix not in new_cells:
                new_cells[name + suffix] = None
                master, pins = patched.cells[name]
                references[net] = ref
                new_cells[name + suffix] = {"name": "eco_" + name + suffix, "master": master,
                                            "pins": {p: reference(n) for p, n in pins.items()}}
        references[net] = ref
        return ref

    # Cells that a reference would add, without adding them
    def cost(net, memo):
        if net in memo:
            return memo[net]
        memo[net] = 0
        if net in references and usable(references[net]):
            return 0
        driver = patched.drivers.get(net)
        value = patched_sim.of(net)
        if constant(net) is not None or driver is None or driver[0] in added_cells or patched_sim.is_cut(driver[0]) \
                or footprint(patched.cells[driver[0]][0]) in TIE or lookup(value):
            result = 0
        elif lookup(MASK ^ value):
            result = 1
        else:
            master, pins = patched.cells[driver[0]]
            result = 1 + sum(cost(n, memo) for p, n in pins.items() if p not in outputs[footprint(master)])
        memo[net] = result
        return result

    sys.setrecursionlimit(100000)

    # Mirror the patch in the routed database's netlist, so that it can be simulated
    applied = set()

    def ref_to_final(ref):
        kind, value = next(iter(ref.items()))
        if kind == "pin":
            return final.cells[value[0]][1][value[1]]
        if kind == "net":
            return value
        if kind == "port":
            return final.net(value)
        return f"1'b{value}"

    def move_pin(name, pin, net):
        pins = final.cells[name][1]
        old = pins.get(pin)
        if old is not None and (name, pin) in final.loads.get(old, []):
            final.loads[old].remove((name, pin))
        pins[pin] = net
        final.loads[net].append((name, pin))

    def apply_new_cells():
        for key, cell in list(new_cells.items()):
            if cell is None or key in applied:
                continue
            applied.add(key)
            pins = {}
            for pin, ref in cell["pins"].items():
                pins[pin] = ref_to_final(ref)
            final.cells[cell["name"]] = (cell["master"], {})
            for pin, net in pins.items():
                if pin in outputs[footprint(cell["master"])]:
                    final.cells[cell["name"]][1][pin] = net
                    final.drivers[net] = (cell["name"], pin)
                else:
                    move_pin(cell["name"], pin, net)

    # Rectify at a shared net where one can: find a net of the routed database whose
    # replacement by a net of the patched design, on every load, gives every endpoint behind it
    # its patched value. The cells of that net's cone then replace the copies of every cone
    # behind it.
    def fanout(net):
        nets = [net]
        seen = {net}
        cells = []
        ends = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for port in final_ports.get(current, []):
                ends.add(("port", port))
            for name, pin in final.loads.get(current, []):
                master = final.cells[name][0]
                if is_end(final, final_sim, name):
                    if pin != "CLK":
                        ends.add((name, pin))
                    continue
                if name in cells:
                    continue
                cells.append(name)
                for out_pin in outputs[footprint(master)]:
                    out = final.cells[name][1].get(out_pin)
                    if out is not None and out not in seen:
                        seen.add(out)
                        nets.append(out)
                        stack.append(out)
        cell_set = set(cells)
        order = []
        done = set()

        def visit(name):
            if name in done:
                return
            done.add(name)
            master, pins = final.cells[name]
            for pin, net_in in pins.items():
                if pin not in outputs[footprint(master)] and net_in in final.drivers:
                    driver = final.drivers[net_in][0]
                    if driver in cell_set:
                        visit(driver)
            order.append(name)
        for name in cells:
            visit(name)
        return set(nets), order, ends

    def forced(net, value, order):
        values = {net: value}
        for name in order:
            master, pins = final.cells[name]
            base = footprint(master)
            inputs = {p: values[n] if n in values else final_sim.of(n)
                      for p, n in pins.items() if p not in outputs[base]}
            for out_pin in outputs[base]:
                out = pins.get(out_pin)
                if out is not None and out != net:
                    values[out] = eval(functions[(base, out_pin)], {}, inputs) & MASK
        return values

    def endpoint_value(key, values):
        name, pin = key
        net = final.net(pin) if name == "port" else final.cells[name][1][pin]
        return values[net] if net in values else final_sim.of(net)

    rectified = []
    reconnect = []
    for round_number in range(16):
        current_ends = final_endpoints(final_sim)
        open_ends = [key for key in targets if key in current_ends and current_ends[key] != targets[key]]
        if not open_ends:
            break
        index = {key: i for i, key in enumerate(open_ends)}
        reach = defaultdict(int)
        for key, i in index.items():
            if key[0] == "port":
                continue
            stack = [final.cells[key[0]][1][key[1]]]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                reach[net] |= 1 << i
                driver = final.drivers.get(net)
                if driver is None or is_end(final, final_sim, driver[0]):
                    continue
                master, pins = final.cells[driver[0]]
                stack.extend(n for p, n in pins.items() if p not in outputs[footprint(master)])
        candidates = sorted((net for net in reach if net in final.drivers and net not in final_ports
                             and not is_end(final, final_sim, final.drivers[net][0])),
                            key=lambda n: (-bin(reach[n]).count("1"), n))
        best = None
        tested = 0
        for net in candidates:
            covered = bin(reach[net]).count("1")
            if tested >= 400:
                break
            tested += 1
            nets, order, ends = fanout(net)
            low = forced(net, 0, order)
            high = forced(net, MASK, order)
            # Endpoints that must keep their values bind; a changed endpoint that the net cannot
            # mend is left to a copy of its cone
            must_high = must_low = 0
            failed = False
            fixed = []
            for key in sorted(ends, key=lambda k: targets.get(k) == original_ends.get(k), reverse=True):
                target = targets.get(key)
                if target is None:
                    failed = True
                    break
                miss_low = endpoint_value(key, low) ^ target
                miss_high = endpoint_value(key, high) ^ target
                changed_end = target != original_ends[key]
                if miss_low & miss_high or (must_high | miss_low) & (must_low | miss_high):
                    if changed_end:
                        continue
                    failed = True
                    break
                must_high |= miss_low
                must_low |= miss_high
                if changed_end:
                    fixed.append(key)
            if failed or not fixed:
                if DEBUG:
                    print(f"eco netlist debug: {net} covers {covered}, {len(ends)} ends, no single replacement")
                continue
            covered = len(fixed)
            care = must_high | must_low
            blocked.clear()
            blocked.update(nets)
            # The cheapest net of the patched design with those values where they matter
            memo = {}
            choice = None
            for other, value in final_sim.value.items():
                if other in nets or other not in final.drivers or constant(other) is not None:
                    continue
                if not (value ^ must_high) & care:
                    driver = final.drivers[other]
                    if not footprint(final.cells[driver[0]][0]).startswith("ICG") and not tainted(other):
                        choice = (0, "final", other)
                        break
            if choice is None:
                for other, value in patched_sim.value.items():
                    if not (value ^ must_high) & care:
                        price = cost(other, memo)
                        if choice is None or price < choice[0]:
                            choice = (price, "patched", other)
            if choice is None:
                if DEBUG:
                    print(f"eco netlist debug: {net} covers {covered}, no net has the values")
                continue
            # What the cones behind it would cost as copies
            copies = 0
            copy_memo = {}
            blocked.clear()
            for key in fixed:
                patched_name = reverse_merged.get(key[0], key[0])
                if patched_name in patched.cells and key[1] in patched.cells[patched_name][1]:
                    copies += cost(patched.cells[patched_name][1][key[1]], copy_memo)
            if DEBUG:
                print(f"eco netlist debug: {net} covers {covered}, {choice} against copies {copies}")
            if copies - choice[0] < RECTIFY_SAVING:
                continue
            if best is None or copies - choice[0] > best["copies"] - best["price"]:
                best = {"net": net, "covered": covered, "price": choice[0], "choice": choice, "nets": nets,
                        "copies": copies}
        blocked.clear()
        if best is None:
            break
        blocked.update(best["nets"])
        price, kind, other = best["choice"]
        if kind == "final":
            ref = {"pin": list(final.drivers[other])}
        else:
            ref = reference(other)
        apply_new_cells()
        new_net = ref_to_final(ref)
        loads = list(final.loads.get(best["net"], []))
        best["moved"] = loads
        for name, pin in loads:
            reconnect.append({"inst": name, "pin": pin, "to": ref})
            move_pin(name, pin, new_net)
        blocked.clear()
        rectified.append(best)
        print(f"eco netlist: net {best['net']} ({len(loads)} loads) rectified by {kind} net {other}: "
              f"{best['covered']} endpoints, {price} cells against {best['copies']} for copies of their cones")
        final_sim = Simulation(final, functions, sources)
        for net in list(final.drivers):
            final_sim.of(net)
        index_final(final_sim)
    print(f"eco netlist: {len(rectified)} nets rectified")

    # Registers whose next state a formal check found changed where the random values read it
    # unchanged get their patched cone copied cell for cell, down to registers and ports, since
    # a net of the database with the same random values can differ under the rare condition
    forced = set()
    if FORCED_FILE and Path(FORCED_FILE).exists():
        for line in Path(FORCED_FILE).read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                if line not in patched.cells:
                    sys.exit(f"eco netlist: {FORCED_FILE} names {line}, which the patched netlist does not have")
                forced.add(line)
    print(f"eco netlist: {len(forced)} registers' cones copied cell for cell ({FORCED_FILE})")
    changed = sorted(set(changed) | {(merged.get(name, name), "D") for name in forced
                                     if merged.get(name, name) in start.cells})
    structural = {}

    def reference_structural(net):
        if net in structural:
            return structural[net]
        driver = patched.drivers.get(net)
        literal = constant(net)
        if literal is not None or (driver is not None and footprint(patched.cells[driver[0]][0]) in TIE):
            ref = {"const": literal if literal is not None else TIE[footprint(patched.cells[driver[0]][0])]}
        elif driver is None:
            ref = {"port": net}
        elif driver[0] in added_cells:
            ref = {"net": "eco_" + net}
            new_nets.add("eco_" + net)
        elif patched_sim.is_cut(driver[0]):
            ref = {"pin": [merged.get(driver[0], driver[0]), driver[1]]}
        else:
            name, pin = driver
            ref = {"net": "eco_" + net + "_exact"}
            new_nets.add(ref["net"])
            structural[net] = ref
            master, pins = patched.cells[name]
            new_cells[name + "_exact"] = {"name": "eco_" + name + "_exact", "master": master,
                                          "pins": {p: reference_structural(n) for p, n in pins.items()
                                                   if p not in outputs[footprint(master)]}}
            new_cells[name + "_exact"]["pins"].update({p: {"net": "eco_" + n + "_exact"} for p, n in pins.items()
                                                       if p in outputs[footprint(master)]})
            for p_out, n_out in pins.items():
                if p_out in outputs[footprint(master)]:
                    new_nets.add("eco_" + n_out + "_exact")
                    structural[n_out] = {"net": "eco_" + n_out + "_exact"}
        structural[net] = ref
        return ref

    # A gate enable of a forced register is copied cell for cell as well
    def enable_reference(net, registers):
        if any(name in forced or reverse_merged.get(name, name) in forced for name in registers):
            return reference_structural(net)
        return reference(net)

    # Endpoints whose data cone changed and that no rectified net mends get the patched cone
    current_ends = final_endpoints(final_sim)
    clock_changed = set()
    for name, pin in changed:
        patched_name = next((k for k, v in merged.items() if v == name), name)
        if pin == "CLK":
            clock_changed.add(patched_name)
            continue
        if patched_name in forced and pin == "D":
            ref = reference_structural(patched.cells[patched_name][1][pin])
            reconnect.append({"inst": name, "pin": pin, "to": ref})
            apply_new_cells()
            move_pin(name, pin, ref_to_final(ref))
            continue
        if current_ends[(name, pin)] == targets[(name, pin)]:
            continue
        ref = reference(patched.cells[patched_name][1][pin])
        reconnect.append({"inst": name, "pin": pin, "to": ref})
        apply_new_cells()
        move_pin(name, pin, ref_to_final(ref))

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
                                   "enable": enable_reference(new["enables"][0], members)})
            handled.update(members)
            apply_new_cells()
            enable_net = final.cells[gate][1]["ENA"]
            for other, pin_name in list(final.loads.get(enable_net, [])):
                if pin_name == "ENA" and footprint(final.cells[other][0]).startswith("ICG"):
                    move_pin(other, "ENA", ref_to_final(enable_changes[-1]["enable"]))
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
            regates.append({"gate": gate, "registers": sorted(names), "enable": enable_reference(enable, names)})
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
                    "D": reference_structural(pins["D"]) if name in forced else reference(pins["D"]),
                    "QN": "eco_" + pins["QN"]}
        if key in classes:
            register["class"] = class_index(key)
        elif len(clock["enables"]) == 1:
            register["enable"] = enable_reference(clock["enables"][0], [name])
            any_gate = (clock["root"], "any gate")
            if any_gate not in classes:
                classes[any_gate] = [m for k, members in list(classes.items())
                                     if k[0] == clock["root"] and len(k[1]) == 1 for m in members]
            register["class"] = class_index(any_gate)
        else:
            sys.exit(f"eco netlist: new register {name} has {len(clock['enables'])} enables and no class")
        new_registers.append(register)
        new_nets.add("eco_" + pins["QN"])
        apply_new_cells()
        move_pin(name, "D", ref_to_final(register["D"]))
        targets[(name, "D")] = patched_sim.of(pins["D"])
    apply_new_cells()

    if FAULT == "drop-load" and rectified:
        # Seeded fault: the first rectification's first load goes back to its old net, which the
        # simulation of the patched database must catch
        name, pin = rectified[0]["moved"][0]
        print(f"eco netlist: seeded fault, {name}/{pin} back on {rectified[0]['net']}")
        move_pin(name, pin, rectified[0]["net"])

    # Simulate the routed database's netlist with the patch: every endpoint must read its
    # patched value, and every other input of a register, gate, SRAM or port its start value
    final_sim = Simulation(final, functions, sources)
    final_now = final_endpoints(final_sim)
    wrong = sorted(key for key, value in targets.items() if final_now.get(key) != value)
    for name, pin in wrong[:20]:
        print(f"eco netlist: patched database reads a wrong value at {name}/{pin}")
    if wrong:
        sys.exit(f"eco netlist: {len(wrong)} endpoints of the patched database read wrong values")
    print(f"eco netlist: the patched database's {len(targets)} endpoints read their patched values "
          f"on {PATTERNS} patterns")

    patch = {
        "reconnect": reconnect,
        "enable_changes": enable_changes,
        "regates": regates,
        "new_registers": new_registers,
        "new_cells": [cell for cell in new_cells.values() if cell is not None],
        "new_nets": sorted(new_nets),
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
