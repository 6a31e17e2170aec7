"""Renders a placed or routed design to a small PNG with KLayout."""

import argparse
import collections
import glob
import os
import re
import statistics
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

ROOT = Path(__file__).resolve().parent.parent


def def_picture(args):
    """Cells, macros and supply straps of a DEF, as KLayout draws them."""
    lefs = [f"{args.platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += sorted(glob.glob(f"{args.platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [f"{args.platform}/lef/fakeram_256x128.lef", f"{args.platform}/lef/fakeram_256x64.lef"]
    options = db.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.design, options, True)
    if args.wires:
        view.max_hier_levels = 1
        view.set_config("cell-box-visible", "false")
    else:
        view.max_hier()
    view.zoom_fit()
    height = int(args.width * 1.5)
    view.save_image(args.png, args.width, height)


# Database facts for the plan picture. Filler, tap and decap cells are left out of
# the density, and the supply nets are never read.
DUMP = r"""
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
puts "DBU [$block getDbUnitsPerMicron]"
foreach {label box} [list DIE [$block getDieArea] CORE [$block getCoreArea]] {
  puts "$label [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set unit -
  regexp {^(u_[A-Za-z0-9_]+)[./]} [$inst getName] -> unit
  if {[$master isBlock]} {
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
      incr count
    }
    puts "MACRO $unit [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {$count ? $sum / $count : -1}]"
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    puts "CELL $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "PIN [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts "BLOCKAGE [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]"
}
puts "END"
"""


class PictureError(Exception):
    pass


def read_database(path):
    if not Path(path).exists():
        raise PictureError(f"{path} does not exist")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script.name],
                                capture_output=True, text=True, timeout=900,
                                env=dict(os.environ, PICTURE_ODB=str(path)))
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "END" not in lines:
        raise PictureError(f"openroad could not read {path}:\n" + "\n".join((lines + result.stderr.splitlines())[-20:]))

    facts = collections.defaultdict(list)
    for line in lines:
        words = line.split()
        if words and words[0] in ("DBU", "DIE", "CORE", "MACRO", "CELL", "PIN", "BLOCKAGE"):
            facts[words[0]].append(words[1:])
    return facts


def integers(words):
    return [int(float(word)) for word in words]


# pin groups, in the order of the legend
PIN_GROUPS = [
    ("fail_*", re.compile(r"^fail_"), 0xc0392b),
    ("fuse_*", re.compile(r"^fuse_"), 0x1e8449),
    ("apb_*", re.compile(r"^apb_"), 0x2e86c1),
    ("scan", re.compile(r"^(scan_|test_mode$)"), 0x8e44ad),
    ("clk, rst", re.compile(r"^(clk|pclk|rst_n|presetn)$"), 0x000000),
]
DENSITY_BINS = [0.2, 0.4, 0.5, 0.6, 0.7, 0.8]
DENSITY_COLORS = [0xfff7d6, 0xfee8a0, 0xfed06a, 0xfdae4b, 0xf47c34, 0xd9441c, 0x9e1a10]
UNIT_NAMES = {
    "u_capture": "capture", "u_adjacency": "adjacency", "u_merge": "merge", "u_matrix": "matrix",
    "u_search": "search", "u_writer": "writer", "u_regs": "regs",
}


def macro_label(unit):
    """u_row_a0 reads row A0, u_adj_b reads adj B."""
    match = re.match(r"^u_(row|col|adj)_([ab])(\d?)$", unit)
    if not match:
        raise PictureError(f"macro {unit} is not a row, column or adjacency store")
    return f"{match.group(1)} {match.group(2).upper()}{match.group(3)}"


def placement_density_target():
    text = (ROOT / "flow" / "global_place.tcl").read_text()
    match = re.search(r"^global_placement\s.*-density\s+([0-9.]+)", text, re.M)
    if not match:
        raise PictureError("flow/global_place.tcl has no global_placement -density")
    return float(match.group(1))


class Canvas:
    """A KLayout layout built from boxes and texts, one layer a style."""

    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, pattern=0, width=1, line_style=0):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, fill, frame if frame is not None else fill, pattern, width, line_style))
        return index

    def text_layer(self, color):
        # width 0 keeps KLayout from marking each text's origin with a dot
        return self.layer(color, color, 1, 0)

    def edge(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.Edge(int(x0), int(y0), int(x1), int(y1)))

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

    def text(self, layer, string, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
        text = db.Text(string, db.Trans(int(x), int(y)))
        text.halign = halign
        text.valign = valign
        self.top.shapes(layer).insert(text)

    def save(self, path, window, height):
        view = lay.LayoutView()
        for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "true",
                           "cell-box-visible": "false", "text-font": "0", "default-text-size": "0.1",
                           "apply-text-trans": "false", "text-lazy-rendering": "false"}.items():
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, fill, frame, pattern, width, line_style in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = width
            properties.line_style = line_style
            view.insert_layer(view.end_layers(), properties)
        x0, y0, x1, y1 = window
        width = int(round(height * (x1 - x0) / (y1 - y0)))
        scale = self.layout.dbu
        view.save_image_with_options(str(path), width, height, 1, 1, 0,
                                     db.DBox(x0 * scale, y0 * scale, x1 * scale, y1 * scale), False)
        return width


def plan_picture(args):
    facts = read_database(args.design)
    floorplan = read_database(args.floorplan)
    um = int(facts["DBU"][0][0])
    die = integers(facts["DIE"][0])
    core = integers(facts["CORE"][0])

    macros = []
    for unit, master, *numbers in facts["MACRO"]:
        x0, y0, x1, y1, pin_x = integers(numbers)
        if pin_x < 0:
            raise PictureError(f"macro {unit} has no signal pins")
        macros.append((macro_label(unit), master, x0, y0, x1, y1, "west" if pin_x < (x0 + x1) / 2 else "east"))
    if not macros:
        raise PictureError(f"{args.design} holds no macros")
    blockages = [integers(words[:4]) + [float(words[4])] for words in floorplan["BLOCKAGE"]]
    if not blockages:
        raise PictureError(f"{args.floorplan} holds no placement blockages")
    target = placement_density_target()

    canvas = Canvas(um)

    # standard-cell density in square tiles, leaving out tiles mostly under macros
    tile = int(round(args.tile * um))
    area = collections.Counter()
    unit_points = collections.defaultdict(list)
    for unit, *numbers in facts["CELL"]:
        x0, y0, x1, y1 = integers(numbers)
        center_x, center_y = (x0 + x1) // 2, (y0 + y1) // 2
        area[((center_x - core[0]) // tile, (center_y - core[1]) // tile)] += (x1 - x0) * (y1 - y0)
        if unit in UNIT_NAMES:
            unit_points[unit].append((center_x, center_y))
    if not area:
        raise PictureError(f"{args.design} holds no standard cells")
    density_layers = [canvas.layer(color, color, 0, 0) for color in DENSITY_COLORS]
    for column in range((core[2] - core[0] + tile - 1) // tile):
        for row in range((core[3] - core[1] + tile - 1) // tile):
            x0, y0 = core[0] + column * tile, core[1] + row * tile
            x1, y1 = min(x0 + tile, core[2]), min(y0 + tile, core[3])
            covered = sum(max(0, min(x1, m[4]) - max(x0, m[2])) * max(0, min(y1, m[5]) - max(y0, m[3])) for m in macros)
            free = (x1 - x0) * (y1 - y0) - covered
            if free < 0.5 * (x1 - x0) * (y1 - y0) or not area[(column, row)]:
                continue
            level = sum(area[(column, row)] / free > bound for bound in DENSITY_BINS)
            canvas.box(density_layers[level], x0, y0, x1, y1)

    # outline
    outline = canvas.layer(0x000000, 0x000000, 1, 2)
    canvas.box(outline, *die)

    # placement regions: the floorplan's partial blockages and the middle band
    region = canvas.layer(0x1f4e9c, 0x1f4e9c, 1, 2, 1)
    region_text = canvas.text_layer(0x1f4e9c)
    for x0, y0, x1, y1, limit in blockages:
        canvas.box(region, x0, y0, x1, y1)
        if x1 - x0 < 30 * um:
            canvas.text(region_text, f"{limit:g}%", (x0 + x1) / 2, (y0 + y1) / 2, db.HAlign.HAlignCenter)
        else:
            canvas.text(region_text, "matrix region", (x0 + x1) / 2, core[3] - 3 * um, db.HAlign.HAlignCenter)
            canvas.text(region_text, f"max {limit:g}%", (x0 + x1) / 2, core[3] - 8 * um, db.HAlign.HAlignCenter)
    middle = (core[1] + core[3]) / 2
    middle_low = max(m[5] for m in macros if m[3] < middle)
    middle_high = min(m[3] for m in macros if m[3] >= middle)
    macro_east = max(m[4] for m in macros)
    band = canvas.layer(0x1f4e9c, 0x1f4e9c, 1, 1, 3)
    canvas.box(band, core[0], middle_low, macro_east, middle_high)

    # macros, with their pin edges
    macro_fill = canvas.layer(0xd5d8dc, 0x555555, 0, 1)
    pin_edge = canvas.layer(0x333333, 0x333333, 0, 1)
    macro_text = canvas.text_layer(0x000000)
    for label, master, x0, y0, x1, y1, side in macros:
        canvas.box(macro_fill, x0, y0, x1, y1)
        edge = int(1.2 * um)
        if side == "west":
            canvas.box(pin_edge, x0, y0, x0 + edge, y1)
        else:
            canvas.box(pin_edge, x1 - edge, y0, x1, y1)
        kind, name = label.split()
        canvas.text(macro_text, kind, (x0 + x1) / 2, (y0 + y1) / 2 + 2.5 * um, db.HAlign.HAlignCenter)
        canvas.text(macro_text, name, (x0 + x1) / 2, (y0 + y1) / 2 - 2.5 * um, db.HAlign.HAlignCenter)

    # units at the median of their named cells
    unit_text = canvas.text_layer(0x000000)
    for unit, points in sorted(unit_points.items()):
        canvas.text(unit_text, UNIT_NAMES[unit], statistics.median(x for x, _ in points),
                    statistics.median(y for _, y in points), db.HAlign.HAlignCenter)

    # pins by group, each drawn as a short stub outside its edge
    grouped = collections.defaultdict(list)
    for name, layer, *numbers in facts["PIN"]:
        group = next((label for label, pattern, _ in PIN_GROUPS if pattern.match(name)), None)
        if group is None:
            raise PictureError(f"pin {name} belongs to no pin group")
        grouped[group].append((layer, *integers(numbers)))
    stub = int(0.25 * um)
    reach = int(3.0 * um)
    group_layers = {}
    south = []
    for label, _, color in PIN_GROUPS:
        pins = grouped.get(label)
        if not pins:
            raise PictureError(f"no pin of group {label}")
        pin_layer = canvas.layer(color, color, 0, 0)
        text_layer = canvas.text_layer(color)
        group_layers[label] = (pin_layer, text_layer)
        sides = collections.Counter()
        for layer, x0, y0, x1, y1 in pins:
            center_x, center_y = (x0 + x1) // 2, (y0 + y1) // 2
            distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
            side = min(distances, key=distances.get)
            sides[side, layer] += 1
            if side == "west":
                canvas.box(pin_layer, die[0] - reach, center_y - stub, die[0], center_y + stub)
            elif side == "east":
                canvas.box(pin_layer, die[2], center_y - stub, die[2] + reach, center_y + stub)
            elif side == "south":
                canvas.box(pin_layer, center_x - stub, die[1] - reach, center_x + stub, die[1])
                south.append((center_x, label))
        if len(sides) != 1:
            raise PictureError(f"pin group {label} lies on more than one edge or layer: {dict(sides)}")
        (side, layer), = sides.keys()
        middle_y = sum((p[2] + p[4]) // 2 for p in pins) / len(pins)
        if side == "west":
            canvas.text(text_layer, label, die[0] - reach - um, middle_y + 3 * um, db.HAlign.HAlignRight)
            canvas.text(text_layer, f"{len(pins)} {layer}", die[0] - reach - um, middle_y - 3 * um, db.HAlign.HAlignRight)
        elif side == "east":
            canvas.text(text_layer, label, die[2] + reach + um, middle_y + 3 * um)
            canvas.text(text_layer, f"{len(pins)} {layer}", die[2] + reach + um, middle_y - 3 * um)
        elif side == "north":
            raise PictureError(f"pin group {label} is on the north edge, which the picture has no room for")
        else:
            group_layers[label] += (len(pins), layer)

    # The south pins share a few microns, so they are repeated in a magnified strip
    if south:
        south.sort()
        low, high = south[0][0], south[-1][0]
        scale = min(12.0, 60.0 * um / max(high - low, um))
        strip_x0 = (low + high) / 2 - scale * (high - low) / 2
        strip_x0 = max(strip_x0, die[0] + 70 * um)
        strip_top = die[1] - reach - 3 * um
        guide = canvas.layer(0x999999, 0x999999, 1, 1)
        strip_x1 = strip_x0 + scale * (high - low)
        canvas.edge(guide, low, die[1] - reach, strip_x0, strip_top)
        canvas.edge(guide, high, die[1] - reach, strip_x1, strip_top)
        for center_x, label in south:
            x = strip_x0 + scale * (center_x - low)
            canvas.box(group_layers[label][0], x - 0.2 * scale * stub, strip_top - 4 * um, x + 0.2 * scale * stub + 1, strip_top)
        line = 0
        for label, _, _ in PIN_GROUPS:
            entry = group_layers[label]
            if len(entry) == 4:
                pin_layer, text_layer, count, layer = entry
                canvas.text(text_layer, f"{label} {count} {layer}", strip_x0 - 2 * um, strip_top - 1 * um - line * 5 * um,
                            db.HAlign.HAlignRight)
                line += 1
        canvas.text(unit_text, f"x{scale:.0f}", strip_x1 + 2 * um,
                    strip_top - 2 * um)

    # legend east of the die
    legend_x = die[2] + 12 * um
    legend_y = die[3] - 25 * um
    legend_text = canvas.text_layer(0x000000)
    canvas.text(legend_text, "cell density", legend_x, legend_y + 6 * um)
    bounds = ["0"] + [f"{100 * bound:g}" for bound in DENSITY_BINS]
    for level, layer in enumerate(density_layers):
        y = legend_y - level * 5 * um
        canvas.box(layer, legend_x, y - 2 * um, legend_x + 4 * um, y + 2 * um)
        upper = f"{100 * DENSITY_BINS[level]:g}" if level < len(DENSITY_BINS) else ""
        canvas.text(legend_text, f"{bounds[level]}-{upper}%" if upper else f"> {bounds[level]}%",
                    legend_x + 6 * um, y)
    y = legend_y - len(density_layers) * 5 * um - 6 * um
    canvas.box(region, legend_x, y - 2 * um, legend_x + 4 * um, y + 2 * um)
    canvas.text(legend_text, "blockage,", legend_x + 6 * um, y)
    canvas.text(legend_text, "max density", legend_x + 6 * um, y - 4 * um)
    y -= 11 * um
    canvas.box(band, legend_x, y - 2 * um, legend_x + 4 * um, y + 2 * um)
    canvas.text(legend_text, "middle band", legend_x + 6 * um, y)
    canvas.text(legend_text, f"(target {100 * target:g}%)", legend_x + 6 * um, y - 4 * um)
    y -= 11 * um
    canvas.box(pin_edge, legend_x, y - 2 * um, legend_x + 1.2 * um, y + 2 * um)
    canvas.box(macro_fill, legend_x + 1.2 * um, y - 2 * um, legend_x + 4 * um, y + 2 * um)
    canvas.text(legend_text, "macro,", legend_x + 6 * um, y)
    canvas.text(legend_text, "pin edge", legend_x + 6 * um, y - 4 * um)

    title = args.title or f"bira {Path(args.design).name}"
    canvas.text(legend_text, title, die[0], die[3] + 9 * um)
    canvas.text(legend_text, f"{(die[2] - die[0]) / um:.1f} x {(die[3] - die[1]) / um:.1f} um, supply mesh not drawn",
                die[0], die[3] + 4 * um)

    window = (die[0] - 30 * um, die[1] - 26 * um, die[2] + 56 * um, die[3] + 14 * um)
    width = canvas.save(args.png, window, args.height)
    print(f"layout_picture: {args.png}, {width} x {args.height} px, {len(macros)} macros, "
          f"{len(blockages)} blockages, {sum(len(p) for p in grouped.values())} pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF, or with --plan an OpenROAD database")
    parser.add_argument("png")
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--wires", action="store_true", help="show the top level's wiring, with cells as outlines")
    parser.add_argument("--plan", action="store_true",
                        help="macros, placement regions, cell density and pins of a database")
    parser.add_argument("--floorplan", help="database holding the placement blockages, by default 2_floorplan.odb beside it")
    parser.add_argument("--height", type=int, default=800)
    parser.add_argument("--tile", type=float, default=4.32, help="density tile in um")
    parser.add_argument("--title")
    args = parser.parse_args()

    if not args.plan:
        def_picture(args)
        return
    args.floorplan = args.floorplan or str(Path(args.design).with_name("2_floorplan.odb"))
    try:
        plan_picture(args)
    except (PictureError, OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"layout_picture: FAIL {error}")


if __name__ == "__main__":
    main()
