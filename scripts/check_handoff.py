#!/usr/bin/env python3
import argparse
import bisect
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys

DESIGN = "lpm_slice"
MACRO_PREFIX = "fake"
PLATFORM_SCRIPT = "make_platform.tcl"
LAYER_CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_gds_layers.py")
CORNERS = ("ss", "tt", "ff")
METALS = tuple(f"M{level}" for level in range(1, 8))

# reserved M7 tracks and the M7 wire, in um
TRACK_ORIGIN = 0.016
TRACK_PITCH = 0.064
RESERVED_EVERY = 3
M7_WIDTH = 0.032
M7_SPACING = 0.032

# port budgets from the mean clock arrival, in ps
PERIOD = {"clk_core": 1000.0, "clk_ctl": 4000.0}
SETUP_UNCERTAINTY = {"clk_core": 30.0, "clk_ctl": 120.0}
HOLD_UNCERTAINTY = 10.0
OUTPUT_LOAD = 10.0
BUDGETS = (
    (r"lkp_(valid|key\[\d+\]|tag\[\d+\])$", "clk_core", 450.0),
    (r"lkp_ready$", "clk_core", 450.0),
    (r"res_\w+(\[\d+\])?$", "clk_core", 500.0),
    (r"(upd_valid|upd_data\[\d+\]|reg_(req|write|addr\[\d+\]|wdata\[\d+\]))$", "clk_ctl", 1600.0),
    (r"(upd_ready|reg_ack|reg_rdata\[\d+\])$", "clk_ctl", 1600.0),
)
# bit 63 of the update word is replaced by parity inside the block and read by nothing
UNREAD_INPUTS = {"upd_data[63]"}
TABLE_PORTS = ("lkp_valid", "lkp_key[0]", "lkp_key[31]", "lkp_tag[15]",
               "res_valid", "res_hit", "res_next_hop[11]", "res_tag[0]")

# The model's margin against the block's own timing without derates, once the reference register's offset from the
# mean is taken out. What is left is rounding and the port net folded into the output tables (integration notes,
# section Timing models).
MODEL_TOLERANCE = 2.0

EPSILON = 0.0005


class ViewError(Exception):
    pass


problems = []


def fail(text):
    problems.append(text)
    print(f"FAIL: {text}")


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise ViewError(f"{path} is empty")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def expand_bus(name, low, high):
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


# DEF: die and ports
def read_def(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    die = None
    ports = {}
    in_pins = False
    current = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
                if match:
                    current = match.group(1)
                    ports[current] = {"direction": None, "use": "SIGNAL"}
                for word, key in (("DIRECTION", "direction"), ("USE", "use")):
                    found = re.search(rf"\+\s+{word}\s+(\w+)", line)
                    if found and current:
                        ports[current][key] = found.group(1)
    if die is None or not ports:
        raise ViewError(f"{path} has no DIEAREA or no PINS")
    return [value / 1000.0 for value in die], ports


# LEF abstract
def parse_lef(text):
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if macros != [DESIGN]:
        raise ViewError(f"LEF holds macros {macros}, expected only {DESIGN}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ViewError("LEF macro has no SIZE")
    pins = {}
    obstructions = {}
    section = None
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            section = ("pin", words[1])
            pins[words[1]] = {"direction": None, "use": None, "shapes": []}
            layer = None
        elif words[0] == "OBS":
            section = ("obs", None)
            layer = None
        elif words[0] == "END" and section and section[0] == "pin" and len(words) == 2 and words[1] == section[1]:
            section = None
        elif words[0] == "END" and section and section[0] == "obs" and len(words) == 1:
            section = None
        elif section and words[0] == "DIRECTION":
            pins[section[1]]["direction"] = words[1]
        elif section and words[0] == "USE":
            pins[section[1]]["use"] = words[1]
        elif section and words[0] == "LAYER":
            layer = words[1]
        elif section and words[0] == "RECT":
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise ViewError(f"LEF line {number}: unreadable RECT") from None
            if len(box) != 4 or words[-1] != ";" or layer is None:
                raise ViewError(f"LEF line {number}: malformed RECT")
            if section[0] == "pin":
                pins[section[1]]["shapes"].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
    if not re.search(rf"^END {DESIGN}\s*$", text, re.M) or not re.search(r"^END LIBRARY\s*$", text, re.M):
        raise ViewError("LEF is cut short: no END of the macro or library")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def check_lef(path, die, def_ports):
    size, pins, obstructions = parse_lef(read_text(path))
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > EPSILON or abs(size[1] - height) > EPSILON:
        fail(f"LEF size {size[0]} x {size[1]} differs from the die {width} x {height}")

    if set(pins) != set(def_ports):
        missing = sorted(set(def_ports) - set(pins))
        extra = sorted(set(pins) - set(def_ports))
        fail(f"LEF pins differ from the DEF ports: missing {missing[:5]} ({len(missing)}), extra {extra[:5]} ({len(extra)})")
    for name, pin in pins.items():
        if not pin["shapes"]:
            fail(f"LEF pin {name} has no shape")
        port = def_ports.get(name)
        if port and port["direction"] and pin["direction"] != port["direction"]:
            fail(f"LEF pin {name} is {pin['direction']}, the DEF port {port['direction']}")

    layers = {layer for pin in pins.values() for layer, box in pin["shapes"]} | set(obstructions)
    stray = sorted(layers - set(METALS))
    if stray:
        fail(f"LEF has shapes on {stray}, only M1 to M7 are allowed")

    for layer in METALS[:-1]:
        if not any(box[0] <= EPSILON and box[1] <= EPSILON and box[2] >= width - EPSILON and box[3] >= height - EPSILON
                   for box in obstructions.get(layer, [])):
            fail(f"LEF does not obstruct {layer} over the die")

    # M7: each reserved track open by a wire and a spacing, each other track covered
    m7 = sorted(obstructions.get("M7", []))
    clear = M7_WIDTH / 2 + M7_SPACING
    tracks = [TRACK_ORIGIN + TRACK_PITCH * index for index in range(int((width - TRACK_ORIGIN) / TRACK_PITCH + EPSILON) + 1)]
    reserved = tracks[::RESERVED_EVERY]
    lefts = [box[0] for box in m7]
    blocked = []
    for x in reserved:
        low, high = x - clear, x + clear
        index = bisect.bisect_left(lefts, high - EPSILON)
        for box in m7[max(0, index - 2):index]:
            if box[2] > low + EPSILON and box[0] < high - EPSILON:
                blocked.append(x)
                break
    uncovered = []
    for position, x in enumerate(tracks):
        if position % RESERVED_EVERY == 0 or x + M7_WIDTH / 2 > width + EPSILON:
            continue
        index = bisect.bisect_right(lefts, x - M7_WIDTH / 2 + EPSILON)
        if not any(box[0] <= x - M7_WIDTH / 2 + EPSILON and box[2] >= x + M7_WIDTH / 2 - EPSILON
                   and box[1] <= EPSILON and box[3] >= height - EPSILON for box in m7[max(0, index - 2):index]):
            uncovered.append(x)
    if blocked:
        fail(f"{len(blocked)} reserved M7 tracks are obstructed, first at {blocked[0]:.3f} um")
    if uncovered:
        fail(f"{len(uncovered)} free M7 tracks are not obstructed, first at {uncovered[0]:.3f} um")
    intruders = [(name, box) for name, pin in pins.items() for layer, box in pin["shapes"] if layer == "M7"
                 and any(box[2] > x - clear + EPSILON and box[0] < x + clear - EPSILON for x in reserved)]
    if intruders:
        fail(f"{len(intruders)} M7 pin shapes lie on reserved tracks, first {intruders[0]}")

    # signal pins on the die edge
    inside = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")
              and not all(box[0] <= EPSILON or box[1] <= EPSILON or box[2] >= width - EPSILON or box[3] >= height - EPSILON
                          for layer, box in pin["shapes"])]
    if inside:
        fail(f"{len(inside)} signal pins do not reach the die edge, first {inside[0]}")

    straps = {name: sum(1 for layer, box in pins[name]["shapes"] if layer == "M7" and box[3] - box[1] >= height - EPSILON)
              for name in ("VDD", "VSS") if name in pins}
    for name, count in straps.items():
        if count == 0:
            fail(f"LEF pin {name} has no M7 strap")
    signal = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"LEF: {len(pins)} pins ({signal} signal), {len(reserved)} reserved M7 tracks open, {len(m7)} M7 obstructions, "
          f"straps {straps}, layers {sorted(layers)}")


# Liberty
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = {"type": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    token = re.compile(r'\s*(?:(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(([^()]*)\)\s*;)', re.S)
    position = 0
    while position < len(text):
        if not text[position:].strip():
            break
        match = token.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"Liberty does not parse near line {line}")
        position = match.end()
        if match.group(1):
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            if len(stack) == 1:
                raise ViewError("Liberty has an unmatched closing brace")
            stack.pop()
        elif match.group(4):
            stack[-1]["attrs"][match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1]["attrs"].setdefault(match.group(6), []).append(match.group(7))
    if len(stack) != 1:
        raise ViewError("Liberty is cut short: a group is not closed")
    return root


def numbers(text):
    values = [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace('"', " "))]
    if any(value != value or abs(value) == float("inf") for value in values):
        raise ViewError("Liberty holds a value that is not a number")
    return values


def table(group, templates):
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', ",".join(group["attrs"].get("values", [])))]
    if not rows or not all(rows):
        raise ViewError(f"Liberty table {group['type']} has no values")
    template = templates.get(group["name"], {})
    index_1 = numbers(",".join(group["attrs"].get("index_1", template.get("index_1", ["0"]))))
    index_2 = numbers(",".join(group["attrs"].get("index_2", template.get("index_2", ["0"]))))
    if len(rows) == 1 and len(rows[0]) == len(index_1) and len(index_2) == 1:
        rows = [[value] for value in rows[0]]
    if len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
        raise ViewError(f"Liberty table {group['type']} does not match its indices")
    return index_1, index_2, rows, template.get("variable_1", "")


def lookup(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    at = max(1, min(len(index) - 1, bisect.bisect_right(index, value)))
    low, high = index[at - 1], index[at]
    return at - 1, at, (value - low) / (high - low) if high != low else 0.0


def table_value(found, slew, load):
    index_1, index_2, rows, variable = found
    first, second = (load, slew) if "capacitance" in variable else (slew, load)
    i0, i1, fraction_1 = lookup(index_1, first)
    j0, j1, fraction_2 = lookup(index_2, second)
    top = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fraction_2
    bottom = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fraction_2
    return top + (bottom - top) * fraction_1


def read_liberty(path, corner):
    root = liberty_groups(read_text(path))
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    if library["name"] != f"{DESIGN}_{corner}":
        fail(f"{path}: library {library['name']}, expected {DESIGN}_{corner}")
    if library["attrs"].get("time_unit") != "1ps":
        fail(f"{path}: time unit {library['attrs'].get('time_unit')}, expected 1ps")
    templates = {}
    for group in library["groups"]:
        if group["type"].endswith("_template"):
            templates[group["name"]] = {key: value for key, value in group["attrs"].items()}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if [cell["name"] for cell in cells] != [DESIGN]:
        raise ViewError(f"{path} holds cells {[cell['name'] for cell in cells]}, expected only {DESIGN}")
    pins = {}
    power = []

    def collect(group):
        for child in group["groups"]:
            if child["type"] == "pin":
                pins[child["name"]] = child
            elif child["type"] == "pg_pin":
                power.append(child["name"])
            elif child["type"] == "bus":
                collect(child)
    collect(cells[0])
    return pins, power, templates


def arcs(pin, templates):
    found = []
    for group in pin["groups"]:
        if group["type"] != "timing":
            continue
        tables = {child["type"]: table(child, templates) for child in group["groups"]}
        found.append({"related": group["attrs"].get("related_pin", ""), "type": group["attrs"].get("timing_type", "combinational"),
                      "early": "sdf_cond" in group["attrs"], "tables": tables})
    return found


def budget_of(name):
    for pattern, clock, budget in BUDGETS:
        if re.match(pattern, name):
            return clock, budget
    return None, None


def read_budget_report(path):
    means = {}
    slacks = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if words[:1] == ["corner"]:
            continue
        if words[:1] == ["mean_arrival"] and len(words) == 3:
            means[words[1]] = float(words[2])
        elif words[:1] == ["slack"] and len(words) == 6:
            slacks[words[1]] = tuple(None if word == "-" else float(word) for word in words[2:])
        else:
            raise ViewError(f"{path} line {number} does not parse: {line}")
    if set(means) != set(PERIOD) or not slacks:
        raise ViewError(f"{path} lacks the mean arrivals or the port slacks")
    return means, slacks


def check_liberty(path, corner, def_ports, report):
    pins, power, templates = read_liberty(path, corner)
    signal = {name for name, port in def_ports.items() if port["use"] not in ("POWER", "GROUND")}
    if set(pins) != signal:
        missing = sorted(signal - set(pins))
        extra = sorted(set(pins) - signal)
        fail(f"{path}: pins differ from the DEF ports: missing {missing[:5]} ({len(missing)}), extra {extra[:5]} ({len(extra)})")
    if sorted(power) != ["VDD", "VSS"]:
        fail(f"{path}: supply pins {power}, expected VDD and VSS")
    for name, pin in pins.items():
        port = def_ports.get(name)
        direction = pin["attrs"].get("direction")
        if port and port["direction"] and direction != port["direction"].lower():
            fail(f"{path}: pin {name} is {direction}, the DEF port {port['direction']}")
    for clock in PERIOD:
        if clock not in pins or pins[clock]["attrs"].get("clock") != "true":
            fail(f"{path}: {clock} is not a clock pin")

    means, slacks = read_budget_report(report)
    figures = {}
    for name in sorted(pins):
        clock, budget = budget_of(name)
        if clock is None:
            continue
        found = [arc for arc in arcs(pins[name], templates) if arc["related"] == clock]
        direction = pins[name]["attrs"].get("direction")
        if direction == "input":
            setup = [arc for arc in found if arc["type"] == "setup_rising"]
            hold = [arc for arc in found if arc["type"] == "hold_rising"]
            if name in UNREAD_INPUTS:
                if setup or hold:
                    fail(f"{path}: {name} is read by nothing, yet has checks")
                continue
            if not setup or not hold:
                fail(f"{path}: input {name} lacks its setup or hold check against {clock}")
                continue
            value = max(table_value(found_table, 0.0, 0.0) for arc in setup for found_table in arc["tables"].values())
            hold_value = max(table_value(found_table, 0.0, 0.0) for arc in hold for found_table in arc["tables"].values())
            room = PERIOD[clock] - budget - SETUP_UNCERTAINTY[clock] - means[clock]
            hold_margin = means[clock] - HOLD_UNCERTAINTY - hold_value
            slack = slacks.get(name, (None, None, None, None))
            # the port's arrival less its budget is the reference register's arrival
            block = None if None in slack[2:] else slack[2] + slack[3] - budget - means[clock]
            figures[name] = ("setup", value, room, room - value, hold_value, hold_margin, slack, block)
        else:
            late = [arc for arc in found if arc["type"] == "rising_edge" and not arc["early"]]
            early = [arc for arc in found if arc["type"] == "rising_edge" and arc["early"]]
            if not late:
                fail(f"{path}: output {name} lacks its clock-to-output arc from {clock}")
                continue
            delays = [arc["tables"][kind] for arc in late for kind in ("cell_rise", "cell_fall") if kind in arc["tables"]]
            if not delays:
                fail(f"{path}: output {name} has an arc without delay tables")
                continue
            # the tables' load counts the pin's own net, which the model gives as its capacitance
            load = OUTPUT_LOAD + float(pins[name]["attrs"].get("capacitance", "0"))
            value = max(table_value(found_table, 0.0, load) for found_table in delays)
            early_delays = [arc["tables"][kind] for arc in early for kind in ("cell_rise", "cell_fall") if kind in arc["tables"]]
            if not early_delays:
                fail(f"{path}: output {name} lacks its early clock-to-output arc")
                continue
            early_value = min(table_value(found_table, 0.0, load) for found_table in early_delays)
            room = PERIOD[clock] - budget - SETUP_UNCERTAINTY[clock] + means[clock]
            hold_margin = early_value - means[clock] - HOLD_UNCERTAINTY
            slack = slacks.get(name, (None, None, None, None))
            # the required time less the period, budget and uncertainty is the reference register's arrival
            block = None if None in slack[2:] else slack[2] + room - slack[3]
            figures[name] = ("clock to output", value, room, room - value, early_value, hold_margin, slack, block)
    for name, (kind, value, room, margin, other, hold_margin, slack, block) in figures.items():
        if margin < 0:
            fail(f"{path}: {name} {kind} {value:.1f} ps exceeds its room of {room:.1f} ps")
        if hold_margin < 0:
            fail(f"{path}: {name} misses hold at its port by {-hold_margin:.1f} ps")
        if block is None:
            fail(f"{path}: the block's own timing has no path at {name}")
        elif abs(margin - block) > MODEL_TOLERANCE:
            fail(f"{path}: {name} margin {margin:.1f} ps on the model, {block:.1f} ps in the block's own timing")
    counts = {kind: sum(1 for figure in figures.values() if figure[0] == kind) for kind in ("setup", "clock to output")}
    print(f"{corner.upper()} Liberty: {len(pins)} pins and {len(power)} supply pins, {counts['setup']} inputs with setup and hold, "
          f"{counts['clock to output']} outputs with clock-to-output, mean clk_core arrival {means['clk_core']:.1f} ps")
    print(f"  {'port':<18}{'kind':<16}{'model':>7}{'room':>7}{'margin':>8}{'early':>7}{'hold':>7}{'block':>7}"
          f"{'slack':>7}{'derated':>9}")
    for name in TABLE_PORTS:
        if name in figures:
            kind, value, room, margin, other, hold_margin, slack, block = figures[name]
            texts = ["-" if number is None else f"{number:.1f}" for number in (block, slack[2], slack[0])]
            print(f"  {name:<18}{kind:<16}{value:>7.1f}{room:>7.1f}{margin:>8.1f}{other:>7.1f}{hold_margin:>7.1f}"
                  f"{texts[0]:>7}{texts[1]:>7}{texts[2]:>9}")
    spread = [figure[3] - figure[7] for figure in figures.values() if figure[7] is not None]
    offsets = [figure[7] - figure[6][2] for figure in figures.values() if figure[7] is not None]
    if spread:
        print(f"  model margin less the block's over {len(spread)} ports: {min(spread):.2f} to {max(spread):.2f} ps, "
              f"reference offset taken out {min(offsets):.1f} to {max(offsets):.1f} ps")
    for kind in ("setup", "clock to output"):
        names = [name for name, figure in figures.items() if figure[0] == kind]
        if names:
            late = min(names, key=lambda name: figures[name][3])
            early = min(names, key=lambda name: figures[name][5])
            print(f"  worst {kind}: margin {figures[late][3]:.1f} ps at {late}, hold {figures[early][5]:.1f} ps at {early}")
    return figures


# Verilog netlists
def verilog_ports(text, path):
    match = re.search(rf"\bmodule\s+{DESIGN}\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        raise ViewError(f"{path} has no module {DESIGN}")
    if text.count("endmodule") < 1:
        raise ViewError(f"{path} is cut short: no endmodule")
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        for name in (word.strip() for word in names.split(",")):
            for bit in (expand_bus(name, int(high), int(low)) if high else [name]):
                ports[bit] = direction
    return ports


def check_verilog(path, def_ports, physical):
    text = read_text(path)
    ports = verilog_ports(text, path)
    expected = {name for name, port in def_ports.items() if physical or port["use"] not in ("POWER", "GROUND")}
    if set(ports) != expected:
        missing = sorted(expected - set(ports))
        extra = sorted(set(ports) - expected)
        fail(f"{path}: ports differ from the DEF: missing {missing[:5]} ({len(missing)}), extra {extra[:5]} ({len(extra)})")
    cells = re.findall(r"^\s*([A-Za-z_][\w]*)\s+(?:\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\(", text, re.M)
    cells = [cell for cell in cells if cell not in ("module", "input", "output", "inout", "wire")]
    filler = sum(1 for cell in cells if re.match(r"(FILLER|DECAP|TAPCELL)", cell))
    if physical and (filler == 0 or ".VDD(" not in text):
        fail(f"{path}: the physical netlist lacks fill, tap or supply connections")
    if not physical and filler:
        fail(f"{path}: the functional netlist holds {filler} fill, decap or tap cells")
    macros = sum(1 for cell in cells if cell.startswith(MACRO_PREFIX))
    print(f"netlist {os.path.basename(path)}: {len(ports)} ports, {len(cells)} instances, {filler} fill, decap and tap, {macros} macros")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def check_spef(path, source):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ViewError(f"{path} is missing or empty")
    with open(path, encoding="utf-8", errors="replace") as handle:
        head = handle.read(4096)
    if not re.search(rf'^\*DESIGN\s+"{DESIGN}"', head, re.M):
        fail(f"{path}: no *DESIGN \"{DESIGN}\" in the header")
    if os.path.getsize(path) != os.path.getsize(source) or digest(path) != digest(source):
        fail(f"{path} differs from {source}")
    print(f"SPEF: {os.path.getsize(path)} bytes, the same as the routed database's")


def check_sdc(views, model_sdc):
    expected = {
        "func": [rf"create_clock -name clk_core -period {PERIOD['clk_core']:g} ", r"create_clock -name clk_ctl -period 4000 ",
                 r"set_case_analysis 0 \[get_ports scan_en\]", r"set_case_analysis 0 \[get_ports test_mode\]"],
        "shift": [r"create_clock -name clk_core -period 10000 ", r"create_clock -name clk_ctl -period 10000 ",
                  r"set_case_analysis 1 \[get_ports scan_en\]", r"set_case_analysis 1 \[get_ports test_mode\]"],
    }
    common = [r"^set_driving_cell ", r"-max 450 \$lookup_in", r"-max 500 \$result_out", r"^set_clock_uncertainty -setup 30 "]
    for mode, lines in expected.items():
        path = os.path.join(views, f"{DESIGN}_{mode}.sdc")
        text = read_text(path)
        for pattern in lines + common:
            if not re.search(pattern, text, re.M):
                fail(f"{path}: no line matches '{pattern}'")
        if text.count("create_clock") != 2:
            fail(f"{path}: {text.count('create_clock')} clocks, expected 2")
    text = read_text(model_sdc)
    if re.search(r"^\s*set_driving_cell", text, re.M):
        fail(f"{model_sdc}: the model's constraints still set a driving cell")
    if not re.search(r"-max 450 \$lookup_in", text):
        fail(f"{model_sdc}: the model's constraints lack the port budgets")
    print("SDC: func and shift modes, the model's copy without a driving cell")


# GDS: the routed stream unchanged, on the kit's layers up to M7, one top cell over the die
def check_gds(path, source, die, kit, def_path, lyt, work):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ViewError(f"{path} is missing or empty")
    if os.path.getsize(path) != os.path.getsize(source) or digest(path) != digest(source):
        fail(f"{path} differs from {source}")
    os.makedirs(work, exist_ok=True)
    command = [sys.executable, LAYER_CHECK, "--gds", path, "--kit", kit, "--top", DESIGN, "--def", def_path,
               "--lyt", lyt, "--report", os.path.join(work, "gds_layers.rpt")]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ViewError(f"GDS layer check: {error}") from None
    for line in result.stdout.splitlines():
        if line.startswith("FAIL"):
            fail(f"{path}: {line}")
    if result.returncode != 0 or "GDS LAYER CHECK PASS" not in result.stdout:
        fail(f"{path}: the GDS layer check ends with exit {result.returncode}")

    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ViewError(f"cannot read {path}: {error}") from None
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        fail(f"{path}: top cells {tops[:5]}, expected only {DESIGN}")
        return
    box = layout.cell(DESIGN).dbbox()
    if any(abs(got - want) > EPSILON for got, want in zip((box.left, box.bottom, box.right, box.top), die)):
        fail(f"{path}: the top cell spans {box}, the die {die}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if not name.startswith(MACRO_PREFIX)]
    if unexpected:
        fail(f"{path}: cells without layout {unexpected[:5]} ({len(unexpected)})")
    print(f"GDS: {layout.cells()} cells under {DESIGN}, the routed stream unchanged, "
          f"no layout in the macro cells {', '.join(empty)}")


# set-up script: run on its own from the kit, it gives the technology the abstract is read with
def check_platform(views, kit, tech_lef, work):
    script = os.path.join(views, PLATFORM_SCRIPT)
    read_text(script)
    target = os.path.join(work, "platform")
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(work, exist_ok=True)
    try:
        result = subprocess.run(["tclsh", script, kit, target], capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ViewError(f"running {script}: {error}") from None
    derived = os.path.join(target, "lef", os.path.basename(tech_lef))
    if result.returncode != 0 or not os.path.isfile(derived):
        shutil.rmtree(target, ignore_errors=True)
        raise ViewError(f"{script} ends with exit {result.returncode} and no {os.path.basename(tech_lef)}: "
                        f"{(result.stderr or result.stdout).strip()[-200:]}")
    kept = os.path.join(work, os.path.basename(tech_lef))
    shutil.copyfile(derived, kept)
    shutil.rmtree(target)
    if digest(kept) != digest(tech_lef):
        fail(f"{script} derives a technology LEF that differs from {tech_lef}")
    text = read_text(kept)
    routing = [name for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S)
               if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M)]
    if routing != list(METALS):
        fail(f"{script}: the derived technology has the routing layers {routing}, expected M1 to M7")
    print(f"set-up script: derives {os.path.basename(tech_lef)} with routing layers {routing[0]} to {routing[-1]}, "
          f"the same as the flow's")
    return kept


def read_back(layout_run, views, tech_lef, work):
    os.makedirs(work, exist_ok=True)
    jobs = {f"liberty_{corner}": f"read_liberty {os.path.abspath(os.path.join(views, f'{DESIGN}_{corner}.lib'))}\n"
            for corner in CORNERS}
    jobs["lef"] = f"read_lef {os.path.abspath(tech_lef)}\nread_lef {os.path.abspath(os.path.join(views, f'{DESIGN}.lef'))}\n"
    for name, script in jobs.items():
        script_path = os.path.join(work, f"read_{name}.tcl")
        with open(script_path, "w", encoding="utf-8") as handle:
            handle.write(script)
        try:
            result = subprocess.run(shlex.split(layout_run) + [script_path], capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"reading back {name}: {error}")
            continue
        output = result.stdout + result.stderr
        with open(os.path.join(work, f"read_{name}.log"), "w", encoding="utf-8") as handle:
            handle.write(output)
        errors = [line for line in output.splitlines() if re.search(r"\[ERROR|^Error|rror:", line)]
        warnings = [line for line in output.splitlines() if "[WARNING" in line]
        if result.returncode != 0 or errors:
            fail(f"reading back {name} in the layout program: exit {result.returncode}, {errors[:1]}")
        else:
            print(f"read back {name}: exit 0, {len(warnings)} warnings")


def main():
    parser = argparse.ArgumentParser(description="check the hand-off views of the block")
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="the routed database's SPEF that the view copies")
    parser.add_argument("--model-sdc", required=True, help="the constraints that the timing models were written from")
    parser.add_argument("--tech-lef", required=True, help="the flow's seven-layer technology LEF")
    parser.add_argument("--gds", required=True, help="the routed database's GDS that the view copies")
    parser.add_argument("--kit", required=True, help="the installed kit's platform folder")
    parser.add_argument("--lyt", required=True, help="the layer map that streamed the GDS")
    parser.add_argument("--layout-run", required=True, help="layout program and options that run a script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--core-period", type=float, default=PERIOD["clk_core"], help="clk_core's period in func mode, ps")
    arguments = parser.parse_args()
    PERIOD["clk_core"] = arguments.core_period

    def guarded(step, *step_arguments):
        try:
            return step(*step_arguments)
        except ViewError as error:
            fail(str(error))
        except (OSError, UnicodeError, ValueError) as error:
            fail(f"{type(error).__name__}: {error}")
        return None

    found = guarded(read_def, arguments.def_file)
    if found:
        die, def_ports = found
        guarded(check_lef, os.path.join(arguments.views, f"{DESIGN}.lef"), die, def_ports)
        figures = {corner: guarded(check_liberty, os.path.join(arguments.views, f"{DESIGN}_{corner}.lib"), corner, def_ports,
                                   os.path.join(arguments.views, f"{DESIGN}_{corner}.rpt")) for corner in CORNERS}
        for slower, faster in zip(CORNERS, CORNERS[1:]):
            for name, slow in (figures[slower] or {}).items():
                fast = (figures[faster] or {}).get(name)
                if fast and slow[0] == "clock to output" and fast[1] >= slow[1]:
                    fail(f"{name}: clock to output {fast[1]:.1f} ps at {faster.upper()}, "
                         f"not below {slow[1]:.1f} ps at {slower.upper()}")
        guarded(check_verilog, os.path.join(arguments.views, f"{DESIGN}.v"), def_ports, False)
        guarded(check_verilog, os.path.join(arguments.views, f"{DESIGN}_physical.v"), def_ports, True)
        guarded(check_gds, os.path.join(arguments.views, f"{DESIGN}.gds"), arguments.gds, die, arguments.kit,
                arguments.def_file, arguments.lyt, arguments.work)
    guarded(check_spef, os.path.join(arguments.views, f"{DESIGN}.spef"), arguments.spef)
    guarded(check_sdc, arguments.views, arguments.model_sdc)
    tech_lef = guarded(check_platform, arguments.views, arguments.kit, arguments.tech_lef, arguments.work)
    guarded(read_back, arguments.layout_run, arguments.views, tech_lef or arguments.tech_lef, arguments.work)

    if problems:
        print(f"HANDOFF CHECK FAIL: {len(problems)} problems")
        return 1
    print("HANDOFF CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
