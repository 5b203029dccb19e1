#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tables.py  Power, cell origin and activity tables of one build
# ----------------------------------------------------------------------------

import argparse
import collections
import glob
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="the sign-off's folder of the top level")
parser.add_argument("--cells", required=True, help="folder of the STAGE.cells.tsv lists")
parser.add_argument("--stages", required=True, help="database stages in flow order, the last one final")
parser.add_argument("--sram-libs", required=True, help="folder of the SRAM Liberty files")
arguments = parser.parse_args()

MW = 1e3


def plain(name):
    return name.replace("\\", "")


def table(title, header, rows, align=None):
    """A simple reStructuredText table, numbers right-aligned."""
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule]
    for index, row in enumerate(cells):
        text = []
        for column, value in enumerate(row):
            left = column == 0 or (align and align[column] == "l")
            text.append(value.ljust(widths[column]) if left else value.rjust(widths[column]))
        lines.append(" ".join(text).rstrip())
        if index == 0:
            lines.append(rule)
    lines += [rule, ""]
    print("\n".join(lines))


def mw(value):
    return f"{value * MW:.3f}" if abs(value * MW) >= 0.0005 else "0.000"


def count(value):
    return f"{value:,}"


# ============================================================================
# Inputs
# ============================================================================

# Per-instance power of the sign-off's power run, in W
power = {}
for line in open(f"{arguments.signoff}/power/instances.tsv"):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "instance":
        continue
    power[plain(fields[0])] = [float(value) for value in fields[2:6]]
report = json.load(open(f"{arguments.signoff}/report.json"))["figures"]
# The corner is that of the parasitics that the power run read
corner = re.search(r"/(\w+)\.spef", open(f"{arguments.signoff}/power/power.tcl").read()).group(1)

# Pin activity of the workload: transitions per second and duty
activity = {}
setting = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
for line in open(f"{arguments.signoff}/activity/activity.tcl"):
    match = setting.match(line)
    if match:
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))


def pin_activity(inst, pin):
    return activity.get(inst.replace("/", ".") + "." + pin)


def required_activity(inst, pin):
    found = pin_activity(inst, pin)
    if found is None:
        sys.exit(f"no workload activity for {inst}/{pin}")
    return found


# Instances of each stage: name to (master, type, area)
stages = arguments.stages.split()
stage_cells = {}
for stage in stages:
    cells = {}
    for line in open(f"{arguments.cells}/{stage}.cells.tsv"):
        name, master, kind, area = line.rstrip("\n").split("\t")
        cells[plain(name)] = (master, kind, float(area))
    stage_cells[stage] = cells
final = stage_cells[stages[-1]]

# Connections of the final database
net_pins = collections.defaultdict(list)
inst_pins = collections.defaultdict(dict)
for line in open(f"{arguments.cells}/{stages[-1]}.pins.tsv"):
    net, inst, pin, direction = line.rstrip("\n").split("\t")
    net, inst = plain(net), plain(inst)
    net_pins[net].append((inst, pin, direction))
    if inst != "PORT":
        inst_pins[inst][pin] = (net, direction)


def drivers(net):
    return [(inst, pin) for inst, pin, direction in net_pins[net]
            if (direction == "OUTPUT" and inst != "PORT") or (inst == "PORT" and direction == "INPUT")]


def loads(net):
    return [(inst, pin) for inst, pin, direction in net_pins[net]
            if (direction == "INPUT" and inst != "PORT") or (inst == "PORT" and direction == "OUTPUT")]


# ============================================================================
# Kinds of cell
# ============================================================================

def master(inst):
    return final[inst][0]


def is_macro(inst):
    return final[inst][1] == "BLOCK"


def is_pad(inst):
    return final[inst][1].startswith("PAD")


def is_flop(inst):
    return re.match(r"sg13g2_s?df", master(inst)) is not None


def is_gate(inst):
    return master(inst).startswith("sg13g2_slgcp")


def is_sequential(inst):
    return re.match(r"sg13g2_(s?df|dl[hl]|slgcp)", master(inst)) is not None


# Clock network as the timer builds it: from the clock ports through every
# combinational arc, through the gates' CLK to GCLK, never past a register
clock_ports = ["core_clk", "fe_clk", "spi_sck"]
clock_pins = set()
root_of = {}
frontier = []
for port in clock_ports:
    for inst, pin, direction in net_pins.get(port, []):
        if inst != "PORT":
            frontier.append((inst, pin, port))
while frontier:
    inst, pin, root = frontier.pop()
    if inst == "PORT" or inst not in final or is_macro(inst) or is_flop(inst):
        continue
    if is_gate(inst) and pin != "CLK":
        continue
    for out_pin, (net, direction) in inst_pins[inst].items():
        if direction in ("OUTPUT", "INOUT") and (inst, out_pin) not in clock_pins and out_pin != pin:
            clock_pins.add((inst, out_pin))
            root_of.setdefault(inst, root)
            frontier.extend((load, load_pin, root) for load, load_pin in loads(net))


clock_nets = {inst_pins[inst][pin][0] for inst, pin in clock_pins} | set(clock_ports)


def output_pins(inst):
    return [pin for pin, (net, direction) in inst_pins.get(inst, {}).items() if direction == "OUTPUT"]


def power_group(inst):
    if is_macro(inst):
        return "memories"
    if is_pad(inst) or final[inst][1] == "COVER":
        return "pads"
    # The timer counts a cell in the clock network when every output is a
    # clock pin, so cells without outputs (fill, diodes) count there too. A
    # dummy load's output is unconnected and follows its clock input.
    outputs = output_pins(inst)
    if outputs and all((inst, pin) in clock_pins for pin in outputs):
        return "clock tree"
    if not outputs and final[inst][1] in ("CORE_SPACER", "CORE_ANTENNACELL"):
        return "clock tree"
    if not outputs and any(net in clock_nets for net, direction in inst_pins[inst].values()):
        return "clock tree"
    if is_sequential(inst):
        return "registers"
    return "combinational"


# Units by instance name, with the lane kept apart
LANE_UNITS = ("carrier_nco", "code_nco", "code_window", "context_io", "correlator", "lane_ctrl")


def named_unit(inst):
    lane = re.match(r"u_core/g_lane\[(\d+)\]\.u_(lane|state)/(u_(\w+)/)?", inst)
    if lane:
        if lane.group(2) == "state":
            return f"lane {lane.group(1)}", "state memory"
        part = lane.group(4) if lane.group(4) in LANE_UNITS else "lane top"
        return f"lane {lane.group(1)}", part
    if inst.startswith("u_core/u_discriminator/"):
        part = re.match(r"u_core/u_discriminator/(u_(\w+)/)?", inst).group(2) or "top"
        return "discriminator", part
    for prefix, unit in (("u_core/u_mbist/", "mbist"), ("u_core/u_code_store/", "code_store"),
                         ("u_core/g_code[", "code memories"), ("u_core/g_sbuf[", "sample buffers"),
                         ("u_core/u_host_if.", "host_if"), ("u_core/u_sample_reader.", "sample_reader"),
                         ("u_core/u_fe_capture.", "fe_capture"), ("u_core/u_timebase.", "timebase"),
                         ("u_pad_", "pads"), ("IO_BOND_", "pads")):
        if inst.startswith(prefix):
            return unit, ""
    if re.match(r"u_core/u_\w+_(sync|mux)\.", inst):
        return "clock and reset", ""
    return None


# A cell without a unit in its name counts in the unit that it drives,
# by the most common unit among its loads
unit_memo = {}


def fanout(inst):
    return [load for pin in output_pins(inst) for load, load_pin in loads(inst_pins[inst][pin][0])
            if load == "PORT" or final[load][1] != "CORE_ANTENNACELL"]


def unit_of(inst):
    stack = [inst]
    visiting = set()
    while stack:
        current = stack[-1]
        if current in unit_memo:
            stack.pop()
            continue
        named = named_unit(current) if current != "PORT" else ("pads", "")
        if named:
            unit_memo[current] = named
            stack.pop()
            continue
        # A load that is being expanded below this one closes a loop and
        # gives no vote
        visiting.add(current)
        pending = [load for load in fanout(current) if load not in unit_memo and load not in visiting]
        if pending:
            stack.extend(pending)
            continue
        votes = collections.Counter(unit_memo[load] for load in fanout(current)
                                    if unit_memo.get(load, ("no load", "")) != ("no load", ""))
        unit_memo[current] = votes.most_common(1)[0][0] if votes else ("no load", "")
        stack.pop()
    return unit_memo[inst]


def unit_label(unit):
    if unit[0].startswith("lane"):
        return f"{unit[1]} (3 lanes)"
    if unit[0] == "discriminator":
        return f"discriminator {unit[1]}"
    return unit[0]


# ============================================================================
# 1 Power by group and unit
# ============================================================================

group_power = collections.defaultdict(lambda: [0.0] * 4)
group_count = collections.Counter()
unit_power = collections.defaultdict(lambda: [0.0] * 4)
unit_count = collections.Counter()
group = {}
for inst, values in power.items():
    if inst not in final:
        sys.exit(f"{inst} of the power run is not in the final database")
    group[inst] = power_group(inst)
    group_count[group[inst]] += 1
    for index in range(4):
        group_power[group[inst]][index] += values[index]
    if final[inst][1] == "CORE_SPACER":
        continue
    if final[inst][1] == "CORE_ANTENNACELL":
        unit = ("antenna diodes", "")
    elif group[inst] in ("clock tree", "pads"):
        unit = (group[inst], "")
    else:
        unit = unit_of(inst)
    unit_count[unit] += 1
    for index in range(4):
        unit_power[unit][index] += values[index]

total = [sum(values[index] for values in group_power.values()) for index in range(4)]
signoff_group = {"clock tree": "clock_power_mw", "registers": "sequential_power_mw",
                 "combinational": "combinational_power_mw", "memories": "macro_power_mw", "pads": "pad_power_mw"}
rows = []
for name, key in signoff_group.items():
    values = group_power[name]
    rows.append([name, count(group_count[name]), mw(values[0]), mw(values[1]), mw(values[2]), mw(values[3]),
                 f"{report[key]:.3f}", f"{100 * values[3] / total[3]:.1f}"])
rows.append(["total", count(sum(group_count.values())), mw(total[0]), mw(total[1]), mw(total[2]), mw(total[3]),
             f"{report['power_mw']:.3f}", "100.0"])
table(f"Power by group at the workload, corner {corner} (mW; the sign-off's figure beside each):",
      ["group", "instances", "internal", "switching", "leakage", "total", "sign-off", "%"], rows)
mismatch = max(abs(group_power[name][3] * MW - report[key]) for name, key in signoff_group.items())
print(f"Largest difference between a group and the sign-off's figure: {mismatch:.6f} mW\n")

summed = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
per_lane = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
for unit, values in unit_power.items():
    key = unit_label(unit)
    if unit[0].startswith("lane"):
        per_lane[unit[1]][int(unit[0].split()[1])] += values[3]
    summed[key][0] += unit_count[unit]
    for index in range(4):
        summed[key][index + 1] += values[index]
rows = [[key, count(values[0]), mw(values[1]), mw(values[2]), mw(values[3]), mw(values[4]),
         f"{100 * values[4] / total[3]:.1f}"] for key, values in sorted(summed.items(), key=lambda item: -item[1][4])]
rows.append(["total", count(sum(values[0] for values in summed.values())), mw(total[0]), mw(total[1]),
             mw(total[2]), mw(total[3]), "100.0"])
table("Power by unit at the workload (mW), lane units summed over the three lanes:",
      ["unit", "cells", "internal", "switching", "leakage", "total", "%"], rows)

rows = [[part, mw(values[0]), mw(values[1]), mw(values[2]), mw(sum(values))]
        for part, values in sorted(per_lane.items(), key=lambda item: -sum(item[1]))]
lanes = [sum(values[lane] for values in per_lane.values()) for lane in range(3)]
rows.append(["lane total", mw(lanes[0]), mw(lanes[1]), mw(lanes[2]), mw(sum(lanes))])
table("Power of each lane by unit at the workload (mW):", ["unit", "lane 0", "lane 1", "lane 2", "3 lanes"], rows)

# Clock tree by kind of cell
CLOCK_KINDS = [("leaf buffers", r"^clkbuf_leaf_"), ("upper tree", r"^clkbuf_"), ("dummy loads", r"^clkload"),
               ("clock repeaters", r"clock_repeater_"), ("pad clock buffers", r"_clock_buffer")]


def clock_kind(inst):
    if is_gate(inst):
        return "clock gates"
    for kind, pattern in CLOCK_KINDS:
        if re.search(pattern, inst):
            return kind
    if final[inst][1] == "CORE_SPACER":
        return "fill"
    if final[inst][1] == "CORE_ANTENNACELL":
        return "antenna diodes"
    return "other"


kinds = collections.defaultdict(lambda: [collections.Counter(), 0.0, 0.0, 0.0, 0.0, 0.0])
for inst in power:
    if group[inst] != "clock tree":
        continue
    entry = kinds[clock_kind(inst)]
    entry[0][master(inst)] += 1
    for index in range(4):
        entry[index + 1] += power[inst][index]
    entry[5] += final[inst][2]
rows = []
for kind, entry in sorted(kinds.items(), key=lambda item: -item[1][4]):
    masters = ", ".join(f"{number} {name.replace('sg13g2_', '')}" for name, number in entry[0].most_common(8))
    if len(entry[0]) > 8:
        masters += ", ..."
    rows.append([kind, count(sum(entry[0].values())), masters, f"{entry[5]:,.0f}", mw(entry[1]), mw(entry[2]),
                 mw(entry[3]), mw(entry[4])])
clock_total = group_power["clock tree"]
working = [entry for kind, entry in kinds.items() if kind not in ("fill", "antenna diodes")]
rows.append(["without fill and diodes", count(sum(sum(entry[0].values()) for entry in working)), "",
             f"{sum(entry[5] for entry in working):,.0f}", mw(clock_total[0]), mw(clock_total[1]),
             mw(clock_total[2]), mw(clock_total[3])])
table("Clock tree by kind of cell at the workload (area in um2, power in mW):",
      ["kind", "cells", "masters", "area", "internal", "switching", "leakage", "total"], rows, "lrlrrrrr")

outside = collections.Counter(master(inst) for inst in power if master(inst) == "sg13g2_buf_16" and group[inst] != "clock tree")
print(f"sg13g2_buf_16 outside the clock tree: {sum(outside.values())} cells, "
      f"{mw(sum(power[inst][3] for inst in power if master(inst) == 'sg13g2_buf_16' and group[inst] != 'clock tree'))} mW\n")

# ============================================================================
# 2 Cells by origin
# ============================================================================

# Name patterns of the cells that the flow and its hooks add; the resizer's
# names can sit under a kept module
ORIGINS = [("fill", r"^(FILLER_|IO_FILL_)"), ("bond pads", r"^IO_BOND_"), ("dummy loads", r"^clkload"),
           ("clock tree buffers", r"^clkbuf_"), ("clock repeaters", r"clock_repeater_"),
           ("pad clock buffers", r"_clock_buffer"), ("hold buffers", r"(^|/)hold\d+$"),
           ("antenna diodes", r"^(ANTENNA_|sram_diode_)"), ("scan enable tree", r"^scan_enable_buffer_"),
           ("signal repeaters", r"slew_repeater_"),
           ("repair buffers", r"(^|/)(place|wire|fanout|load_slew|max_cap|rebuffer|split)\d+$")]


def origin(inst, cells):
    master_name, kind, area = cells[inst]
    if kind == "BLOCK":
        return "SRAM macros"
    if kind == "COVER":
        return "bond pads"
    if kind.startswith("PAD"):
        return "pads" if kind != "PAD_SPACER" else "fill"
    if master_name.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "tie cells"
    for label, pattern in ORIGINS:
        if re.search(pattern, inst):
            return label
    return "logic"


# A final cell comes from the first stage of its unbroken run of stages,
# since a freed name can be given again later
first_stage = {}
for inst in final:
    for stage in reversed(stages):
        if inst not in stage_cells[stage]:
            break
        first_stage[inst] = stage
added = collections.Counter()
kept = collections.Counter()
kept_area = collections.Counter()
kept_power = collections.Counter()
for index, stage in enumerate(stages):
    for inst in stage_cells[stage]:
        if index == 0 or inst not in stage_cells[stages[index - 1]]:
            added[(stage, origin(inst, stage_cells[stage]))] += 1
prefixes = collections.defaultdict(collections.Counter)
for inst, (name, kind, area) in final.items():
    key = (first_stage[inst], origin(inst, final))
    kept[key] += 1
    kept_area[key] += area
    kept_power[key] += power.get(inst, [0.0] * 4)[3]
    if key[1] in ("repair buffers", "hold buffers"):
        prefixes[key][re.sub(r"\d+$", "", inst.split("/")[-1])] += 1
rows = []
for stage in stages:
    for key in sorted(key for key in added if key[0] == stage):
        names = ", ".join(f"{prefix} {number:,}" for prefix, number in prefixes[key].most_common(5))
        rows.append([stage, key[1], count(added[key]), count(kept[key]), f"{kept_area[key]:,.0f}",
                     mw(kept_power[key]), names])
routed = sum(1 for inst in final if final[inst][1] in ("CORE", "CORE_ANTENNACELL"))
table("Cells by the stage that made them (added: new names in the stage's database; final: of those, "
      "in the final layout, with their area in um2 and power in mW; the resizer's name prefixes):",
      ["stage", "origin", "added", "final", "area", "power", "names"], rows, "llrrrrl")
summary = collections.defaultdict(lambda: [0, 0.0, 0.0])
for (stage, label), number in kept.items():
    summary[label][0] += number
    summary[label][1] += kept_area[(stage, label)]
    summary[label][2] += kept_power[(stage, label)]
rows = [[label, count(values[0]), f"{values[1]:,.0f}", mw(values[2])]
        for label, values in sorted(summary.items(), key=lambda item: -item[1][0]) if label != "fill"]
table("Cells of the final layout by origin, every stage summed, fill left out (area in um2, power in mW):",
      ["origin", "cells", "area", "power"], rows)
print(f"Routed core cells of the final layout (CORE and CORE_ANTENNACELL): {routed:,}; "
      f"the sign-off's placed_cells: {report.get('placed_cells', '-')}\n")

# Synthesis by unit, as the flow's synthesis leaves it
synth = stage_cells[stages[0]]
by_unit = collections.defaultdict(lambda: [0, 0, 0, 0])


def synth_unit(inst):
    named = named_unit(inst)
    if named is None:
        return "lualaba_core glue" if inst.startswith("u_core/") else "top-level gates"
    if named[0].startswith("lane"):
        return f"{named[1]} (3 lanes)"
    if named[0] == "discriminator":
        return f"discriminator {named[1]}"
    if named[0] in ("sample_reader", "fe_capture", "timebase", "clock and reset"):
        return "lualaba_core glue"
    return named[0]


for inst, (name, kind, area) in synth.items():
    unit = synth_unit(inst)
    by_unit[unit][0] += 1
    by_unit[unit][1] += name.startswith("sg13g2_buf_")
    if inst in final:
        by_unit[unit][2] += 1
        by_unit[unit][3] += area
rows = [[unit, count(values[0]), count(values[1]), count(values[2]), f"{values[3]:,.0f}"]
        for unit, values in sorted(by_unit.items(), key=lambda item: -item[1][0])]
rows.append(["total", count(len(synth)), count(sum(values[1] for values in by_unit.values())),
             count(sum(values[2] for values in by_unit.values())), f"{sum(values[3] for values in by_unit.values()):,.0f}"])
table(f"Synthesized cells by unit ({stages[0]}; final: of those, in the final layout, with their area in um2):",
      ["unit", "synthesized", "buffers", "final", "final area"], rows)

# Hold buffers by the path that they sit on
def endpoints(inst):
    """Register, macro and port pins reached from inst through combinational cells."""
    reached, seen, stack = [], {inst}, [inst]
    while stack:
        current = stack.pop()
        for pin in output_pins(current):
            for load, load_pin in loads(inst_pins[current][pin][0]):
                if load == "PORT" or is_macro(load) or is_sequential(load) or is_pad(load):
                    reached.append((load, load_pin))
                elif load not in seen:
                    seen.add(load)
                    stack.append(load)
    return reached


def clock_source(net):
    """Nearest clock gate above a clock net, and the root domain."""
    gate = None
    for step in range(64):
        if net is None:
            return gate, "unclocked"
        if net in clock_ports:
            return gate, net
        source = drivers(net)
        if not source:
            return gate, "undriven"
        driver, pin = source[0]
        if driver == "PORT":
            return gate, net
        if is_gate(driver) and gate is None:
            gate = driver
        if is_pad(driver):
            return gate, root_of.get(driver, driver)
        # A clock mux is followed on A0, its input with test_mode low
        inputs = [pin for pin in inst_pins[driver] if inst_pins[driver][pin][1] == "INPUT"]
        for clock_pin in ("CLK", "A", "A0"):
            if clock_pin in inputs:
                net = inst_pins[driver][clock_pin][0]
                break
        else:
            return gate, root_of.get(driver, driver)
    return gate, "deep"


def clock_root(inst):
    return clock_source(inst_pins[inst].get("CLK", (None,))[0])


def launch_domain(inst):
    """Domain of the register that launches into inst through buffers alone."""
    current = inst
    for step in range(256):
        net = inst_pins[current].get("A", (None,))[0]
        if net is None or not drivers(net):
            return None
        driver, pin = drivers(net)[0]
        if driver == "PORT":
            return "port"
        if is_flop(driver):
            return clock_root(driver)[1]
        if not re.match(r"sg13g2_(buf|dlygate)", master(driver)):
            return None
        current = driver
    return None


hold_groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
for inst in final:
    if origin(inst, final) != "hold buffers":
        continue
    reached = endpoints(inst)
    macro_pins = sorted({re.sub(r"\[\d+\]$", "", pin) for load, pin in reached if load != "PORT" and is_macro(load)})
    units = collections.Counter(unit_label(unit_of(load)) for load, pin in reached if load != "PORT")
    unit = units.most_common(1)[0][0] if units else "-"
    capture = {clock_root(load)[1] for load, pin in reached if load != "PORT" and is_flop(load)}
    launch = launch_domain(inst)
    if macro_pins:
        path = "SRAM BIST input" if all("BIST" in pin for pin in macro_pins) else "SRAM input"
    elif reached and all(pin == "SCD" for load, pin in reached):
        path = "scan data"
    elif reached and all(pin == "RESET_B" for load, pin in reached):
        path = "reset"
    elif launch and capture and launch not in capture and launch != "port":
        path = f"crossing {launch} to {'/'.join(sorted(capture))}"
    elif launch == "port" or any(load == "PORT" or is_pad(load) for load, pin in reached):
        path = "pad input or output"
    else:
        path = "register data"
    key = (path, unit)
    hold_groups[key][0] += 1
    hold_groups[key][1] += final[inst][2]
    hold_groups[key][2] += power.get(inst, [0, 0, 0, 0])[3]
paths = collections.defaultdict(lambda: [0, 0.0, 0.0])
for (path, unit), values in hold_groups.items():
    for index in range(3):
        paths[path][index] += values[index]
rows = [[path, count(values[0]), f"{values[1]:,.0f}", mw(values[2])]
        for path, values in sorted(paths.items(), key=lambda item: -item[1][0])]
table("Hold buffers of the final layout by the kind of path (area in um2, power in mW):",
      ["path", "cells", "area", "power"], rows)

# Groups under ten cells are summed by path
small = collections.defaultdict(lambda: [0, 0.0, 0.0])
for (path, unit), values in list(hold_groups.items()):
    if values[0] < 10:
        del hold_groups[(path, unit)]
        for index in range(3):
            small[(path, "other units")][index] += values[index]
rows = [[path, unit, count(values[0]), f"{values[1]:,.0f}", mw(values[2])]
        for (path, unit), values in sorted(hold_groups.items(), key=lambda item: -item[1][0])]
rows += [[path, unit, count(values[0]), f"{values[1]:,.0f}", mw(values[2])]
         for (path, unit), values in sorted(small.items(), key=lambda item: -item[1][0])]
everything = list(hold_groups.values()) + list(small.values())
rows.append(["total", "", count(sum(values[0] for values in everything)),
             f"{sum(values[1] for values in everything):,.0f}", mw(sum(values[2] for values in everything))])
table("Hold buffers of the final layout by the path that they sit on (area in um2, power in mW):",
      ["path", "unit reached", "cells", "area", "power"], rows, "llrrr")

# ============================================================================
# 3 Memory accesses
# ============================================================================

def access_energy(lib_path):
    """Energy per rising clock edge in pJ, by port and access."""
    energy = {}
    text = open(lib_path).read()
    for port in ("A", "B"):
        block = re.search(r"pin\(%s_CLK\)(.*?)\n\s*bus\(" % port, text, re.S)
        if not block:
            continue
        for when, value in re.findall(r'when : "([^"]+)";\s*rise_power\("scalar"\)\{\s*values \(([\d.]+)\)', block.group(1)):
            terms = set(re.sub(r"\s+", "", when).split("&"))
            if {f"{port}_MEN", f"{port}_WEN", f"!{port}_REN"} <= terms:
                energy[(port, "write")] = float(value)
            if {f"{port}_MEN", f"!{port}_WEN", f"{port}_REN"} <= terms:
                energy[(port, "read")] = float(value)
    return energy


rows = []
estimate_total = 0.0
for inst in sorted(inst for inst in final if is_macro(inst)):
    name = master(inst)
    libs = glob.glob(f"{arguments.sram_libs}/{name}_typ*.lib")
    energy = access_energy(libs[0]) if libs else {}
    if ("A", "read") not in energy:
        sys.exit(f"no access energy found for {name} in {arguments.sram_libs}")
    for port in ("A", "B"):
        clock = pin_activity(inst, f"{port}_CLK")
        if clock is None:
            continue
        frequency = clock[0] / 2
        duty = {pin: required_activity(inst, f"{port}_{pin}")[1]
                for pin in ("MEN", "WEN", "REN", "BIST_EN", "BIST_MEN", "BIST_WEN", "BIST_REN")}
        bist = max(duty[pin] for pin in ("BIST_EN", "BIST_MEN", "BIST_WEN", "BIST_REN"))
        writes = min(duty["WEN"], duty["MEN"])
        reads = min(duty["REN"], duty["MEN"] - writes)
        estimate = frequency * (writes * energy.get((port, "write"), 0) + reads * energy.get((port, "read"), 0)) * 1e-12
        estimate_total += estimate
        rows.append([inst.replace("u_core/", "").replace("/u_macro", ""), port, f"{frequency / 1e6:.2f}",
                     f"{duty['MEN']:.5f}", f"{duty['WEN']:.5f}", f"{duty['REN']:.5f}",
                     f"{bist:.5f}", f"{duty['MEN'] * frequency / 1e6:.3f}",
                     f"{energy.get((port, 'read'), 0):.1f}/{energy.get((port, 'write'), 0):.1f}", mw(estimate),
                     mw(power[inst][3]) if port == "A" else ""])
table("SRAM ports at the workload: clock, duty of each enable (MEN high is one access a cycle), accesses, "
      "the Liberty's energy per read and write, the power that the accesses make, and the power run's figure "
      "for the macro:",
      ["macro", "port", "MHz", "MEN", "WEN", "REN", "BIST", "M/s", "pJ r/w", "mW", "run mW"], rows)
print(f"Access power of every port: {mw(estimate_total)} mW; the power run's memories group: "
      f"{mw(group_power['memories'][3])} mW\n")

# ============================================================================
# 4 Registers by clock-gating state
# ============================================================================

gate_flops = collections.Counter()
register_units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0])
domains = collections.Counter()
for inst in final:
    if not (is_flop(inst) and inst in power):
        continue
    gate, root = clock_root(inst)
    domains[root] += 1
    unit = unit_of(inst)
    key = unit_label(unit)
    duty = 1.0
    if gate:
        gate_flops[gate] += 1
        duty = required_activity(gate, "GATE")[1]
    entry = register_units[key]
    entry[0] += 1
    entry[1] += gate is not None
    entry[2] += duty
    entry[3] += power[inst][3]
    entry[4] += power[inst][3] if gate is None else 0.0
    entry[5] += (pin_activity(inst, "Q") or (1, 0))[0] == 0
rows = [[unit, count(values[0]), count(values[1]), count(values[0] - values[1]), f"{values[2]:,.0f}",
         count(values[5]), mw(values[3]), mw(values[4])]
        for unit, values in sorted(register_units.items(), key=lambda item: -item[1][0])]
totals = [sum(values[index] for values in register_units.values()) for index in range(6)]
rows.append(["total", count(totals[0]), count(totals[1]), count(totals[0] - totals[1]), f"{totals[2]:,.0f}",
             count(totals[5]), mw(totals[3]), mw(totals[4])])
table("Registers by unit and clock-gating state (clocked: registers clocked in an average cycle, the gates' "
      "enable duty applied; unchanged: registers whose output never toggles in the workload; power of the "
      "registers in mW):",
      ["unit", "registers", "gated", "every cycle", "clocked", "unchanged", "power", "ungated power"], rows)
print("Registers by clock root: " + ", ".join(f"{root} {number:,}" for root, number in domains.most_common()) + "\n")

# Gates of one kind in every lane side by side
gate_kinds = collections.defaultdict(lambda: [0, 0, [], [], 0.0])
for gate in (inst for inst in final if is_gate(inst)):
    enable = required_activity(gate, "GATE")
    entry = gate_kinds[re.sub(r"\[\d+\]", "", gate.replace("u_core/", "").replace(".u_gate", ""))]
    entry[0] += 1
    entry[1] += gate_flops[gate]
    entry[2].append(enable[1])
    entry[3].append(enable[0] / 2)
    entry[4] += power[gate][3]
rows = [[kind, values[0], count(values[1]), f"{min(values[2]):.4f}", f"{max(values[2]):.4f}",
         f"{sum(values[3]) / len(values[3]) / 1e3:.1f}", mw(values[4])]
        for kind, values in sorted(gate_kinds.items(), key=lambda item: -item[1][1])]
table("Clock gates by kind at the workload (GATE duty, lowest and highest over the gates of a kind; "
      "enable bursts in thousands a second, the mean over them; power of the gates in mW):",
      ["gate", "gates", "registers", "duty low", "duty high", "bursts k/s", "power"], rows)

# Clock tree cells by the gate above them, gates of one kind summed
subtrees = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
for inst in power:
    if group[inst] != "clock tree" or clock_kind(inst) not in ("leaf buffers", "upper tree", "dummy loads",
                                                                 "clock repeaters"):
        continue
    net = (inst_pins[inst].get("A") or (None,))[0]
    gate, root = clock_source(net)
    where = re.sub(r"\[\d+\]", "", gate.replace("u_core/", "").replace(".u_gate", "")) if gate else f"{root} root tree"
    entry = subtrees[where]
    entry[0 if clock_kind(inst) != "dummy loads" else 1] += 1
    entry[2] += power[inst][0]
    entry[3] += power[inst][1]
    entry[4] += power[inst][3]
rows = [[where, count(values[0]), count(values[1]), mw(values[2]), mw(values[3]), mw(values[4])]
        for where, values in sorted(subtrees.items(), key=lambda item: -item[1][4])]
table("Clock tree buffers, repeaters and dummy loads by the gate above them, every lane's gate of one kind "
      "summed (mW):", ["below", "buffers", "dummy loads", "internal", "switching", "total"], rows, "lrrrrr")
