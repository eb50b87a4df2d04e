#!/usr/bin/env python3
"""Windows that several draws of the sign-off DRC check covered, and what each found.

Each argument is a sign-off output folder of a run that included the drc check. A window is known by
the box and shape count of each layer of its cut, so the same window drawn twice counts once. The script
fails when a folder, its report or its windows are missing, when a run's note on the windows does
not parse or disagrees with the cuts found, or when a drc check did not pass.
"""
import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class RunError(Exception):
    pass


def window_signature(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    signature = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        info = layout.get_info(index)
        box = region.bbox().to_dtype(layout.dbu)
        signature.append((info.layer, info.datatype, round(box.left, 2), round(box.bottom, 2), round(box.right, 2),
                          round(box.top, 2), region.count()))
    if not signature:
        raise RunError(f"{path}: the cut holds no shapes")
    return tuple(sorted(signature))


def read_run(folder):
    folder = Path(folder)
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise RunError(f"{report_path} is missing")
    check = json.loads(report_path.read_text()).get("checks", {}).get("drc")
    if not check:
        raise RunError(f"{report_path}: no drc check")
    if check.get("status") != "pass":
        raise RunError(f"{report_path}: the drc check's status is {check.get('status')!r}")
    figures = check.get("figures", {})
    for key in ("drc_violations", "drc_stock_markers"):
        if key not in figures:
            raise RunError(f"{report_path}: figure {key} is missing")
    notes = [match for note in check.get("notes", []) if (match := NOTE.search(note))]
    cuts = sorted((folder / "drc").glob("window*.gds"))
    if not cuts:
        raise RunError(f"{folder / 'drc'}: no window cuts")
    if notes:
        drawn, total = int(notes[0].group(1)), int(notes[0].group(2))
    else:
        raise RunError(f"{report_path}: no note on the windows drawn (a run over the whole die has no sampling to add up)")
    if drawn != len(cuts):
        raise RunError(f"{folder}: the note gives {drawn} windows, but {len(cuts)} cuts were found")
    boxes = {window_signature(cut) for cut in cuts}
    return {"folder": str(folder), "windows": boxes, "drawn": drawn, "total": total,
            "violations": int(figures["drc_violations"]["value"]), "stock": int(figures["drc_stock_markers"]["value"])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="sign-off output folders of runs with the drc check")
    arguments = parser.parse_args()
    try:
        runs = [read_run(folder) for folder in arguments.folders]
    except RunError as error:
        print(f"drc_windows: {error}", file=sys.stderr)
        return 1
    totals = {run["total"] for run in runs}
    if len(totals) != 1:
        print(f"drc_windows: the runs tile different dies: {sorted(totals)}", file=sys.stderr)
        return 1
    covered = set()
    print(f"{'run':<50} {'windows':>8} {'new':>5} {'violations':>11} {'stock markers':>14}")
    for run in runs:
        new = len(run["windows"] - covered)
        covered |= run["windows"]
        print(f"{run['folder']:<50} {run['drawn']:>8} {new:>5} {run['violations']:>11} {run['stock']:>14}")
    total = totals.pop()
    print(f"{len(runs)} draws covered {len(covered)} distinct windows of {total} ({100 * len(covered) / total:.1f}%), "
          f"with {sum(run['violations'] for run in runs)} violations beyond the stock blocks' rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
