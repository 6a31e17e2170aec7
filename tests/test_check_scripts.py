#!/usr/bin/env python3
"""Each of the flow's own checks passes a good input and fails a bad one."""

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
ALLOWED = ROOT / "build" / "libs" / "allowed.txt"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


# script, arguments, expected exit code, text the output must hold
def cases(allowed):
    return [
        ("check_cells.py", ["--allowed", allowed, CASES / "netlist_listed_cells.v"], 0, "PASS"),
        ("check_cells.py", ["--allowed", allowed, CASES / "netlist_banned_cell.v"], 1, "INVxp33_ASAP7_75t_R 1"),
        ("check_cells.py", ["--allowed", allowed, CASES / "no_such_netlist.v"], 1, "does not exist"),
        ("slvt_share.py", [CASES / "netlist_listed_cells.v"], 0, "SLVT 0.0%"),
        ("slvt_share.py", [CASES / "netlist_slvt_heavy.v"], 1, "SLVT 66.7%"),
        ("check_floorplan.py", ["--stage", "place", CASES / "floorplan_meets_plan.facts"], 0, "PASS"),
        ("check_floorplan.py", ["--stage", "place", CASES / "floorplan_fail_pins_south.facts"], 1,
         "fail_valid is on the south edge on M5, expected west on M4"),
        ("check_floorplan.py", ["--stage", "place", CASES / "floorplan_macro_facing_away.facts"], 1,
         "u_row_a1.u_macro has its pins on the east edge, expected west"),
        ("check_floorplan.py", ["--stage", "place", CASES / "floorplan_chain_broken.facts"], 1, "chain 3 breaks"),
        ("check_floorplan.py", ["--stage", "place", CASES / "floorplan_first_stage_scanned.facts"], 1,
         "is a synchronizer stage but is a scan flop"),
        ("check_floorplan.py", ["--stage", "place", CASES / "floorplan_truncated.facts"], 1, "no END line"),
        ("check_floorplan.py", ["--stage", "floorplan", CASES / "floorplan_meets_plan.facts"], 1, "at the floorplan, expected 56"),
        ("cell_summary.py", ["--stages", "place", "--out", Path(tempfile.gettempdir()) / "cells_unused.rst",
                             CASES / "cell_reports_truncated"], 1, "no off the list line"),
        ("cell_summary.py", ["--stages", "place", "--out", Path(tempfile.gettempdir()) / "cells_unused.rst",
                             CASES / "cell_reports_miscounted"], 1, "logic flavours do not add up to 35233"),
        ("pin_table.py", [CASES / "views" / "good" / "bira.lef", "--run", "good", "--out",
                          Path(tempfile.gettempdir()) / "pins_good.txt"], 0, "pin_table: "),
        ("pin_table.py", [CASES / "pin_table_pin_inside.lef", "--run", "bad", "--out",
                          Path(tempfile.gettempdir()) / "pins_bad.txt"], 1, "pin apb_psel at 20.0 10.0 20.024 10.084 touches 0 die edges"),
        ("scan_enables.py", [CASES / "scan_enable_buffered.v", "--max-depth", "12"], 0, "SCAN ENABLES PASS"),
        ("scan_enables.py", [CASES / "scan_enable_buffered.v", "--max-depth", "2"], 1,
         "longest enable path of 3 cells exceeds 2"),
        ("clock_report.py", [CASES / "clock_report" / "tree_built.facts"], 0, "Clock-gate groups of clk: 3"),
        ("clock_report.py", [CASES / "clock_report" / "register_unclocked.facts"], 1, "no clock reaches"),
        ("clock_report.py", [CASES / "clock_report" / "clock_without_sinks.facts"], 1, "clock pclk reaches no register"),
        ("clock_report.py", [CASES / "clock_report" / "unparsed_line.facts"], 1, "line 14: cannot parse"),
        ("clock_report.py", [CASES / "clock_report" / "truncated.facts"], 1, "without an END line"),
        ("clock_report.py", [CASES / "clock_report" / "before_tree.facts"], 1, "from before the clock tree"),
    ]


def test_checks():
    if not ALLOWED.exists():
        raise AssertionError(f"{ALLOWED} is missing: run make libs")
    failed = []
    for script, arguments, expected, text in cases(ALLOWED):
        code, output = run(script, *arguments)
        label = f"{script} {' '.join(Path(str(a)).name for a in arguments)}"
        if code != expected or text not in output:
            failed.append(f"{label}: exit {code}, expected {expected} with {text!r}\n{output}")
        else:
            print(f"ok  {label}: exit {code}")
    assert not failed, "\n".join(failed)


# A stage report is written for a listed and for a banned netlist, and the
# summary takes the first and refuses the second and a missing stage.
def test_cell_reports():
    failed = []
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        steps = [
            ("check_cells.py", ["--allowed", ALLOWED, "--stage", "synth", "--report", folder / "good" / "cells_synth.txt",
                                CASES / "netlist_listed_cells.v"], 0, None),
            ("check_cells.py", ["--allowed", ALLOWED, "--stage", "synth", "--report", folder / "bad" / "cells_synth.txt",
                                CASES / "netlist_banned_cell.v"], 1, None),
            ("cell_summary.py", ["--stages", "synth", "--out", folder / "good.rst", folder / "good"], 0, "PASS 1 stages"),
            ("cell_summary.py", ["--stages", "synth", "--out", folder / "bad.rst", folder / "bad"], 1,
             "1 instances off the list: INVxp33_ASAP7_75t_R (1)"),
            ("cell_summary.py", ["--stages", "synth,place", "--out", folder / "short.rst", folder / "good"], 1,
             "no report for stage place"),
            # a copy of the list in another folder counts as the same list, another list does not
            ("check_cells.py", ["--allowed", ALLOWED, "--stage", "synth", "--report", folder / "copy" / "cells_synth.txt",
                                CASES / "netlist_listed_cells.v"], 0, None),
            ("check_cells.py", ["--allowed", folder / "copy_list.txt", "--stage", "place", "--report",
                                folder / "copy" / "cells_place.txt", CASES / "netlist_listed_cells.v"], 0, None),
            ("cell_summary.py", ["--stages", "synth,place", "--out", folder / "copy.rst", folder / "copy"], 0,
             "PASS 2 stages"),
            ("check_cells.py", ["--allowed", ALLOWED, "--stage", "synth", "--report", folder / "mixed" / "cells_synth.txt",
                                CASES / "netlist_listed_cells.v"], 0, None),
            ("check_cells.py", ["--allowed", folder / "other_list.txt", "--stage", "place", "--report",
                                folder / "mixed" / "cells_place.txt", CASES / "netlist_listed_cells.v"], 0, None),
            ("cell_summary.py", ["--stages", "synth,place", "--out", folder / "mixed.rst", folder / "mixed"], 1,
             "the stages were checked against different lists"),
        ]
        (folder / "copy_list.txt").write_bytes(ALLOWED.read_bytes())
        (folder / "other_list.txt").write_text(ALLOWED.read_text() + "NOT_A_CELL_ASAP7_75t_R\n")
        for script, arguments, expected, text in steps:
            code, output = run(script, *arguments)
            label = f"{script} {' '.join(Path(str(a)).name for a in arguments)}"
            if code != expected or (text and text not in output):
                failed.append(f"{label}: exit {code}, expected {expected} with {text!r}\n{output}")
            else:
                print(f"ok  {label}: exit {code}")

        reports = [
            (folder / "good" / "cells_synth.txt", ["buffer/inverter          0       2       0       2",
                                                    "total                    0       3       0       3",
                                                    "off the list: 0", "result: PASS"]),
            (folder / "bad" / "cells_synth.txt", ["off the list: 1", "  INVxp33_ASAP7_75t_R 1", "result: FAIL"]),
            (folder / "good.rst", [".. Generated by scripts/cell_summary.py from the cells_<stage>.txt reports of check_cells.py.",
                                   "     - ``netlist_listed_cells.v``"]),
        ]
        for path, expected_lines in reports:
            text = path.read_text() if path.exists() else ""
            missing = [line for line in expected_lines if line not in text.splitlines()]
            if missing:
                failed.append(f"{path.name}: lacks {missing}\n{text}")
            else:
                print(f"ok  {path.parent.name}/{path.name} holds its sections")
        if (folder / "bad.rst").exists():
            failed.append("the summary was written from a failing report")
    assert not failed, "\n".join(failed)


# The hand-off folder is written from a complete set and refused when a stage's
# cell-list report is missing or holds a cell off the list.
def test_handoff():
    sys.path.insert(0, str(ROOT / "scripts"))
    from cell_summary import STAGES
    from handoff import VIEWS
    failed = []
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        views, reports = folder / "views", folder / "reports"
        views.mkdir()
        for _, kind, source, _ in VIEWS:
            if kind == "views":
                (views / source).write_text("view\n")
        (views / "check_views.txt").write_text("check_views: PASS views: 0 failures\n")
        (folder / "bira.gds").write_text("gds\n")
        (folder / "bira.odb").write_text("odb\n")
        for stage in STAGES:
            code, output = run("check_cells.py", "--allowed", ALLOWED, "--stage", stage,
                               "--report", reports / f"cells_{stage}.txt", CASES / "netlist_listed_cells.v")
            if code != 0:
                failed.append(f"check_cells.py for stage {stage}: exit {code}\n{output}")
        common = ["--views", views, "--gds", folder / "bira.gds", "--database", folder / "bira.odb", "--reports", reports]
        results = []
        code, output = run("handoff.py", *common, "--out", folder / "good")
        results.append(("complete set", code, output, 0, f"handoff: {len(VIEWS) + len(STAGES) + 1} files"))
        (reports / "cells_grt.txt").rename(folder / "cells_grt.txt")
        code, output = run("handoff.py", *common, "--out", folder / "missing")
        results.append(("grt report missing", code, output, 1, "cells_grt.txt is missing"))
        (folder / "cells_grt.txt").rename(reports / "cells_grt.txt")
        run("check_cells.py", "--allowed", ALLOWED, "--stage", "fill", "--report", reports / "cells_fill.txt",
            CASES / "netlist_banned_cell.v")
        code, output = run("handoff.py", *common, "--out", folder / "banned")
        results.append(("fill report with a banned cell", code, output, 1, "the cell-list summary did not pass"))
        for label, code, output, expected, text in results:
            if code != expected or text not in output:
                failed.append(f"handoff.py {label}: exit {code}, expected {expected} with {text!r}\n{output}")
            else:
                print(f"ok  handoff.py {label}: exit {code}")
        manifest = folder / "good" / "manifest.json"
        if not manifest.exists() or '"reports/cells_eco.txt"' not in manifest.read_text() \
                or '"bira.odb"' not in manifest.read_text():
            failed.append("the manifest of the complete set lacks the database or a stage report")
        for bad in ("missing", "banned"):
            if (folder / bad).exists():
                failed.append(f"a hand-off folder was written for the {bad} case")
    assert not failed, "\n".join(failed)


def main():
    global ALLOWED
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--allowed", type=Path, default=ALLOWED)
    ALLOWED = parser.parse_args().allowed
    try:
        test_checks()
        test_cell_reports()
        test_handoff()
    except AssertionError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    print("check scripts: PASS")


if __name__ == "__main__":
    main()
