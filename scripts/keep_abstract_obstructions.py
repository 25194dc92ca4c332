#!/usr/bin/env python3
"""Give an ECO block's abstract the obstructions of its base revision.

Usage: keep_abstract_obstructions.py ECO_LEF BASE_LEF [OUT_LEF]

The abstract's obstruction is one box for each layer that the block uses,
from its lowest to its highest shape, so a late change that routes again
moves its edges (the slice's late change on run r5: lower edge 0.256 um in
the base, 0.211 um and then 0.301 um in two ECO revisions). The top level
was built with the base's abstract and its late change keeps that
abstract. This script checks that the ECO abstract equals the base's
outside the OBS section, that it obstructs the same layers, and that each
of its boxes lies inside the base's box on the same layer; only then does
it write the ECO abstract with the base's OBS section (to OUT_LEF, or in
place). Any other difference (comment lines aside) fails, and nothing is
written.
"""

import re
import sys

OBS = re.compile(r"^  OBS\n.*?^  END\n", re.S | re.M)
RECT = re.compile(r"LAYER (\S+) ;\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def content(text):
    """The abstract without its OBS section and its comment lines"""
    return [line for line in OBS.sub("", text).splitlines() if not line.lstrip().startswith("#")]


def obstruction(text, name):
    sections = OBS.findall(text)
    if len(sections) != 1:
        raise SystemExit(f"FAIL obstructions: {name} has {len(sections)} OBS sections, not one")
    boxes = {}
    for layer, *corners in RECT.findall(sections[0]):
        if layer in boxes:
            raise SystemExit(f"FAIL obstructions: {name} has more than one box on {layer}")
        boxes[layer] = tuple(float(value) for value in corners)
    if not boxes:
        raise SystemExit(f"FAIL obstructions: no box read from the OBS section of {name}")
    return sections[0], boxes


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    eco_path, base_path = sys.argv[1], sys.argv[2]
    out_path = sys.argv[3] if len(sys.argv) == 4 else eco_path
    eco_text = open(eco_path).read()
    base_text = open(base_path).read()
    eco_section, eco_boxes = obstruction(eco_text, eco_path)
    base_section, base_boxes = obstruction(base_text, base_path)

    if content(eco_text) != content(base_text):
        raise SystemExit("FAIL abstract: the ECO abstract differs from the base's outside its obstructions")
    if sorted(eco_boxes) != sorted(base_boxes):
        raise SystemExit(f"FAIL layers: the ECO abstract obstructs {sorted(eco_boxes)}, the base {sorted(base_boxes)}")
    outside = []
    for layer, (x1, y1, x2, y2) in sorted(eco_boxes.items()):
        bx1, by1, bx2, by2 = base_boxes[layer]
        if x1 < bx1 or y1 < by1 or x2 > bx2 or y2 > by2:
            outside.append(f"{layer} ({x1} {y1}) ({x2} {y2}) beyond ({bx1} {by1}) ({bx2} {by2})")
    if outside:
        raise SystemExit("FAIL containment: " + "; ".join(outside))

    changed = [layer for layer in sorted(eco_boxes) if eco_boxes[layer] != base_boxes[layer]]
    with open(out_path, "w") as handle:
        handle.write(eco_text.replace(eco_section, base_section))
    print(f"PASS containment: {len(eco_boxes)} layers inside the base's boxes, "
          f"{len(changed)} smaller ({', '.join(changed) or 'none'}); the base's OBS written to {out_path}")


if __name__ == "__main__":
    main()
