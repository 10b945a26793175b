import argparse
import re

import klayout.db as db
import klayout.lay as lay

# UNITS OF EACH LEVEL
# Synthesis keeps the hierarchy, so an instance name begins with the path of its unit. Names are matched
# against the clock tree first, then the level's units, then the buffers that repair added at the level's top,
# and whatever is left goes to the last entry of the level.
CLOCK_TREE = [(r"(clkbuf|clkload|delaybuf)", "clock tree", 0x111111)]
BUFFERS = [
    (r"hold\d", "hold buffers", 0x9E9E9E),
    (r"(place|wire|rebuffer|load_slew|clone|split)\d", "repair buffers", 0xC9B79C),
    (r"(input|output)\d", "port buffers", 0xF2A0A0),
    (r"scan_(in|out)_", "scan and other", 0x5D4037),
]
SLICE_COLORS = [0x1F4E9C, 0x6FA8DC, 0x0B6E6E, 0x5CC8C0, 0x2E7D32, 0x8BC34A, 0x37474F, 0x90A4AE]
PORT_COLORS = [0x800000, 0xFFE119, 0xBFEF45, 0x42D4F4]
UNITS = {
    "tmem_quadrant": [
        (rf"u_slice{index}/", f"slice {index}", color) for index, color in enumerate(SLICE_COLORS)
    ] + [
        (r"u_pending/", "pending bits", 0xD62728),
        (r"u_mma_queue/", "MMA queue", 0xFF7F0E),
        (r"u_load_queue/", "load queue", 0xE6B800),
        (r"u_writeback/", "write-back", 0x8C564B),
        (r"u_arbiter/", "arbiter", 0x00B8D4),
        (r"u_read_stream/", "read stream", 0x7B1FA2),
        (r"u_load_stream/", "load stream", 0xE040FB),
        (r"u_bank\d+/", "bank wrappers", 0xFF66CC),
        (r"", "port registers", 0xB5B300),
    ],
    "tmem_issue": [
        (r"u_table/g_track", "done matching", 0x6FA8DC),
        (r"u_table/", "in-flight table", 0x1F4E9C),
        (r"u_queue/g_word", "register-file logic", 0x5CC8C0),
        (r"u_queue/g_front", "queue front and decode", 0x0B6E6E),
        (r"u_queue/", "descriptor queue", 0x2E7D32),
        (r"u_alloc/", "column allocator", 0xD62728),
        (r"u_barrier/", "barrier commit", 0xFF7F0E),
        (r"g_credit", "credits", 0x9467BD),
        (r"", "port registers", 0xB5B300),
    ],
    "tmem": [
        (rf"u_(tc_rd|tc_wb|rf_ld)_q{index}/", f"quadrant {index} ports", color)
        for index, color in enumerate(PORT_COLORS)
    ] + [
        (r"u_(desc|tc_cmd|bar)/", "issue ports", 0x911EB4),
        (r"u_regport/", "register port", 0x000075),
        (r"u_(rst_sync|reg_rst_sync)", "reset synchronizers", 0xF032E6),
        (r"", "scan and other", 0x5D4037),
    ],
}
OTHER = [(r"", "other", 0x5D4037)]

# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("lef_files", nargs="+")
parser.add_argument("--partition", action="append", default=[], metavar="NAME=DEF",
                    help="DEF drawn into every instance of the partition NAME")
parser.add_argument("--halo", type=float, default=1.0, help="macro halo in um")
args = parser.parse_args()


# LEF MACROS
masters = {}
for path in args.lef_files:
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None


# DEF READER
# FW and FE mirror at the diagonals.
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}


def read_def(path):
    design = {"components": [], "pins": [], "blockages": []}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["scale"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = db.Box(min(numbers[0::2]), min(numbers[1::2]),
                                           max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[0] == "END":
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                read_component(design, statement)
            elif section == "PINS":
                read_pin(design, statement)
            else:
                read_blockage(design, statement)
            statement = []
    return design


def read_component(design, words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            origin = db.Vector(int(words[index + 2]), int(words[index + 3]))
            design["components"].append((words[1], words[2], origin, words[index + 5]))
            return


def read_pin(design, words):
    if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
        return
    shapes = []
    for index, word in enumerate(words):
        if word == "LAYER":
            corners = words.index("(", index)
            shapes.append(db.Box(int(words[corners + 1]), int(words[corners + 2]),
                                 int(words[corners + 5]), int(words[corners + 6])))
        elif word in ("PLACED", "FIXED", "COVER"):
            origin = db.Vector(int(words[index + 2]), int(words[index + 3]))
            place = db.Trans(origin) * db.Trans(ORIENTATIONS[words[index + 5]])
            design["pins"] += [place * shape for shape in shapes]
            shapes = []


def read_blockage(design, words):
    if words[1] != "PLACEMENT":
        return
    corners = words.index("(")
    box = db.Box(int(words[corners + 1]), int(words[corners + 2]), int(words[corners + 5]), int(words[corners + 6]))
    design["blockages"].append((box, "SOFT" in words or "PARTIAL" in words))


level = read_def(args.def_file)
partitions = {}
for argument in args.partition:
    name, path = argument.split("=", 1)
    partitions[name] = read_def(path)
    if partitions[name]["scale"] != level["scale"]:
        raise SystemExit(f"{path}: DEF units differ from those of {args.def_file}")


# LAYERS
# Layers are drawn in the order they are made, so units cover the buffers and the clock tree covers both.
picture = db.Layout()
picture.dbu = 1 / level["scale"]
canvas = picture.create_cell("picture")
styles = {}


def layer(name, color, pattern=0, frame=None, width=1, line=0):
    if name not in styles:
        number = len(styles)
        styles[name] = {"number": number, "index": picture.layer(number, 0), "fill": color, "pattern": pattern,
                        "frame": color if frame is None else frame, "width": width, "line": line}
    return styles[name]["index"]


designs = [level["name"]] + [partitions[name]["name"] for name in partitions]
layer("soft blockage", 0xE8A0A0, 5)
layer("hard blockage", 0xD9534F, 9)
for pattern, unit, color in BUFFERS:
    layer(unit, color)
for design_name in designs:
    for pattern, unit, color in UNITS.get(design_name, OTHER):
        layer(unit, color)
layer("clock tree", CLOCK_TREE[0][2])
layer("halo", 0xFFFFFF, 1, 0x555555, 1, 2)
layer("partition", 0xFFFFFF, 1, 0x000000, 3)
layer("macro", 0xE4E4E4, 0, 0x333333, 2)
layer("pin", 0xC0392B)
layer("die", 0xFFFFFF, 1, 0x000000, 2)


# CELLS AND MACROS
macros = []
partition_boxes = []
used = {}
unknown = set()


def placement(master, origin, orientation, scale):
    if master in partitions:
        outline = db.Box(0, 0, partitions[master]["die"].width(), partitions[master]["die"].height())
    else:
        width, height = masters[master]["size"]
        outline = db.Box(0, 0, round(width * scale), round(height * scale))
    rotation = db.Trans(ORIENTATIONS[orientation])
    return db.Trans(origin - (rotation * outline).p1) * rotation, outline


def draw(design, transformation):
    units = UNITS.get(design["name"], OTHER)
    rules = [(re.compile(pattern), unit) for pattern, unit, color in CLOCK_TREE + units[:-1] + BUFFERS + units[-1:]]
    found = used.setdefault(design["name"], set())
    scale = design["scale"]
    for box, soft in design["blockages"]:
        canvas.shapes(styles["soft blockage" if soft else "hard blockage"]["index"]).insert(transformation * box)
    for name, master, origin, orientation in design["components"]:
        if master not in masters and master not in partitions:
            unknown.add(master)
            continue
        kind = "BLOCK" if master in partitions else masters[master]["class"]
        if kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
            continue
        place, outline = placement(master, origin, orientation, scale)
        box = transformation * place * outline
        if kind.startswith("BLOCK"):
            halo = round(args.halo * scale)
            canvas.shapes(styles["halo"]["index"]).insert(box.enlarged(halo, halo))
            if master in partitions:
                canvas.shapes(styles["partition"]["index"]).insert(box)
                corner = partitions[master]["die"].p1
                draw(partitions[master], transformation * place * db.Trans(db.Vector(-corner.x, -corner.y)))
                partition_boxes.append((name, box))
            else:
                canvas.shapes(styles["macro"]["index"]).insert(box)
                parts = re.split(r"[/.]", name.replace("\\", ""))
                macros.append((next((part for part in parts if re.search(r"\d", part)), parts[0]), box))
            continue
        unit = next(unit for pattern, unit in rules if pattern.match(name))
        canvas.shapes(styles[unit]["index"]).insert(box)
        found.add(unit)


die = level["die"]
draw(level, db.Trans())
canvas.shapes(styles["pin"]["index"]).insert(db.Region(level["pins"]))
canvas.shapes(styles["die"]["index"]).insert(die)
if unknown:
    print(f"image.py: no LEF or partition DEF for {', '.join(sorted(unknown))}, so these instances are left out")
for name in partitions:
    if partitions[name]["name"] not in used:
        print(f"image.py: {args.def_file} has no instance of {name}")


# LABELS
# Sizes are in pixels of the picture, which is 2000 px wide for a wide die and 1100 px high for a tall one.
# KLayout gives texts no extent, so the picture is grown by an estimate of their width. The text layer has a
# white frame to hide the mark at each text origin, and the view sets the text colour.
pixel = max(die.width() / 2000, die.height() / 1100)
text_size = round(14 * pixel)
swatch = round(12 * pixel)
row = round(20 * pixel)
texts = layer("text", 0xFFFFFF)
extent = canvas.bbox()


def write(text, position, size, centered=False, upright=False):
    label = db.Text(text, db.Trans(db.Trans.R90 if upright else db.Trans.R0, position - db.Point()))
    label.size = size
    label.font = 2
    if centered:
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
    canvas.shapes(texts).insert(label)
    return position.x + round(0.9 * size * len(text))


for name, box in macros:
    upright = box.height() > 2 * box.width()
    across = box.height() if upright else box.width()
    write(name, box.center(), round(min(text_size, across / (len(name) + 2))), True, upright)

for name, box in partition_boxes:
    write(name, db.Point(box.center().x, die.bottom - row), text_size, True)
top = die.bottom - 2 * row if partition_boxes else die.bottom


# LEGEND
# One group for each level and one for the cells that every level has. On the top's picture, units that
# differ only by their number share a line with one swatch each (slice 0 to 7).
groups = []
for design_name in designs:
    units = [unit for pattern, unit, color in UNITS.get(design_name, OTHER) if unit in used.get(design_name, ())]
    if units:
        groups.append((design_name, units))
listed = {unit for heading, units in groups for unit in units}
shared = [unit for pattern, unit, color in CLOCK_TREE + BUFFERS
          if unit not in listed and any(unit in found for found in used.values())]
groups.append(("every level", shared + [None]))

columns = []
for heading, units in groups:
    lines = [[heading, []]] if partitions else []
    for unit in units:
        text = "macro and halo" if unit is None else unit
        key = re.sub(r"\d+", "#", text)
        if partitions and lines and lines[-1][1] and "#" in key and re.sub(r"\d+", "#", lines[-1][0]) == key:
            lines[-1][1].append(unit)
        else:
            lines.append([text, [unit]])
    columns.append(lines)

if die.width() > die.height():
    origin = db.Point(die.left, top - row)
else:
    columns = [[line for lines in columns for line in lines + [["", []]]][:-1]]
    origin = db.Point(die.right + 3 * row, die.top)
for lines in columns:
    right = origin.x
    for position, (text, units) in enumerate(lines):
        corner = origin + db.Vector(0, -position * row)
        left = corner.x
        for unit in units:
            box = db.Box(left, corner.y - swatch, left + swatch, corner.y)
            if unit is None:
                canvas.shapes(styles["macro"]["index"]).insert(box)
                canvas.shapes(styles["halo"]["index"]).insert(box.enlarged(swatch // 4, swatch // 4))
            else:
                canvas.shapes(styles[unit]["index"]).insert(box)
            left += swatch + swatch // 2
        if len(units) > 1:
            first, last = (re.search(r"\d+", unit).group() for unit in (units[0], units[-1]))
            text = re.sub(r"\d+", f"{first} to {last}", text, count=1)
        right = max(right, write(text, db.Point(left, corner.y - swatch), text_size))
        extent += db.Point(right, corner.y - row)
    origin = db.Point(right + 2 * row, origin.y)


# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for name, style in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{style['number']}/0@{index + 1}"
    properties.fill_color = style["fill"]
    properties.frame_color = style["frame"]
    properties.dither_pattern = style["pattern"]
    properties.width = style["width"]
    properties.line_style = style["line"]
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
extent = extent.enlarged(round(10 * pixel), round(10 * pixel))
view.zoom_box(db.DBox(extent.left * picture.dbu, extent.bottom * picture.dbu, extent.right * picture.dbu,
                      extent.top * picture.dbu))
view.save_image(args.png_file, round(extent.width() / pixel), round(extent.height() / pixel))
