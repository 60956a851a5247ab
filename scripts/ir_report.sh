#!/usr/bin/env bash
# IR report hand-off

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "ir_report: $*"
  echo "ir_report: FAIL"
  exit 1
}

# Take the output folder of a whole sign-off run, the hand-off folder and the run's name
[ $# -ge 1 ] || fail "give a sign-off output folder, e.g. scripts/ir_report.sh build/signoff/lisboa_acq [HANDOFF_DIR [RUN]]"
run=$1
handoff=${2:-build/handoff/ir}
name=${3:-lisboa_acq}
[ -f "$run/report.json" ] || fail "$run/report.json is missing"

# Check that the run measured power and drop, and list its figures
echo "ir_report: reading $run/report.json"
mkdir -p "$handoff"
python3 - "$run/report.json" > "$handoff/figures.md" <<'EOF' || { cat "$handoff/figures.md"; fail "the run has no power and drop figures to hand off"; }
import json
import sys

report = json.load(open(sys.argv[1]))
missing = [check for check in ("power", "ir") if check in report.get("not_run", []) or check not in report.get("checks", {})]
if missing:
    print(f"ir_report: the run did not make the {' and '.join(missing)} check{'s' if len(missing) > 1 else ''}")
    sys.exit(1)
if report.get("early") or report.get("not_run"):
    print(f"ir_report: the run left out {', '.join(report.get('not_run', [])) or 'the layout checks'}, so it is no whole run")
    sys.exit(1)
figures = report.get("figures", {})
if "ir_drop_pct" not in figures or "power_mw" not in figures:
    print("ir_report: report.json lacks ir_drop_pct or power_mw")
    sys.exit(1)
wanted = [name for name in figures if name.startswith(("ir_drop", "power_mw", "workload_"))
          or name.endswith("_power_mw")]
print("| figure | value |")
for name in sorted(wanted):
    print(f"| {name} | {figures[name]} |")
for check in ("power", "ir"):
    print(f"| {check} check | {report['checks'][check]['status']} |")
print(f"| sign-off verdict | {report.get('verdict')} |")
EOF

# Find the workload's activity by pin, its simulation log, the power by instance and the drop maps
activity=$run/activity/activity.tcl
workload_log=$run/activity/run.log
instances=$run/power/instances.tsv
for file in "$activity" "$workload_log" "$instances" "$run"/ir/{VDD,VSS}.{log,tcl,voltage.csv}; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
grep -q 'SUMMARY test workload:' "$workload_log" && grep -q '^BENCH PASS' "$workload_log" ||
  fail "$workload_log is no passing run of the workload test"
mapfile -t maps < <(find "$run/ir" -maxdepth 1 -type f -name '*.csv' 2>/dev/null | sort)
[ "${#maps[@]}" -gt 0 ] || fail "no drop maps under $run/ir"

# Write the drop report with its map, at the workload's power and at 1.25 times it
echo "ir_report: writing the drop report of $name"
python3 - "$run" "$handoff" "$name" <<'EOF' || fail "no drop report for $run"
import csv
import json
import math
import re
import struct
import sys
import textwrap
import zlib
from collections import Counter, defaultdict

import numpy as np

run, handoff, label = sys.argv[1:4]
png_name = f"{label}_ir_drop.png"
report_name = f"{label}_ir_report.rst"
LIMIT_PCT = 3.0
VIRUS_SCALE = 1.25
MAP_BIN_UM = 2.0
SPOT_BIN_UM = 10.0
PAD_UM = 15.0


def fail(message):
    print(f"ir_report: {message}")
    sys.exit(1)


def say(message):
    print(f"ir_report: {message}", flush=True)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def unit_of(name):
    top = name.split(".")[0]
    return top if top.startswith("u_") else "top"


# Read the run's power and drop figures
report = json.load(open(f"{run}/report.json"))
figures = {name: report["checks"][check]["figures"][name]["value"]
           for check in ("power", "ir") for name in report["checks"][check].get("figures", {})}
for name in ("power_mw", "macro_power_mw", "ir_drop_mv", "ir_drop_pct"):
    if name not in figures:
        fail(f"report.json has no {name}")
power_items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
if "total" not in power_items:
    fail("report.json has no power total item")
match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", power_items["total"])
if not match:
    fail(f"cannot read the workload, mode and corner from '{power_items['total']}'")
workload, mode, corner = match.groups()
notes = report["checks"]["power"].get("notes", []) + report["checks"]["ir"].get("notes", [])

# Read each net's solver log
solves = {}
for net in ("VDD", "VSS"):
    log = "\n".join(read_lines(f"{run}/ir/{net}.log"))
    fields = {}
    for key, pattern in (("power_w", r"Total power\s*:\s*(\S+) W"), ("supply_v", r"Supply voltage\s*:\s*(\S+) V"),
                         ("average_v", r"Average IR drop\s*:\s*(\S+) V"), ("worst_v", r"Worstcase IR drop\s*:\s*(\S+) V"),
                         ("resistors", r"Number of resistors\s*:\s*(\d+)")):
        found = re.search(pattern, log)
        if not found:
            fail(f"{run}/ir/{net}.log has no line for {key}")
        fields[key] = float(found.group(1))
    if "SCRIPT FINISHED" not in log:
        fail(f"{run}/ir/{net}.log does not end its script")
    solves[net] = fields
supply = solves["VDD"]["supply_v"]
limit_mv = supply * LIMIT_PCT * 10.0

# Read each net's voltage at every instance
drops = {}
for net in ("VDD", "VSS"):
    path = f"{run}/ir/{net}.voltage.csv"
    lines = read_lines(path)
    if not lines or lines[0] != "Instance,Terminal,Layer,X location,Y location,Voltage":
        fail(f"{path} does not start with the solver's header")
    names, xs, ys, drop = [], [], [], []
    for number, row in enumerate(csv.reader(lines[1:]), start=2):
        try:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
        except (IndexError, ValueError):
            fail(f"{path} line {number} is not parsable: {','.join(row)[:80]}")
        names.append(row[0].replace("\\", ""))
        xs.append(x)
        ys.append(y)
        drop.append(supply - volts if net == "VDD" else volts)
    if not names:
        fail(f"{path} holds no instance")
    drops[net] = (names, np.array(xs), np.array(ys), np.array(drop) * 1e3)
    worst = float(drops[net][3].max())
    if abs(worst - solves[net]["worst_v"] * 1e3) > 0.01 + 1e-3 * worst:
        fail(f"{path} peaks at {worst:.3f} mV, its log at {solves[net]['worst_v'] * 1e3:.3f} mV")
    say(f"{net}: {len(names)} instances, worst {worst:.3f} mV")

# Read the cells and power of the instances
cells = {}
for number, line in enumerate(read_lines(f"{run}/power/instances.tsv")[1:], start=2):
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"{run}/power/instances.tsv line {number} is not parsable")
    cells[fields[0]] = (fields[1], float(fields[5]))
macros = sorted(name for name, (cell, _) in cells.items() if cell.startswith("fakeram"))
if not macros:
    fail("power/instances.tsv lists no SRAM")


def is_register(name):
    return name in cells and cells[name][0].startswith(("DFF", "SDF"))


def is_physical(name):
    return name in cells and cells[name][0].startswith(("FILLER", "TAPCELL", "DECAP"))

# Read the bumps, the solve's only sources, in DBU of 1000 per um. A bump pad covers several
# feed points, which lie within PAD_UM of each other.
bumps = {}
for net in ("VDD", "VSS"):
    script = "\n".join(read_lines(f"{run}/ir/{net}.tcl"))
    line = re.search(r"^set ::so::sources (.*)$", script, re.M)
    if not line:
        fail(f"{run}/ir/{net}.tcl sets no sources")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line.group(1))
    if not boxes or 2 * len(boxes) != line.group(1).count('[list "'):
        fail(f"cannot read every source of {run}/ir/{net}.tcl")
    points = [(layer, (int(x0) + int(x1)) / 2000.0, (int(y0) + int(y1)) / 2000.0, (int(x1) - int(x0)) / 1000.0)
              for layer, x0, y0, x1, y1 in boxes]
    if not all(0.1 <= size <= 50.0 for *_, size in points):
        fail(f"the sources of {run}/ir/{net}.tcl are no pads at 1000 DBU per um")
    pads = []
    for layer, x, y, size in points:
        for pad in pads:
            if abs(pad[0][1] - x) <= PAD_UM and abs(pad[0][2] - y) <= PAD_UM:
                pad.append((layer, x, y, size))
                break
        else:
            pads.append([(layer, x, y, size)])
    bumps[net] = (points, [(sum(p[1] for p in pad) / len(pad), sum(p[2] for p in pad) / len(pad)) for pad in pads])
    say(f"{net}: {len(points)} feed points on {', '.join(sorted({p[0] for p in points}))} in {len(pads)} bumps")

# Read the workload run and its activity
run_log = read_lines(f"{run}/activity/run.log")
summary = next((line for line in run_log if line.startswith("SUMMARY test ")), None)
clock_line = next((line for line in run_log if line.startswith("SIGNOFF clock ")), None)
if summary is None or clock_line is None or "BENCH PASS" not in run_log:
    fail(f"{run}/activity/run.log is no passing workload run with its clock")
cycle_count = re.search(r"(\d+) cycles", summary)
if cycle_count is None or len(clock_line.split()) < 4:
    fail(f"cannot read the cycles and the clock period from {run}/activity/run.log")
cycles = int(cycle_count.group(1))
period_ns = float(clock_line.split()[3])
activity = defaultdict(lambda: {"registers": 0, "output": 0.0, "clock": 0.0})
pins = 0
for number, line in enumerate(read_lines(f"{run}/activity/activity.tcl"), start=1):
    if not line.startswith("set \"::so::activity("):
        continue
    found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
    if not found:
        fail(f"{run}/activity/activity.tcl line {number} is not parsable")
    pins += 1
    pin = found.group(1).replace("\\", "")
    toggles = float(found.group(2)) * period_ns * 1e-9
    register, _, terminal = pin.rpartition(".")
    if "_reg" not in register:
        continue
    unit = activity[unit_of(register)]
    if terminal in ("Q", "QN"):
        unit["registers"] += 1
        unit["output"] += toggles
    elif terminal == "CLK":
        unit["clock"] += toggles / 2.0
if pins == 0:
    fail(f"{run}/activity/activity.tcl sets no activity")

# Scale to the specification's 1.25 times the power-virus power. The static solve is linear in
# the instance currents, so the drop scales with the power.
drop_rows = []
for net in ("VDD", "VSS"):
    worst = float(drops[net][3].max())
    drop_rows.append((net, worst, worst * VIRUS_SCALE, solves[net]["average_v"] * 1e3))
worst_scaled = max(row[2] for row in drop_rows)

# Find the hot spots: the worst 10 um squares of each net, with the units whose registers lie there
spots = []
for net in ("VDD", "VSS"):
    names, xs, ys, drop = drops[net]
    square_x = (xs // SPOT_BIN_UM).astype(int)
    square_y = (ys // SPOT_BIN_UM).astype(int)
    square = defaultdict(float)
    members = defaultdict(Counter)
    for index in range(len(names)):
        key = (square_x[index], square_y[index])
        square[key] = max(square[key], drop[index])
        name = names[index]
        if name in macros:
            members[key]["SRAM " + name.split(".")[1]] += 100
        elif is_register(name):
            members[key][f"{unit_of(name)} registers"] += 1
    for key in sorted(square, key=square.get, reverse=True)[:3]:
        owners = " and ".join(owner for owner, _ in members[key].most_common(2)) or "no registers"
        spots.append((net, key[0] * SPOT_BIN_UM, key[1] * SPOT_BIN_UM, square[key], owners))

# Measure how far the worst point of each net lies from a bump of its own
bump_distance = {}
for net in ("VDD", "VSS"):
    names, xs, ys, drop = drops[net]
    worst = int(np.argmax(drop))
    bump_distance[net] = min(math.hypot(xs[worst] - x, ys[worst] - y) for x, y in bumps[net][1])

# Take the worst drop at the SRAMs and at each unit's registers
regions = defaultdict(lambda: {"VDD": 0.0, "VSS": 0.0, "count": 0, "xs": [], "ys": []})
for net in ("VDD", "VSS"):
    names, xs, ys, drop = drops[net]
    for index, name in enumerate(names):
        if name in macros:
            region = f"SRAM row ({len(macros)} macros)"
        elif is_register(name):
            region = unit_of(name)
        else:
            continue
        regions[region][net] = max(regions[region][net], drop[index])
        if net == "VDD":
            regions[region]["count"] += 1
            regions[region]["xs"].append(xs[index])
            regions[region]["ys"].append(ys[index])

# Draw the drop over the die, VDD on the left and VSS on the right, with the bumps in white
width = max(float(drops[net][1].max()) for net in drops) + 1.5
height = max(float(drops[net][2].max()) for net in drops) + 1.5
map_columns = int(math.ceil(width / MAP_BIN_UM))
map_rows = int(math.ceil(height / MAP_BIN_UM))
colour_top = max(row[1] for row in drop_rows)
panels = []
for net in ("VDD", "VSS"):
    names, xs, ys, drop = drops[net]
    grid = np.full((map_rows, map_columns), -1.0)
    np.maximum.at(grid, ((ys // MAP_BIN_UM).astype(int), (xs // MAP_BIN_UM).astype(int)), drop)
    level = np.clip(grid / colour_top, 0.0, 1.0)
    red = np.clip(1.5 - np.abs(4.0 * level - 3.0), 0.0, 1.0)
    green = np.clip(1.5 - np.abs(4.0 * level - 2.0), 0.0, 1.0)
    blue = np.clip(1.5 - np.abs(4.0 * level - 1.0), 0.0, 1.0)
    image = (np.stack([red, green, blue], axis=2) * 255).astype(np.uint8)
    image[grid < 0] = 128
    for x, y in bumps[net][1]:
        column, row = int(x // MAP_BIN_UM), int(y // MAP_BIN_UM)
        image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = 255
    panels.append(image[::-1])
gap = np.full((map_rows, 3, 3), 255, dtype=np.uint8)
picture = np.concatenate([panels[0], gap, panels[1]], axis=1)
scale = np.linspace(0.0, 1.0, picture.shape[1])
bar = np.stack([np.clip(1.5 - np.abs(4.0 * scale - offset), 0.0, 1.0) for offset in (3.0, 2.0, 1.0)], axis=1)
bar = np.repeat((bar * 255).astype(np.uint8)[None, :, :], 6, axis=0)
picture = np.concatenate([picture, np.full((2, picture.shape[1], 3), 255, dtype=np.uint8), bar], axis=0)
picture = np.repeat(np.repeat(picture, 2, axis=0), 2, axis=1)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + line.tobytes() for line in picture)
with open(f"{handoff}/{png_name}", "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", picture.shape[1], picture.shape[0], 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
say(f"drop map {picture.shape[1]} x {picture.shape[0]} pixels in {handoff}/{png_name}")


# Write the report
def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    return "\n".join(lines + [rule])


def percent(millivolts):
    return f"{millivolts / supply / 10.0:.2f}%"


shown_run = run[run.index("build/"):] if "build/" in run else run
standard_mw = figures["power_mw"] - figures["macro_power_mw"]
feed = bumps["VDD"][0][0][3]
title = f"{label}: power-virus IR drop"
text = [title, "=" * len(title), "",
        f"Written by scripts/ir_report.sh from the sign-off folder {shown_run}. Edit the script, not this file.", "",
        f"Sign-off solves the static drop of the supply grid once for VDD and once for VSS at the power of "
        f"the power-virus workload, the testbench run ``{workload}`` in mode ``{mode}`` at corner {corner}. "
        f"The bumps are the only sources: the solve holds {len(bumps['VDD'][0])} VDD and "
        f"{len(bumps['VSS'][0])} VSS feed points on M9 ({feed:.1f} um squares) at their potential, which form "
        f"{len(bumps['VDD'][1])} VDD and {len(bumps['VSS'][1])} VSS bumps. The solved power is {figures['power_mw']:.1f} mW, "
        f"{standard_mw:.1f} mW in standard cells and {figures['macro_power_mw']:.1f} mW in the "
        f"{len(macros)} SRAMs, each counted at its Liberty power plus the 6 mW of full access that the "
        f"sign-off limits add. The SRAM figures rest on that abstract model and are estimates.", "",
        "Drop", "----", "",
        f"The specification's limit is {LIMIT_PCT:.0f}% of the {supply:.2f} V supply ({limit_mv:.1f} mV) at "
        f"{VIRUS_SCALE} times the power-virus power. The static solve is linear in the instance currents, "
        f"so the drop at {VIRUS_SCALE} times the power is {VIRUS_SCALE} times the solved drop. It was not "
        f"solved again at that power.", "",
        table(["Net", "At the workload", f"At {VIRUS_SCALE} times", "Margin", "Mean at the workload"],
              [[net, f"{worst:.2f} mV ({percent(worst)})", f"{scaled:.2f} mV ({percent(scaled)})",
                f"{limit_mv - scaled:.2f} mV", f"{mean:.2f} mV"] for net, worst, scaled, mean in drop_rows]), "",
        "Hot spots", "---------", "",
        f"The worst {SPOT_BIN_UM:.0f} um squares of each net, with the units that have most registers there "
        f"(x and y give the lower left corner in um):", "",
        table(["Net", "Square", f"Worst at {VIRUS_SCALE} times", "Margin", "Holds most"],
              [[net, f"{x:.0f}, {y:.0f}", f"{drop * VIRUS_SCALE:.2f} mV", f"{limit_mv - drop * VIRUS_SCALE:.2f} mV", owners]
               for net, x, y, drop, owners in spots]), "",
        " ".join(f"The worst {net} square, at ({x:.0f}, {y:.0f}) um, holds {owners}, and its worst point lies "
                 f"{bump_distance[net]:.0f} um from the centre of the nearest {net} bump."
                 for net, x, y, _, owners in [next(spot for spot in spots if spot[0] == net) for net in ("VDD", "VSS")])
        + "".join(f" The {title_} sees at most {max(regions[key]['VDD'], regions[key]['VSS']) * VIRUS_SCALE:.2f} mV at "
                  f"{VIRUS_SCALE} times the power, {limit_mv - max(regions[key]['VDD'], regions[key]['VSS']) * VIRUS_SCALE:.2f} "
                  f"mV inside the limit."
                  for key, title_ in ((f"SRAM row ({len(macros)} macros)", "SRAM row"), ("u_corr", "correlator (u_corr registers)"))
                  if key in regions), "",
        f"The worst drop at the SRAMs and at each unit's registers, at {VIRUS_SCALE} times the power:", "",
        table(["Region", "Instances", "Median place (um)", "VDD", "VSS", "Margin"],
              [[region, entry["count"], f"{np.median(entry['xs']):.0f}, {np.median(entry['ys']):.0f}", f"{entry['VDD'] * VIRUS_SCALE:.2f} mV", f"{entry['VSS'] * VIRUS_SCALE:.2f} mV",
                f"{limit_mv - max(entry['VDD'], entry['VSS']) * VIRUS_SCALE:.2f} mV"]
               for region, entry in sorted(regions.items(), key=lambda item: -max(item[1]["VDD"], item[1]["VSS"]))]), "",
        "Worst instances", "---------------", "",
        "The instances with the worst drop, leaving out fill, tap and decoupling cells:", ""]
worst_rows = []
for net in ("VDD", "VSS"):
    names, xs, ys, drop = drops[net]
    for index in [index for index in np.argsort(-drop)[:200] if not is_physical(names[index])][:6]:
        cell = cells.get(names[index], ("unknown", 0.0))[0]
        worst_rows.append([net, f"``{names[index]}``", cell, f"{xs[index]:.1f}, {ys[index]:.1f}",
                           f"{drop[index]:.2f} mV", f"{drop[index] * VIRUS_SCALE:.2f} mV"])
text += [table(["Net", "Instance", "Cell", "At (um)", "At the workload", f"At {VIRUS_SCALE} times"], worst_rows), "",
         "Activity", "--------", "",
         f"The power comes from the testbench run ``{workload}``, which passed on the final netlist in "
         f"{cycles:,} cycles of {period_ns:.1f} ns, with activity on {pins:,} pins and ports. The busiest "
         f"units, by the toggle rate of their register outputs, with the share of cycles in which their "
         f"registers are clocked:", "",
         table(["Unit", "Registers", "Output toggles per register and cycle", "Clocked cycles"],
               [[unit, entry["registers"], f"{entry['output'] / entry['registers']:.3f}",
                 f"{100.0 * entry['clock'] / entry['registers']:.0f}%"]
                for unit, entry in sorted(activity.items(), key=lambda item: -item[1]["output"] / max(item[1]["registers"], 1))[:8]
                if entry["registers"]]), "",
         "Drop map", "--------", "",
         f".. image:: {png_name}", "",
         f"VDD drop on the left and VSS rise on the right, at the workload's power, in {MAP_BIN_UM:.0f} um "
         f"squares with north up. The colour runs from blue (0 mV) to red ({colour_top:.2f} mV), as in the bar "
         f"below. White marks the bumps of each net. Grey squares hold no cell node, which includes the SRAM footprints "
         f"along the north edge, since the solver gives each macro one node.", "",
         "Notes", "-----", ""]
text += [f"* Sign-off: {note}." for note in notes]
text += ["* The drop is static. Dynamic drop and electromigration are not judged here.", ""]
with open(f"{handoff}/{report_name}", "w") as handle:
    for part in text:
        if "\n" in part or len(part) <= 100:
            handle.write(part + "\n")
        else:
            indent = "  " if part.startswith("* ") else ""
            handle.write(textwrap.fill(part, 100, subsequent_indent=indent, break_on_hyphens=False) + "\n")
say(f"worst drop {max(row[1] for row in drop_rows):.2f} mV at the workload, {worst_scaled:.2f} mV at {VIRUS_SCALE} times, "
    f"limit {limit_mv:.1f} mV; report in {handoff}/{report_name}")
if worst_scaled > limit_mv:
    fail(f"the drop at {VIRUS_SCALE} times the power-virus power exceeds {LIMIT_PCT:.0f}% of the supply")
EOF

# Collect
cp "$run/report.json" "$activity" "$instances" "${maps[@]}" "$handoff/"
cp "$workload_log" "$handoff/workload_run.log"
sed 's/^/  /' "$handoff/figures.md"
pins=$(grep -c '^set ' "$activity")
[ "$pins" -gt 0 ] || fail "$activity gives no pin activity"
echo "ir_report: activity of $pins pins, power of $(( $(wc -l < "$instances") - 1 )) instances and ${#maps[@]} drop maps copied to $handoff"
echo "ir_report: PASS"
