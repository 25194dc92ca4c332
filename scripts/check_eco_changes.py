# ----------------------------------------------------------------------
# check_eco_changes.py  Changed instances of an ECO against 3%
# ----------------------------------------------------------------------
"""Usage: check_eco_changes.py ECO_REPORT BASE_REPORT [--limit 3.0]

ECO_REPORT is sign-off's report.json of the ECO revision, whose frozen
check gives cells_added, cells_resized and cells_moved. BASE_REPORT is
the base revision's report.json, whose placed_cells is the level's
instance count."""

import argparse
import json
import sys


def item(ok, name, text):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}", flush=True)
    return ok


def stop(text):
    item(False, "eco_changes/inputs", text)
    print("CHECK FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("eco_report")
parser.add_argument("base_report")
parser.add_argument("--limit", type=float, default=3.0)
args = parser.parse_args()

try:
    eco = json.load(open(args.eco_report))
    base = json.load(open(args.base_report))
except (OSError, ValueError) as error:
    stop(str(error))

frozen = eco.get("checks", {}).get("frozen", {})
if frozen.get("status") not in ("pass", "fail", "open"):
    stop(f"the frozen check of {args.eco_report} did not run (status {frozen.get('status')})")

figures = eco.get("figures", {})
kinds = ["cells_added", "cells_resized", "cells_moved"]
missing = [kind for kind in kinds if kind not in figures]
if missing or "placed_cells" not in base.get("figures", {}):
    stop(f"missing figures: {' '.join(missing) or 'placed_cells of the base'}")

counts = {kind: int(figures[kind]) for kind in kinds}
changed = sum(counts.values())
cells = int(base["figures"]["placed_cells"])
if cells <= 0:
    stop(f"the base has {cells} placed cells")
share = 100.0 * changed / cells
detail = ", ".join(f"{counts[kind]} {kind[6:]}" for kind in kinds)
ok = item(share <= args.limit, "eco_changes/changed",
          f"{changed} of {cells} instances ({share:.2f}%, at most {args.limit:g}%): {detail}")
print("CHECK PASS" if ok else "CHECK FAIL")
sys.exit(0 if ok else 1)
