# -----------------------------------------------------------------------------
# layout_picture.py : PNG of a routed DEF with its metal layers
# -----------------------------------------------------------------------------

import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay
import numpy

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                    help="close-up window in um")
parser.add_argument("--new-since", metavar="DEF",
                    help="an earlier DEF of the same design: cells that it lacks are drawn in red")
parser.add_argument("--cells-only", action="store_true",
                    help="leave out wires and straps, so that the cells show")
parser.add_argument("--mark", metavar="REGEX",
                    help="cells whose names match are drawn in red, at least seven pixels wide")
parser.add_argument("--nets", metavar="FILE",
                    help="a file of net names whose wires are drawn in black on top")
arguments = parser.parse_args()

# -----------------------------------------------------------------------------
# Colours
# -----------------------------------------------------------------------------

METALS = {
    "M1": 0x8c8c8c,
    "M2": 0x17a2b8,
    "M3": 0x3aa63a,
    "M4": 0x9b4dca,
    "M5": 0xe03c31,
    "M6": 0x2060d0,
    "M7": 0x7a8b00,
    "M8": 0xd4a000,
    "M9": 0x333333,
}
CELLS   = 0xcfe0f0
SRAM    = 0xf0a030
TILE    = 0x8fcf8f
CHANNEL = 0xfff0b8
NEW     = 0xd62828
OVERSAMPLING = 3


def mix(color, other, amount):
    parts = [round(((color >> shift) & 0xff) * (1 - amount) + ((other >> shift) & 0xff) * amount)
             for shift in (16, 8, 0)]
    return (parts[0] << 16) | (parts[1] << 8) | parts[2]


# -----------------------------------------------------------------------------
# Read the DEF with its LEF views
# -----------------------------------------------------------------------------

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
lef_files += sorted(glob.glob(os.path.join(platform, "fakeram*.lef")))
lef_files += [os.path.abspath(path) for path in arguments.lef]

# The kit's LEF macros carry FOREIGN lines, which would leave them as empty
# ghost cells. Mode 1 builds them from the LEF so that they have a size.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.macro_resolution_mode = 1
config.special_routing_suffix = ".SPECIAL"
config.special_routing_datatype = 5
config.instance_property_name = 1
config.net_property_name = 2

source = db.Layout()
source.read(arguments.def_file, options)
source_top = source.top_cell()
layers = {source.get_info(index).name: index for index in source.layer_indexes()}

# A margin of ten pixels leaves room for the pin markers on the die edge
die = source_top.bbox()
if arguments.window:
    view_box = db.DBox(*arguments.window).to_itype(source.dbu)
    pixel = view_box.width() / arguments.width
else:
    pixel = die.width() / (arguments.width - 20)
    view_box = die.enlarged(round(10 * pixel))

# -----------------------------------------------------------------------------
# Picture layers, drawn bottom up
# -----------------------------------------------------------------------------

picture = db.Layout()
picture.dbu = source.dbu
top = picture.create_cell(source_top.name)
styles = []


def layer(name, fill, frame=None, stipple="solid", width=1):
    index = picture.layer(len(styles) + 1, 0, name)
    styles.append((index, fill, fill if frame is None else frame, stipple, width))
    return top.shapes(index)


cells = layer("standard cell", CELLS, frame=0xa9c4de)
for metal in METALS:
    if metal in layers and not arguments.cells_only:
        wires = layer(metal, mix(METALS[metal], 0xffffff, 0.35))
        wires.insert(source_top.shapes(layers[metal]))

# Cells that the earlier DEF lacks, as the cells of an ECO
earlier = set()
if arguments.new_since:
    inside = False
    with open(arguments.new_since) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                earlier.add(line.split()[1].replace("\\", ""))
    if not earlier:
        raise SystemExit(f"layout_picture: no components in {arguments.new_since}")
new_cells = layer("new cell", NEW, frame=mix(NEW, 0x000000, 0.4), stipple="two thirds")
marked = re.compile(arguments.mark) if arguments.mark else None

# Channels, macros and the upper mesh are part transparent, so that the wires
# below them and the floorplan below the mesh still show
channels = layer("channel", CHANNEL, frame=0xb08800, stipple="third", width=OVERSAMPLING)
srams = layer("SRAM macro", SRAM, frame=0x9a5a00, stipple="two thirds", width=OVERSAMPLING)
tiles = layer("attn_tile", TILE, frame=0x2f6f2f, stipple="two thirds", width=2 * OVERSAMPLING)
for metal in METALS:
    if metal >= "M5" and metal + ".SPECIAL" in layers and not arguments.cells_only:
        straps = layer(metal + " strap", METALS[metal], stipple="solid" if metal < "M8" else "third")
        straps.insert(source_top.shapes(layers[metal + ".SPECIAL"]))

# -----------------------------------------------------------------------------
# Instances by kind
# -----------------------------------------------------------------------------

tile_boxes = []
for instance in source_top.each_inst():
    cell = instance.cell
    box = cell.bbox().transformed(instance.trans)
    if cell.name.startswith("VIA"):
        continue
    if box.empty():
        raise SystemExit(f"layout_picture: no LEF view for {cell.name}")
    if cell.name.startswith("fakeram"):
        srams.insert(box)
    elif cell.name == "attn_tile":
        tiles.insert(box)
        tile_boxes.append((box, instance.property(1)))
    else:
        cells.insert(box)
        name = str(instance.property(1)).replace("\\", "")
        if earlier and name not in earlier:
            new_cells.insert(box)
        if marked and marked.search(name):
            new_cells.insert(box.enlarged(round(max(0, 7 * pixel - box.width()) / 2),
                                          round(max(0, 7 * pixel - box.height()) / 2)))

# Channels are the gaps between tiles of one row
rows = {}
for box, name in tile_boxes:
    rows.setdefault(box.bottom, []).append(box)
for row in rows.values():
    row.sort(key=lambda box: box.left)
    for west, east in zip(row, row[1:]):
        channels.insert(db.Box(west.right, west.bottom, east.left, west.top))

# -----------------------------------------------------------------------------
# Pins and names
# -----------------------------------------------------------------------------

# A signal pin is a few tens of nm, so in a whole-die picture it is drawn as
# a marker of seven pixels in its metal colour. Supply pins are whole straps
# and are left out.
marker = 0 if arguments.window else 7 * pixel
for metal in METALS:
    if metal + ".PIN" not in layers:
        continue
    pins = layer(metal + " pin", METALS[metal], frame=mix(METALS[metal], 0x000000, 0.5))
    for shape in source_top.shapes(layers[metal + ".PIN"]).each():
        box = shape.bbox()
        if max(box.width(), box.height()) > 5 / picture.dbu:
            continue
        pins.insert(box.enlarged(round(max(0, marker - box.width()) / 2),
                                 round(max(0, marker - box.height()) / 2)))

# Wires of the listed nets, on every metal
if arguments.nets:
    with open(arguments.nets) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    if not wanted:
        raise SystemExit(f"layout_picture: no nets in {arguments.nets}")
    changed = layer("listed net", 0x000000, width=OVERSAMPLING)
    found = set()
    for metal in METALS:
        for suffix in ("", ".VIA"):
            if metal + suffix not in layers:
                continue
            for shape in source_top.shapes(layers[metal + suffix]).each():
                net = str(shape.property(2)).replace("\\", "")
                if net in wanted:
                    changed.insert(shape)
                    found.add(net)
    if not found:
        raise SystemExit(f"layout_picture: no wire of a listed net in {arguments.def_file}")

outline = layer("die", 0xffffff, frame=0x000000, stipple="hollow", width=OVERSAMPLING)
outline.insert(die)

# Names are drawn as polygons, since the view's own font does not scale with
# the oversampling
names = layer("name", 0x000000)
font = db.TextGenerator.default_generator()
for box, name in tile_boxes:
    text = font.text("tile " + re.search(r"\d+", name).group(), picture.dbu,
                     16 * pixel * picture.dbu / font.dheight())
    names.insert(text.moved(box.center() - text.bbox().center()))

# -----------------------------------------------------------------------------
# Draw
# -----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.max_hier_levels = 1
view.clear_layers()
stipples = {
    "solid":      0,
    "hollow":     1,
    "third":      view.add_stipple("third", "*..\n.*.\n..*"),
    "two thirds": view.add_stipple("two thirds", ".**\n*.*\n**."),
}

# The view draws its last layer on top
for layer_index, fill, frame, stipple, width in styles:
    info = picture.get_info(layer_index)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = stipples[stipple]
    node.width = width
    view.insert_layer(view.end_layers(), node)

# At a resolution of one the stipples and lines are drawn on the oversampled
# grid. A stipple of three by three then blends into an even colour in each
# pixel instead of showing as a pattern.
height = round(arguments.width * view_box.height() / view_box.width())
image = view.get_pixels_with_options(arguments.width, height, 0, OVERSAMPLING, 1,
                                     view_box.to_dtype(picture.dbu))

# Colours are rounded to steps of 16, which halves the PNG of the routed
# tile with no change that shows
data = image.to_bytes()
pixels = numpy.frombuffer(data, dtype=numpy.uint8, offset=8).reshape(height, arguments.width, 4)
pixels = numpy.minimum(numpy.round(pixels / 16.0) * 16, 255).astype(numpy.uint8)
pixels[..., 3] = 255
image = lay.PixelBuffer.from_bytes(data[:8] + pixels.tobytes())
image.transparent = False
image.write_png(arguments.png_file)
