#!/usr/bin/env python3
"""Holds the hand-off views of bira to the RTL top, the floorplan, the die and flat timing."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "views"

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# A model arc must agree with flat timing within 5 ps. Both timers read the same
# SPEF, so they part only where the model lumps an output's load at its driver,
# which reads a few ps early. A corner's wrong libraries, a driving cell counted
# in (about 25 ps) or an output load counted twice exceed it.
TOLERANCE_PS = 5.0

# pin sides of the floorplan
EDGE_TOLERANCE = 1e-3
SIDE_RULES = (("fail_", "west", "M4"), ("fuse_", "east", "M4"), ("", "south", "M5"))

# Flat timing of the block at one corner, in the terms of write_timing_model: setup
# and hold margins of each input against the capture clock at its port, and the
# clock-to-output arrival at each output with the load of the func constraints.
# Derates and input drivers are left out, as the models leave them out.
FLAT_TCL = r"""
source flow/common.tcl
set views $::env(CHECK_VIEWS_DIR)
foreach file [liberty_files $::env(CHECK_VIEWS_CORNER)] {
  read_liberty $file
}
read_liberty $libs_dir/fakeram_256x128.lib
read_liberty $libs_dir/fakeram_256x64.lib
read_verilog $views/bira.v
link_design bira
read_spef $views/bira_rc0.spef
set ::clock_tree_built 1
rename ::set_driving_cell ::check_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename ::set_driving_cell {}
rename ::check_set_driving_cell ::set_driving_cell
unset_timing_derate

proc edge_name {transition} { return [expr {$transition eq "^" ? "rise" : "fall"}] }

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts "CLOCK [get_name $clock] [get_full_name $source]"
    lappend clock_ports [get_full_name $source]
  }
}

foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach rf {rise fall} {
    set worst {}
    foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
      set edge [$end target_clk_edge]
      if {$edge eq "NULL"} continue
      set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      set latency [$end target_clk_delay]
      if {[$end min_max] eq "max"} {
        set kind setup
        set value [expr {$data - $latency + [$end margin]}]
      } else {
        set kind hold
        set value [expr {$latency - $data + [$end margin]}]
      }
      set key [list $kind [get_name [$edge clock]] [edge_name [$edge transition]]]
      if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
    dict for {key value} $worst {
      puts [format "CHECK %s %s %s %s %s %.4f" $name $rf {*}$key [expr {$value * 1e12}]]
    }
  }
}

foreach port [all_outputs] {
  set name [get_full_name $port]
  puts [format "LOAD %s %.4f" $name [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
  foreach rf {rise fall} {
    set worst {}
    foreach end [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 100 -endpoint_path_count 10] {
      set path [$end path]
      if {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v])} [$path tag] -> clock transition]} {
        error "unreadable path tag [$path tag]"
      }
      set key [list $clock [edge_name $transition]]
      set value [expr {[$end data_arrival_time] - [[sta::find_clock $clock] time [edge_name $transition]]}]
      if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
    dict for {key value} $worst {
      puts [format "ARRIVAL %s %s %s %s %.4f" $name $rf {*}$key [expr {$value * 1e12}]]
    }
  }
}

foreach clock [all_clocks] {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 4
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> } $line -> rf]} continue
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> minimum maximum]} {
      puts "LATENCY [get_name $clock] $rf $minimum $maximum"
    }
  }
}
puts END
"""


# port lists: name -> (direction, msb, lsb), with msb and lsb None for a scalar

def bits(ports):
    expanded = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            expanded[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                expanded[f"{name}[{index}]"] = direction
    return expanded


def compare_ports(label, reference, found, failures):
    """Same names, directions and widths as the reference, bit by bit."""
    expected = bits(reference)
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    wrong = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    for kind, names in (("misses", missing), ("has extra", extra)):
        if names:
            failures.append(f"ports: {label} {kind} {len(names)} port bits, such as {', '.join(names[:4])}")
    for name in wrong[:8]:
        failures.append(f"ports: {label} has {name} as {found[name]}, the RTL as {expected[name]}")
    return not (missing or extra or wrong)


def read_rtl_top(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    match = re.search(rf"\bmodule\s+{top}\b\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        raise ValueError(f"{path} has no module {top} with an ANSI port list")
    ports = {}
    direction = msb = lsb = None
    for item in match.group(2).split(","):
        item = item.strip()
        if not item:
            continue
        declared = re.match(r"(input|output|inout)\b\s*(?:(?:logic|wire|reg|var)\b\s*)?(?:signed\b\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)$", item)
        if declared:
            direction = declared.group(1)
            msb, lsb = (int(declared.group(3)), int(declared.group(4))) if declared.group(2) else (None, None)
            name = declared.group(5)
        elif re.fullmatch(r"\w+", item) and direction:
            name = item
        else:
            raise ValueError(f"{path}: unparsed port declaration {item!r}")
        ports[name] = (direction, msb, lsb)
    return ports


def read_interface(path):
    """The port table of the interface document."""
    text = path.read_text()
    section = re.search(r"\nPorts\n-+\n(.*?)\n\S[^\n]*\n[-=~]+\n", text, re.S)
    if not section:
        raise ValueError(f"{path} has no Ports section")
    ports = {}
    rows = re.findall(r"^   \* - (.+)\n     - ((?:in|out|inout)(?:, (?:in|out|inout))*)\s*$", section.group(1), re.M)
    if not rows:
        raise ValueError(f"{path}: no rows in the port table")
    for cell, directions in rows:
        names = re.findall(r"``(\w+)(?:\[(\d+):(\d+)\])?``", cell)
        directions = directions.split(", ")
        if len(directions) == 1:
            directions *= len(names)
        if len(directions) != len(names):
            raise ValueError(f"{path}: {len(names)} ports but {len(directions)} directions in the row {cell!r}")
        for (name, msb, lsb), direction in zip(names, directions):
            ports[name] = ({"in": "input", "out": "output"}.get(direction, direction),
                           int(msb) if msb else None, int(lsb) if lsb else None)
    return ports


def read_lef(path, macro):
    text = path.read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path} has no MACRO {macro}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body.group(1), re.M)
    if not size:
        raise ValueError(f"{path}: MACRO {macro} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body.group(1), re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin)
        use = re.search(r"USE\s+(\w+)\s*;", pin)
        shapes = []
        layer = None
        for word in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", pin):
            if word.group(1):
                layer = word.group(1)
            else:
                shapes.append((layer, tuple(float(value) for value in word.groups()[1:])))
        pins[name] = dict(direction=direction.group(1).lower() if direction else None,
                          use=use.group(1) if use else "SIGNAL", shapes=shapes)
    return dict(size=(float(size.group(1)), float(size.group(2))),
                origin=(float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0), pins=pins)


def read_facts(path):
    die, macros, ended = None, {}, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "DIE":
            die = tuple(map(float, words[1:5]))
        elif words[0] == "MACRO":
            macros[words[1]] = (words[2], tuple(map(float, words[3:7])))
        elif words[0] == "END":
            ended = True
        else:
            raise ValueError(f"{path} line {number}: unknown record {words[0]!r}")
    if die is None or not ended:
        raise ValueError(f"{path} has no DIE or no END line")
    return die, macros


# Liberty: groups of (kind, arguments, attributes, children)

LIBERTY_TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))', re.S)


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = []
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"{path}: unreadable text near {text[position:position + 40]!r}")
            break
        position = match.end()
        if match.group(1) is not None:
            tokens.append(("word", match.group(1)))
        elif match.group(2):
            tokens.append((match.group(2), match.group(2)))
        else:
            tokens.append(("word", match.group(3)))
    root, index = parse_groups(tokens, 0, path)
    if index != len(tokens):
        raise ValueError(f"{path}: text after the library group")
    libraries = [group for group in root["children"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def parse_groups(tokens, index, path):
    node = dict(kind=None, arguments=[], attributes={}, children=[])
    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "}":
            return node, index + 1
        if kind != "word":
            raise ValueError(f"{path}: unexpected {value!r}")
        name = value
        index += 1
        if index < len(tokens) and tokens[index][0] == ":":
            index += 1
            words = []
            while index < len(tokens) and tokens[index][0] == "word":
                words.append(tokens[index][1])
                index += 1
                # an attribute without its ';' (the writer's area line) ends where the next one begins
                if index < len(tokens) and tokens[index][0] == "word" and index + 1 < len(tokens) \
                        and tokens[index + 1][0] in (":", "("):
                    break
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            node["attributes"][name] = " ".join(words)
        elif index < len(tokens) and tokens[index][0] == "(":
            index += 1
            arguments = []
            while index < len(tokens) and tokens[index][0] != ")":
                if tokens[index][0] == "word":
                    arguments.append(tokens[index][1])
                index += 1
            index += 1
            if index < len(tokens) and tokens[index][0] == "{":
                child, index = parse_groups(tokens, index + 1, path)
                child["kind"], child["arguments"] = name, arguments
                node["children"].append(child)
            else:
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                node["attributes"].setdefault(name, arguments)
        else:
            raise ValueError(f"{path}: attribute {name} has no value")
    return node, index


def children(group, kind):
    return [child for child in group["children"] if child["kind"] == kind]


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def liberty_model(path, top):
    library = read_liberty(path)
    cells = [cell for cell in children(library, "cell") if cell["arguments"] == [top]]
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell {top}")
    types = {group["arguments"][0]: group["attributes"] for group in children(library, "type")}
    pins = {}

    def add_pin(pin, inherited):
        name = pin["arguments"][0]
        direction = pin["attributes"].get("direction", inherited)
        capacitance = float(pin["attributes"].get("capacitance", "0"))
        pins[name] = dict(direction=direction, capacitance=capacitance, timing=children(pin, "timing"))

    for pin in children(cells[0], "pin"):
        add_pin(pin, None)
    for bus in children(cells[0], "bus"):
        name = bus["arguments"][0]
        bus_type = types.get(bus["attributes"].get("bus_type", ""))
        if bus_type is None:
            raise ValueError(f"{path}: bus {name} has no type")
        members = children(bus, "pin")
        high, low = int(bus_type["bit_from"]), int(bus_type["bit_to"])
        if len(members) != abs(high - low) + 1:
            raise ValueError(f"{path}: bus {name} is {abs(high - low) + 1} wide but holds {len(members)} pins")
        for pin in members:
            add_pin(pin, bus["attributes"].get("direction"))
    header = {key: library["attributes"].get(key) for key in ("nom_voltage", "nom_temperature", "time_unit", "capacitive_load_unit")}
    return dict(header=header, pins=pins)


def scalar(group, kind):
    tables = children(group, kind)
    if len(tables) != 1:
        return None
    values = numbers(tables[0]["attributes"].get("values", []))
    return values[0] if len(values) == 1 else None


def table_value(group, kind, load):
    tables = children(group, kind)
    if len(tables) != 1:
        return None
    axis = numbers(tables[0]["attributes"].get("index_1", []))
    values = numbers(tables[0]["attributes"].get("values", []))
    if len(axis) != len(values) or len(axis) < 2:
        return None
    # OpenSTA interpolates a load table linearly and extrapolates past its ends
    for index in range(len(axis) - 1):
        if load <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (load - low) / (high - low)
    return None


def model_arcs(model, clock_ports, failures, label):
    """Model arcs in the keys of the flat dump."""
    arcs = {}
    for name, pin in model["pins"].items():
        for timing in pin["timing"]:
            kind = timing["attributes"].get("timing_type", "combinational")
            related = timing["attributes"].get("related_pin", "")
            clock = clock_ports.get(related)
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                clock = clock_ports.get(name)
                side = kind.split("_")[0]
                for rf in ("rise", "fall"):
                    value = scalar(timing, f"cell_{rf}")
                    if value is not None:
                        arcs[("latency", clock, rf, side)] = value
                continue
            check = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            if check and clock:
                edge = "rise" if check.group(2) == "rising" else "fall"
                for rf in ("rise", "fall"):
                    value = scalar(timing, f"{rf}_constraint")
                    if value is None:
                        failures.append(f"timing: {label} {name} {kind} has no scalar {rf}_constraint")
                    else:
                        arcs[("check", name, rf, check.group(1), clock, edge)] = value
            elif kind in ("rising_edge", "falling_edge") and clock:
                edge = "rise" if kind == "rising_edge" else "fall"
                arcs[("arrival", name, clock, edge)] = timing
            else:
                failures.append(f"timing: {label} {name} has a {kind} arc from {related or 'no pin'}, where every port is registered")
    return arcs


def read_flat(path):
    clocks, checks, arrivals, loads, latencies, ended = {}, {}, {}, {}, {}, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "Warning":
            continue
        kind = words[0]
        try:
            if kind == "CLOCK":
                clocks[words[2]] = words[1]
            elif kind == "CHECK":
                checks[(words[1], words[2], words[3], words[4], words[5])] = float(words[6])
            elif kind == "ARRIVAL":
                arrivals[(words[1], words[2], words[3], words[4])] = float(words[5])
            elif kind == "LOAD":
                loads[words[1]] = float(words[2])
            elif kind == "LATENCY":
                latencies[(words[1], words[2])] = (float(words[3]), float(words[4]))
            elif kind == "END":
                ended = True
            else:
                raise ValueError(f"unknown record {kind!r}")
        except (IndexError, ValueError) as error:
            raise ValueError(f"{path} line {number}: {error}: {line[:80]!r}")
    if not ended:
        raise ValueError(f"{path} has no END line, so the flat timing did not finish")
    if not clocks:
        raise ValueError(f"{path} names no clock")
    return dict(clocks=clocks, checks=checks, arrivals=arrivals, loads=loads, latencies=latencies)


def run_flat(views, corner, kit_corner, output, timeout):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(FLAT_TCL)
    try:
        with open(output, "w") as log:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script.name],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT,
                                    env=dict(os.environ, CHECK_VIEWS_DIR=str(views), CHECK_VIEWS_CORNER=kit_corner))
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        raise RuntimeError(f"sta stopped with exit {result.returncode} at the {corner} corner:\n{Path(output).read_text()[-1500:]}")
    return output


def agree(model, flat):
    return abs(model - flat) <= TOLERANCE_PS


def compare_timing(label, model, flat, failures):
    arcs = model_arcs(model, flat["clocks"], failures, label)
    compared, worst = 0, (0.0, "")
    mismatches = []

    def judge(key_text, model_value, flat_value):
        nonlocal compared, worst
        compared += 1
        difference = model_value - flat_value
        if abs(difference) > abs(worst[0]):
            worst = (difference, key_text)
        if not agree(model_value, flat_value):
            mismatches.append(f"{key_text}: model {model_value:.1f} ps, flat {flat_value:.1f} ps")

    for key, flat_value in flat["checks"].items():
        port, rf, kind, clock, edge = key
        model_value = arcs.pop(("check", port, rf, kind, clock, edge), None)
        if model_value is None:
            failures.append(f"timing: {label} has no {kind} arc of {port} ({rf}) to {clock}, which flat timing has")
            continue
        judge(f"{kind} {port} {rf} to {clock}", model_value, flat_value)
    for key, flat_value in flat["arrivals"].items():
        port, rf, clock, edge = key
        timing = arcs.get(("arrival", port, clock, edge))
        if timing is None:
            failures.append(f"timing: {label} has no clock-to-output arc of {port} from {clock}, which flat timing has")
            continue
        # the load that a timer puts on the model's pin: the port's own capacitance and the external load
        load = flat["loads"].get(port, 0.0) + model["pins"][port]["capacitance"]
        model_value = table_value(timing, f"cell_{rf}", load)
        if model_value is None:
            failures.append(f"timing: {label} {port} has no cell_{rf} load table")
            continue
        judge(f"clock-to-output {port} {rf} from {clock} at {load:.2f} fF", model_value, flat_value)
    flat_outputs = {(port, clock, edge) for port, _, clock, edge in flat["arrivals"]}
    for key in [key for key in arcs if key[0] == "arrival"]:
        if key[1:] not in flat_outputs:
            failures.append(f"timing: {label} has a clock-to-output arc of {key[1]} from {key[2]} that flat timing lacks")
        del arcs[key]
    for (clock, rf), (minimum, maximum) in flat["latencies"].items():
        for side, flat_value in (("min", minimum), ("max", maximum)):
            model_value = arcs.pop(("latency", clock, rf, side), None)
            if model_value is None:
                failures.append(f"timing: {label} has no {side} clock tree arc of {clock} ({rf})")
                continue
            judge(f"{side} clock latency {clock} {rf}", model_value, flat_value)
    for key in arcs:
        failures.append(f"timing: {label} has an arc that flat timing lacks: {' '.join(map(str, key))}")
    for text in mismatches[:10]:
        failures.append(f"timing: {label} disagrees with flat timing, {text}")
    if len(mismatches) > 10:
        failures.append(f"timing: {label} disagrees with flat timing in {len(mismatches) - 10} more arcs")
    if compared == 0:
        failures.append(f"timing: {label} and flat timing have no arc in common")
    return compared, worst


def read_netlist(path, top):
    text = path.read_text()
    module = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path} has no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    listed = {name.strip() for name in module.group(1).split(",")}
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if listed != declared:
        raise ValueError(f"{path}: the port list and the declarations of {top} differ")
    physical = logic = 0
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", module.group(2), re.M):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        if PHYSICAL_CELLS.match(master):
            physical += 1
        else:
            logic += 1
    supplies = len(re.findall(r"\.(?:VDD|VSS)\s*\(", module.group(2)))
    return dict(ports=ports, physical=physical, logic=logic, supplies=supplies)


def read_spef_ports(path):
    names, ports, design, section = {}, {}, None, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = words[0]
            elif section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                name = names.get(words[0], words[0]).replace("\\", "")
                ports[name] = {"I": "input", "O": "output", "B": "inout"}.get(words[1], words[1])
    if design is None:
        raise ValueError(f"{path} has no *DESIGN line")
    return design, ports


def sdc_port_names(path):
    names = set()
    for braced, bare in re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", path.read_text()):
        names.update((braced or bare).split())
    return names


def side_of(box, width, height):
    if box[0] <= EDGE_TOLERANCE:
        return "west"
    if box[2] >= width - EDGE_TOLERANCE:
        return "east"
    if box[1] <= EDGE_TOLERANCE:
        return "south"
    if box[3] >= height - EDGE_TOLERANCE:
        return "north"
    return "inside"


def check_lef(lef, die, macros, reference, failures):
    width, height = die[2] - die[0], die[3] - die[1]
    size = lef["size"]
    if abs(size[0] - width) > EDGE_TOLERANCE or abs(size[1] - height) > EDGE_TOLERANCE or any(lef["origin"]):
        failures.append(f"lef: SIZE {size[0]} BY {size[1]} at origin {lef['origin']}, the die is {width:.3f} by {height:.3f} at (0, 0)")

    signal = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    compare_ports("LEF", reference, signal, failures)
    for supply, use in SUPPLIES.items():
        pin = lef["pins"].get(supply)
        if pin is None or pin["use"] != use or not pin["shapes"]:
            failures.append(f"lef: no {supply} pin with USE {use} and shapes")

    # macro rows bound the middle band, and the south pins lie east of the macros
    shift_x, shift_y = die[0], die[1]
    boxes = [box for _, box in macros.values()]
    north = [box for box in boxes if box[1] > (die[1] + die[3]) / 2]
    south = [box for box in boxes if box[1] <= (die[1] + die[3]) / 2]
    band = (max((box[3] for box in south), default=die[1]) - shift_y, min((box[1] for box in north), default=die[3]) - shift_y)
    east_edge = max((box[2] for box in boxes), default=die[0]) - shift_x
    if not boxes:
        failures.append("lef: the layout facts list no macro, so the middle band is unknown")
    for name in sorted(signal):
        shapes = lef["pins"][name]["shapes"]
        if not shapes:
            failures.append(f"pins: {name} has no shape in the LEF")
            continue
        prefix, side, layer = next(rule for rule in SIDE_RULES if name.startswith(rule[0]))
        for shape_layer, box in shapes:
            actual = side_of(box, size[0], size[1])
            if actual != side or shape_layer != layer:
                failures.append(f"pins: {name} is on the {actual} edge on {shape_layer}, the plan puts it on the {side} edge on {layer}")
            elif prefix == "fail_" and not band[0] <= (box[1] + box[3]) / 2 <= band[1]:
                failures.append(f"pins: {name} at y {(box[1] + box[3]) / 2:.2f} lies outside the middle band {band[0]:.2f} to {band[1]:.2f}")
            elif side == "south" and (box[0] + box[2]) / 2 < east_edge:
                failures.append(f"pins: {name} at x {(box[0] + box[2]) / 2:.2f} lies west of the macros' east edge {east_edge:.2f}")


def kit_header(libs, kit_corner):
    found = sorted(libs.glob(f"asap7sc7p5t_SEQ_RVT_{kit_corner}_nldm_*.lib"))
    if len(found) != 1:
        raise ValueError(f"expected one restricted SEQ RVT {kit_corner} library in {libs}, found {len(found)}")
    text = found[0].read_text()[:20000]
    values = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{key}\s*:\s*([-\d.]+)", text)
        if not match:
            raise ValueError(f"{found[0]} has no {key}")
        values[key] = float(match.group(1))
    return values


def check(args):
    failures = []
    notes = []
    views = args.views
    design = json.loads((ROOT / "design.json").read_text())
    top = design["top"]

    # reference ports: the RTL top, and the interface's table
    reference = read_rtl_top(args.rtl, top)
    notes.append(f"RTL top {top}: {len(reference)} ports, {len(bits(reference))} bits")
    if args.interface:
        compare_ports("the interface's port table", reference, bits(read_interface(args.interface)), failures)

    die, macros = read_facts(views / "layout.facts")
    lef = read_lef(views / "bira.lef", top)
    check_lef(lef, die, macros, reference, failures)
    notes.append(f"LEF {lef['size'][0]} x {lef['size'][1]} um, {len(lef['pins'])} pins; die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # netlists
    timing_netlist = read_netlist(views / "bira.v", top)
    compare_ports("timing netlist", reference, timing_netlist["ports"], failures)
    if timing_netlist["physical"]:
        failures.append(f"netlist: the timing netlist holds {timing_netlist['physical']} physical cells")
    physical_netlist = read_netlist(views / "bira_lvs.v", top)
    signal = {name: direction for name, direction in physical_netlist["ports"].items() if name not in SUPPLIES}
    compare_ports("LVS netlist", reference, signal, failures)
    for supply in SUPPLIES:
        if physical_netlist["ports"].get(supply) != "inout":
            failures.append(f"netlist: the LVS netlist has no inout port {supply}")
    if not physical_netlist["physical"]:
        failures.append("netlist: the LVS netlist holds no physical cell (fill or tap)")
    if physical_netlist["logic"] != timing_netlist["logic"]:
        failures.append(f"netlist: the LVS netlist has {physical_netlist['logic']} logic instances, the timing netlist {timing_netlist['logic']}")
    if physical_netlist["supplies"] < physical_netlist["logic"]:
        failures.append(f"netlist: only {physical_netlist['supplies']} supply connections for {physical_netlist['logic']} logic instances")
    notes.append(f"netlists: {timing_netlist['logic']} logic instances, and {physical_netlist['physical']} physical ones in the LVS netlist")

    # parasitics, one file for each model of the extraction rules
    spefs = sorted(views.glob("bira_rc*.spef"))
    if args.rules:
        models = len(re.findall(r"^DensityModel\s+\d+", args.rules.read_text(), re.M))
        if len(spefs) != models:
            failures.append(f"spef: {len(spefs)} SPEF files for the {models} models of {args.rules.name}")
    if not spefs:
        failures.append("spef: no SPEF in the views")
    for spef in spefs:
        name, ports = read_spef_ports(spef)
        if name != top:
            failures.append(f"spef: {spef.name} is of design {name}")
        compare_ports(spef.name, reference, {port: direction for port, direction in ports.items() if port not in SUPPLIES}, failures)

    # constraints of both modes name only ports of the block
    known = set(bits(reference)) | set(reference)
    for mode in MODES:
        sdc = views / f"bira_{mode}.sdc"
        if not sdc.exists():
            failures.append(f"sdc: {sdc.name} is missing")
            continue
        unknown = sorted(name for name in sdc_port_names(sdc)
                         if not any(re.fullmatch(re.escape(name).replace(r"\*", ".*"), port) for port in known))
        if unknown:
            failures.append(f"sdc: {sdc.name} names ports the block lacks: {', '.join(unknown[:4])}")
        if "create_clock" not in sdc.read_text():
            failures.append(f"sdc: {sdc.name} creates no clock")

    # Liberty models against flat timing at each corner
    models = {}
    for corner, kit_corner in CORNERS.items():
        model = liberty_model(views / f"bira_{corner}.lib", top)
        models[corner] = model
        compare_ports(f"{corner} Liberty", reference, {name: pin["direction"] for name, pin in model["pins"].items()
                                                       if name not in SUPPLIES}, failures)
        if args.libs:
            expected = kit_header(args.libs, kit_corner)
            for key, value in expected.items():
                found = model["header"].get(key)
                if found is None or abs(float(found) - value) > 1e-6:
                    failures.append(f"liberty: the {corner} model has {key} {found}, the kit's {kit_corner} libraries {value:g}")
        if model["header"].get("time_unit") != "1ps":
            failures.append(f"liberty: the {corner} model's time unit is {model['header'].get('time_unit')}, expected 1ps")

    flat_files = dict(args.flat or [])
    if not flat_files:
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
            jobs = {corner: pool.submit(run_flat, views, corner, kit_corner, views / f"flat_{corner}.txt", args.timeout)
                    for corner, kit_corner in CORNERS.items()}
            flat_files = {corner: job.result() for corner, job in jobs.items()}
    for corner in CORNERS:
        if corner not in flat_files:
            failures.append(f"timing: no flat timing at the {corner} corner")
            continue
        flat = read_flat(Path(flat_files[corner]))
        compared, (difference, where) = compare_timing(f"{corner} model", models[corner], flat, failures)
        notes.append(f"{corner}: {compared} arcs against flat timing, largest difference {difference:+.2f} ps ({where})")

    return failures, notes


def report(failures, notes, label):
    for note in notes:
        print(f"  {note}")
    for failure in failures[:80]:
        print(f"  FAIL {failure}")
    if len(failures) > 80:
        print(f"  ... and {len(failures) - 80} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"check_views: {verdict} {label}: {len(failures)} failures")
    return not failures


def selftest(args):
    """Every case under tests/cases/views is the good case with some files replaced."""
    good = CASES / "good"
    if not good.is_dir():
        sys.exit(f"check_views: FAIL no {good}")
    outcomes = []
    for case in sorted(path for path in CASES.iterdir() if path.is_dir()):
        expect = (case / "expect").read_text().strip() if (case / "expect").exists() else None
        if case != good and expect is None:
            outcomes.append(f"{case.name}: no expect file")
            continue
        with tempfile.TemporaryDirectory() as scratch:
            views = Path(scratch)
            for path in good.iterdir():
                if path.name != "expect":
                    shutil.copy(path, views / path.name)
            for path in case.iterdir():
                if path.name == "expect":
                    continue
                if path.name.endswith(".absent"):
                    (views / path.name[:-len(".absent")]).unlink()
                else:
                    shutil.copy(path, views / path.name)
            case_args = argparse.Namespace(**vars(args))
            case_args.views = views
            case_args.rtl = views / "top.sv"
            case_args.interface = None
            case_args.rules = None
            case_args.libs = None
            case_args.flat = [(corner, views / f"flat_{corner}.txt") for corner in CORNERS]
            try:
                failures, _ = check(case_args)
                text = "\n".join(failures)
            except (ValueError, RuntimeError, OSError) as error:
                failures, text = ["error"], str(error)
        if case == good:
            passed = not failures
            outcomes.append(f"{case.name}: {'PASS' if passed else 'FAIL ' + text[:300]}")
        else:
            passed = bool(failures) and expect in text
            outcomes.append(f"{case.name}: {'fails as expected' if passed else 'did not fail with ' + repr(expect) + ': ' + text[:300]}")
        if not passed:
            outcomes[-1] = "WRONG " + outcomes[-1]
    for outcome in outcomes:
        print(f"  {outcome}")
    wrong = [outcome for outcome in outcomes if outcome.startswith("WRONG")]
    print(f"check_views: self-test {'FAIL' if wrong else 'PASS'}: {len(outcomes)} cases, {len(wrong)} wrong")
    return not wrong


def corner_file(text):
    corner, _, path = text.partition("=")
    if corner not in CORNERS or not path:
        raise argparse.ArgumentTypeError(f"expected CORNER=FILE with CORNER one of {', '.join(CORNERS)}")
    return corner, Path(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, nargs="?", help="folder of the views that make views writes")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl" / "bira.sv")
    parser.add_argument("--interface", type=Path, default=ROOT / "doc" / "interface.rst")
    parser.add_argument("--rules", type=Path, help="extraction rules, whose models each need a SPEF")
    parser.add_argument("--libs", type=Path, help="restricted libraries, for the corners' voltage and temperature")
    parser.add_argument("--flat", type=corner_file, action="append", help="CORNER=FILE: a flat timing dump instead of an sta run")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--selftest", action="store_true", help="run the cases under tests/cases/views")
    args = parser.parse_args()

    if args.selftest:
        sys.exit(0 if selftest(args) else 1)
    if args.views is None:
        parser.error("name the views folder")
    try:
        if not args.views.is_dir():
            raise ValueError(f"{args.views} is not a folder")
        failures, notes = check(args)
    except (ValueError, RuntimeError, OSError, KeyError, subprocess.TimeoutExpired) as error:
        sys.exit(f"check_views: FAIL {args.views}: {error}")
    sys.exit(0 if report(failures, notes, str(args.views)) else 1)


if __name__ == "__main__":
    main()
