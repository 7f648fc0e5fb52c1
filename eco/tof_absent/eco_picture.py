#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_picture.py
# Spine picture with the ECO's cells marked
# ------------------------------------------------------------------

import argparse
import os
import sys

import numpy
import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import layout_figure as figure  # noqa: E402

FILL_PREFIX = "sg13g2_fill_"
ECO_LOGIC   = (214, 24, 32)
ECO_DIODE   = (255, 150, 0)
ECO_REPAIR  = (0, 110, 230)
MARGIN_UM   = 200


def main():
    parser = argparse.ArgumentParser(description="Draw the spine of the ECO top with the cells that the ECO added.")
    parser.add_argument("start_def", metavar="START_DEF", help="release top before the ECO")
    parser.add_argument("eco_def", metavar="ECO_DEF", help="ECO top")
    parser.add_argument("--lef", action="append", default=[], help="LEF file (technology first)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=460, help="picture width (px)")
    args = parser.parse_args()

    try:
        if not args.lef:
            raise figure.FigureError("no LEF given")
        macros, sites, routing_layers = figure.read_lefs(args.lef)
        start = figure.read_def(args.start_def)
        eco = figure.read_def(args.eco_def)
    except (OSError, figure.FigureError, ValueError) as error:
        print(f"eco_picture: cannot run: {error}")
        return 2

    dbu = eco["dbu"]
    components = eco["components"]
    added = {name: component for name, component in components.items()
             if name not in start["components"] and not component[0].startswith(FILL_PREFIX)}
    removed = [name for name, component in start["components"].items()
               if name not in components and not component[0].startswith(FILL_PREFIX)]
    if not added:
        print("eco_picture: the ECO top holds no cell that the start lacks")
        return 1

    # Window: the added cells with a margin
    boxes = [figure.placed_box(component, macros, dbu) for component in added.values()]
    left, bottom, right, top = eco["die"]
    margin = MARGIN_UM * dbu
    window = (max(left, min(box[0] for box in boxes) - margin), max(bottom, min(box[1] for box in boxes) - margin),
              min(right, max(box[2] for box in boxes) + margin), min(top, max(box[3] for box in boxes) + margin))
    canvas = figure.Canvas(window, args.width, figure.LEGEND)

    rows = db.Region()
    for site, x, y, count_x, count_y, step_x, step_y in eco["rows"]:
        site_width, site_height = (round(size * dbu) for size in sites[site]["size"])
        rows.insert(db.Box(x, y, x + step_x * (count_x - 1) + site_width,
                           y + step_y * (count_y - 1) + site_height))
    cells = db.Region()
    for component in components.values():
        if macros[component[0]]["class"] == "CORE" and not component[0].startswith(FILL_PREFIX):
            cells.insert(db.Box(*figure.placed_box(component, macros, dbu)))
    row_area = canvas.coverage(rows) > 0.5
    density = figure.smooth(canvas.coverage(cells), 1)
    canvas.pixels[:canvas.die_height][row_area] = figure.ROW_EMPTY
    canvas.blend(numpy.where(row_area, numpy.clip(density / figure.FULL_DENSITY, 0, 1), 0), figure.CELL_FULL)

    for name, component in sorted(components.items()):
        if not macros[component[0]]["class"].startswith("BLOCK"):
            continue
        box = canvas.box_to_pixels(*figure.placed_box(component, macros, dbu))
        box = box[:3] + (min(box[3], canvas.die_height - 1),)
        if box[1] > box[3]:
            continue
        if component[0] == "hpb_part":
            canvas.fill(box, figure.BLOCK_FILL)
            canvas.frame(box, figure.BLOCK_EDGE, 2)
        else:
            canvas.fill(box, figure.MACRO_FILL)
            canvas.frame(box, figure.MACRO_EDGE)

    kinds = {"logic": 0, "diode": 0, "repair": 0}
    for name, component in sorted(added.items()):
        if component[0] == "sg13g2_antennanp":
            colour, kind = ECO_DIODE, "diode"
        elif name.startswith("tof_absent"):
            colour, kind = ECO_LOGIC, "logic"
        else:
            colour, kind = ECO_REPAIR, "repair"
        column0, row0, column1, row1 = canvas.box_to_pixels(*figure.placed_box(component, macros, dbu))
        canvas.fill(((column0 + column1) // 2, (row0 + row1) // 2) * 2, colour, 1)
        kinds[kind] += 1
    canvas.frame((0, 0, canvas.width - 1, canvas.die_height - 1), figure.DIE_EDGE)

    # Legend
    legend_top = canvas.die_height + 8
    for index, (label, colour) in enumerate((("ECO logic", ECO_LOGIC), ("antenna diode", ECO_DIODE),
                                              ("repair cell", ECO_REPAIR))):
        row = legend_top + 12 * index
        canvas.fill((10, row + 4, 10, row + 4), colour, 1)
        canvas.label(label, row + 4, 20, 1, figure.TEXT)
    canvas.draw_labels()

    os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
    canvas.write_png(args.png)
    print(f"eco_picture: {args.eco_def} against {args.start_def}")
    print(f"  window {(window[2] - window[0]) / dbu:.0f} x {(window[3] - window[1]) / dbu:.0f} um "
          f"from y {window[1] / dbu:.0f} um, {canvas.pitch / dbu:.2f} um a pixel")
    print(f"  cells added {len(added)} (logic {kinds['logic']}, diodes {kinds['diode']}, "
          f"repair {kinds['repair']}), removed {len(removed)}, fill left out")
    print(f"eco_picture: wrote {args.png} ({canvas.width} x {canvas.height} px)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
