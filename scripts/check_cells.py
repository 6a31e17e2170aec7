#!/usr/bin/env python3
"""Fails when a netlist or database holds a cell that is not on the approved list."""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<punct>[;,.()\[\]{}:=#+\-*/~&|^?!<>@'])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class ParseError(Exception):
    pass


def verilog_tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"line {line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            yield kind, match.group(0), line
        line += match.group(0).count("\n")
        position = match.end()


def verilog_cells(path):
    """Counter of leaf cell names instantiated in a structural Verilog netlist."""
    statements = []
    current = []
    for kind, word, line in verilog_tokens(Path(path).read_text()):
        current.append((kind, word, line))
        if word in (";", "endmodule"):
            statements.append(current)
            current = []
    if any(word.strip() for _, word, _ in current):
        raise ParseError(f"unterminated statement at line {current[0][2]}")

    modules = set()
    instances = []
    inside = False
    for statement in statements:
        kind, first, line = statement[0]
        if first == "module":
            if inside:
                raise ParseError(f"line {line}: module inside a module")
            inside = True
            modules.add(statement[1][1].lstrip("\\"))
            continue
        if first == "endmodule":
            if not inside:
                raise ParseError(f"line {line}: endmodule outside a module")
            inside = False
            if len(statement) > 1:
                raise ParseError(f"line {line}: text before endmodule")
            continue
        if not inside:
            raise ParseError(f"line {line}: statement outside a module")
        if first in DECLARATIONS or first == "assign":
            continue
        if kind in ("name", "escaped") and len(statement) >= 3:
            second = statement[1]
            if second[0] in ("name", "escaped") and statement[2][1] in ("(", "["):
                instances.append(first.lstrip("\\"))
                continue
            if second[1] == "#":
                instances.append(first.lstrip("\\"))
                continue
        raise ParseError(f"line {line}: unrecognized statement starting {first!r}")
    if inside:
        raise ParseError("missing endmodule")
    return collections.Counter(name for name in instances if name not in modules)


def def_cells(path):
    counts = collections.Counter()
    declared = None
    inside = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
            declared = int(words[1])
        elif words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and words[0] == "-":
            if len(words) < 3:
                raise ParseError(f"line {number}: component without a master")
            counts[words[2]] += 1
    if declared is None:
        raise ParseError("no COMPONENTS section")
    if sum(counts.values()) != declared:
        raise ParseError(f"COMPONENTS declares {declared} but lists {sum(counts.values())}")
    return counts


ODB_DUMP = """
read_db $::env(CHECK_CELLS_ODB)
set count 0
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  dict incr masters "[$master getName] [$master getType]"
  incr count
}
dict for {master number} $masters {
  puts "CELL $master $number"
}
puts "TOTAL $count"
"""


def odb_cells(path):
    """Counter of masters and the LEF class of each, from an OpenROAD database."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ODB_DUMP)
    try:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script.name],
            capture_output=True, text=True, timeout=900,
            env=dict(os.environ, CHECK_CELLS_ODB=str(path)))
    finally:
        os.unlink(script.name)
    counts = collections.Counter()
    lef_classes = {}
    total = None
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["CELL"]:
            if len(words) != 4 or not words[3].isdigit():
                raise ParseError(f"cannot read the listing line {line!r}")
            counts[words[1]] += int(words[3])
            lef_classes[words[1]] = words[2]
        elif words[:1] == ["TOTAL"]:
            total = int(words[1])
    if result.returncode != 0 or total is None:
        output = (result.stdout + result.stderr).splitlines()
        errors = [line for line in output if "ERROR" in line or line.startswith("Error")]
        raise ParseError("openroad could not read the database: " + "\n".join(errors or output[-20:] or ["no output"]))
    if total != sum(counts.values()):
        raise ParseError("instance count does not match the listing")
    return counts, lef_classes


def read_design(path):
    """Counter of masters, and their LEF classes where the input carries them."""
    path = Path(path)
    if not path.exists():
        raise ParseError(f"{path} does not exist")
    lef_classes = None
    if path.suffix == ".v":
        counts = verilog_cells(path)
    elif path.suffix == ".def":
        counts = def_cells(path)
    elif path.suffix == ".odb":
        counts, lef_classes = odb_cells(path)
    else:
        raise ParseError(f"{path}: not a .v, .def or .odb file")
    if not counts:
        raise ParseError(f"{path} holds no cells")
    return counts, lef_classes


def read_cells(path):
    return read_design(path)[0]


# master classes, matched on the name without its flavour
STANDARD_CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavor>L|R|SL)$")
MACRO = re.compile(r"^fakeram_\d+x\d+$")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CLASSES = ["sequential", "clock-gate", "buffer/inverter", "logic", "tie", "filler/tap/decap", "macro"]
CLASS_PATTERNS = [
    ("sequential", re.compile(r"^(DFF|SDF|DHL|DLL)")),
    ("clock-gate", re.compile(r"^ICG")),
    ("buffer/inverter", re.compile(r"^(BUF|HB|INV|CKINV)")),
    ("tie", re.compile(r"^TIE(HI|LO)x")),
    ("filler/tap/decap", re.compile(r"^(FILLER|TAPCELL|DECAP)")),
]
LEF_CLASSES = {
    "tie": {"CORE_TIEHIGH", "CORE_TIELOW"},
    "filler/tap/decap": {"CORE_SPACER", "CORE_WELLTAP"},
    "macro": {"BLOCK"},
}


def classify(master, lef_class=None):
    """Master class and flavour of a cell; a LEF class that disagrees is an error."""
    standard = STANDARD_CELL.match(master)
    if standard:
        flavor = FLAVORS[standard.group("flavor")]
        kind = next((name for name, pattern in CLASS_PATTERNS if pattern.match(standard.group("base"))), "logic")
    elif MACRO.match(master):
        flavor = None
        kind = "macro"
    else:
        raise ParseError(f"cannot classify master {master}")
    if lef_class is not None and lef_class not in LEF_CLASSES.get(kind, {"CORE"}):
        raise ParseError(f"master {master} has LEF class {lef_class}, which does not fit {kind}")
    return kind, flavor


def write_report(path, stage, design, allowed_path, allowed, counts, lef_classes, error):
    lines = [f"stage: {stage}", f"read: {design.absolute()}", f"list: {allowed_path.absolute()}, {len(allowed)} cells"]
    table = {kind: collections.Counter() for kind in CLASSES}
    if error is None:
        try:
            for master, number in counts.items():
                kind, flavor = classify(master, lef_classes.get(master) if lef_classes else None)
                table[kind][flavor] += number
        except ParseError as problem:
            error = str(problem)
    if error is not None:
        lines += [f"error: {error.splitlines()[0]}", "result: FAIL"]
    else:
        total = sum(counts.values())
        lines.append(f"instances: {total} of {len(counts)} masters")
        lines.append("")
        lines.append(f"{'class':<18}{'LVT':>8}{'RVT':>8}{'SLVT':>8}{'total':>8}")
        columns = collections.Counter()
        for kind in CLASSES:
            row = table[kind]
            cells = []
            for flavor in FLAVORS.values():
                cells.append("-" if kind == "macro" else str(row[flavor]))
                columns[flavor] += row[flavor]
            lines.append(f"{kind:<18}" + "".join(f"{cell:>8}" for cell in cells) + f"{sum(row.values()):>8}")
        lines.append(f"{'total':<18}" + "".join(f"{columns[flavor]:>8}" for flavor in FLAVORS.values()) + f"{total:>8}")
        lines.append("")
        offending = {name: number for name, number in counts.items() if name not in allowed}
        lines.append(f"off the list: {sum(offending.values())}")
        lines += [f"  {name} {number}" for name, number in sorted(offending.items())]
        lines.append(f"result: {'FAIL' if offending else 'PASS'}")

    path.parent.mkdir(parents=True, exist_ok=True)
    partial = path.with_name(path.name + ".new")
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(path)
    return error


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--allowed", required=True, type=Path)
    parser.add_argument("--report", type=Path, help="report file by master class and flavour (one design only)")
    parser.add_argument("--stage", help="stage name for the report, by default the design's file name")
    parser.add_argument("designs", nargs="+", type=Path)
    args = parser.parse_args()
    if args.report and len(args.designs) != 1:
        parser.error("--report takes exactly one design")

    # An old report must never stand for a check that stopped early
    if args.report:
        args.report.unlink(missing_ok=True)

    if not args.allowed.exists():
        sys.exit(f"check_cells: FAIL, missing list {args.allowed}")
    allowed = {line.strip() for line in args.allowed.read_text().splitlines() if line.strip()}
    if not allowed:
        sys.exit(f"check_cells: FAIL, {args.allowed} is empty")

    failed = False
    for design in args.designs:
        counts, lef_classes, error = None, None, None
        try:
            counts, lef_classes = read_design(design)
        except (ParseError, OSError, subprocess.TimeoutExpired) as problem:
            error = str(problem)
        if args.report:
            error = write_report(args.report, args.stage or design.stem, design, args.allowed, allowed,
                                 counts, lef_classes, error)
        if error is not None:
            print(f"check_cells: FAIL {design}: {error}")
            failed = True
            continue
        offending = {name: number for name, number in counts.items() if name not in allowed}
        total = sum(counts.values())
        if offending:
            failed = True
            print(f"check_cells: FAIL {design}: {sum(offending.values())} of {total} instances use cells off the list")
            for name, number in sorted(offending.items()):
                print(f"  {name} {number}")
        else:
            print(f"check_cells: PASS {design}: {total} instances of {len(counts)} cells, all listed")
        if args.report:
            print(f"check_cells: report {args.report}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
