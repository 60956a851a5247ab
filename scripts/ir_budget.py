#!/usr/bin/env python3
# Power grid IR budget

import argparse
import math
import os
import re
import sys

import numpy as np

SUPPLY_V = 0.70
LIMIT_PCT = 2.4
LIMIT_MV = SUPPLY_V * LIMIT_PCT * 10.0


def fail(message):
    print(f"ir_budget: FAIL: {message}")
    sys.exit(1)


def say(message):
    print(f"ir_budget: {message}", flush=True)


# Read platform resistances

flow_home = os.environ.get("FLOW_HOME", "")
platform = os.path.join(flow_home, "platforms", "asap7")
rc_path = os.path.join(platform, "setRC.tcl")
lef_path = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
for path in (rc_path, lef_path):
    if not os.path.isfile(path):
        fail(f"missing {path} (set FLOW_HOME to the installed flow)")

# setRC.tcl is in the Liberty units of the kit, kilohm per um and kilohm per cut.
wire_ohm_per_um = {}
via_ohm_per_cut = {}
with open(rc_path) as handle:
    for line in handle:
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)", line)
        if match:
            wire_ohm_per_um[match.group(1)] = float(match.group(2)) * 1000.0
        match = re.match(r"\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)", line)
        if match:
            via_ohm_per_cut[match.group(1)] = float(match.group(2)) * 1000.0

min_width = {}
lef_resistance = []
with open(lef_path) as handle:
    layer = None
    for line in handle:
        match = re.match(r"\s*LAYER\s+(\w+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        if re.match(r"\s*END\s+\w+", line):
            layer = None
            continue
        if layer and re.match(r"\s*RESISTANCE\s", line):
            lef_resistance.append(layer)
        match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
        if layer and layer.startswith("M") and match and layer not in min_width:
            min_width[layer] = float(match.group(1))

for name in ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]:
    if name not in wire_ohm_per_um or name not in min_width:
        fail(f"no resistance or width for {name}")
for name in ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]:
    if name not in via_ohm_per_cut:
        fail(f"no via resistance for {name}")
for name in ["M8", "M9"]:
    if name not in min_width:
        fail(f"no width for {name}")

say(f"resistances from {rc_path}")
if lef_resistance:
    say(f"technology LEF states RESISTANCE on {', '.join(lef_resistance)}")
else:
    say("technology LEF states no RESISTANCE; setRC.tcl is the source for M1 to M7")

sheet = {}
for name in ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]:
    sheet[name] = wire_ohm_per_um[name] * min_width[name]
    say(f"  {name} {wire_ohm_per_um[name]:6.1f} ohm/um at {min_width[name]:.3f} um = {sheet[name]:.3f} ohm/sq")

# The platform gives M8 and M9 no resistance. The flow's own set_layer_rc of 8.4 and
# 8.9 ohm/um at 0.04 um would read 0.34 and 0.36 ohm/sq; sign-off reads 0.4, so use that.
for name, flow_value in (("M8", 8.4), ("M9", 8.9)):
    sheet[name] = 0.4
    say(f"  {name} 0.400 ohm/sq (flow set_layer_rc {flow_value} ohm/um = {flow_value * min_width[name]:.3f} ohm/sq)")
for name in sorted(via_ohm_per_cut):
    say(f"  {name} {via_ohm_per_cut[name]:5.1f} ohm a cut")

# Read the built floorplan, grid and bumps

parser = argparse.ArgumentParser(description="Derive the split of the IR-drop limit from a model of the built grid.")
parser.add_argument("--floorplan-log", default="build/flow/logs/floorplan.log", help="log of flow/floorplan.tcl")
parser.add_argument("--units", default="build/flow/1_synth.cells_by_unit.txt", help="cells by unit from synthesis")
parser.add_argument("--sources", default="build/flow/3_pdn.sources.toml", help="bump feed points from flow/pdn.tcl")
parser.add_argument("--config", default="flow/config.tcl", help="flow settings with the strap widths and pitches")
parser.add_argument("--upper-strap", nargs=2, type=float, metavar=("WIDTH", "SPACING"),
                    help="M8 and M9 straps to model instead of the flow's, in um (pitch twice their sum)")
arguments = parser.parse_args()
for path in (arguments.floorplan_log, arguments.units, arguments.sources, arguments.config):
    if not os.path.isfile(path):
        fail(f"missing {path} (run the flow through the power grid first)")

with open(arguments.config) as handle:
    config_text = handle.read()


def setting(name):
    match = re.search(rf"^set\s+{name}\s+(\{{[^}}]*\}}|\S+)", config_text, re.M)
    if not match:
        fail(f"{arguments.config} has no setting {name}")
    return match.group(1).strip("{}")


def strap_setting(name):
    words = setting(name).split()
    fields = dict(zip(words[0::2], (float(value) for value in words[1::2])))
    for key in ("width", "spacing", "pitch"):
        if key not in fields:
            fail(f"{name} in {arguments.config} has no {key}")
    return fields


core_margin = float(setting("core_margin"))
channel = float(setting("sram_channel"))
dense_span = [float(value) for value in setting("grid_dense_span").split()]
pitch = float(setting("bump_pitch"))
pad = float(setting("bump_pad"))
grid = {layer: strap_setting(f"grid_{layer.lower()}") for layer in ("M5", "M6", "M7", "M8", "M9")}
macro_m5 = strap_setting("grid_macro_m5")
cut_pitch = {"V6": float(setting("cut_pitch_m6_m7")), "V7": float(setting("cut_pitch_m7_m8")),
             "V8": float(setting("cut_pitch_m8_m9"))}

with open(arguments.floorplan_log) as handle:
    log_text = handle.read()


def logged(pattern, what):
    match = re.search(pattern, log_text)
    if not match:
        fail(f"{arguments.floorplan_log} has no line with {what}")
    return [float(value) for value in match.groups()]


cell_area_um2, sram_count, sram_area_um2 = logged(r"floorplan: ([\d.]+) um2 of cells, (\d+) SRAMs of ([\d.]+) um2",
                                                   "the cell and SRAM area")
core_width, core_height, die_width, die_height = logged(
    r"floorplan: core ([\d.]+) x ([\d.]+) um, die ([\d.]+) x ([\d.]+) um", "the core and die")
row_width, sram_height, row_x_die, row_y_die = logged(
    r"floorplan: SRAM row ([\d.]+) x ([\d.]+) um at \(([\d.]+), ([\d.]+)\)", "the SRAM row")
scanned, plain = logged(r"scan: (\d+) flops replaced by scan flops, (\d+) kept plain", "the flop count")
sram_count = int(sram_count)
flops = int(scanned + plain)
sram_width = sram_area_um2 / sram_count / sram_height
utilization = (cell_area_um2 + sram_area_um2) / (core_width * core_height)
say(f"floorplan: {cell_area_um2:.1f} um2 cells + {sram_area_um2:.1f} um2 SRAM, core {core_width:.3f} x "
    f"{core_height:.3f} um ({utilization:.1%}), die {die_width:.3f} x {die_height:.3f} um")

row_x0 = row_x_die - core_margin
row_y0 = row_y_die - core_margin
strip_height = row_y0
if abs(row_y0 + sram_height - core_height) > 0.01:
    fail(f"the SRAM row ends at {row_y0 + sram_height:.3f} um, not at the core's top {core_height:.3f} um")
sram_boxes = []
for pair in range(sram_count // 2):
    left = row_x0 + pair * (2 * sram_width + channel)
    sram_boxes.append((left, left + sram_width))
    sram_boxes.append((left + sram_width + channel, left + 2 * sram_width + channel))
say(f"  SRAM row {row_width:.2f} x {sram_height:.0f} um from x {row_x0:.2f}, y {row_y0:.2f} in the core; "
    f"logic strip {core_width:.2f} x {strip_height:.2f} um")

# Estimate power-virus power

# Read the cell counts by unit
unit_cells = {}
total_cells = None
with open(arguments.units) as handle:
    for line in handle:
        if line.startswith("#") or line.startswith("unit") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "total" and len(fields) == 4:
            total_cells = int(fields[1])
        elif len(fields) == 5:
            unit_cells[fields[0]] = int(fields[2])
        else:
            fail(f"unparsed line in {arguments.units}: {line.strip()}")
if total_cells is None or total_cells != sum(unit_cells.values()):
    fail(f"{arguments.units} has no total that matches its units")
cells = total_cells

# Clock: every flop's clock pin toggles each cycle; about 0.75 fJ of pin energy in the
# typical Liberty (SDFHx1) plus the pin's 0.48 fF and its share of the tree.
frequency_hz = 1.0e9
clock_fj_per_flop = 2.0
toggle_rate = 0.25
toggle_fj = 1.0
cell_mw = (flops * clock_fj_per_flop + cells * toggle_rate * toggle_fj) * 1e-15 * frequency_hz * 1e3
sram_mw = 6.0
total_mw = cell_mw + sram_count * sram_mw
say(f"power: {cells} cells ({flops} flops) at 1 GHz: clock {clock_fj_per_flop} fJ a flop a cycle, "
    f"data {toggle_rate} toggles a cell a cycle at {toggle_fj} fJ")
say(f"  cells {cell_mw:.1f} mW, SRAMs {sram_count} x {sram_mw:.1f} mW, total {total_mw:.1f} mW, "
    f"{total_mw / SUPPLY_V:.1f} mA")

# Spread cell power west to east along the strip by cell count. Control units switch
# less than the datapath, and the correlator's adder trees most.
groups = [
    ("control", ["acq_ingest", "acq_config", "acq_plan", "acq_buffer", "acq_sched", "acq_sram", "acq_sync",
                 "acq_reset_sync", "acq_clock_gate", "lisboa_acq"], 0.7),
    ("datapath", ["acq_reader", "acq_nco", "acq_derotator", "acq_mf"], 1.0),
    ("correlator", ["acq_corr"], 1.3),
    ("datapath", ["acq_peak", "acq_estimator", "acq_output"], 1.0),
]
grouped = [unit for _, members, _ in groups for unit in members]
for unit in unit_cells:
    if unit not in grouped:
        fail(f"unit {unit} of {arguments.units} belongs to no region")
units = [(name, sum(unit_cells.get(unit, 0) for unit in members), weight) for name, members, weight in groups]
weighted = sum(count * weight for _, count, weight in units)
unit_spans = []
region_density = {}
x_left = 0.0
for name, count, weight in units:
    width = core_width * count / cells
    density = cell_mw * 1e-3 / SUPPLY_V * weight / weighted * count / (width * strip_height)
    unit_spans.append((name, x_left, x_left + width, density))
    region_density[name] = density
    x_left += width
sram_density = sram_mw * 1e-3 / SUPPLY_V / (sram_width * sram_height)
region_density["SRAM"] = sram_density
for name, left, right, density in unit_spans:
    say(f"  {name:10s} x {left:6.1f} to {right:6.1f} um, {density * 1e6:5.2f} uA/um2")
say(f"  {'SRAM':10s} {sram_density * 1e6:5.2f} uA/um2")

# Build the current map

step = 1.0
nx = int(math.ceil(core_width / step))
ny = int(math.ceil(core_height / step))
x_centres = (np.arange(nx) + 0.5) * step
y_centres = (np.arange(ny) + 0.5) * step
x_edges = np.arange(nx) * step
y_edges = np.arange(ny) * step


def overlap(edges, low, high):
    return np.clip(np.minimum(edges + step, high) - np.maximum(edges, low), 0.0, None)


current = np.zeros((ny, nx))
for name, left, right, density in unit_spans:
    current += density * np.outer(overlap(y_edges, 0.0, strip_height), overlap(x_edges, left, right))
for left, right in sram_boxes:
    current += sram_density * np.outer(overlap(y_edges, row_y0, core_height), overlap(x_edges, left, right))
say(f"  current map {nx} x {ny} nodes, {current.sum() * 1e3:.1f} mA")

# Place the bump array

# Each bump's pad covers M9 straps of its net, whose feed points flow/pdn.tcl wrote at three heights
feeds = {"VDD": [], "VSS": []}
with open(arguments.sources) as handle:
    for line in handle:
        match = re.match(r"\s*sources\.(VDD|VSS)\s*=\s*\[(.*)\]\s*$", line)
        if not match:
            continue
        for layer, x, y in re.findall(r'\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]', match.group(2)):
            if layer != "M9":
                fail(f"feed point on {layer} in {arguments.sources}")
            feeds[match.group(1)].append((float(x), float(y)))
bumps = {"VDD": [], "VSS": []}
for net, points in feeds.items():
    if not points:
        fail(f"{arguments.sources} has no feed point on {net}")
    clusters = []
    for x, y in points:
        for cluster in clusters:
            if abs(cluster[0][0] - x) <= pad and abs(cluster[0][1] - y) <= pad:
                cluster.append((x, y))
                break
        else:
            clusters.append([(x, y)])
    for cluster in clusters:
        xs = sorted(x for x, _ in cluster)
        ys = sorted(y for _, y in cluster)
        bumps[net].append(((xs[0] + xs[-1]) / 2.0 - core_margin, ys[len(ys) // 2] - core_margin))

# Snap the pad centres, known to the strap pitch only, to the array's common origin
estimates = bumps["VDD"] + bumps["VSS"]
low_x = min(x for x, _ in estimates)
low_y = min(y for _, y in estimates)
origin_x = sum(x - round((x - low_x) / pitch) * pitch for x, _ in estimates) / len(estimates)
origin_y = sum(y - round((y - low_y) / pitch) * pitch for _, y in estimates) / len(estimates)
for net in bumps:
    bumps[net] = [(origin_x + round((x - low_x) / pitch) * pitch, origin_y + round((y - low_y) / pitch) * pitch)
                  for x, y in bumps[net]]
columns = sorted({round(x, 3) for net in bumps for x, _ in bumps[net]})
rows = sorted({round(y, 3) for net in bumps for _, y in bumps[net]})
say(f"bumps: {len(columns)} columns x {len(rows)} rows at {pitch:.0f} um, {len(bumps['VDD'])} VDD and "
    f"{len(bumps['VSS'])} VSS, {pad:.0f} um pads, from {arguments.sources}")
for net in ("VDD", "VSS"):
    placed = sorted(bumps[net], key=lambda bump: (bump[1], bump[0]))
    say(f"  {net} in the core at " + ", ".join(f"({x:.1f}, {y:.1f})" for x, y in placed))
sram_rows = [y for y in sorted({y for _, y in bumps["VDD"] + bumps["VSS"]})
             if row_y0 <= y - pad / 2.0 and y + pad / 2.0 <= core_height]
if not sram_rows:
    fail("no bump row lies over the SRAM row")
say(f"  bump rows over the SRAM row at y = {', '.join(f'{y:.1f}' for y in sram_rows)} um")

# Solve the M8 and M9 sheet

# The kit's DRC deck wants 1 um between M8 or M9 edges longer than 1 um (M8.S.8, M9.S.8)
# whatever the width, so straps at the LEF's 0.04 um spacing fail it; --upper-strap 1.6 1.0 models
# straps that pass.
if arguments.upper_strap:
    strap_width, strap_space = arguments.upper_strap
    strap_pitch = 2.0 * (strap_width + strap_space)
else:
    if grid["M8"] != grid["M9"]:
        fail("M8 and M9 straps differ, which the sheet model does not cover")
    strap_width, strap_space, strap_pitch = (grid["M8"][key] for key in ("width", "spacing", "pitch"))
net_fraction = strap_width / strap_pitch
sheet_m8 = sheet["M8"] / net_fraction
sheet_m9 = sheet["M9"] / net_fraction
say(f"M8/M9: {strap_width} um straps at {strap_space} um spacing, {net_fraction:.1%} of each layer a net, "
    f"{sheet_m8:.3f} ohm/sq along M8 and {sheet_m9:.3f} along M9")

# V8 cuts at 0.114 um pitch fill each crossing of a VDD strap on M8 with one on M9.
cuts_v8 = (int((strap_width - 0.04) / cut_pitch["V8"]) + 1) ** 2
v8_siemens_um2 = cuts_v8 / via_ohm_per_cut["V8"] / (strap_pitch * strap_pitch)
peak_density = max(region_density.values())
say(f"  V8 {cuts_v8} cuts a crossing: {peak_density / v8_siemens_um2 * 1e3:.4f} mV at the peak density, left out")

conductance_x = 1.0 / sheet_m8
conductance_y = 1.0 / sheet_m9


def apply_grid(voltage, fixed):
    result = np.zeros_like(voltage)
    difference = voltage[:, 1:] - voltage[:, :-1]
    result[:, 1:] += conductance_x * difference
    result[:, :-1] -= conductance_x * difference
    difference = voltage[1:, :] - voltage[:-1, :]
    result[1:, :] += conductance_y * difference
    result[:-1, :] -= conductance_y * difference
    result[fixed] = 0.0
    return result


def solve_net(net):
    fixed = np.zeros((ny, nx), dtype=bool)
    for bump_x, bump_y in bumps[net]:
        columns = np.abs(x_centres - bump_x) <= pad / 2.0
        rows = np.abs(y_centres - bump_y) <= pad / 2.0
        fixed[np.ix_(rows, columns)] = True
    diagonal = np.zeros((ny, nx))
    diagonal[:, 1:] += conductance_x
    diagonal[:, :-1] += conductance_x
    diagonal[1:, :] += conductance_y
    diagonal[:-1, :] += conductance_y
    load = np.where(fixed, 0.0, current)
    voltage = np.zeros((ny, nx))
    residual = load.copy()
    search = residual / diagonal
    rho = np.sum(residual * search)
    target = 1e-12 * np.sum(load * load)
    for iteration in range(1, 20001):
        product = apply_grid(search, fixed)
        alpha = rho / np.sum(search * product)
        voltage += alpha * search
        residual -= alpha * product
        if np.sum(residual * residual) < target:
            break
        preconditioned = residual / diagonal
        rho_next = np.sum(residual * preconditioned)
        search = preconditioned + (rho_next / rho) * search
        rho = rho_next
    else:
        fail(f"{net} solve did not converge")
    inflow = -apply_grid(voltage, np.zeros_like(fixed))[fixed].sum()
    balance = inflow / load.sum()
    if abs(balance - 1.0) > 1e-3:
        fail(f"{net} current balance {balance:.5f}")
    return voltage, iteration, balance


top_drop = {}
for net in ("VDD", "VSS"):
    say(f"  solving {net} ...")
    voltage, iterations, balance = solve_net(net)
    top_drop[net] = voltage
    worst = np.unravel_index(np.argmax(voltage), voltage.shape)
    in_sram = voltage[y_centres >= row_y0, :].max()
    in_strip = voltage[y_centres < strip_height, :].max()
    say(f"  {net}: {iterations} iterations, current balance {balance:.4f}, worst {voltage.max() * 1e3:.2f} mV "
        f"at ({x_centres[worst[1]]:.0f}, {y_centres[worst[0]]:.0f}) um; "
        f"SRAM row {in_sram * 1e3:.2f}, logic strip {in_strip * 1e3:.2f} mV")

# Model M5 to M7 and the layers below

def cuts(layer_pitch, cut_width, extent_a, extent_b):
    count_a = int((extent_a - cut_width) / layer_pitch) + 1
    count_b = int((extent_b - cut_width) / layer_pitch) + 1
    return count_a * count_b


def strap_drop(density, band, ohm_per_um, feed_pitch):
    return density * band * ohm_per_um * feed_pitch * feed_pitch / 8.0


width_m5, width_m6, width_m7 = (grid[layer]["width"] for layer in ("M5", "M6", "M7"))
ohm_m5 = sheet["M5"] / width_m5
ohm_m6 = sheet["M6"] / width_m6
ohm_m7 = sheet["M7"] / width_m7
via5 = via_ohm_per_cut["V5"] / cuts(0.058, 0.024, width_m5, width_m6)
via6 = via_ohm_per_cut["V6"] / cuts(cut_pitch["V6"], 0.032, width_m7, width_m6)
via7 = via_ohm_per_cut["V7"] / cuts(cut_pitch["V7"], 0.032, strap_width, width_m7)
say(f"straps: M5 {width_m5} um ({ohm_m5:.2f} ohm/um), M6 {width_m6} um ({ohm_m6:.2f}), "
    f"M7 {width_m7} um ({ohm_m7:.2f}); crossings V5 {via5:.2f}, V6 {via6:.3f}, V7 {via7:.3f} ohm")

# Strap pitch of each net in um on M5, M6 and M7. The flow doubles M5 and M7 over a span of the
# core meant for the correlator, and lays dense M5 straps over the macros.
base = (grid["M5"]["pitch"], grid["M6"]["pitch"], grid["M7"]["pitch"])
dense = (base[0] / 2.0, base[1], base[2] / 2.0)
correlator_span = [(left, right) for name, left, right, _ in unit_spans if name == "correlator"][0]
dense_left, dense_right = (fraction * core_width for fraction in dense_span)
correlator_dense = dense_left <= correlator_span[0] and correlator_span[1] <= dense_right
say(f"  correlator x {correlator_span[0]:.1f} to {correlator_span[1]:.1f} um, dense straps x {dense_left:.1f} to "
    f"{dense_right:.1f} um: " + ("covered" if correlator_dense else "not covered, base pitches taken"))
strap_plan = {
    "control": base,
    "datapath": base,
    "correlator": dense if correlator_dense else base,
    "SRAM": (macro_m5["pitch"], base[1], base[2]),
}

rail_pitch = 0.54
rail_ohm = wire_ohm_per_um["M1"]
stack_ohm = via_ohm_per_cut["V1"] + via_ohm_per_cut["V2"] + via_ohm_per_cut["V3"] + via_ohm_per_cut["V4"]
pin_pitch = 0.768
pin_ohm = sheet["M4"] / 0.096
pin_via = via_ohm_per_cut["V4"] / cuts(0.058, 0.024, width_m5, 0.096)

middle = {}
lower = {}
say("local drops in mV (M5 strap, V5, M6 strap, V6, M7 strap, V7 | below):")
for name, (pitch5, pitch6, pitch7) in strap_plan.items():
    density = region_density[name]
    parts = [
        strap_drop(density, pitch5, ohm_m5, pitch6),
        density * pitch5 * pitch6 * via5,
        strap_drop(density, pitch6, ohm_m6, pitch7),
        density * pitch6 * pitch7 * via6,
        strap_drop(density, pitch7, ohm_m7, strap_pitch),
        density * pitch7 * strap_pitch * via7,
    ]
    middle[name] = sum(parts)
    if name == "SRAM":
        # The macro draws its current from M4 pins every 0.768 um, reached by V4 from M5.
        below = [density * pin_pitch * pitch5 * pin_via, strap_drop(density, pin_pitch, pin_ohm, pitch5)]
        label = "V4 to pin, M4 pin"
    else:
        # Cells hang on the M1 rail, which reaches M5 through one cut on each of V1 to V4.
        below = [strap_drop(density, rail_pitch, rail_ohm, pitch5), density * rail_pitch * pitch5 * stack_ohm]
        label = "M1 rail, V1-V4 stack"
    lower[name] = sum(below)
    say(f"  {name:10s} pitches {pitch5}/{pitch6}/{pitch7}: "
        + " ".join(f"{part * 1e3:.3f}" for part in parts)
        + f" = {middle[name] * 1e3:.3f} | {label} "
        + " ".join(f"{part * 1e3:.3f}" for part in below)
        + f" = {lower[name] * 1e3:.3f}")

# Combine and split the limit

top_worst = max(top_drop[net].max() for net in top_drop)
middle_worst = max(middle.values())
lower_worst = max(lower.values())
modelled = top_worst + middle_worst + lower_worst

region_of_node = np.full((ny, nx), "", dtype=object)
for name, left, right, _ in unit_spans:
    columns = (x_centres >= left) & (x_centres < right)
    region_of_node[np.ix_(y_centres < strip_height, columns)] = name
for left, right in sram_boxes:
    columns = (x_centres >= left) & (x_centres < right)
    region_of_node[np.ix_(y_centres >= row_y0, columns)] = "SRAM"
combined = 0.0
for net in top_drop:
    for name in middle:
        mask = region_of_node == name
        combined = max(combined, (top_drop[net][mask] + middle[name] + lower[name]).max())

say(f"modelled worst drops: M8/M9 {top_worst * 1e3:.2f} mV, M5-M7 {middle_worst * 1e3:.2f} mV, "
    f"below M5 {lower_worst * 1e3:.2f} mV, sum {modelled * 1e3:.2f} mV")
say(f"  worst single point with its own local drops: {combined * 1e3:.2f} mV")

if modelled * 1e3 > LIMIT_MV:
    fail(f"modelled sum {modelled * 1e3:.2f} mV exceeds {LIMIT_MV:.1f} mV")

# Share the margin in proportion to each level's modelled drop, rounded down to 0.1 mV.
scale = LIMIT_MV / (modelled * 1e3)
budget_top = math.floor(top_worst * 1e3 * scale * 10) / 10
budget_middle = math.floor(middle_worst * 1e3 * scale * 10) / 10
budget_lower = math.floor(lower_worst * 1e3 * scale * 10) / 10
budget_sum = budget_top + budget_middle + budget_lower
say(f"split of {LIMIT_MV:.1f} mV ({LIMIT_PCT}% of {SUPPLY_V} V): M8/M9 {budget_top:.1f} mV, "
    f"M5-M7 {budget_middle:.1f} mV, below M5 {budget_lower:.1f} mV, sum {budget_sum:.1f} mV")
if budget_sum > LIMIT_MV + 1e-9:
    fail("split exceeds the limit")
say("PASS")
