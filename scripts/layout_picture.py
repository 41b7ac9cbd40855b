#!/usr/bin/env python3
"""Layout pictures by unit and by metal"""

import argparse
import collections
import os
import re
import struct
import subprocess
import sys
import tempfile
import time
import zlib

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = {
    "u_ingress": 0x1f77b4,
    "u_octave1": 0x2ca02c,
    "u_octave2": 0x98df8a,
    "u_octave3": 0xbcbd22,
    "u_trim0": 0xff7f0e,
    "u_trim1": 0xd62728,
    "u_motion": 0x17becf,
    "u_variance": 0x9467bd,
    "u_config": 0x8c564b,
    "u_pyramid_egress": 0xe377c2,
    "u_stats_egress": 0x393b79,
    "u_reset": 0xffd700,
}
SPARE_COLOURS = [0x637939, 0xad494a, 0x6b6ecf, 0xe7969c, 0x8ca252, 0xde9ed6]

# Cells that the flow added, matched on their names
FLOW_GROUPS = [
    ("clock tree", 0x4a4a4a, re.compile(r"^(clkbuf|clkload|clock_|delaybuf)|_clock_buffer$|_delay\d+$")),
    ("hold buffers", 0x8c8c8c, re.compile(r"^hold\d+$")),
    ("repair buffers", 0xb8b8b8,
     re.compile(r"^(rebuffer|split|wire|load_slew|fanout|clone)\d*$|_(input|output)_buffer\d*$")),
]
TAPS = ("taps and end caps", 0xdedede)
UNASSIGNED = ("no unit found", 0xf0f0f0)
NON_UNITS = [label for label, _, _ in FLOW_GROUPS] + [TAPS[0], UNASSIGNED[0]]
MACRO_COLOUR = 0x202020
PIN_COLOUR = 0xc00000
MARK_COLOUR = 0xff00ff

# Marked cells are drawn as squares this much wider than the cell on each side, to be seen at all
MARK_MARGIN_UM = 0.9

# KLayout's plain stick font, which scales with the view and has lower case
TEXT_FONT = 2
TEXT_WIDTH = 0.9

# Nets wider than this (resets, scan enable, clock leaves) say nothing about a cell's unit
UNIT_FANOUT_LIMIT = 32

DUMP_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_cells.tcl")


def fail(message):
    sys.exit(f"layout_picture: {message}")


def dump_cells(database, cells_file):
    # Run OpenROAD on the database to write its cells and pins
    if not os.path.isfile(database):
        fail(f"no database {database}")
    print(f"layout_picture: reading {database} in OpenROAD")
    environment = dict(os.environ, LAYOUT_DB=database, LAYOUT_CELLS=cells_file)
    command = ["openroad", "-no_init", "-no_splash", "-exit", DUMP_SCRIPT]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"OpenROAD did not run: {error}")
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
        fail(f"OpenROAD failed on {database} with exit code {result.returncode}")
    print(result.stdout.strip().splitlines()[-1])


def read_cells(path, database):
    # Parse the dump into the design name, die box, cells and pins, all in um
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    design, scale, die, cells, pins = None, None, None, [], []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if words[:1] == ["design"] and len(words) == 2:
                design = words[1]
            elif words[:1] == ["units"] and len(words) == 2:
                scale = 1.0 / int(words[1])
            elif words[:1] == ["die"] and len(words) == 5 and scale:
                die = db.DBox(*(int(value) * scale for value in words[1:]))
            elif words[:1] == ["cell"] and len(words) == 9 and scale:
                box = db.DBox(*(int(value) * scale for value in words[4:8]))
                nets = [] if words[8] == "-" else sorted(set(int(value) for value in words[8].split(",")))
                cells.append((words[1], words[2], words[3], box, nets))
            elif words[:1] == ["pin"] and len(words) == 6 and scale:
                pins.append((words[1], db.DBox(*(int(value) * scale for value in words[2:]))))
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if design is None or die is None:
        fail(f"{path} has no design name or die area")
    if not cells:
        fail(f"{database} has no cells")
    return design, die, cells, pins


def flow_group(name, cell_type):
    if cell_type == "CORE_WELLTAP":
        return TAPS[0]
    for label, _, pattern in FLOW_GROUPS:
        if pattern.search(name):
            return label
    return None


def assign_units(cells):
    # Group the flow's own cells, and take the unit from the name where synthesis kept one
    groups = [flow_group(name, cell_type) for name, _, cell_type, _, _ in cells]
    units = [name.split(".")[0] if group is None and "." in name else None
             for (name, _, _, _, _), group in zip(cells, groups)]
    named = sum(unit is not None and cell[2] != "BLOCK" for unit, cell in zip(units, cells))

    # List each cell's neighbours on the narrow nets
    members = collections.defaultdict(list)
    for index, (_, _, cell_type, _, nets) in enumerate(cells):
        if cell_type != "CORE_WELLTAP":
            for net in nets:
                members[net].append(index)
    neighbours = [[other for net in cell[4] if len(members[net]) <= UNIT_FANOUT_LIMIT
                   for other in members[net] if other != index] for index, cell in enumerate(cells)]

    # Spread the units outward in waves, each cell taking the unit that most of its neighbours have
    pending = {other for index, unit in enumerate(units) if unit
               for other in neighbours[index] if units[other] is None}
    waves = 0
    while pending:
        waves += 1
        found = {}
        for index in pending:
            votes = collections.Counter(units[other] for other in neighbours[index] if units[other])
            found[index] = max(sorted(votes), key=votes.get)
        for index, unit in found.items():
            units[index] = unit
        pending = {other for index in found for other in neighbours[index] if units[other] is None}

    for index, (_, _, cell_type, _, _) in enumerate(cells):
        if groups[index] is None and cell_type != "BLOCK":
            groups[index] = units[index] or UNASSIGNED[0]
    by_unit = sum(group is not None and group not in NON_UNITS for group in groups)
    print(f"layout_picture: {named} cells named by unit, {by_unit - named} more given one through their nets "
          f"in {waves} waves, {groups.count(UNASSIGNED[0])} with none")
    return groups


def unit_colours(groups):
    colours = dict(UNIT_COLOURS)
    spare = iter(SPARE_COLOURS)
    for group in sorted(set(groups) - set(colours) - set(NON_UNITS) - {None}):
        colours[group] = next(spare, 0x7f7f7f)
    colours.update({label: colour for label, colour, _ in FLOW_GROUPS})
    colours[TAPS[0]] = TAPS[1]
    colours[UNASSIGNED[0]] = UNASSIGNED[1]
    return colours


class Canvas:
    def __init__(self, name):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(name)
        self.styles = []
        self.layers = {}

    def layer(self, key, fill=None, frame=None, width=1):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.layers) + 1, 0)
            self.styles.append((self.layers[key], fill, frame, width))
        return self.layers[key]

    def box(self, key, box):
        self.top.shapes(self.layers[key]).insert(box)

    def text(self, string, x, y, size, rotate=False, align="left"):
        # Place a string with its baseline at y, size being the text height in um
        text = db.DText(string, db.DTrans(1 if rotate else 0, False, db.DVector(x, y)))
        text.size = size
        text.font = TEXT_FONT
        text.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter}[align]
        text.valign = db.VAlign.VAlignCenter if rotate else db.VAlign.VAlignBottom
        self.top.shapes(self.layers["text"]).insert(text)

    def save(self, path, box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", str(TEXT_FONT))
        view.set_config("text-color", "#000000")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for layer, fill, frame, line_width in self.styles:
            properties = lay.LayerPropertiesNode()
            info = self.layout.get_info(layer)
            properties.source = f"{info.layer}/{info.datatype}@1"
            if fill is None:
                properties.dither_pattern = 1
            else:
                properties.fill_color = fill
                properties.dither_pattern = 0
            properties.frame_color = frame if frame is not None else fill
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 2, 2, 0, box, False)


def macro_lines(name, length, pitch):
    # Break an instance name after dots into lines that fit the given length
    lines = [""]
    for part in re.findall(r"[^.]+\.?", name):
        if lines[-1] and len(lines[-1] + part) * pitch > length:
            lines.append("")
        lines[-1] += part
    return lines


def draw_design(args):
    started = time.time()
    run = args.run or os.path.basename(os.path.dirname(os.path.abspath(args.layout)))
    stage = os.path.splitext(os.path.basename(args.layout))[0]
    with tempfile.TemporaryDirectory() as scratch:
        cells_file = args.cells or os.path.join(scratch, "layout_cells.txt")
        if args.cells:
            os.makedirs(os.path.dirname(os.path.abspath(cells_file)), exist_ok=True)
        dump_cells(args.layout, cells_file)
        design, die, cells, pins = read_cells(cells_file, args.layout)
    print(f"layout_picture: {len(cells)} cells and {len(pins)} pin shapes in {design}")
    groups = assign_units(cells)
    colours = unit_colours(groups)
    counts = collections.Counter(group for group in groups if group is not None)
    macros = [(name, box) for name, _, cell_type, box, _ in cells if cell_type == "BLOCK"]
    if not set(counts) - {TAPS[0]}:
        fail("no standard cells to draw")
    canvas = Canvas(design)

    # Set up the layers, cells first and text last
    legend = [key for key in colours if key in counts]
    for key in legend:
        canvas.layer(key, fill=colours[key])
    canvas.layer("macro", fill=0xffffff, frame=MACRO_COLOUR, width=2)
    marked = [box for name, _, _, box, _ in cells if args.mark and re.search(args.mark, name)]
    if args.mark and not marked:
        fail(f"no cell name matches {args.mark}")
    canvas.layer("mark", fill=MARK_COLOUR, frame=0x000000, width=1)
    canvas.layer("die", frame=0x000000, width=2)
    canvas.layer("pin", fill=PIN_COLOUR)
    canvas.layer("line", fill=0x606060)
    canvas.layer("text", frame=0xffffff)

    # Draw the standard cells by group
    for (_, _, _, box, _), group in zip(cells, groups):
        if group is not None:
            canvas.box(group, box)

    # Draw the marked cells over the others
    for box in marked:
        centre = box.center()
        half = max(box.width(), box.height()) / 2 + MARK_MARGIN_UM
        canvas.box("mark", db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    # Draw the macros with their names along them
    name_size = 1.6
    for name, box in macros:
        canvas.box("macro", box)
        lines = macro_lines(name, box.height() - 2.0, name_size * TEXT_WIDTH)
        spacing = name_size * 1.25
        for number, line in enumerate(lines):
            offset = (number - (len(lines) - 1) / 2) * spacing
            canvas.text(line, box.center().x + offset, box.center().y, name_size, rotate=True, align="centre")

    # Draw the die and a mark for each pin on the north edge
    canvas.box("die", die)
    mark = 1.2
    for _, box in pins:
        centre = box.center().x
        canvas.box("pin", db.DBox(centre - 0.12, die.top, centre + 0.12, die.top + mark))

    # Label the pins by interface, stacking labels that would overlap
    spans = {}
    for name, box in pins:
        interface = name.split("_")[0]
        low, high, count = spans.get(interface, (box.center().x, box.center().x, 0))
        spans[interface] = (min(low, box.center().x), max(high, box.center().x), count + 1)
    label_size = 1.6
    bar = die.top + mark + 0.8
    row_ends = []
    for interface, (low, high, count) in sorted(spans.items(), key=lambda item: item[1][0]):
        label = f"{interface} ({count})"
        width = len(label) * label_size * TEXT_WIDTH
        centre = min(max((low + high) / 2, die.left + width / 2), die.right - width / 2)
        row = next((row for row, end in enumerate(row_ends) if centre - width / 2 > end + 1.0), len(row_ends))
        if row == len(row_ends):
            row_ends.append(0.0)
        row_ends[row] = centre + width / 2
        canvas.box("line", db.DBox(low - 0.2, bar, high + 0.2, bar + 0.2))
        canvas.text(label, centre, bar + 0.6 + row * label_size * 1.2, label_size, align="centre")

    # Write the title above the pin labels
    title_size = 2.2
    title_y = bar + 1.6 + len(row_ends) * label_size * 1.2
    standard = sum(count for key, count in counts.items() if key != TAPS[0])
    canvas.text(f"{design}, run {run} ({stage}), die {die.width():.1f} x {die.height():.1f} um, "
                f"{standard:,} standard cells without taps and fillers", die.left, title_y, title_size)

    # Write the legend below the die, column by column
    entries = [(key, f"{key} {counts[key]:,}") for key in legend]
    entries.append(("macro", f"SRAM macros {len(macros)}"))
    if marked:
        entries.append(("mark", f"{args.mark_label} {len(marked):,}"))
    columns = 4
    rows = -(-len(entries) // columns)
    column_width = die.width() / columns
    legend_size = 1.8
    entry_pitch = 2.6
    top = die.bottom - 2.5
    for index, (key, label) in enumerate(entries):
        x = die.left + (index // rows) * column_width
        y = top - (index % rows + 1) * entry_pitch
        canvas.box(key, db.DBox(x, y, x + 3.0, y + 1.6))
        canvas.text(label, x + 4.0, y, legend_size)
    note_y = top - rows * entry_pitch - 3.6
    canvas.text("Synthesis flattened the design, so a cell named _NNNNNN_ is given the unit that most of its "
                "netlist neighbours have.", die.left, note_y, 1.6)
    note_y -= 2.4
    canvas.text("Grey cells were added by the flow. Fillers are not drawn.", die.left, note_y, 1.6)

    # Save the picture with a margin around everything
    frame = db.DBox(die.left - 2.0, note_y - 1.5, die.right + 2.0, title_y + title_size + 1.5)
    print(f"layout_picture: drawing {args.png_file}")
    canvas.save(args.png_file, frame, args.width)
    stamp(args.png_file, f"{design} run {run}, {stage}")
    print(f"layout_picture: wrote {args.png_file} in {time.time() - started:.0f} s")


METAL_LAYERS = [
    ("M2", 20, 0x9ecae1),
    ("M3", 30, 0x6baed6),
    ("M4", 40, 0xfdae6b),
    ("M5", 50, 0xfd8d3c),
    ("M6", 60, 0x74c476),
    ("M7", 70, 0x31a354),
]


def draw_gds(args):
    # Show the signal metals of a GDS without the M8 and M9 mesh, which would hide them
    if not os.path.isfile(args.layout):
        fail(f"no GDS {args.layout}")
    print(f"layout_picture: reading {args.layout}")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.load_layout(args.layout, True)
    view.clear_layers()
    for name, number, colour in METAL_LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = view.cellview(0).layout().top_cell().dbbox().enlarged(2.0, 2.0)
    view.save_image_with_options(args.png_file, args.width, round(args.width * box.height() / box.width()),
                                 0, 1, 0, box, False)
    run = args.run or os.path.basename(os.path.dirname(os.path.abspath(args.layout)))
    stamp(args.png_file, f"run {run}, {os.path.basename(args.layout)}")
    print(f"layout_picture: wrote {args.png_file}")


def stamp(path, source):
    # Put the generator's name first in the PNG's text chunks, in place of KLayout's own
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no picture written to {path}")
    with open(path, "rb") as image:
        data = image.read()
    chunks = []
    offset = 8
    while offset < len(data):
        length, kind = struct.unpack(">I4s", data[offset:offset + 8])
        chunks.append((kind, data[offset + 8:offset + 8 + length]))
        offset += 12 + length

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    text = [chunk(b"tEXt", b"Software\0scripts/layout_picture.py"),
            chunk(b"tEXt", b"Source\0" + source.encode())]
    rest = [chunk(kind, body) for kind, body in chunks[1:] if kind != b"tEXt"]
    with open(path, "wb") as image:
        image.write(b"".join([data[:8], chunk(*chunks[0])] + text + rest))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="a final database, or a routed GDS with --gds")
    parser.add_argument("png_file")
    parser.add_argument("--gds", action="store_true", help="draw the metals of a routed GDS")
    parser.add_argument("--cells", help="keep the cell and pin dump in this file")
    parser.add_argument("--run", help="run name for the picture, by default the input's folder")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--mark", help="regular expression; cells whose names match are marked")
    parser.add_argument("--mark-label", default="marked cells", help="legend text of the marked cells")
    args = parser.parse_args()
    os.makedirs(os.path.dirname(os.path.abspath(args.png_file)), exist_ok=True)
    if args.gds:
        draw_gds(args)
    else:
        draw_design(args)


if __name__ == "__main__":
    main()
