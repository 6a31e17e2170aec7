#!/usr/bin/env python3
"""Logic difference between two synthesized netlists, written as a patch for a routed database.

Every register, output port and macro input of the new netlist is compared with the
old one by the structure of its fan-in cone, read through buffers, with registers,
ports and macros as leaves. Where a cone differs, the patch rebuilds it from the new
netlist and stops wherever a net of the same structure exists in the old netlist and
its driver is still in the final netlist of the database. The patch is a list of Tcl
commands that eco/patch.tcl defines.
"""

import argparse
import collections
import glob
import hashlib
import os
import re
import subprocess
import sys
import tempfile

OUTPUT_PINS = {"Y", "QN", "GCLK", "L", "H", "rd_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[(){},.;]")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def function_of(master):
    match = re.match(r"(.*?)x(?:\d|p)", master)
    return match.group(1) if match else master


class Netlist:
    """A flat netlist: cells with their pins, each pin's net list (a bus pin has several)"""

    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "wire"):
                self.declare(head, tokens[1:])
            elif head in ("module", "endmodule", "assign"):
                if head == "assign":
                    raise ValueError(f"{path}: assign statements are not read: {statement.strip()[:80]}")
            elif len(tokens) > 2 and tokens[2] == "(":
                self.cell(tokens)
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads[net].append((name, pin, bit))

    def declare(self, kind, tokens):
        for name in tokens:
            if kind == "input":
                self.inputs.add(clean(name))
            elif kind == "output":
                self.outputs.add(clean(name))

    def cell(self, tokens):
        master = tokens[0]
        name = clean(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                assert tokens[index + 2] == "("
                index += 3
                nets = []
                depth = 0
                while True:
                    token = tokens[index]
                    index += 1
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    elif token not in ("{", "}", ","):
                        nets.append(clean(token))
                pins[pin] = nets
            else:
                index += 1
        self.cells[name] = (master, pins)


def widen_ports(netlist):
    """Port names in the header are whole buses: take the bits that cells use"""
    used = set(netlist.driver) | set(netlist.loads)
    for kind in ("inputs", "outputs"):
        names = getattr(netlist, kind)
        bits = {net for net in used if re.sub(r"\[\d+\]$", "", net) in names}
        setattr(netlist, kind, names | bits)


class Cones:
    """Structural hash of every net, read through buffers"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def is_register(self, name):
        return self.netlist.cells[name][0].startswith(("DFF", "SDF", "ICG"))

    def leaf(self, net):
        netlist = self.netlist
        if re.fullmatch(r"\d+'[bhd].*", net):
            return f"const {net[-1]}"
        if net not in netlist.driver:
            if net in netlist.inputs:
                return f"port {net}"
            return f"undriven {net}"
        name, pin, bit = netlist.driver[net]
        master = netlist.cells[name][0]
        if self.is_register(name) or master.startswith("fakeram"):
            return f"cell {name} {pin} {bit}"
        if master.startswith("TIE"):
            return f"const {pin}"
        return None

    def hash(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            name, pin, bit = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = [(p, nets[0]) for p, nets in sorted(pins.items()) if p not in OUTPUT_PINS]
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = function_of(master)
            if function == "BUF":
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                text = function + "(" + ",".join(f"{p}={self.memo[n]}" for p, n in inputs) + ")"
                self.memo[current] = "h" + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def endpoints(netlist):
    """Register data and enable pins, clock gate enables, macro inputs and output ports"""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if master.startswith(("DFF", "SDF")):
            found[f"{name}/D"] = pins["D"][0]
        elif master.startswith("ICG"):
            found[f"{name}/ENA"] = pins["ENA"][0]
        elif master.startswith("fakeram"):
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS or pin == "clk":
                    continue
                for bit, net in enumerate(reversed(nets)):
                    found[f"{name}/{pin}[{bit}]"] = net
    for port in netlist.outputs:
        if port in netlist.driver or port in netlist.loads:
            found[f"port {port}"] = port
    return found


def combinational(netlist, prefix, ends, names):
    """The netlist's logic between registers: each register output, macro output and
    input port is an input, each endpoint an output, and internal nets carry a prefix
    so that no internal name matches between the two netlists"""
    def port(key):
        return names.setdefault(key, f"p{len(names)}")

    def wire(net):
        return prefix + re.sub(r"[^A-Za-z0-9_]", "_", net)

    inputs = set()
    wires = set()
    lines = []

    def source(net):
        if re.fullmatch(r"\d+'[bhd].*", net):
            return net
        if net in netlist.driver:
            name, pin, bit = netlist.driver[net]
            if netlist.cells[name][0].startswith(("DFF", "SDF", "ICG", "fakeram")):
                key = port(f"cell {name} {pin} {bit}")
                inputs.add(key)
                return key
        elif net in netlist.inputs:
            key = port(f"port {net}")
            inputs.add(key)
            return key
        wires.add(wire(net))
        return wire(net)

    for name, (master, pins) in netlist.cells.items():
        if master.startswith(("DFF", "SDF", "ICG", "fakeram")):
            continue
        connections = []
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                wires.add(wire(nets[0]))
                connections.append(f".{pin}({wire(nets[0])})")
            else:
                connections.append(f".{pin}({source(nets[0])})")
        lines.append(f"  {master} {prefix}c{len(lines)} ({', '.join(connections)});")
    outputs = []
    for end, net in sorted(ends.items()):
        key = port(f"end {end}")
        outputs.append(key)
        lines.append(f"  assign {key} = {source(net)};")
    return inputs, outputs, sorted(wires), lines


def write_module(path, module, inputs, outputs, wires, lines):
    with open(path, "w") as out:
        out.write(f"module {module} (" + ", ".join(sorted(inputs) + outputs) + ");\n")
        out.writelines(f"  input {name};\n" for name in sorted(inputs))
        out.writelines(f"  output {name};\n" for name in outputs)
        out.writelines(f"  wire {name};\n" for name in wires)
        out.write("\n".join(lines) + "\nendmodule\n")


def changed_functionally(old, new, old_ends, new_ends, candidates, libs, workdir, parts=4):
    """Endpoints among the candidates whose logic differs: every endpoint that Yosys's
    equivalence pass does not prove equal counts as changed. The candidates are split
    into parts that run side by side."""
    reads = "\n".join(f"read_liberty -ignore_miss_func {lib}" for lib in libs)
    runs = []
    for part in range(parts):
        ends = candidates[part::parts]
        if not ends:
            continue
        folder = f"{workdir}/part{part}"
        os.makedirs(folder, exist_ok=True)
        names = {}
        gold = combinational(old, "g_", {end: old_ends[end] for end in ends}, names)
        gate = combinational(new, "n_", {end: new_ends[end] for end in ends}, names)
        inputs = gold[0] | gate[0]
        write_module(f"{folder}/gold.v", "gold", inputs, *gold[1:])
        write_module(f"{folder}/gate.v", "gate", inputs, *gate[1:])
        with open(f"{folder}/equiv.ys", "w") as out:
            out.write(f"""{reads}
read_verilog {folder}/gold.v {folder}/gate.v
hierarchy -check
flatten
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_status
""")
        process = subprocess.Popen(["yosys", "-q", "-l", f"{folder}/equiv.log", "-s", f"{folder}/equiv.ys"],
                                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        runs.append((process, folder, names, len(ends)))
    changed = set()
    proved = 0
    for process, folder, names, count in runs:
        code = process.wait()
        log = open(f"{folder}/equiv.log").read()
        found = re.search(r"Found (\d+) \$equiv cells", log)
        if not found or int(found.group(1)) != count:
            sys.exit(f"error: the equivalence run in {folder} did not finish (exit {code})")
        by_port = {value: key for key, value in names.items()}
        unproven = 0
        for match in re.finditer(r"Unproven \$equiv \S+: \\?(p\d+)_gold \\?(p\d+)_gate", log):
            changed.add(by_port[match.group(1)][4:])
            unproven += 1
        summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
        if not summary or int(summary.group(2)) != unproven:
            sys.exit(f"error: the equivalence log in {folder} could not be read in full")
        proved += int(summary.group(1))
    return sorted(changed), proved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="synthesized netlist of the start database")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("final", help="netlist written from the start database")
    parser.add_argument("--patch", required=True, help="Tcl patch list to write")
    parser.add_argument("--report", required=True, help="difference report to write")
    parser.add_argument("--libs", required=True, help="folder of the restricted Liberty files")
    parser.add_argument("--work", required=True, help="folder for the equivalence runs")
    parser.add_argument("--parts", type=int, default=6, help="equivalence runs side by side")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    final = Netlist(args.final)
    for netlist in (old, new, final):
        widen_ports(netlist)
    old_cones = Cones(old)
    new_cones = Cones(new)

    old_registers = {n for n in old.cells if old_cones.is_register(n)}
    new_registers = {n for n in new.cells if new_cones.is_register(n)}
    old_ends = endpoints(old)
    new_ends = endpoints(new)

    # Synthesis maps unchanged logic differently from run to run, so an endpoint
    # whose cone differs in structure is compared by function
    candidates = [end for end, net in sorted(new_ends.items())
                  if end in old_ends and old_cones.hash(old_ends[end]) != new_cones.hash(net)]
    libs = sorted(lib for lib in glob.glob(f"{args.libs}/asap7sc7p5t_*_SS_*.lib*") if "_SEQ_" not in lib)
    if not libs:
        sys.exit(f"error: no restricted Liberty files in {args.libs}")
    changed, proved = changed_functionally(old, new, old_ends, new_ends, candidates, libs, args.work, args.parts)
    added_ends = sorted(set(new_ends) - set(old_ends))
    removed_ends = sorted(set(old_ends) - set(new_ends))
    if added_ends or removed_ends:
        sys.exit(f"error: endpoints added {added_ends[:5]} or removed {removed_ends[:5]}; "
                 "this patch covers changed logic on existing registers only")

    # every old net by structure, where its driver is still in the database
    reusable = {}
    for net, (name, pin, bit) in old.driver.items():
        if name not in final.cells:
            continue
        if function_of(final.cells[name][0]) != function_of(old.cells[name][0]):
            continue
        if function_of(old.cells[name][0]) == "BUF":
            continue
        reusable.setdefault(old_cones.hash(net), (name, pin, bit))

    input_buffer = {}
    for port in final.inputs:
        loads = final.loads.get(port, [])
        if len(loads) == 1 and function_of(final.cells[loads[0][0]][0]) == "BUF":
            input_buffer[port] = (loads[0][0], "Y", 0)

    lines = []
    made = {}
    masters = collections.Counter()
    counter = [0]

    def source(net):
        """A reference to the database net that carries the new netlist's net"""
        if net in made:
            return made[net]
        key = new_cones.hash(net)
        leaf = new_cones.leaf(net)
        if leaf is not None:
            kind, *rest = leaf.split()
            if kind == "cell":
                name, pin, bit = rest
                if name not in final.cells:
                    sys.exit(f"error: leaf {name} is not in the final netlist")
                reference = f"{{pin {{{name}}} {pin}}}"
            elif kind == "port":
                if rest[0] in input_buffer:
                    buffer = input_buffer[rest[0]][0]
                    reference = f"{{pin {{{buffer}}} Y}}"
                else:
                    reference = f"{{port {{{rest[0]}}}}}"
            else:
                sys.exit(f"error: no patch for a leaf of kind {leaf}")
        elif key in reusable:
            name, pin, bit = reusable[key]
            reference = f"{{pin {{{name}}} {pin}}}"
        else:
            name, pin, bit = new.driver[net]
            master, pins = new.cells[name]
            if function_of(master) == "BUF":
                reference = source(pins["A"][0])
            else:
                counter[0] += 1
                cell = f"{args.prefix}{counter[0]}"
                inputs = {p: source(nets[0]) for p, nets in sorted(pins.items()) if p not in OUTPUT_PINS}
                lines.append(f"eco_cell {cell} {master} ;# {name}")
                for p, ref in inputs.items():
                    lines.append(f"eco_connect {cell} {p} {ref}")
                masters[master] += 1
                reference = f"{{pin {cell} {pin}}}"
        made[net] = reference
        return reference

    ends = []
    for end in changed:
        if end.startswith("port "):
            sys.exit(f"error: output port {end} changed; the patch drives register and macro inputs only")
        name, pin = end.rsplit("/", 1)
        if name not in final.cells:
            sys.exit(f"error: endpoint {name} is not in the final netlist")
        reference = source(new_ends[end])
        ends.append(f"eco_endpoint {{{name}}} {pin} {reference}")

    # old cone cells that no unchanged endpoint reads any more
    live = set()
    pending = [net for end, net in old_ends.items() if end not in changed]
    while pending:
        net = pending.pop()
        if net not in old.driver:
            continue
        name = old.driver[net][0]
        if name in live or old_cones.is_register(name) or old.cells[name][0].startswith("fakeram"):
            continue
        live.add(name)
        pending.extend(nets[0] for p, nets in old.cells[name][1].items() if p not in OUTPUT_PINS)
    dead = set()
    pending = [old_ends[end] for end in changed]
    while pending:
        net = pending.pop()
        if net not in old.driver:
            continue
        name = old.driver[net][0]
        if name in live or name in dead or old_cones.is_register(name) or old.cells[name][0].startswith("fakeram"):
            continue
        dead.add(name)
        pending.extend(nets[0] for p, nets in old.cells[name][1].items() if p not in OUTPUT_PINS)

    with open(args.patch, "w") as out:
        out.write(f"# Generated by eco/netlist_diff.py from {args.old}, {args.new} and {args.final}\n")
        out.write(f"# {counter[0]} cells to add, {len(ends)} endpoints to reconnect\n")
        out.write("\n".join(lines + ends) + "\n")

    with open(args.report, "w") as out:
        out.write(f"old netlist {args.old}: {len(old.cells)} cells, {len(old_registers)} registers\n")
        out.write(f"new netlist {args.new}: {len(new.cells)} cells, {len(new_registers)} registers\n")
        out.write(f"registers added {len(new_registers - old_registers)}, removed {len(old_registers - new_registers)}\n")
        out.write(f"endpoints {len(new_ends)}, {len(candidates)} of them mapped differently, "
                  f"{proved} of those proved equal\n")
        out.write(f"endpoints changed {len(changed)}\n")
        for end in changed:
            out.write(f"  {end}\n")
        out.write(f"cells to add {counter[0]}\n")
        for master, count in sorted(masters.items()):
            out.write(f"  {master} {count}\n")
        out.write(f"synthesized cells left without a load {len(dead)}\n")
        for name in sorted(dead):
            out.write(f"  {name} {old.cells[name][0]}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
