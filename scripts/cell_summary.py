#!/usr/bin/env python3
"""Collects the cell-list reports of every stage into one reStructuredText table."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_cells import CLASSES, FLAVORS  # noqa: E402

STAGES = ["synth", "floorplan", "scan", "pdn", "gpl", "place", "tree", "cts", "grt", "route", "fill", "eco"]
CLASS_HEADINGS = {
    "sequential": "Sequential",
    "clock-gate": "Clock gates",
    "buffer/inverter": "Buffers, inverters",
    "logic": "Logic",
    "tie": "Ties",
    "filler/tap/decap": "Fillers, taps, decaps",
    "macro": "Macros",
}
FIELD = re.compile(r"^(stage|read|list|instances|error|off the list|result): (.*)$")
ROW = re.compile(r"^(\S+)\s+(\d+|-)\s+(\d+|-)\s+(\d+|-)\s+(\d+)$")


class ReportError(Exception):
    pass


def read_report(path):
    fields = {}
    rows = {}
    offending = {}
    section = "head"
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path.name} line {number}"
        if not line.strip():
            continue
        field = FIELD.match(line)
        row = ROW.match(line)
        if field:
            key, value = field.groups()
            if key in fields:
                raise ReportError(f"{where}: second {key} line")
            fields[key] = value.strip()
            section = "offending" if key == "off the list" else "head"
        elif line.split() == ["class", *FLAVORS.values(), "total"]:
            section = "table"
        elif section == "table" and row:
            label = row.group(1)
            if label in rows:
                raise ReportError(f"{where}: second row for {label}")
            rows[label] = [None if value == "-" else int(value) for value in row.groups()[1:]]
        elif section == "offending" and re.match(r"^  \S+ \d+$", line):
            master, count = line.split()
            offending[master] = int(count)
        else:
            raise ReportError(f"{where}: cannot read {line!r}")

    if "error" in fields:
        raise ReportError(f"{path.name}: the check could not run: {fields['error']}")
    for key in ("stage", "read", "list", "instances", "off the list", "result"):
        if key not in fields:
            raise ReportError(f"{path.name}: no {key} line")
    if fields["stage"] != path.stem.removeprefix("cells_"):
        raise ReportError(f"{path.name}: names stage {fields['stage']}")
    missing = [label for label in CLASSES + ["total"] if label not in rows]
    extra = [label for label in rows if label not in CLASSES + ["total"]]
    if missing or extra:
        raise ReportError(f"{path.name}: class rows missing {missing}, unknown {extra}")

    # every sum in the report is checked again
    instances = int(fields["instances"].split()[0])
    column_sums = [0, 0, 0]
    for label in CLASSES:
        *flavors, total = rows[label]
        if label == "macro":
            if flavors != [None, None, None]:
                raise ReportError(f"{path.name}: macros have a flavour")
            continue
        if None in flavors or sum(flavors) != total:
            raise ReportError(f"{path.name}: {label} flavours do not add up to {total}")
        column_sums = [a + b for a, b in zip(column_sums, flavors)]
    *flavor_totals, grand_total = rows["total"]
    if flavor_totals != column_sums or grand_total != sum(rows[label][3] for label in CLASSES):
        raise ReportError(f"{path.name}: the total row does not add up")
    if grand_total != instances:
        raise ReportError(f"{path.name}: {grand_total} classified, {instances} instances")
    off_list = int(fields["off the list"])
    if off_list != sum(offending.values()):
        raise ReportError(f"{path.name}: {off_list} off the list, but {sum(offending.values())} listed")
    if off_list:
        masters = ", ".join(f"{master} ({count})" for master, count in sorted(offending.items()))
        raise ReportError(f"{path.name}: {off_list} instances off the list: {masters}")
    if fields["result"] != "PASS":
        raise ReportError(f"{path.name}: result {fields['result']}")
    return {"stage": fields["stage"], "read": fields["read"], "list": fields["list"],
            "instances": instances, "rows": rows}


def list_table(headings, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [headings] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def shown(path):
    """Path relative to the checkout where it lies inside it."""
    root = Path(__file__).resolve().parent.parent
    path = Path(path)
    if path.is_relative_to(root):
        return str(path.relative_to(root))
    # the build folder may be a link to another disk
    build = (root / "build").resolve()
    if path.is_relative_to(build):
        return str(Path("build") / path.relative_to(build))
    return str(path)


def summary(reports, notes):
    # Release 1.1's stages, rebuilt in a folder of their own, name that build's copy
    # of the list: copies whose content is the same count as one list
    lists = sorted({report["list"] for report in reports})
    contents = set()
    for entry in lists:
        path = Path(entry.rsplit(", ", 1)[0])
        if not path.is_file():
            raise ReportError(f"the list {path} that a stage names is missing")
        contents.add(hashlib.sha256(path.read_bytes()).hexdigest())
    if len(contents) != 1:
        raise ReportError(f"the stages were checked against different lists: {lists}")
    list_path, list_size = lists[-1].rsplit(", ", 1)
    databases = sorted({shown(Path(report["read"]).parent) for report in reports})
    lines = [
        ".. Generated by scripts/cell_summary.py from the cells_<stage>.txt reports of check_cells.py.",
        "",
        "Cell list by stage",
        "==================",
        "",
        f"The netlist or database of every stage was checked against the restricted cell list "
        f"(``{shown(list_path)}``, {list_size}). No stage holds a cell off the list. "
        f"The databases were read from {', '.join(f'``{name}``' for name in databases)}. "
        "Cells are counted by master class, with filler, tap and decap cells together.",
        "",
    ]
    for note in notes:
        lines += [note, ""]

    def number(value):
        return f"{value:,}"

    class_rows = []
    for report in reports:
        rows = report["rows"]
        class_rows.append([report["stage"], f"``{Path(report['read']).name}``", number(report["instances"])]
                          + [number(rows[label][3]) for label in CLASSES] + ["0"])
    lines += list_table(["Stage", "Read", "Instances"] + [CLASS_HEADINGS[label] for label in CLASSES] + ["Off list"],
                        [8, 12, 9, 9, 7, 9, 8, 6, 9, 6, 6], class_rows)
    lines += ["", "The threshold flavours count the standard cells without the filler, tap and decap cells, "
              "as the SLVT share is counted.", ""]

    flavor_rows = []
    for report in reports:
        rows = report["rows"]
        counts = [sum(rows[label][index] for label in CLASSES if label not in ("macro", "filler/tap/decap"))
                  for index in range(3)]
        flavor_rows.append([report["stage"]] + [number(count) for count in counts]
                           + [f"{100.0 * counts[2] / sum(counts):.1f}%" if sum(counts) else "-"])
    lines += list_table(["Stage"] + list(FLAVORS.values()) + ["SLVT share"], [16, 21, 21, 21, 21], flavor_rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", type=Path, help="folder holding cells_<stage>.txt")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--stages", default=",".join(STAGES), help="stages that must have a report, in flow order")
    parser.add_argument("--note", action="append", default=[], help="paragraph placed before the tables")
    args = parser.parse_args()

    problems = []
    reports = []
    for stage in args.stages.split(","):
        path = args.reports / f"cells_{stage}.txt"
        if not path.exists():
            problems.append(f"no report for stage {stage} ({path})")
            continue
        try:
            reports.append(read_report(path))
        except (ReportError, OSError, ValueError) as error:
            problems.append(str(error))
    if problems:
        for problem in problems:
            print(f"cell_summary: FAIL {problem}")
        sys.exit(1)

    try:
        text = summary(reports, args.note)
    except ReportError as error:
        sys.exit(f"cell_summary: FAIL {error}")
    args.out.write_text(text)
    print(f"cell_summary: PASS {len(reports)} stages, all cells listed, written to {args.out}")


if __name__ == "__main__":
    main()
