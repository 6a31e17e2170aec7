#!/usr/bin/env python3
"""Lists the endpoints whose sign-off slack moved between two sign-off runs, and
tells those that the ECO touched from those that it did not.

Reads each run's timing/MODE/CORNER/sta.tsv (the slack rows: endpoint, startpoint
and slack for setup and hold). An endpoint counts as touched when its fan-in cone
in the final netlist, back to the registers, macros and ports that launch it,
holds a net that the ECO changed: a net of the patch's list (new cells' outputs,
nets that gained or lost pins) or a net that the router routed again beside them.
A changed net slows or speeds its driver, whatever path goes through it. With
--spef, a net whose extracted capacitance differs between the two extractions
(a new wire beside it) counts as changed by coupling, and an endpoint reached only
through such nets is counted apart. Endpoints that moved by more than the
threshold and that neither touches are printed one by one.
The figures go into the ECO's run record; nothing here passes or fails a design.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L", "rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?:,|$)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$.\[\]]*")


def plain(name):
    """A Verilog name as the timer prints it: escapes and bit selects as written."""
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    drivers = {}
    inputs = defaultdict(list)
    pins = {}
    masters = {}
    current = None
    text = ""
    with open(path) as lines:
        for line in lines:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    current = (match.group(1), plain(match.group(2).strip()))
                    text = match.group(3).strip()
                else:
                    continue
            else:
                text += line.strip()
            if text.endswith(");"):
                master, name = current
                masters[name] = master
                for pin, expression in CONNECTION.findall(text.rstrip(");") + ")"):
                    nets = [plain(n) for n in NET.findall(expression.replace("{", " ").replace("}", " "))]
                    for net in nets:
                        pins[f"{name}/{pin}"] = net
                        if pin in OUTPUT_PINS:
                            drivers[net] = name
                        else:
                            inputs[name].append(net)
                current = None
    if not masters:
        raise SystemExit(f"slack_moves: no instance read from {path}")
    return drivers, inputs, pins, masters


def cone_nets(net, drivers, inputs, masters, cache):
    if net in cache:
        return cache[net]
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = drivers.get(current)
        if driver is None or SEQUENTIAL.match(masters[driver]):
            continue
        stack.extend(inputs[driver])
    cache[net] = seen
    return seen


def read_capacitances(path):
    """Net name -> total capacitance in fF, from a SPEF with a name map in pF."""
    names = {}
    caps = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("*D_NET"):
                _, index, value = line.split()[:3]
                caps[names.get(index, index).replace("\\", "")] = float(value) * 1000.0
            elif line.startswith("*") and len(names) < 10**7:
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1]
    if not caps:
        raise SystemExit(f"slack_moves: no net read from {path}")
    return caps


def read_slacks(folder, mode, corner):
    rows = {}
    with open(f"{folder}/timing/{mode}/{corner}/sta.tsv") as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            rows[(fields[1], fields[2], fields[5])] = (float(fields[4]) * 1000.0, fields[6] if len(fields) > 6 else "")
    if not rows:
        raise SystemExit(f"slack_moves: no slack rows in {folder}/timing/{mode}/{corner}/sta.tsv")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="sign-off folder of the start")
    parser.add_argument("eco", help="sign-off folder of the ECO")
    parser.add_argument("--netlist", required=True, help="the ECO's final netlist")
    parser.add_argument("--nets", required=True, nargs="+", help="files listing the changed nets")
    parser.add_argument("--threshold", type=float, default=3.0, help="ps")
    parser.add_argument("--spef", nargs=2, metavar=("START", "FINAL"), help="the two extractions")
    parser.add_argument("--cap-change", type=float, default=0.05, help="fF that count as a change")
    args = parser.parse_args()

    changed = set()
    for path in args.nets:
        with open(path) as listed:
            changed |= {n.replace("\\", "") for n in listed.read().split()}
    coupled = set()
    if args.spef:
        start_caps = read_capacitances(args.spef[0])
        final_caps = read_capacitances(args.spef[1])
        coupled = {n for n in final_caps if n in start_caps
                   and abs(final_caps[n] - start_caps[n]) > args.cap_change} - changed
        print(f"nets whose capacitance moved by more than {args.cap_change} fF, off the changed list: {len(coupled)}")
    drivers, inputs, pins, masters = read_netlist(args.netlist)
    cache = {}
    untouched_moves = []
    totals = Counter()
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            base = read_slacks(args.base, mode, corner)
            eco = read_slacks(args.eco, mode, corner)
            for key in sorted(set(base) & set(eco)):
                delta = eco[key][0] - base[key][0]
                if abs(delta) <= args.threshold:
                    continue
                kind, check, endpoint = key
                net = pins.get(endpoint, endpoint)
                cone = cone_nets(net, drivers, inputs, masters, cache)
                touched = "changed" if cone & changed else "coupled" if cone & coupled else "untouched"
                totals[(mode, corner, kind, touched)] += 1
                if touched == "untouched":
                    untouched_moves.append((mode, corner, kind, check, endpoint, base[key][0], eco[key][0], delta))
            missing = set(base) ^ set(eco)
            if missing:
                print(f"{mode} {corner}: {len(missing)} endpoints in one run only")
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            line = [f"{mode} {corner}:"]
            for kind in ("max", "min"):
                counts = [totals[(mode, corner, kind, t)] for t in ("changed", "coupled", "untouched")]
                line.append(f"{kind} moved {sum(counts)} (through a changed net {counts[0]}, "
                            f"through coupling only {counts[1]}, untouched {counts[2]})")
            print(" ".join(line))
    for row in untouched_moves:
        print("untouched: %s %s %s %s %s: %.1f -> %.1f (%+.1f) ps" % row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
