#!/usr/bin/env python3
"""Collects the checked hand-off views of bira into one folder with a manifest.

The folder holds the final routed database, the GDS, the views that check_views.py
passed, the constraints of both modes, and the cell-list report of every flow stage
with their summary; a missing file, a failed views check or a stage report that is
missing or holds a cell off the list stops it before anything is written."""

import argparse
import datetime
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# hand-off name: (source folder key, source name, what it is)
VIEWS = (
    ("bira.odb", "database", None, "routed database after the ECO (OpenROAD), the source of every view"),
    ("bira.gds", "gds", None, "layout, cells as instances, SRAMs as black boxes"),
    ("bira.lef", "views", "bira.lef", "abstract"),
    ("bira_slow.lib", "views", "bira_slow.lib", "timing model, SS 0.63 V 100 C"),
    ("bira_typical.lib", "views", "bira_typical.lib", "timing model, TT 0.70 V 25 C"),
    ("bira_fast.lib", "views", "bira_fast.lib", "timing model, FF 0.77 V 0 C"),
    ("bira.v", "views", "bira.v", "netlist for timing, no physical cells"),
    ("bira_lvs.v", "views", "bira_lvs.v", "netlist for LVS, with supplies, fill and taps"),
    ("bira_rc0.spef", "views", "bira_rc0.spef", "parasitics, model 0 of the kit's extraction rules"),
    ("bira_func.sdc", "views", "bira_func.sdc", "func constraints as read on the final database at SS"),
    ("bira_shift.sdc", "views", "bira_shift.sdc", "shift constraints as read on the final database at SS"),
    ("constraints/func.sdc", "constraints", "func.sdc", "func constraints as written"),
    ("constraints/shift.sdc", "constraints", "shift.sdc", "shift constraints as written"),
    ("constraints/bira_clocks.sdc", "constraints", "bira_clocks.sdc", "sourced by both modes"),
    ("constraints/bira_ports.sdc", "constraints", "bira_ports.sdc", "sourced by both modes"),
    ("constraints/bira_crossings.sdc", "constraints", "bira_crossings.sdc", "sourced by both modes"),
    ("check_views.txt", "views", "check_views.txt", "report of the views check"),
)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def tool_version(command):
    try:
        result = subprocess.run([command, "-version"], capture_output=True, text=True, timeout=60)
        return result.stdout.strip().splitlines()[0] if result.stdout.strip() else "unknown"
    except (OSError, subprocess.TimeoutExpired):
        return "unknown"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--database", type=Path, required=True, help="the final database that the views come from")
    parser.add_argument("--reports", type=Path, required=True, help="folder holding the stages' cells_<stage>.txt")
    parser.add_argument("--record", type=Path, help="the input record of the stage that wrote the database")
    parser.add_argument("--stages", help="stages whose cell-list reports are handed off, in flow order")
    parser.add_argument("--run", default="", help="name of the flow run in the run table")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    folders = {"views": args.views, "constraints": ROOT / "constraints"}
    sources = []
    for name, folder, source, purpose in VIEWS:
        path = {"gds": args.gds, "database": args.database}.get(folder) or folders[folder] / source
        if not path.is_file():
            sys.exit(f"handoff: FAIL {path} is missing")
        sources.append((name, path, purpose))
    sys.path.insert(0, str(ROOT / "scripts"))
    from cell_summary import STAGES
    stages = args.stages.split(",") if args.stages else STAGES
    for stage in stages:
        path = args.reports / f"cells_{stage}.txt"
        if not path.is_file():
            sys.exit(f"handoff: FAIL {path} is missing")
        sources.append((f"reports/cells_{stage}.txt", path, f"cell-list report of stage {stage}"))

    # only views that passed their own check are handed off
    report = (args.views / "check_views.txt").read_text().strip().splitlines()
    if not report or not report[-1].startswith("check_views: PASS"):
        sys.exit(f"handoff: FAIL the views check did not pass ({report[-1] if report else 'empty report'})")

    staging = args.out.with_name(args.out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    # the summary refuses a stage without a report, an unparsed report and any cell off the list
    (staging / "reports").mkdir(parents=True)
    summary = subprocess.run([sys.executable, str(ROOT / "scripts" / "cell_summary.py"), "--stages", ",".join(stages),
                              "--out", str(staging / "reports" / "cells.rst"), str(args.reports)],
                             capture_output=True, text=True)
    if summary.returncode != 0:
        shutil.rmtree(staging, ignore_errors=True)
        sys.exit(f"handoff: FAIL the cell-list summary did not pass:\n{summary.stdout}{summary.stderr}")

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line.strip()]

    files = []
    for name, path, purpose in sources:
        target = staging / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(path, target)
        files.append(dict(file=name, size=target.stat().st_size, sha256=sha256(target), purpose=purpose))

    database = args.database.resolve()
    manifest = dict(
        design="bira",
        run=args.run or "not named",
        commit=commit,
        changed_files=changed,
        database=dict(path=str(database), sha256=sha256(database),
                      modified=datetime.datetime.fromtimestamp(database.stat().st_mtime, datetime.timezone.utc).isoformat(timespec="seconds")),
        database_inputs=args.record.read_text().splitlines() if args.record and args.record.is_file() else [],
        tools=dict(openroad=tool_version("openroad"), sta=tool_version("sta")),
        written=datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
        files=files,
    )
    target = staging / "reports" / "cells.rst"
    files.append(dict(file="reports/cells.rst", size=target.stat().st_size, sha256=sha256(target),
                      purpose="summary of the stages' cell-list reports, generated by scripts/cell_summary.py"))
    (staging / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    (staging / "sha256sums.txt").write_text("".join(f"{entry['sha256']}  {entry['file']}\n" for entry in files))

    shutil.rmtree(args.out, ignore_errors=True)
    staging.rename(args.out)
    for entry in files:
        print(f"  {entry['size']:>12}  {entry['sha256'][:16]}  {entry['file']}")
    dirty = f", {len(changed)} files changed since it" if changed else ""
    print(f"handoff: {len(files)} files in {args.out}, commit {commit[:7]}{dirty}, run {manifest['run']}")


if __name__ == "__main__":
    main()
