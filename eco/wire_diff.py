#!/usr/bin/env python3
"""Compares the routing of each net between two DEF files, as sign-off's frozen check
writes them (its start.def and final.def), and reports which nets' wiring changed.

Each net's routing statements are compared as written, and again with the TAPER
keyword taken out, so that a net whose wires keep their shapes but whose segments
changed only their taper flag is told apart from one that was routed again. Nets
routed again that are not on the patch's list are reported with their distance to
the nearest new cell. The figures go into the ECO's run record; nothing here passes
or fails a design.
"""

import argparse
import math
import re
import sys

POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)")


def read_nets(path):
    """Net name -> (routing as written, routing without TAPER), from the NETS section."""
    nets = {}
    name = None
    routing = []
    in_nets = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                routing = []
            if "+ ROUTED" in text or text.startswith("NEW "):
                routing.append(text.replace("+ ROUTED", "").strip().rstrip(";").strip())
            if text.endswith(";") and name is not None:
                written = tuple(sorted(routing))
                shapes = tuple(sorted(r.replace(" TAPER", "") for r in routing))
                nets[name] = (written, shapes)
                name = None
    if not in_nets:
        raise SystemExit(f"wire_diff: no NETS section in {path}")
    return nets


def new_cell_places(def_path, prefix, units):
    places = []
    pattern = re.compile(r"^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as lines:
        for line in lines:
            match = pattern.match(line)
            if match and match.group(1).startswith(prefix):
                places.append((int(match.group(2)) / units, int(match.group(3)) / units))
    return places


def distance(routing, places, units):
    best = math.inf
    last_x = last_y = 0.0
    for statement in routing:
        for text_x, text_y in POINT.findall(statement):
            x = last_x if text_x == "*" else int(text_x) / units
            y = last_y if text_y == "*" else int(text_y) / units
            last_x, last_y = x, y
            for cell_x, cell_y in places:
                best = min(best, math.hypot(x - cell_x, y - cell_y))
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--patch-nets", required=True, help="the patch stage's list of nets to route")
    parser.add_argument("--prefix", default="eco_", help="name prefix of the new cells")
    parser.add_argument("--units", type=int, default=1000, help="DEF units per micron")
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    with open(args.patch_nets) as listed:
        patch = set(listed.read().split())

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    written = sorted(n for n in final if n in start and final[n][0] != start[n][0])
    rerouted = sorted(n for n in written if final[n][1] != start[n][1])
    taper_only = sorted(set(written) - set(rerouted))
    outside = [n for n in rerouted if n not in patch]
    places = new_cell_places(args.final, args.prefix, args.units)
    if outside and not places:
        raise SystemExit(f"wire_diff: no cell named {args.prefix}* in {args.final}")

    print(f"nets: start {len(start)}, final {len(final)}, added {len(added)}, removed {len(removed)}")
    print(f"nets whose routing statements differ: {len(written)}")
    print(f"  shapes differ (routed again): {len(rerouted)}, {len(rerouted) - len(outside)} of them on the patch's list")
    print(f"  only the TAPER flag differs: {len(taper_only)}")
    print(f"added nets on the patch's list: {len([n for n in added if n in patch])} of {len(added)}")
    for name in outside:
        print(f"  routed again, not on the patch's list: {name}, "
              f"{distance(final[name][1], places, args.units):.1f} um from the nearest new cell")
    print(f"changed in all (added, removed, or routing differs): {len(added) + len(removed) + len(written)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
