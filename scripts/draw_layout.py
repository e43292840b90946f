# Layout pictures

import os
import re
import sys

import pya

MACRO_GROUPS = [
    ("frame index array", "fakeram_256x128", r"u_frame_index\.bank\[\d+\]\.u_bank\.u_ram", "#a6cee3", "#1f78b4"),
    ("group-start table", "fakeram7_64x256", r"u_hole_lookup\.u_group_start\.u_ram", "#fdbf6f", "#e36c00"),
    ("resend queue", "fakeram_256x64", r"u_resend_queue\.u_fifo\.u_ram", "#b2df8a", "#2f8f2a"),
]

PIN_CLASSES = [
    ("fc_", r"fc_.*", "#d7191c", "fc_ pins, switching core"),
    ("tcp_", r"tcp_.*", "#6a3d9a", "tcp_ pins, TCP engine"),
    ("fs_ write", r"fs_(aw|w|b).*", "#8c510a", "fs_ write pins, frame store"),
    ("fs_ read", r"fs_(ar|r).*", "#c7832a", "fs_ read pins, frame store"),
    ("cfg_", r"cfg_.*", "#c51b7d", "cfg_ pins, register port"),
    ("clocks and resets", r".*_clk|.*_rst_n", "#000000", "clock and reset pins"),
    ("scan and test", r"scan_.*|test_mode", "#5a5a5a", "scan and test pins"),
]
OTHER_PINS = "#909090"

LAYER_COLOURS = [
    ("M2", "#4e79a7"),
    ("M3", "#59a14f"),
    ("M4", "#e8c132"),
    ("M5", "#e15759"),
    ("M6", "#b07aa1"),
    ("M7", "#f28e2b"),
]

LAYER_OPACITY = float(globals().get("opacity", "0.8"))
SUPERSAMPLE = int(globals().get("supersample", "2"))
OVERSAMPLING = int(globals().get("oversampling", "1"))
ROW_FILL = (0xf0, 0xf0, 0xf0)
DENSE_FILL = (0x6e, 0x6e, 0x6e)
FULL_DENSITY = 0.8
DENSITY_BIN = 2.16
SUPPLY_NETS = {"VDD", "VSS"}
FILL_MASTERS = re.compile(r"FILLER.*|DECAP.*|TAPCELL.*")
INSTANCE_NAME = 1
PIN_NAME = 2
EDGES = ("north", "south", "west", "east")


def fail(message):
    print("ERROR: " + message, flush=True)
    sys.exit(1)


def report(message):
    print(message, flush=True)


def option(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail("option %s is missing (klayout -rd %s=...)" % (name, name))
    return value


def need_file(path):
    if not os.path.isfile(path):
        fail("no such file: " + path)
    return path


# Read the options
def_file = need_file(option("def_file"))
lef_dir = option("lef_dir", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef"))
floorplan_png = option("floorplan_png", "")
routed_png = option("routed_png", "")
width = int(option("width", "1600"))
if not floorplan_png and not routed_png:
    fail("give floorplan_png, routed_png or both")
lef_files = [need_file(os.path.join(lef_dir, name)) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_64x256.lef",
    "fakeram_256x64.lef",
)]
def_name = os.path.basename(def_file)

# Scale text and line widths with the picture, from a base of 800 pixels
zoom = width / 800.0
MARGIN = round(8 * zoom)
TITLE = round(26 * zoom)
TICK = round(5 * zoom)
LEVEL = round(15 * zoom)


def px(value):
    return value * zoom


# Read the layout
# LEF mode for every macro gives each cell its outline and pins, where the fakerams would otherwise stay empty.
report("Reading %s with %d LEF files" % (def_file, len(lef_files)))
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.instance_property_name = INSTANCE_NAME
lefdef.pin_property_name = PIN_NAME
lefdef.produce_cell_outlines = True
lefdef.produce_pins = True
lefdef.produce_lef_pins = True
lefdef.produce_routing = bool(routed_png)
lefdef.produce_via_geometry = False
lefdef.produce_special_routing = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_fills = False
options.lefdef_config = lefdef
layout = pya.Layout()
try:
    layout.read(def_file, options)
except RuntimeError as error:
    fail("cannot read %s: %s" % (def_file, error))
top = layout.top_cell()
if top is None:
    fail("%s holds no design" % def_file)
dbu = layout.dbu
die = top.dbbox()
report("Design %s, die %.2f x %.2f um" % (top.name, die.width(), die.height()))


def layer_named(name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return None


pin_layers = [index for index in layout.layer_indexes() if layout.get_info(index).name.endswith(".PIN")]
outline_layer = layer_named("OUTLINE")
if outline_layer is None:
    fail("%s gave no cell outlines" % def_file)

# Read the site sizes
sites = {}
for lef in lef_files:
    with open(lef) as stream:
        site = None
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "SITE":
                site = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and site:
                sites[site] = (float(words[1]), float(words[3]))
                site = None

# Take the rows from the DEF
# KLayout keeps no rows, so the ROW statements are read from the text ahead of COMPONENTS.
row_boxes = []
def_units = 1000.0
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            def_units = float(words[3])
        elif words[0] == "ROW":
            if words[2] not in sites:
                fail("row %s uses site %s, which no LEF defines" % (words[1], words[2]))
            site_width, site_height = sites[words[2]]
            x, y = float(words[3]) / def_units, float(words[4]) / def_units
            columns, lines = int(words[7]), int(words[9])
            step_x, step_y = float(words[11]) / def_units, float(words[12]) / def_units
            row_width = site_width if columns == 1 else step_x * columns
            row_height = site_height if lines == 1 else step_y * lines
            row_boxes.append(pya.DBox(x, y, x + row_width, y + row_height))
        elif words[0] == "COMPONENTS":
            break
if not row_boxes:
    fail("%s has no rows" % def_file)
core = pya.DBox()
for box in row_boxes:
    core += box
report("Rows: %d, core %.2f x %.2f um" % (len(row_boxes), core.width(), core.height()))

# Sort the instances into macros and cells
# A macro is told from a cell by its height of more than 20 rows.
tallest_cell = 20 * min(box.height() for box in row_boxes)
outlines = {}
macros = []
cells = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA"):
        continue
    if cell.cell_index() not in outlines:
        outlines[cell.cell_index()] = cell.dbbox_per_layer(outline_layer)
    box = outlines[cell.cell_index()].transformed(instance.dcplx_trans)
    if box.empty():
        fail("no LEF outline for %s" % cell.name)
    if box.height() > tallest_cell:
        macros.append((instance.property(INSTANCE_NAME) or "", cell.name, box, instance))
    elif not FILL_MASTERS.fullmatch(cell.name):
        cells.append(box)
report("Instances: %d macros, %d logic cells" % (len(macros), len(cells)))

# Group the macros by master and name
groups = []
grouped = set()
for label, master, pattern, fill, frame in MACRO_GROUPS:
    members = [macro for macro in macros if macro[1] == master and re.fullmatch(pattern, macro[0])]
    report("Macro group %s: %d x %s" % (label, len(members), master))
    if not members:
        fail("macro group %s finds no %s instance named %s" % (label, master, pattern))
    groups.append((label, master, members, fill, frame))
    grouped.update(macro[0] for macro in members)
others = [macro for macro in macros if macro[0] not in grouped]
for macro in others:
    report("Macro outside the groups: %s (%s)" % (macro[0], macro[1]))


def nearest_edge(box, outline):
    distances = {
        "west": box.left - outline.left,
        "east": outline.right - box.right,
        "south": box.bottom - outline.bottom,
        "north": outline.top - box.top,
    }
    return min(distances, key=distances.get)


# Find the edge a macro has its signal pins on
def pin_edge(instance, outline):
    pins = pya.DBox()
    for index in pin_layers:
        for shape in instance.cell.shapes(index).each():
            if shape.property(PIN_NAME) not in SUPPLY_NETS:
                pins += shape.dbbox()
    if pins.empty():
        return None
    return nearest_edge(pins.transformed(instance.dcplx_trans), outline)


# Collect the signal pins by edge
pins = []
for index in pin_layers:
    for shape in top.shapes(index).each():
        name = shape.property(PIN_NAME)
        if name is None or name in SUPPLY_NETS:
            continue
        box = shape.dbbox()
        edge = nearest_edge(box, die)
        along = box.center().y if edge in ("west", "east") else box.center().x
        pin_class = next((entry for entry in PIN_CLASSES if re.fullmatch(entry[1], name)), None)
        pins.append((name, edge, along, pin_class))
unclassed = sorted(name for name, edge, along, pin_class in pins if pin_class is None)
if unclassed:
    report("Pins outside the classes, drawn grey: %d, such as %s" % (len(unclassed), ", ".join(unclassed[:4])))
report("Signal pins: %d" % len(pins))
if not pins:
    fail("%s has no signal pins" % def_file)


def colour(text):
    return pya.QColor(text)


def pen(text, line_width=1, style=None):
    result = pya.QPen(colour(text))
    result.setWidthF(px(line_width))
    if style is not None:
        result.setStyle(style)
    return result


def font(size, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(round(px(size)))
    result.setBold(bold)
    return result


def text_width(painter, text):
    return painter.fontMetrics().horizontalAdvance(text)


# Map die microns onto the picture
class Frame:
    def __init__(self, left, top, scale):
        self.left = left
        self.top = top
        self.scale = scale

    def x(self, value):
        return self.left + (value - die.left) * self.scale

    def y(self, value):
        return self.top + (die.top - value) * self.scale

    def point(self, point):
        return pya.QPointF(self.x(point.x), self.y(point.y))

    def rect(self, box):
        return pya.QRectF(self.x(box.left), self.y(box.top), box.width() * self.scale, box.height() * self.scale)

    # Place a point by its position along an edge and its distance outside it
    def edge_point(self, edge, along, distance):
        if edge == "north":
            return pya.QPointF(self.x(along), self.y(die.top) - distance)
        if edge == "south":
            return pya.QPointF(self.x(along), self.y(die.bottom) + distance)
        if edge == "west":
            return pya.QPointF(self.x(die.left) - distance, self.y(along))
        return pya.QPointF(self.x(die.right) + distance, self.y(along))

    # Give the pixel position along an edge, counted left to right or bottom to top
    def along_pixels(self, edge, along):
        return self.x(along) if edge in ("north", "south") else -self.y(along)

    def along_range(self, edge):
        if edge in ("north", "south"):
            return MARGIN, width - MARGIN
        return -self.y(die.bottom) - self.scale * 10, -self.y(die.top) + self.scale * 10


class PinLabel:
    def __init__(self, edge, start, end, text, label_colour):
        self.edge = edge
        self.start = start
        self.end = end
        self.text = text
        self.colour = label_colour
        self.level = 0
        self.centre = 0.0


# Label the pins of each class on each edge
# A gap of more than a fifth of the edge parts a small class into clusters, so a lone clock or reset
# gets a label of its own, while an interface gets one label over all its pins on the edge.
def pin_labels():
    labels = []
    for edge in EDGES:
        length = die.width() if edge in ("north", "south") else die.height()
        for entry in PIN_CLASSES + [None]:
            positions = sorted((along, name) for name, pin_side, along, pin_class in pins
                               if pin_side == edge and pin_class is entry)
            bases = set(re.sub(r"\[\d+\]$", "", name) for along, name in positions)
            clusters = []
            for along, name in positions:
                if clusters and (len(bases) > 4 or along - clusters[-1][-1][0] <= length / 5):
                    clusters[-1].append((along, name))
                else:
                    clusters.append([(along, name)])
            for cluster in clusters:
                names = sorted(set(re.sub(r"\[\d+\]$", "", name) for along, name in cluster))
                if entry is not None and len(names) > 4:
                    text = "%s (%d pins)" % (entry[0], len(cluster))
                else:
                    text = ", ".join(names)
                labels.append(PinLabel(edge, cluster[0][0], cluster[-1][0], text, entry[2] if entry else OTHER_PINS))
    return labels


# Stack the labels outward where they would overlap
def stack_labels(painter, frame, labels):
    painter.setFont(font(11))
    taken = {}
    for label in sorted(labels, key=lambda item: (item.edge, item.end - item.start, item.start)):
        start = frame.along_pixels(label.edge, label.start)
        end = frame.along_pixels(label.edge, label.end)
        half = text_width(painter, label.text) / 2 + px(6)
        lowest, highest = frame.along_range(label.edge)
        label.centre = min(max((start + end) / 2, lowest + half), highest - half)
        low = min(start, end, label.centre - half)
        high = max(start, end, label.centre + half)
        label.level = 0
        while any(low < other_high and other_low < high for other_low, other_high in taken.get((label.edge, label.level), [])):
            label.level += 1
        taken.setdefault((label.edge, label.level), []).append((low, high))
    return {edge: 1 + max([label.level for label in labels if label.edge == edge], default=-1) for edge in EDGES}


def draw_pins(painter, frame, labels):
    painter.setRenderHint(pya.QPainter.Antialiasing, False)
    for name, edge, along, pin_class in pins:
        painter.setPen(pen(pin_class[2] if pin_class else OTHER_PINS))
        painter.drawLine(frame.edge_point(edge, along, 0), frame.edge_point(edge, along, TICK))
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.setFont(font(11))
    for label in labels:
        distance = TICK + px(3) + label.level * LEVEL
        painter.setPen(pen(label.colour))
        if label.level > 0:
            for along in (label.start, label.end):
                painter.drawLine(frame.edge_point(label.edge, along, TICK + px(1)), frame.edge_point(label.edge, along, distance))
        if label.end > label.start:
            painter.drawLine(frame.edge_point(label.edge, label.start, distance),
                             frame.edge_point(label.edge, label.end, distance))
        painter.save()
        if label.edge in ("north", "south"):
            painter.translate(pya.QPointF(label.centre, frame.edge_point(label.edge, 0, distance + px(2)).y))
        else:
            painter.translate(pya.QPointF(frame.edge_point(label.edge, 0, distance + px(2)).x, -label.centre))
            painter.rotate(-90)
        half = text_width(painter, label.text) / 2
        if label.edge in ("north", "west"):
            painter.drawText(pya.QPointF(-half, -px(3)), label.text)
        else:
            painter.drawText(pya.QPointF(-half, painter.fontMetrics().ascent()), label.text)
        painter.restore()


# Lay out the legend entries in lines
# An entry of None starts a new line.
def draw_legend(painter, entries, top_edge, draw=True):
    painter.setFont(font(11))
    x, y = MARGIN, top_edge
    for entry in entries:
        if entry is None:
            x, y = MARGIN, y + px(18)
            continue
        swatch, text = entry
        entry_width = px(22) + text_width(painter, text) + px(16)
        if x + entry_width > width - MARGIN and x > MARGIN:
            x, y = MARGIN, y + px(18)
        if draw:
            swatch(painter, pya.QRectF(x, y + px(2), px(16), px(11)))
            painter.setPen(pen("#202020"))
            painter.drawText(pya.QPointF(x + px(22), y + px(12)), text)
        x += entry_width
    return y + px(18)


def box_swatch(fill, frame_colour):
    def draw(painter, rect):
        painter.setPen(pen(frame_colour))
        painter.setBrush(pya.QBrush(colour(fill)))
        painter.drawRect(rect)
    return draw


def line_swatch(line_colour, line_width, style=None):
    def draw(painter, rect):
        painter.setPen(pen(line_colour, line_width, style))
        painter.drawLine(pya.QPointF(rect.left + 1, rect.center().y), pya.QPointF(rect.right - 1, rect.center().y))
    return draw


def density_colour(density):
    share = min(density / FULL_DENSITY, 1.0)
    return pya.QColor(*[round(light + (dark - light) * share) for light, dark in zip(ROW_FILL, DENSE_FILL)])


def density_swatch(painter, rect):
    painter.setPen(pya.Qt.NoPen)
    for step in range(4):
        painter.setBrush(pya.QBrush(density_colour(FULL_DENSITY * step / 3)))
        painter.drawRect(pya.QRectF(rect.left + step * rect.width / 4, rect.top, rect.width / 4, rect.height))


# Size the picture around the die
def make_frame(labels, legend_entries):
    probe = pya.QImage(10, 10, pya.QImage.Format_RGB32)
    painter = pya.QPainter(probe)
    frame = Frame(0, 0, 1.0)
    levels = dict.fromkeys(EDGES, 0)
    for attempt in range(3):
        if labels:
            levels = stack_labels(painter, frame, labels)
        outside = {edge: (TICK + px(20) + (count - 1) * LEVEL if count else px(4)) for edge, count in levels.items()}
        scale = (width - 2 * MARGIN - outside["west"] - outside["east"]) / die.width()
        frame = Frame(MARGIN + outside["west"], MARGIN + TITLE + outside["north"], scale)
    legend_top = frame.y(die.bottom) + outside["south"] + px(8)
    height = draw_legend(painter, legend_entries, legend_top, draw=False) + MARGIN
    painter.end()
    return frame, legend_top, int(height)


def new_picture(height, title, note):
    image = pya.QImage(width, height, pya.QImage.Format_RGB32)
    image.fill(colour("#ffffff"))
    painter = pya.QPainter(image)
    painter.setPen(pen("#202020"))
    painter.setFont(font(13, bold=True))
    painter.drawText(pya.QPointF(MARGIN, px(22)), title)
    painter.setFont(font(10))
    painter.setPen(pen("#808080"))
    painter.drawText(pya.QPointF(width - MARGIN - text_width(painter, note), px(22)), note)
    return image, painter


def draw_outline(painter, frame):
    painter.setRenderHint(pya.QPainter.Antialiasing, False)
    painter.setBrush(pya.QBrush())
    painter.setPen(pen("#202020"))
    painter.drawRect(frame.rect(die))
    painter.setPen(pen("#808080", 1, pya.Qt.DashLine))
    painter.drawRect(frame.rect(core))


def draw_macros(painter, frame, filled):
    painter.setRenderHint(pya.QPainter.Antialiasing, False)
    for label, master, members, fill, frame_colour in groups + [("other macros", "", others, "#dddddd", "#606060")]:
        for name, master_name, box, instance in members:
            if filled:
                painter.setPen(pen(frame_colour, 1.5))
                painter.setBrush(pya.QBrush(colour(fill)))
            else:
                painter.setPen(pen("#000000", 1.5))
                painter.setBrush(pya.QBrush())
            painter.drawRect(frame.rect(box))
            if filled:
                draw_macro_name(painter, frame.rect(box), macro_name(label, name), frame_colour)
            edge = pin_edge(instance, box) if filled else None
            if edge in ("west", "east"):
                x = box.left if edge == "west" else box.right
                line = (pya.DPoint(x, box.bottom), pya.DPoint(x, box.top))
            elif edge in ("south", "north"):
                y = box.bottom if edge == "south" else box.top
                line = (pya.DPoint(box.left, y), pya.DPoint(box.right, y))
            else:
                continue
            painter.setPen(pen(frame_colour, 4))
            painter.drawLine(frame.point(line[0]), frame.point(line[1]))


def macro_name(group_label, instance_name):
    bank = re.search(r"bank\[(\d+)\]", instance_name)
    return "bank " + bank.group(1) if bank else group_label


# Name a macro in its box, turned upright where the box is too narrow
def draw_macro_name(painter, rect, text, text_colour):
    painter.save()
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.setFont(font(11))
    painter.setPen(pen(text_colour))
    painter.translate(rect.center())
    half = text_width(painter, text) / 2
    if 2 * half > rect.width - px(6):
        painter.rotate(-90)
    metrics = painter.fontMetrics()
    painter.drawText(pya.QPointF(-half, (metrics.ascent() - metrics.descent()) / 2), text)
    painter.restore()


def pin_entries():
    present = set(pin_class[0] for name, edge, along, pin_class in pins if pin_class)
    entries = [(line_swatch(entry[2], 3), entry[3]) for entry in PIN_CLASSES if entry[0] in present]
    if any(pin_class is None for name, edge, along, pin_class in pins):
        entries.append((line_swatch(OTHER_PINS, 3), "other pins"))
    return entries


def macro_entries():
    entries = []
    for label, master, members, fill, frame_colour in groups:
        count = "%d x " % len(members) if len(members) > 1 else ""
        entries.append((box_swatch(fill, frame_colour), "%s, %s%s" % (label, count, master)))
    if others:
        entries.append((box_swatch("#dddddd", "#606060"), "other macros"))
    return entries


def save(image, path, title):
    image.setText("Title", title)
    image.setText("Software", "scripts/draw_layout.py")
    image.setText("Comment", "Generated by scripts/draw_layout.py from %s" % def_name)
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    if not image.save(path, "PNG", 0):
        fail("cannot write " + path)
    report("Wrote %s: %d x %d px, %d bytes" % (path, image.width(), image.height(), os.path.getsize(path)))


# Bin the cell area over the rows
def cell_density():
    columns = int(die.width() / DENSITY_BIN) + 1
    lines = int(die.height() / DENSITY_BIN) + 1
    row_area = [0.0] * (columns * lines)
    cell_area = [0.0] * (columns * lines)
    for boxes, area in ((row_boxes, row_area), (cells, cell_area)):
        for box in boxes:
            for column in range(int((box.left - die.left) / DENSITY_BIN), int((box.right - die.left) / DENSITY_BIN) + 1):
                for line in range(int((box.bottom - die.bottom) / DENSITY_BIN), int((box.top - die.bottom) / DENSITY_BIN) + 1):
                    left = die.left + column * DENSITY_BIN
                    bottom = die.bottom + line * DENSITY_BIN
                    overlap = box & pya.DBox(left, bottom, left + DENSITY_BIN, bottom + DENSITY_BIN)
                    if not overlap.empty():
                        area[line * columns + column] += overlap.area()
    bins = []
    for line in range(lines):
        for column in range(columns):
            index = line * columns + column
            if row_area[index] > 0:
                left = die.left + column * DENSITY_BIN
                bottom = die.bottom + line * DENSITY_BIN
                bins.append((pya.DBox(left, bottom, left + DENSITY_BIN, bottom + DENSITY_BIN), cell_area[index] / row_area[index]))
    return bins


# Draw the floorplan
def draw_floorplan(path):
    report("Drawing the floorplan")
    labels = pin_labels()
    entries = macro_entries() + [
        None,
        (line_swatch("#404040", 4), "macro pin edge"),
        (density_swatch, "standard-cell rows, darker where cells are denser"),
        (line_swatch("#808080", 1, pya.Qt.DashLine), "core"),
        None,
    ] + pin_entries()
    frame, legend_top, height = make_frame(labels, entries)
    title = "%s floorplan, die %.2f x %.2f um, core %.2f x %.2f um" % (
        top.name, die.width(), die.height(), core.width(), core.height())
    image, painter = new_picture(height, title, "%s, scripts/draw_layout.py" % def_name)

    # Shade the rows by cell density
    bins = cell_density()
    report("  %d density bins of %.2f um, mean density %.0f%%" % (
        len(bins), DENSITY_BIN, 100 * sum(share for box, share in bins) / len(bins)))
    rows_path = pya.QPainterPath()
    for box in row_boxes:
        rows_path.addRect(frame.rect(box))
    painter.setClipPath(rows_path)
    painter.setRenderHint(pya.QPainter.Antialiasing, False)
    painter.setPen(pya.Qt.NoPen)
    for box, share in bins:
        painter.setBrush(pya.QBrush(density_colour(share)))
        painter.drawRect(frame.rect(box))
    painter.setClipping(False)

    draw_outline(painter, frame)
    draw_macros(painter, frame, filled=True)
    draw_pins(painter, frame, labels)
    draw_legend(painter, entries, legend_top)
    painter.end()
    save(image, path, title)


# Draw the routing
# KLayout's own view renders the wires, and the outlines and legend are painted over them.
def draw_routed(path):
    report("Drawing the routing")
    routing = pya.Layout()
    routing.dbu = dbu
    wires = routing.create_cell(top.name)
    entries = []
    for number, (name, layer_colour) in enumerate(LAYER_COLOURS, start=1):
        source = layer_named(name)
        count = top.shapes(source).size() if source is not None else 0
        if count == 0:
            fail("no %s wires in %s" % (name, def_file))
        wires.shapes(routing.layer(pya.LayerInfo(number, 0, name))).insert(top.shapes(source))
        report("  %s: %d wires" % (name, count))
        entries.append((box_swatch(layer_colour, layer_colour), name))
    for name in ("M1", "M8", "M9"):
        source = layer_named(name)
        if source is not None and not top.shapes(source).is_empty():
            report("  %s: %d wires, not drawn" % (name, top.shapes(source).size()))
    entries += [(box_swatch("#ffffff", "#000000"), "macros"), (line_swatch("#808080", 1, pya.Qt.DashLine), "core")]
    frame, legend_top, height = make_frame([], entries)

    # Render each layer on its own and lay it over the lower ones at part opacity
    # A layer's coverage, white on black, becomes the alpha of its colour. Rendering at twice the size and
    # scaling down gives a lone wire half strength, so busy channels stand out without hiding the layers below.
    view = pya.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(routing, False)
    view.max_hier()
    picture = pya.QImage(round(die.width() * frame.scale), round(die.height() * frame.scale), pya.QImage.Format_RGB32)
    picture.fill(colour("#ffffff"))
    blend = pya.QPainter(picture)
    blend.setOpacity(LAYER_OPACITY)
    for number, (name, layer_colour) in enumerate(LAYER_COLOURS, start=1):
        view.clear_layers()
        node = pya.LayerPropertiesNode()
        node.source = "%d/0" % number
        node.fill_color = 0xffffff
        node.frame_color = 0xffffff
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
        coverage = view.get_image_with_options(picture.width() * SUPERSAMPLE, picture.height() * SUPERSAMPLE,
                                               1, OVERSAMPLING, 0, die, False)
        coverage = coverage.scaled(picture.width(), picture.height(), pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation)
        layer_image = pya.QImage(picture.width(), picture.height(), pya.QImage.Format_ARGB32)
        layer_image.fill(colour(layer_colour))
        layer_image.setAlphaChannel(coverage)
        blend.drawImage(0, 0, layer_image)
    blend.end()

    title = "%s routing, signal layers M2 to M7" % top.name
    image, painter = new_picture(height, title, "%s, scripts/draw_layout.py" % def_name)
    painter.drawImage(frame.point(pya.DPoint(die.left, die.top)), picture)
    draw_outline(painter, frame)
    draw_macros(painter, frame, filled=False)
    draw_legend(painter, entries, legend_top)
    painter.end()
    save(image, path, title)


if floorplan_png:
    draw_floorplan(floorplan_png)
if routed_png:
    draw_routed(routed_png)
report("Done")
