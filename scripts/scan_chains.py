#!/usr/bin/env python3
"""Traces the scan chains and clock paths of a flat bira netlist and finds a simulation model for every cell."""

import argparse
import bisect
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

CHAINS = 16
CHAIN_CLOCKS = ["clk"] * 15 + ["pclk"]

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<punct>[;,.()\[\]{}:=])
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
BUFFER = re.compile(r"BUFx\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"(INV|CKINVDC)x\w*_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"SDF[HL]x\w*_ASAP7_75t_(L|R|SL)$")
FALLING_EDGE_FLOP = re.compile(r"SDFLx")
CLOCK_GATE = re.compile(r"ICGx\w*_ASAP7_75t_(L|R|SL)$")
MACRO = re.compile(r"fakeram_\w+$")

# The one clock-gate function that the clock-gate model file implements: a latch,
# open while CLK is low, holds ENA | SE, and GCLK is CLK AND the latch.
GATE_TYPE = "latch_posedge_precontrol"
GATE_TABLE_PINS = ("CLK ENA SE", "IQ")
GATE_TABLE = {"L L L : - : L", "L L H : - : H", "L H L : - : H", "L H H : - : H", "H - - : - : N"}
GATE_OUTPUT = ("GCLK", "CLK&IQ")
GATE_ROLES = {"clock_gate_clock_pin": "CLK", "clock_gate_enable_pin": "ENA",
              "clock_gate_test_pin": "SE", "clock_gate_out_pin": "GCLK"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        word = match.group(0)
        # an escaped name that needs no escape is the same net as the plain name
        if kind == "escaped" and SIMPLE_NAME.match(word[1:]):
            kind, word = "name", word[1:]
        if kind not in ("space", "comment", "attribute"):
            yield kind, word, match.start(), match.end()
        position = match.end()


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            raise NetlistError("netlist ends inside a statement")
        return self.items[self.index]

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise NetlistError(f"expected {expected!r} but found {item[1]!r} at offset {item[2]}")
        self.index += 1
        return item

    def net(self):
        """One net reference, a constant or a concatenation, as a list of names."""
        kind, word, _, _ = self.take()
        if word == "{":
            nets = self.net()
            while self.peek()[1] == ",":
                self.take()
                nets += self.net()
            self.take("}")
            return nets
        if kind == "number":
            return []
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected a net but found {word!r}")
        if kind == "name" and self.index < len(self.items) and self.peek()[1] == "[":
            self.take()
            bit = self.take()[1]
            if self.peek()[1] == ":":
                raise NetlistError(f"part select of {word} is not supported")
            self.take("]")
            return [f"{word}[{bit}]"]
        return [word]


def read_netlist(path):
    text = Path(path).read_text()
    reader = Reader(text)
    instances = {}
    aliases = []
    modules = 0
    while reader.index < len(reader.items):
        kind, word, _, _ = reader.take()
        if word == "module":
            modules += 1
            if modules > 1:
                raise NetlistError("the netlist must hold one flat module")
            while reader.take()[1] != ";":
                pass
        elif word == "endmodule":
            continue
        elif word in DECLARATIONS:
            while reader.take()[1] != ";":
                pass
        elif word == "assign":
            left = reader.net()
            reader.take("=")
            right = reader.net()
            reader.take(";")
            if len(left) != 1 or len(right) > 1:
                raise NetlistError(f"assign to {left} is not one net to one net or a constant")
            if right:
                aliases.append((left[0], right[0]))
        elif kind in ("name", "escaped"):
            instance = Instance(word, reader.take()[1])
            reader.take("(")
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.take()[1]
                reader.take("(")
                start = end = reader.peek()[2]
                nets = []
                if reader.peek()[1] != ")":
                    nets = reader.net()
                    end = reader.items[reader.index - 1][3]
                reader.take(")")
                instance.pins[pin] = nets
                instance.spans[pin] = (start, end)
                if reader.peek()[1] == ",":
                    reader.take()
            reader.take(")")
            reader.take(";")
            if instance.name in instances:
                raise NetlistError(f"instance {instance.name} appears twice")
            instances[instance.name] = instance
        else:
            raise NetlistError(f"unexpected {word!r} at offset {reader.items[reader.index - 1][2]}")
    if modules != 1:
        raise NetlistError("no module found")
    return text, instances, aliases


def module_ports(path):
    """Port directions of every module in a Verilog file."""
    modules = {}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        ports = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b(.*?)(?=\b(?:input|output|inout)\b|[;)])",
                                       match.group(2), re.S):
            names = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", declaration.group(2)))
            for name in names:
                if name not in ("wire", "reg", "logic", "signed"):
                    ports[name] = declaration.group(1)
        modules[match.group(1)] = ports
    return modules


def group_body(text, start):
    """Text of a Liberty group whose opening brace is at or after start."""
    opening = text.index("{", start)
    depth = 0
    for brace in re.finditer(r"[{}]", text[opening:]):
        depth += 1 if brace.group(0) == "{" else -1
        if depth == 0:
            return text[opening + 1:opening + brace.start()]
    raise ValueError("unbalanced braces")


def read_liberty(paths):
    """Cell names of each Liberty file, which of them are clock gates, and their texts."""
    names, gates, texts = set(), set(), {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        starts = [start for start, _ in cells]
        names.update(name for _, name in cells)
        for match in re.finditer(r"\bclock_gating_integrated_cell\s*:", text):
            index = bisect.bisect(starts, match.start()) - 1
            if index >= 0:
                gates.add(cells[index][1])
        for start, name in cells:
            texts.setdefault(name, (text, start))
    return names, gates, texts


def clock_gate_function(text, start):
    """Type, state table, output function and pins of one Liberty clock-gate cell."""
    body = group_body(text, start)
    found = {"pins": {}, "roles": {}}
    match = re.search(r"\bclock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", body)
    found["type"] = match.group(1) if match else None
    match = re.search(r"\bstatetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)\s*\{[\s\\]*table\s*:\s*\"([^\"]*)\"", body)
    if match:
        found["table_pins"] = (" ".join(match.group(1).split()), " ".join(match.group(2).split()))
        rows = match.group(3).replace("\\\n", " ").replace("\\", " ").split(",")
        found["table"] = {" ".join(row.split()) for row in rows if row.strip()}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
        pin_body = group_body(body, pin.end())
        name = pin.group(1)
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", pin_body)
        if direction and direction.group(1) != "internal":
            found["pins"][name] = direction.group(1)
        output = re.search(r"\b(?:state_)?function\s*:\s*\"([^\"]*)\"", pin_body)
        if output and direction and direction.group(1) == "output":
            found["output"] = (name, "".join(output.group(1).split()))
        for role in GATE_ROLES:
            if re.search(rf"\b{role}\s*:\s*true", pin_body):
                found["roles"][role] = name
    return found


def gate_differences(liberty, model_pins):
    """Ways in which a Liberty clock gate differs from the model's function."""
    differences = []
    if liberty["type"] != GATE_TYPE:
        differences.append(f"its Liberty type is {liberty['type']}, the model's is {GATE_TYPE}")
    if liberty.get("table_pins") != GATE_TABLE_PINS or liberty.get("table") != GATE_TABLE:
        differences.append(f"its Liberty state table is {liberty.get('table_pins')} {sorted(liberty.get('table', []))}")
    if liberty.get("output") != GATE_OUTPUT:
        differences.append(f"its Liberty output function is {liberty.get('output')}")
    if liberty["roles"] != GATE_ROLES:
        differences.append(f"its Liberty pin roles are {liberty['roles']}")
    if model_pins != liberty["pins"]:
        differences.append(f"the model has pins {sorted(model_pins.items())}, the Liberty {sorted(liberty['pins'].items())}")
    return differences


def yosys_unread(path):
    """Cells that Yosys left out of its Liberty models, with its reason."""
    unread = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"Ignoring cell (\S+) (.*?)\.?$", line)
        if match:
            unread[match.group(1)] = match.group(2)
    return unread


class Models:
    def __init__(self, model_files, clock_gate_model, liberty_files, allowed_file, yosys_log):
        self.source = {}
        self.ports = {}
        for path in [clock_gate_model] + list(model_files):
            for name, ports in module_ports(path).items():
                self.source.setdefault(name, str(path))
                self.ports.setdefault(name, ports)
        self.clock_gate_model = str(clock_gate_model)
        self.liberty_names, self.liberty_gates, self.liberty_texts = read_liberty(liberty_files)
        self.allowed = set(Path(allowed_file).read_text().split())
        self.unread = yosys_unread(yosys_log) if yosys_log else {}

    def is_clock_gate(self, cell):
        return bool(CLOCK_GATE.match(cell)) or cell in self.liberty_gates

    def listed_gates(self):
        return sorted(cell for cell in self.allowed if self.is_clock_gate(cell))

    def check_listed_gates(self):
        """Every clock gate of the restricted list has a model of the function its Liberty gives."""
        errors = []
        for cell in self.listed_gates():
            if self.source.get(cell) != self.clock_gate_model:
                errors.append(f"clock gate {cell} is on the restricted list but {self.clock_gate_model} has no model of it")
            elif cell not in self.liberty_texts:
                errors.append(f"clock gate {cell} is on the restricted list but in no Liberty file given")
            else:
                for difference in gate_differences(clock_gate_function(*self.liberty_texts[cell]), self.ports[cell]):
                    errors.append(f"clock gate {cell} does not match {self.clock_gate_model}: {difference}")
        return errors

    def missing_reason(self, cell):
        listed = "" if cell in self.allowed else ", and it is not on the restricted list"
        if self.is_clock_gate(cell):
            return f"{self.clock_gate_model} has no clock gate of that name{listed}"
        if cell in self.unread:
            return f"Yosys read no model from its Liberty ({self.unread[cell]})"
        if cell not in self.liberty_names and cell not in self.allowed:
            return "no Liberty file or model file holds it, and it is not on the restricted list"
        return "no model file holds it"


def check_models(instances, models):
    errors = []
    users = {}
    for instance in instances.values():
        users.setdefault(instance.cell, []).append(instance.name)
    for cell in sorted(users):
        if cell not in models.source:
            count = len(users[cell])
            example = sorted(users[cell])[0]
            errors.append(f"cannot model {cell} ({count} cell{'s' if count > 1 else ''}, e.g. {example}): "
                          f"{models.missing_reason(cell)}")
        elif models.is_clock_gate(cell) and models.source[cell] != models.clock_gate_model:
            errors.append(f"clock gate {cell} is modelled by {models.source[cell]}, not {models.clock_gate_model}")
    for cell in sorted(users):
        if models.is_clock_gate(cell) and cell in models.source and cell not in models.allowed:
            errors.append(f"clock gate {cell} is used but not on the restricted list")
    return errors, users


class Tracer:
    def __init__(self, instances, aliases):
        self.parent = {}
        for left, right in aliases:
            left, right = self.root(left), self.root(right)
            if left != right:
                self.parent[left] = right
        self.loads = {}
        for instance in instances.values():
            for pin, nets in instance.pins.items():
                for net in nets:
                    self.loads.setdefault(self.root(net), []).append((instance, pin))
        self.ports = {}
        for index in range(CHAINS):
            self.ports.setdefault(self.root(f"scan_out[{index}]"), []).append(index)

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def sinks(self, net):
        """Scan inputs and scan_out ports reached from a net through buffers and
        inverters only, each with the counts of buffers and inverters on its way."""
        found = []
        pending = [(self.root(net), 0, 0)]
        seen = set()
        while pending:
            net, buffers, inverters = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            found += [("port", index, buffers, inverters) for index in self.ports.get(net, [])]
            for instance, pin in self.loads.get(net, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, buffers, inverters))
                elif BUFFER.match(instance.cell) and pin == "A":
                    pending += [(self.root(output), buffers + 1, inverters) for output in instance.pins.get("Y", [])]
                elif INVERTER.match(instance.cell) and pin == "A":
                    pending += [(self.root(output), buffers, inverters + 1) for output in instance.pins.get("Y", [])]
        return found

    def chain(self, index):
        flops = []
        buffers = inverters = 0
        net = f"scan_in[{index}]"
        members = set()
        while True:
            found = self.sinks(net)
            where = f"after {flops[-1].name}" if flops else "at scan_in"
            if not found:
                return flops, buffers, inverters, f"ends {where} (net {net}) with no scan input or scan_out behind buffers"
            if len(found) > 1:
                names = ", ".join(f"scan_out[{item}]" if kind == "port" else f"{item.name}.SI" for kind, item, _, _ in found[:4])
                return flops, buffers, inverters, f"forks {where} (net {net}) into {names}"
            kind, item, added_buffers, added_inverters = found[0]
            buffers += added_buffers
            inverters += added_inverters
            if kind == "port":
                if item != index:
                    return flops, buffers, inverters, f"reaches scan_out[{item}]"
                return flops, buffers, inverters, None
            if item.name in members:
                return flops, buffers, inverters, f"loops back to {item.name}"
            members.add(item.name)
            flops.append(item)
            outputs = item.pins.get("QN", [])
            if len(outputs) != 1:
                return flops, buffers, inverters, f"stops at {item.name}, whose QN is unconnected"
            net = outputs[0]

    def clock(self, port, models):
        """Masters on the clock paths from a clock port, and the clock pins they reach,
        each pin with the inversion of the clock it sees."""
        masters = Counter()
        pins = {}
        through = set()
        pending = [(self.root(port), False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                direction = models.ports.get(instance.cell, {}).get(pin)
                # a clock gate without a model is still followed, so that its flops are not reported unclocked
                if direction is None and models.is_clock_gate(instance.cell) and pin in GATE_ROLES.values():
                    direction = "output" if pin == "GCLK" else "input"
                if direction != "input":
                    continue
                if BUFFER.match(instance.cell) or INVERTER.match(instance.cell) or models.is_clock_gate(instance.cell):
                    if pin not in ("A", "CLK"):
                        pins[(instance.name, pin)] = (instance, inverted)
                        continue
                    masters[instance.cell] += 1
                    through.add(instance.name)
                    output = "GCLK" if models.is_clock_gate(instance.cell) else "Y"
                    flips = bool(INVERTER.match(instance.cell))
                    pending += [(self.root(net_out), inverted != flips) for net_out in instance.pins.get(output, [])]
                else:
                    pins[(instance.name, pin)] = (instance, inverted)
        return masters, pins, through


def describe_clock(port, masters, pins, models):
    kinds = Counter()
    for (_, pin), (instance, _) in pins.items():
        if SCAN_FLOP.match(instance.cell):
            kinds["scan flops"] += 1
        elif MACRO.match(instance.cell):
            kinds["macros"] += 1
        elif re.match(r"(DFF|DHL|DLL)", instance.cell):
            kinds["other flops"] += 1
        else:
            kinds[f"{instance.cell} pin {pin}"] += 1
    gates = sum(count for cell, count in masters.items() if models.is_clock_gate(cell))
    lines = [f"clock {port}: {len(pins)} clock pins ({', '.join(f'{count} {kind}' for kind, count in kinds.most_common())})"
             f" through {gates} clock gates and {sum(masters.values()) - gates} buffers and inverters"]
    lines += [f"  {cell} {count}" for cell, count in sorted(masters.items(), key=lambda item: (-item[1], item[0]))]
    return lines


def clocking(flop, flop_clocks):
    clocks = [f"{'inverted ' if inverted else ''}{port}" for port, inverted in flop_clocks.get(flop.name, [])]
    edge = "falling-edge " if FALLING_EDGE_FLOP.match(flop.cell) else ""
    return f"{edge}{flop.cell} on {' and '.join(clocks) or 'no clock'}"


def write_broken(text, chains, kind, path):
    """Netlist copy with one chain broken on purpose, for the check's self-test."""
    edits = []
    if kind == "swap":
        flops = chains[3]
        first, second = flops[len(flops) // 4], flops[3 * len(flops) // 4]
        span_first, span_second = first.spans["SI"], second.spans["SI"]
        edits.append((span_first, text[span_second[0]:span_second[1]]))
        edits.append((span_second, text[span_first[0]:span_first[1]]))
        note = f"chain 3: SI of {first.name} and {second.name} swapped"
    else:
        flop = chains[5][len(chains[5]) // 2]
        edits.append((flop.spans["SE"], "1'b0"))
        note = f"chain 5: SE of {flop.name} tied low"
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(path).write_text(text)
    return note


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog files of the cell and macro models")
    parser.add_argument("--clock-gate-model", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="restricted Liberty files with the clock gates")
    parser.add_argument("--allowed", required=True, help="restricted cell list, one name a line")
    parser.add_argument("--yosys-log", help="log of the Yosys run that wrote the Liberty models")
    parser.add_argument("--include", required=True, help="SystemVerilog include written with the chain lengths")
    parser.add_argument("--order", required=True, help="text file written with every chain's flops in shift order")
    parser.add_argument("--masters", help="text file written with every master, its count and its model")
    parser.add_argument("--break", dest="broken", nargs=2, action="append", default=[], metavar=("KIND", "PATH"),
                        help="also write a copy with one chain broken (swap or scan-enable)")
    arguments = parser.parse_args()
    for kind, _ in arguments.broken:
        if kind not in ("swap", "scan-enable"):
            parser.error(f"unknown break {kind}")

    try:
        text, instances, aliases = read_netlist(arguments.netlist)
        models = Models(arguments.models, arguments.clock_gate_model, arguments.liberty, arguments.allowed,
                        arguments.yosys_log)
    except (NetlistError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("SCAN TRACE FAIL")
        return 1

    # models of every master in use, and of every listed clock gate
    errors, users = check_models(instances, models)
    errors += models.check_listed_gates()
    by_source = Counter(models.source.get(cell, "no model") for cell in users)
    print(f"netlist: {len(instances)} cells of {len(users)} masters")
    for source, count in sorted(by_source.items()):
        print(f"  {count:4d} {'without a model' if source == 'no model' else f'modelled by {source}'}")
    listed = models.listed_gates()
    drives = sorted({cell.split("_")[0] for cell in listed})
    tags = sorted({cell.rsplit("_", 1)[-1] for cell in listed})
    names = f"{', '.join(drives)} in {' and '.join(tags)}" if len(drives) * len(tags) == len(listed) else ", ".join(listed)
    print(f"clock gates on the restricted list: {len(listed)} ({names or 'none'})")
    gate_users = {cell: names for cell, names in users.items() if models.is_clock_gate(cell)}
    print(f"clock gates in the netlist: {sum(len(names) for names in gate_users.values())} "
          f"({', '.join(f'{len(names)} {cell}' for cell, names in sorted(gate_users.items())) or 'none'})")
    if arguments.masters:
        with open(arguments.masters, "w") as listing:
            listing.writelines(f"{cell} {len(users[cell])} {models.source.get(cell, 'no model')}\n" for cell in sorted(users))

    # clock paths
    tracer = Tracer(instances, aliases)
    flop_clocks = {}
    gates_clocked = set()
    for port in sorted(set(CHAIN_CLOCKS)):
        masters, pins, through = tracer.clock(port, models)
        for line in describe_clock(port, masters, pins, models):
            print(line)
        for (name, pin), (instance, inverted) in pins.items():
            if SCAN_FLOP.match(instance.cell) and pin == "CLK":
                flop_clocks.setdefault(name, []).append((port, inverted))
        gates_clocked.update(name for name in through if models.is_clock_gate(instances[name].cell))
    unclocked = sorted(name for names in gate_users.values() for name in names if name not in gates_clocked)
    if unclocked:
        errors.append(f"{len(unclocked)} clock gates are on no path from {' or '.join(sorted(set(CHAIN_CLOCKS)))}, "
                      f"e.g. {unclocked[0]}")

    # chains
    chains = []
    on_chain = set()
    inversions = []
    with open(arguments.order, "w") as order:
        for index in range(CHAINS):
            flops, buffers, inverters, problem = tracer.chain(index)
            chains.append(flops)
            inversions.append((len(flops) + inverters) % 2)
            on_chain.update(flop.name for flop in flops)
            status = f"broken, {problem}" if problem else "traced"
            print(f"trace chain {index:2d} {CHAIN_CLOCKS[index]:4s} {len(flops):4d} flops {buffers:3d} buffers "
                  f"{inverters:2d} inverters, {'inverting' if inversions[-1] else 'not inverting'}, {status}")
            if problem:
                errors.append(f"chain {index} {problem}")
            wrong = [flop for flop in flops
                     if flop_clocks.get(flop.name) != [(CHAIN_CLOCKS[index], False)] or FALLING_EDGE_FLOP.match(flop.cell)]
            if wrong:
                errors.append(f"chain {index}: {len(wrong)} flops do not shift on the rising edge of {CHAIN_CLOCKS[index]}, "
                              f"e.g. {wrong[0].name} ({clocking(wrong[0], flop_clocks)})")
            order.write(f"chain {index} {CHAIN_CLOCKS[index]} {len(flops)} flops\n")
            order.writelines(f"  {flop.name}\n" for flop in flops)

    scan_flops = [instance for instance in instances.values() if SCAN_FLOP.match(instance.cell)]
    left_off = [flop.name for flop in scan_flops if flop.name not in on_chain]
    if left_off:
        errors.append(f"{len(left_off)} scan flops on no chain, e.g. {', '.join(sorted(left_off)[:3])}")
    print(f"scan flops {len(scan_flops)}, on chains {len(on_chain)}")

    # functions, because Icarus takes no array parameter
    with open(arguments.include, "w") as include:
        include.write(f"localparam int LONGEST_CHAIN = {max(len(flops) for flops in chains)};\n\n")
        include.write("function automatic int chain_length(int chain);\n  case (chain)\n")
        include.writelines(f"    {index}: return {len(flops)};\n" for index, flops in enumerate(chains))
        include.write("    default: return 0;\n  endcase\nendfunction\n\n")
        include.write("function automatic logic chain_inverting(int chain);\n  case (chain)\n")
        include.writelines(f"    {index}: return 1'b{parity};\n" for index, parity in enumerate(inversions))
        include.write("    default: return 1'bx;\n  endcase\nendfunction\n")

    for kind, path in arguments.broken:
        if errors:
            break
        print(f"broken copy {path}: {write_broken(text, chains, kind, path)}")

    for error in errors:
        print(f"error: {error}")
    print(f"SCAN TRACE {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
