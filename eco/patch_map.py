#!/usr/bin/env python3
# Patched region picture

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import layout_maps  # noqa: E402

PHYSICAL = ("__fill_", "__decap_", "__tap", "__diode_")
KEPT = (70, 70, 70)
REMOVED = (230, 60, 60)
PATCH = (70, 150, 250)
REPAIR = (90, 220, 220)
FLOP = (120, 240, 90)
MARGIN = 40.0


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: patch_map.py START_DEF ECO_DEF OUT.png LEF...")
    start_def, eco_def, out = sys.argv[1:4]
    sizes = layout_maps.read_sizes(sys.argv[4:])

    # Sort the cells by what the ECO did to them
    _, start_cells, _ = layout_maps.read_def(start_def)
    _, eco_cells, _ = layout_maps.read_def(eco_def)
    start_names = {cell[0] for cell in start_cells}
    eco_names = {cell[0] for cell in eco_cells}
    removed = [cell for cell in start_cells if cell[0] not in eco_names and not any(p in cell[1] for p in PHYSICAL)]
    added = [cell for cell in eco_cells if cell[0] not in start_names and not any(p in cell[1] for p in PHYSICAL)]
    if not added:
        raise SystemExit("patch_map: the ECO added no cells")
    print(f"patch_map: {len(added)} cells added, {len(removed)} removed")

    # Frame the patch with a margin
    # The frame takes the middle 96% of the changed cells, so that a few
    # buffers at the ports do not shrink the picture to the whole die.
    xs = sorted(cell[2] for cell in added + removed)
    ys = sorted(cell[3] for cell in added + removed)
    low = len(xs) // 50
    high = len(xs) - 1 - low
    frame = (xs[low] - MARGIN, ys[low] - MARGIN, xs[high] + MARGIN, ys[high] + MARGIN)
    canvas = layout_maps.Canvas(frame)

    # Draw the kept cells, then the changes on top
    def draw(cell, colour, outline=False):
        width, height = sizes.get(cell[1], (1.0, 2.72))
        if cell[4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        canvas.box(cell[2], cell[3], cell[2] + width, cell[3] + height, colour, outline)

    for cell in eco_cells:
        if cell[0] in start_names and not any(p in cell[1] for p in PHYSICAL):
            draw(cell, KEPT)
    for cell in removed:
        draw(cell, REMOVED, outline=True)
    for cell in added:
        if "__sdf" in cell[1]:
            colour = FLOP
        elif cell[0].startswith("eco_"):
            colour = PATCH
        else:
            colour = REPAIR
        draw(cell, colour)
    canvas.save(out)


if __name__ == "__main__":
    main()
