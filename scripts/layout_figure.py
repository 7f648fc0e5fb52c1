#!/usr/bin/env python3
# ------------------------------------------------------------------
# layout_figure.py
# Routed top picture with spine cells and clock trees
# ------------------------------------------------------------------

import argparse
import os
import re
import struct
import sys
import time
import zlib
from collections import defaultdict

import numpy
import klayout.db as db
import klayout.lay as lay

# ================================================================== colours

WHITE        = (255, 255, 255)
DIE_EDGE     = (40, 40, 40)
ROW_EMPTY    = (240, 240, 236)
CELL_FULL    = (50, 54, 60)
BLOCK_FILL   = (226, 230, 238)
BLOCK_EDGE   = (70, 84, 110)
MACRO_FILL   = (176, 160, 204)
MACRO_EDGE   = (86, 64, 122)
TEXT         = (30, 36, 52)
CLOCK_WIRE   = [(232, 20, 28), (0, 120, 255), (255, 140, 0)]
CLOCK_CELL   = [(110, 0, 0), (0, 40, 110), (120, 60, 0)]
WIRE_ALPHA   = [0.25, 0.6, 1.0, 1.0]
FULL_DENSITY = 0.8
LEGEND       = 44

SWAPPED = {"E", "W", "FE", "FW"}


class FigureError(Exception):
    pass


# ================================================================== LEF

def read_lefs(paths):
    macros = {}
    sites = {}
    routing_layers = []
    for path in paths:
        if not os.path.isfile(path):
            raise FigureError(f"LEF {path} not found")
        macro = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if macro is None:
                    if key in ("MACRO", "SITE") and len(words) == 2:
                        macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                        (macros if key == "MACRO" else sites)[words[1]] = macro
                    elif key == "LAYER" and len(words) == 2:
                        layer = words[1]
                    elif key == "TYPE" and layer and words[1] == "ROUTING":
                        routing_layers.append(layer)
                    elif key == "END" and len(words) == 2 and words[1] == layer:
                        layer = None
                    continue
                if pin is not None:
                    if key == "DIRECTION":
                        macro["pins"][pin] = words[1]
                    elif key == "END" and len(words) == 2 and words[1] == pin:
                        pin = None
                    continue
                if key == "CLASS":
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif key == "END" and len(words) == 2 and words[1] == macro["name"]:
                    macro = None
    if not routing_layers:
        raise FigureError("no routing layer in the LEFs (technology LEF missing?)")
    return macros, sites, routing_layers


# ================================================================== DEF

def section(text, name):
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    if not start:
        return ""
    end = text.find(f"END {name}", start.end())
    return text[start.end():end]


def read_def(path):
    if not os.path.isfile(path):
        raise FigureError(f"DEF {path} not found")
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        raise FigureError(f"DEF {path} has no UNITS or DIEAREA")
    corners = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = [point[0] for point in corners]
    ys = [point[1] for point in corners]

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        rows.append((match.group(1), int(match.group(2)), int(match.group(3)),
                     int(match.group(4)), int(match.group(5)),
                     int(match.group(6) or 0), int(match.group(7) or 0)))

    components = {}
    placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split(None, 3)
        if len(words) < 3 or words[0] != "-":
            continue
        where = placement.search(statement)
        if where:
            components[words[1]] = (words[2], int(where.group(1)), int(where.group(2)), where.group(3))

    # Clock nets are the nets marked USE CLOCK
    clock_nets = {}
    use_clock = re.compile(r"\+\s*USE\s+CLOCK\b")
    first_option = re.compile(r"\+\s*[A-Z]")
    for statement in section(text, "NETS").split(";"):
        if not use_clock.search(statement):
            continue
        name = statement.split(None, 2)[1]
        option = first_option.search(statement)
        head = statement[:option.start()]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        clock_nets[name] = {"pins": pins, "segments": read_wiring(statement[option.start():])}

    return {"dbu": int(units.group(1)), "die": (min(xs), min(ys), max(xs), max(ys)),
            "rows": rows, "components": components, "clock_nets": clock_nets}


# Segments (layer, x1, y1, x2, y2) of a net's regular wiring
def read_wiring(text):
    segments = []
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    wiring = False
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            wiring = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if wiring:
                layer = tokens[index + 2]
                last = None
                index += 3
            else:
                index += 2
            continue
        if not wiring:
            index += 1
            continue
        if token == "NEW":
            layer = tokens[index + 1]
            last = None
            index += 2
        elif token in ("RECT", "VIRTUAL"):
            # Patches and virtual points are skipped up to their closing bracket
            index = tokens.index(")", index) + 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
            index = close + 1
        else:
            index += 1
    return segments


# ================================================================== clock trees

# Clock nets reached from a port through the cells that drive clock nets
def trace_clock(port, design, macros, partition):
    nets = design["clock_nets"]
    components = design["components"]

    def master_of(instance):
        return macros.get(components.get(instance, ("",))[0], {})

    def is_output(instance, pin):
        return master_of(instance).get("pins", {}).get(pin) == "OUTPUT"

    driven = defaultdict(list)
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            if instance != "PIN" and is_output(instance, pin):
                driven[instance].append(name)

    tree = {"nets": [], "children": defaultdict(list), "sinks": defaultdict(list), "driver": {}}
    pending = [name for name, net in nets.items() if ("PIN", port) in net["pins"]]
    seen = set(pending)
    while pending:
        name = pending.pop()
        tree["nets"].append(name)
        for instance, pin in nets[name]["pins"]:
            if instance == "PIN":
                continue
            if is_output(instance, pin):
                tree["driver"][name] = instance
            elif driven.get(instance):
                for child in driven[instance]:
                    if child not in seen:
                        seen.add(child)
                        pending.append(child)
                        tree["children"][name].append(child)
            else:
                tree["sinks"][name].append(instance)

    # Sinks below every net, children before parents
    below = {}
    blocks = {}
    for name in reversed(tree["nets"]):
        below[name] = len(tree["sinks"][name]) + sum(below[child] for child in tree["children"][name])
        blocks[name] = any(components[sink][0] == partition for sink in tree["sinks"][name]) \
            or any(blocks[child] for child in tree["children"][name])
    total = max(below.values(), default=0)

    # Drawing rank: 3 trunk, 2 main branch, 1 branch, 0 leaf (flops only)
    tree["rank"] = {}
    for name in tree["nets"]:
        if blocks[name] or below[name] * 8 >= total:
            rank = 3
        elif below[name] * 64 >= total:
            rank = 2
        elif tree["children"][name] or any(master_of(sink).get("class", "").startswith("BLOCK")
                                           for sink in tree["sinks"][name]):
            rank = 1
        else:
            rank = 0
        tree["rank"][name] = rank
    tree["end_points"] = sum(len(sinks) for sinks in tree["sinks"].values())
    return tree


# ================================================================== drawing

class Canvas:
    def __init__(self, die, width, bottom_margin):
        self.left, self.bottom, right, top = die
        self.pitch = -(-(right - self.left) // width)
        self.width = width
        self.die_height = -(-(top - self.bottom) // self.pitch)
        self.height = self.die_height + bottom_margin
        self.pixels = numpy.zeros((self.height, self.width, 3), numpy.float32)
        self.pixels[:] = WHITE
        self.labels = []

    def box_to_pixels(self, left, bottom, right, top):
        column0 = int((left - self.left) // self.pitch)
        column1 = int((right - 1 - self.left) // self.pitch)
        row0 = self.die_height - 1 - int((top - 1 - self.bottom) // self.pitch)
        row1 = self.die_height - 1 - int((bottom - self.bottom) // self.pitch)
        return max(column0, 0), max(row0, 0), min(column1, self.width - 1), min(row1, self.height - 1)

    def fill(self, box, colour, grow=0):
        column0, row0, column1, row1 = box
        self.pixels[max(row0 - grow, 0):row1 + grow + 1, max(column0 - grow, 0):column1 + grow + 1] = colour

    def frame(self, box, colour, line=1):
        column0, row0, column1, row1 = box
        self.fill((column0, row0, column1, row0 + line - 1), colour)
        self.fill((column0, row1 - line + 1, column1, row1), colour)
        self.fill((column0, row0, column0 + line - 1, row1), colour)
        self.fill((column1 - line + 1, row0, column1, row1), colour)

    # Covered fraction of every die pixel, top row first
    def coverage(self, region):
        area = region.rasterize(db.Point(self.left, self.bottom), db.Vector(self.pitch, self.pitch),
                                self.width, self.die_height)
        return numpy.flipud(numpy.array(area, numpy.float32)) / float(self.pitch * self.pitch)

    def blend(self, alpha, colour, row=0, column=0):
        height, width = alpha.shape
        target = self.pixels[row:row + height, column:column + width]
        target += alpha[..., None] * (numpy.array(colour, numpy.float32) - target)

    def label(self, string, row, column, size, colour, centre=False):
        self.labels.append((string, row, column, size, colour, centre))

    def draw_labels(self):
        # Labels use the bitmap fonts of the layout viewer, because the
        # scalable font of klayout.db has capitals only. Each group of size
        # and colour is drawn white on black and used as a mask.
        groups = defaultdict(list)
        for string, row, column, size, colour, centre in self.labels:
            groups[(size, colour)].append((string, row, column, centre))
        for (size, colour), labels in groups.items():
            layout = db.Layout()
            layout.dbu = 1.0
            cell = layout.create_cell("labels")
            layer = layout.layer(1, 0)
            for string, row, column, centre in labels:
                text = db.Text(string, db.Trans(db.Point(column, self.height - 1 - row)))
                text.valign = db.Text.VAlignCenter
                if centre:
                    text.halign = db.Text.HAlignCenter
                cell.shapes(layer).insert(text)
            view = lay.LayoutView()
            for key, value in (("background-color", "#000000"), ("text-color", "#ffffff"),
                               ("grid-visible", "false"), ("text-lazy-rendering", "false"),
                               ("default-font-size", str(size))):
                view.set_config(key, value)
            view.show_layout(layout, False)
            view.add_missing_layers()
            view.max_hier()
            view.zoom_box(db.DBox(0, 0, self.width, self.height))
            image = view.get_pixels_with_options(self.width, self.height)
            mask = numpy.array([[(image.pixel(column, row) & 0xffffff) == 0xffffff
                                 for column in range(self.width)] for row in range(self.height)])
            self.pixels[mask] = colour

    def write_png(self, path):
        image = numpy.clip(self.pixels + 0.5, 0, 255).astype(numpy.uint8)
        raw = b"".join(b"\x00" + image[row].tobytes() for row in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                      + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def smooth(values, radius):
    padded = numpy.pad(values, radius, mode="edge")
    total = numpy.zeros_like(values)
    size = 2 * radius + 1
    for row in range(size):
        for column in range(size):
            total += padded[row:row + values.shape[0], column:column + values.shape[1]]
    return total / (size * size)


def placed_box(component, macros, dbu):
    master, x, y, orientation = component
    width, height = macros[master]["size"]
    if orientation in SWAPPED:
        width, height = height, width
    return x, y, x + round(width * dbu), y + round(height * dbu)


# ================================================================== main

def main():
    parser = argparse.ArgumentParser(description="Draw a routed top level with its spine cells and clock trees.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF file (technology first)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock port, drawn in order")
    parser.add_argument("--partition", default="hpb_part", help="master drawn as a labelled block")
    parser.add_argument("--width", type=int, default=460, help="picture width (px)")
    args = parser.parse_args()
    clocks = args.clock or ["clk_core", "clk_rd"]

    started = time.time()
    try:
        if not args.lef:
            raise FigureError("no LEF given")
        macros, sites, routing_layers = read_lefs(args.lef)
        design = read_def(args.def_file)
        missing = {component[0] for component in design["components"].values()} - set(macros)
        missing |= {row[0] for row in design["rows"]} - set(sites)
        if missing:
            raise FigureError(f"masters or sites without a LEF: {', '.join(sorted(missing)[:5])}")
    except (OSError, FigureError, ValueError) as error:
        print(f"layout_figure: cannot run: {error}")
        return 2

    dbu = design["dbu"]
    components = design["components"]
    trees = []
    for port in clocks:
        tree = trace_clock(port, design, macros, args.partition)
        if not tree["nets"]:
            print(f"layout_figure: no USE CLOCK net reaches port {port} in {args.def_file}")
            return 1
        unknown = {segment[0] for name in tree["nets"] for segment in design["clock_nets"][name]["segments"]}
        unknown -= set(routing_layers)
        if unknown:
            print(f"layout_figure: clock wiring on layers missing from the LEFs: {', '.join(sorted(unknown))}")
            return 1
        trees.append((port, tree))

    canvas = Canvas(design["die"], args.width, LEGEND)

    # Placement rows and cell density
    rows = db.Region()
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        site_width, site_height = (round(size * dbu) for size in sites[site]["size"])
        rows.insert(db.Box(x, y, x + step_x * (count_x - 1) + site_width,
                           y + step_y * (count_y - 1) + site_height))
    cells = db.Region()
    logic_cells = 0
    for component in components.values():
        if macros[component[0]]["class"] == "CORE":
            cells.insert(db.Box(*placed_box(component, macros, dbu)))
            logic_cells += 1
    row_area = canvas.coverage(rows) > 0.5
    density = smooth(canvas.coverage(cells), 2)
    die_pixels = canvas.pixels[:canvas.die_height]
    die_pixels[row_area] = ROW_EMPTY
    canvas.blend(numpy.where(row_area, numpy.clip(density / FULL_DENSITY, 0, 1), 0), CELL_FULL)

    # Partitions and macros
    for name, component in sorted(components.items()):
        if not macros[component[0]]["class"].startswith("BLOCK"):
            continue
        box = canvas.box_to_pixels(*placed_box(component, macros, dbu))
        if component[0] == args.partition:
            canvas.fill(box, BLOCK_FILL)
            canvas.frame(box, BLOCK_EDGE, 2)
            canvas.label(name, (box[1] + box[3]) // 2, (box[0] + box[2]) // 2, 2, TEXT, centre=True)
        else:
            canvas.fill(box, MACRO_FILL)
            canvas.frame(box, MACRO_EDGE)

    # Clock wires by rank, then clock cells
    # Ranks are drawn across all clocks in turn, so a small tree stays
    # visible beside the leaves of a large one, and the first clock's
    # trunk ends up on top.
    for rank in range(4):
        for index, (port, tree) in reversed(list(enumerate(trees))):
            paint = numpy.zeros((canvas.height, canvas.width), bool)
            grow = 1 if rank == 3 else 0
            for name in tree["nets"]:
                if tree["rank"][name] != rank:
                    continue
                for layer, x1, y1, x2, y2 in design["clock_nets"][name]["segments"]:
                    column0, row0, column1, row1 = canvas.box_to_pixels(
                        min(x1, x2), min(y1, y2), max(x1, x2) + 1, max(y1, y2) + 1)
                    paint[max(row0 - grow, 0):row1 + grow + 1, max(column0 - grow, 0):column1 + grow + 1] = True
            canvas.blend(paint * WIRE_ALPHA[rank], CLOCK_WIRE[index % len(CLOCK_WIRE)])
    for index, (port, tree) in reversed(list(enumerate(trees))):
        for name, instance in tree["driver"].items():
            column0, row0, column1, row1 = canvas.box_to_pixels(*placed_box(components[instance], macros, dbu))
            row, column = (row0 + row1) // 2, (column0 + column1) // 2
            canvas.fill((column, row, column, row), CLOCK_CELL[index % len(CLOCK_CELL)],
                        1 if tree["rank"][name] >= 2 else 0)

    canvas.frame((0, 0, canvas.width - 1, canvas.die_height - 1), DIE_EDGE)

    # Legend
    top = canvas.die_height + 6
    for index, (port, tree) in enumerate(trees[:2]):
        column = 6 + canvas.width // 2 * index
        canvas.fill((column, top + 4, column + 20, top + 5), CLOCK_WIRE[index])
        canvas.fill((column + 10, top + 4, column + 10, top + 4), CLOCK_CELL[index], 1)
        canvas.label(f"{port} tree", top + 4, column + 28, 1, TEXT)
    top += 18
    ramp = numpy.linspace(0.0, 1.0, 21, dtype=numpy.float32)[None, :].repeat(10, 0)
    canvas.fill((6, top, 26, top + 9), ROW_EMPTY)
    canvas.blend(ramp, CELL_FULL, top, 6)
    canvas.label(f"cell density 0 to {FULL_DENSITY:.0%}", top + 4, 34, 1, TEXT)
    column = 6 + canvas.width // 2
    canvas.fill((column, top, column + 20, top + 9), MACRO_FILL)
    canvas.frame((column, top, column + 20, top + 9), MACRO_EDGE)
    canvas.label("SRAM", top + 4, column + 28, 1, TEXT)
    canvas.draw_labels()

    os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
    canvas.write_png(args.png)
    left, bottom, right, upper = design["die"]

    # Summary
    print(f"layout_figure: {args.def_file}")
    print(f"  die {(right - left) / dbu:.2f} x {(upper - bottom) / dbu:.2f} um, "
          f"{canvas.pitch / dbu:.2f} um a pixel, {logic_cells} logic cells shaded")
    print("  clock      nets  trunk  cells  sinks  wire (um)")
    for port, tree in trees:
        length = sum(abs(x2 - x1) + abs(y2 - y1) for name in tree["nets"]
                     for layer, x1, y1, x2, y2 in design["clock_nets"][name]["segments"]) / dbu
        trunk = sum(1 for rank in tree["rank"].values() if rank == 3)
        print(f"  {port:9s} {len(tree['nets']):5d} {trunk:6d} {len(tree['driver']):6d} "
              f"{tree['end_points']:6d} {length:10.0f}")
    traced = {name for port, tree in trees for name in tree["nets"]}
    untraced = sorted(set(design["clock_nets"]) - traced)
    print(f"  USE CLOCK nets {len(design['clock_nets'])}, not reached from a named clock {len(untraced)}"
          + (f" ({', '.join(untraced[:5])})" if untraced else ""))
    print(f"layout_figure: wrote {args.png} ({canvas.width} x {canvas.height} px) in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
