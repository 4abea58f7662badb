# Labelled layout pictures from DEF

import math
import os
import re
import shlex
import sys

import pya

# Labels need Qt's fonts, which batch mode without a platform lacks.
if not pya.QGuiApplication.platformName:
    print("draw_eco: FAIL: run with klayout -z and QT_QPA_PLATFORM=offscreen, not -zz")
    sys.exit(1)


def fail(message):
    print("draw_eco: FAIL: " + message)
    sys.exit(1)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail("missing argument -rd %s=..." % name)
    return value


def numbers(words, where):
    try:
        return [float(word) for word in words]
    except ValueError:
        fail("%s: expected numbers, got '%s'" % (where, " ".join(words)))


def plain_name(name):
    return name.replace("\\", "")


# Let '*' stand for any text and keep brackets literal, as in bus names.
def name_pattern(name):
    return re.compile(re.escape(plain_name(name)).replace("\\*", ".*") + "$")


# Colours as (red, green, blue, alpha)
LAYER_COLOURS = {
    "Metal1": (90, 120, 200, 70),
    "Metal2": (60, 170, 110, 80),
    "Metal3": (70, 120, 190, 110),
    "Metal4": (200, 150, 40, 80),
    "Metal5": (170, 80, 200, 70),
    "TopMetal1": (150, 110, 60, 60),
    "TopMetal2": (120, 120, 120, 60),
}
VIA_COLOUR = (60, 60, 60, 130)
OUTLINE_COLOUR = (110, 110, 110, 255)
STYLE_COLOURS = {
    "cell": (20, 20, 20, 255),
    "box": (20, 20, 20, 255),
    "stub": (245, 130, 0, 255),
    "jumper": (215, 25, 45, 255),
}
NET_COLOURS = [
    (27, 158, 119, 255),
    (117, 112, 179, 255),
    (231, 41, 138, 255),
    (102, 166, 30, 255),
    (166, 118, 29, 255),
    (200, 160, 0, 255),
    (0, 70, 140, 255),
    (90, 90, 90, 255),
]

LABEL_PIXELS = 13
TITLE_PIXELS = 15
MARGIN = 8
GAP = 12
TITLE_BAND = 24


class Item:
    def __init__(self, kind, fields, label, where):
        self.kind = kind
        self.fields = fields
        self.label = "" if label == "-" else label
        self.where = where
        self.colour = STYLE_COLOURS.get(kind)
        self.boxes = []
        self.highlight = {}


class Panel:
    def __init__(self, key, box, title, where):
        self.key = key
        self.box = box
        self.title = title
        self.where = where
        self.items = []
        self.layer_names = layer_names


# Read the arguments
lef_files = argument("lefs").split()
def_words = argument("defs").split()
output = argument("out")
width = int(argument("width", "700"))
label_path = argument("labels")
layer_names = argument("layers").split()
region_text = globals().get("region")
title_text = globals().get("title", "")

def_paths = {}
for word in def_words:
    key, _, path = word.rpartition("=")
    def_paths[key or "-"] = path
for path in lef_files + list(def_paths.values()) + [label_path]:
    if not os.path.isfile(path):
        fail("no file %s" % path)

# Parse the label file
FIELD_COUNTS = {"panel": 6, "row": 0, "layers": None, "cell": 2, "net": 2, "stub": 3, "jumper": 7, "box": 5, "legend": 2}
rows = [[]]
legends = []
panel = None
with open(label_path) as labels:
    for number, line in enumerate(labels, 1):
        where = "%s:%d" % (label_path, number)
        try:
            words = shlex.split(line, comments=True)
        except ValueError as error:
            fail("%s: %s" % (where, error))
        if not words:
            continue
        kind = words[0]
        if kind not in FIELD_COUNTS:
            fail("%s: unknown kind '%s'" % (where, kind))
        fields = words[1:]
        if kind == "layers":
            if panel is None or panel.where == "region argument" or not fields:
                fail("%s: layers must follow a panel line and name at least one layer" % where)
            panel.layer_names = fields
            continue
        if len(fields) != FIELD_COUNTS[kind]:
            fail("%s: %s takes %d fields, got %d" % (where, kind, FIELD_COUNTS[kind], len(fields)))
        if kind == "panel":
            x0, y0, x1, y1 = numbers(fields[1:5], where)
            panel = Panel(fields[0], pya.DBox(x0, y0, x1, y1), fields[5], where)
            rows[-1].append(panel)
        elif kind == "row":
            rows.append([])
        elif kind == "legend":
            legends.append((fields[0], fields[1], where))
        else:
            if panel is None:
                if not region_text:
                    fail("%s: an item before any panel line, and no region argument" % where)
                x0, y0, x1, y1 = numbers(region_text.split(), "region argument")
                panel = Panel("-", pya.DBox(x0, y0, x1, y1), title_text, "region argument")
                rows[-1].append(panel)
            panel.items.append(Item(kind, fields[:-1], fields[-1], where))
rows = [row for row in rows if row]
panels = [panel for row in rows for panel in row]
if not panels:
    fail("%s holds no panel and no item" % label_path)
if region_text and any(panel.where != "region argument" for panel in panels):
    fail("the region argument and the panel lines of %s exclude each other" % label_path)
for panel in panels:
    if panel.key not in def_paths:
        fail("%s: no DEF given for '%s'" % (panel.where, panel.key))
    if panel.box.width() <= 0 or panel.box.height() <= 0:
        fail("%s: empty region" % panel.where)

# Read each DEF once, with the cells' LEF geometry for their outlines
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.net_property_name = "net"
config.instance_property_name = "instance"
layouts = {}
for key in sorted(set(panel.key for panel in panels)):
    print("draw_eco: reading %s" % def_paths[key])
    layout = pya.Layout()
    layout.read(def_paths[key], options)
    layouts[key] = layout


def layer_index(layout, name):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name or (name == "outline" and info.name == config.cell_outline_layer):
            return index
    return None


# A metal's shapes include the cells' pins and obstructions on it.
def drawn_layers(layout, name):
    found = layer_index(layout, name)
    if found is None:
        return []
    names = (name,) if name == "outline" else (name, name + ".PIN", name + ".OBS")
    return [index for index in layout.layer_indexes() if layout.get_info(index).name in names] or [found]


def metal_layers(layout):
    return [index for index in layout.layer_indexes() if re.match(r"(Top)?Metal\d$", layout.get_info(index).name)]


def polygons(region, dbu):
    return [polygon.to_dtype(dbu) for polygon in region.each()]


# Collect each panel's shapes, cells and nets in um
net_colours = {}
for panel in panels:
    layout = layouts[panel.key]
    top = layout.top_cell()
    dbu = layout.dbu
    area = panel.box.to_itype(dbu)
    clip = pya.Region(area)

    # base layers, clipped to the region
    panel.layers = []
    shown = set()
    for name in panel.layer_names:
        indexes = drawn_layers(layout, name)
        if not indexes:
            fail("no layer %s in %s" % (name, def_paths[panel.key]))
        shown.update(indexes)
        shapes = pya.Region()
        for index in indexes:
            shapes.insert(pya.RecursiveShapeIterator(layout, top, index, area, False))
        shapes &= clip
        # keep abutting outlines apart
        panel.layers.append((name, polygons(shapes if name == "outline" else shapes.merged(), dbu)))

    # placed cells by name
    cells = {}
    outline = layer_index(layout, "outline")
    for instance in top.each_overlapping_inst(area):
        name = instance.property("instance")
        if name is not None:
            cells[plain_name(str(name))] = instance.dbbox(outline) if outline is not None else instance.dbbox()

    # routed wires by net, and via instances by the metal they touch
    wires = {}
    for index in metal_layers(layout):
        for shape in top.shapes(index).each_overlapping(area):
            net = shape.property("net")
            if net is None:
                continue
            by_layer = wires.setdefault(plain_name(str(net)), {})
            by_layer.setdefault(index, pya.Region()).insert(shape.polygon)
    vias = []
    for instance in top.each_overlapping_inst(area):
        if instance.property("instance") is not None:
            continue
        parts = {}
        for index in layout.layer_indexes():
            shapes = pya.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.cplx_trans)
            if not shapes.is_empty():
                parts[index] = shapes
        vias.append(parts)

    def net_shapes(name):
        by_layer = {index: region.dup() for index, region in wires[name].items()}
        for parts in vias:
            if any(index in by_layer and not (by_layer[index] & region).is_empty() for index, region in parts.items()):
                for index, region in parts.items():
                    by_layer.setdefault(index, pya.Region()).insert(region)
        return {index: polygons((region & clip).merged(), dbu) for index, region in by_layer.items() if index in shown}

    # resolve the items
    for item in panel.items:
        if item.kind == "cell":
            for name in item.fields[0].split("+"):
                if plain_name(name) not in cells:
                    fail("%s: no cell %s within the region in %s" % (item.where, name, def_paths[panel.key]))
            box = pya.DBox()
            for name in item.fields[0].split("+"):
                box += cells[plain_name(name)]
            item.boxes = [box]
        elif item.kind in ("net", "stub"):
            pattern = name_pattern(item.fields[0])
            names = sorted(name for name in wires if pattern.match(name))
            if not names:
                fail("%s: no wire of net %s within the region in %s" % (item.where, item.fields[0], def_paths[panel.key]))
            layers = drawn_layers(layout, item.fields[1]) if item.kind == "stub" else shown
            if not layers:
                fail("%s: no layer %s" % (item.where, item.fields[1]))
            for name in names:
                for index, shapes in net_shapes(name).items():
                    if index in layers:
                        item.highlight.setdefault(index, []).extend(shapes)
            if not item.highlight:
                fail("%s: net %s has no wire on the shown layers within the region" % (item.where, item.fields[0]))
            if item.kind == "net":
                key = plain_name(item.fields[0])
                net_colours.setdefault(key, NET_COLOURS[min(len(net_colours), len(NET_COLOURS) - 1)])
                item.colour = net_colours[key]
        elif item.kind == "jumper":
            net, layer = item.fields[0], item.fields[1]
            x0, y0, x1, y1 = numbers(item.fields[2:6], item.where)
            box = pya.DBox(x0, y0, x1, y1)
            index = layer_index(layout, layer)
            if index is None:
                fail("%s: no layer %s" % (item.where, layer))
            metal = wires.get(plain_name(net), {}).get(index, pya.Region())
            # The jumper must lie under metal of its net over the whole box.
            uncovered = pya.Region(box.to_itype(dbu)) - metal
            if metal.is_empty() or not uncovered.is_empty():
                fail("%s: %s has no %s over %s in %s" % (item.where, net, layer, box, def_paths[panel.key]))
            item.highlight[index] = polygons((metal & pya.Region(box.to_itype(dbu))).merged(), dbu)
            item.boxes = [box]
        elif item.kind == "box":
            x0, y0, x1, y1 = numbers(item.fields[0:4], item.where)
            item.boxes = [pya.DBox(x0, y0, x1, y1)]
    print("draw_eco: %s region %s: %d cells, %d nets, %d items" % (
        panel.key, panel.box, len(cells), len(wires), len(panel.items)))

# Lay the panels out in rows of equal height
row_heights = []
for row in rows:
    aspects = sum(panel.box.width() / panel.box.height() for panel in row)
    row_heights.append((width - 2 * MARGIN - GAP * (len(row) - 1)) / aspects)
top_edge = MARGIN
for row, height in zip(rows, row_heights):
    left = MARGIN
    for panel in row:
        panel.scale = height / panel.box.height()
        panel.rect = pya.QRectF(left, top_edge + TITLE_BAND, panel.box.width() * panel.scale, height)
        left += panel.rect.width + GAP
    top_edge += TITLE_BAND + height + GAP


def colour(rgba):
    return pya.QColor(*rgba)


def font(pixels, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(pixels)
    result.setBold(bold)
    return result


def text_width(painter, text):
    return painter.fontMetrics().horizontalAdvance(text)


# Size the legend band
legend_entries = []
for style, text, where in legends:
    entry_colour = None
    if style in STYLE_COLOURS:
        entry_colour = ("line" if style in ("cell", "box") else "fill", STYLE_COLOURS[style])
    elif style == "outline":
        entry_colour = ("line", OUTLINE_COLOUR)
    elif style in LAYER_COLOURS:
        entry_colour = ("fill", LAYER_COLOURS[style])
    elif plain_name(style) in net_colours:
        entry_colour = ("fill", net_colours[plain_name(style)])
    if entry_colour is None:
        fail("%s: legend names neither a style nor a net item: %s" % (where, style))
    legend_entries.append((entry_colour, text))

# Wrap the legend into lines of the picture's width
measure = pya.QImage(1, 1, pya.QImage.Format_RGB32)
measure_painter = pya.QPainter(measure)
measure_painter.setFont(font(LABEL_PIXELS))
legend_lines = [[]]
line_width = MARGIN
for entry in legend_entries:
    entry_width = 28 + text_width(measure_painter, entry[1]) + 18
    if legend_lines[-1] and line_width + entry_width - 18 > width - MARGIN:
        legend_lines.append([])
        line_width = MARGIN
    legend_lines[-1].append(entry)
    line_width += entry_width
measure_painter.end()
legend_lines = [line for line in legend_lines if line]

image_height = int(top_edge - GAP + MARGIN + len(legend_lines) * (LABEL_PIXELS + 10) + (4 if legend_lines else 0))
image = pya.QImage(width, image_height, pya.QImage.Format_RGB32)
image.fill(0xffffff)
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)


def to_pixels(panel, x, y):
    return pya.QPointF(panel.rect.left + (x - panel.box.left) * panel.scale,
                       panel.rect.top + (panel.box.top - y) * panel.scale)


def pixel_rect(panel, box):
    corner0 = to_pixels(panel, box.left, box.top)
    corner1 = to_pixels(panel, box.right, box.bottom)
    return pya.QRectF(corner0, corner1)


def polygon_path(panel, polygon):
    path = pya.QPainterPath()
    path.setFillRule(pya.Qt.OddEvenFill)
    path.addPolygon(pya.QPolygonF([to_pixels(panel, point.x, point.y) for point in polygon.each_point_hull()]))
    path.closeSubpath()
    for hole in range(polygon.holes()):
        path.addPolygon(pya.QPolygonF([to_pixels(panel, point.x, point.y) for point in polygon.each_point_hole(hole)]))
        path.closeSubpath()
    return path


def draw_shapes(panel, shapes, rgba, outline_only=False, pen_width=1.0):
    pen = pya.QPen(colour(rgba[:3] + (min(255, 2 * rgba[3]),)))
    pen.setWidthF(pen_width)
    painter.setPen(pen)
    painter.setBrush(pya.QBrush() if outline_only else pya.QBrush(colour(rgba)))
    for polygon in shapes:
        painter.drawPath(polygon_path(panel, polygon))


def overlap(a, b):
    common = a.intersected(b)
    return 0.0 if common.isEmpty() else common.width * common.height


# A leader ends in its anchor's middle, since abutting cells share edges.
def leader_ends(anchor, rect):
    target = anchor.center()
    start = pya.QPointF(min(max(target.x, rect.left), rect.right), min(max(target.y, rect.top), rect.bottom))
    return start, target


def crosses(first, second):
    (ax, ay), (bx, by) = first
    (cx, cy), (dx, dy) = second

    def side(px, py, qx, qy, rx, ry):
        return (qx - px) * (ry - py) - (qy - py) * (rx - px)

    return (side(ax, ay, bx, by, cx, cy) * side(ax, ay, bx, by, dx, dy) < 0
            and side(cx, cy, dx, dy, ax, ay) * side(cx, cy, dx, dy, bx, by) < 0)


def passes_through(segment, rect):
    (ax, ay), (bx, by) = segment
    return any(rect.contains(pya.QPointF(ax + (bx - ax) * step / 12, ay + (by - ay) * step / 12)) for step in range(1, 12))


# Place a label near its anchor: beside it if the place is free, else
# further out with a leader line. Covering another label costs most, then
# crossing a leader, covering a marked cell and covering highlighted wires.
def place_label(panel, anchor, size, taken, leaders, markers, wires):
    width_needed, height_needed = size
    centre = anchor.center()
    best = None
    for distance in (3, 10, 20, 32, 48, 68, 92, 120, 150):
        spots = [
            (anchor.right + distance, centre.y - height_needed / 2),
            (anchor.left - distance - width_needed, centre.y - height_needed / 2),
            (centre.x - width_needed / 2, anchor.top - distance - height_needed),
            (centre.x - width_needed / 2, anchor.bottom + distance),
            (anchor.right + distance, anchor.top - distance - height_needed),
            (anchor.left - distance - width_needed, anchor.top - distance - height_needed),
            (anchor.right + distance, anchor.bottom + distance),
            (anchor.left - distance - width_needed, anchor.bottom + distance),
        ]
        for x, y in spots:
            rect = pya.QRectF(x, y, width_needed, height_needed)
            if not panel.rect.contains(rect):
                continue
            start, target = leader_ends(anchor, rect)
            segment = ((start.x, start.y), (target.x, target.y))
            cost = distance
            cost += 1000 * sum(overlap(rect, other) for other in taken)
            cost += 400 * sum(1 for other in leaders if crosses(segment, other))
            cost += 400 * sum(1 for other in taken if passes_through(segment, other))
            cost += 400 * sum(1 for other in leaders if passes_through(other, rect))
            cost += 5 * sum(overlap(rect, other) for other in markers)
            cost += 3 * sum(overlap(rect, other) for other in wires)
            if best is None or cost < best[0]:
                best = (cost, rect, distance, segment)
    if best is None:
        return None, 0, None
    return best[1], best[2], best[3]


def draw_label(text, rect, rgba, leader=None):
    if leader is not None:
        pen = pya.QPen(colour(rgba))
        pen.setWidthF(1.5)
        painter.setPen(pen)
        (ax, ay), (bx, by) = leader
        painter.drawLine(pya.QPointF(ax, ay), pya.QPointF(bx, by))
        painter.setBrush(pya.QBrush(colour(rgba)))
        painter.drawEllipse(pya.QPointF(bx, by), 2.5, 2.5)
    pen = pya.QPen(colour(rgba))
    pen.setWidthF(1.5)
    painter.setPen(pen)
    painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255, 235)))
    painter.drawRoundedRect(rect, 3, 3)
    painter.setPen(pya.QPen(pya.QColor(0, 0, 0)))
    painter.drawText(rect, pya.Qt.AlignCenter.to_i(), text)


# Draw each panel
for panel in panels:
    painter.setClipRect(panel.rect)
    painter.fillRect(panel.rect, pya.QColor(255, 255, 255))

    # base layers, outlines last so that metal does not hide them
    for name, shapes in panel.layers:
        if name == "outline":
            continue
        rgba = LAYER_COLOURS.get(name, VIA_COLOUR)
        draw_shapes(panel, shapes, rgba)
    for name, shapes in panel.layers:
        if name == "outline":
            draw_shapes(panel, shapes, OUTLINE_COLOUR, outline_only=True, pen_width=1.0)

    # highlighted wires and the marker boxes
    wire_rects = []
    for item in panel.items:
        for index, shapes in item.highlight.items():
            draw_shapes(panel, shapes, item.colour)
            wire_rects.extend(polygon_path(panel, shape).boundingRect() for shape in shapes)
    marker_rects = []
    for item in panel.items:
        for box in item.boxes:
            rect = pixel_rect(panel, box)
            marker_rects.append(rect)
            if item.kind in ("cell", "box"):
                pen = pya.QPen(colour(item.colour))
                pen.setWidthF(2.0)
                painter.setPen(pen)
                painter.setBrush(pya.QBrush())
                painter.drawRect(rect.adjusted(-1, -1, 1, 1))

    # scale bar of a round length near a fifth of the panel
    painter.setClipping(False)
    length = 10 ** math.floor(math.log10(panel.box.width() / 5))
    for step in (5, 2, 1):
        if step * length <= panel.box.width() / 4:
            length *= step
            break
    bar_start = pya.QPointF(panel.rect.left + 8, panel.rect.bottom - 8)
    bar_end = pya.QPointF(bar_start.x + length * panel.scale, bar_start.y)
    painter.setFont(font(LABEL_PIXELS - 2))
    bar_text = "%g um" % length
    bar_rect = pya.QRectF(bar_start.x - 4, bar_start.y - LABEL_PIXELS - 6,
                          max(bar_end.x - bar_start.x, text_width(painter, bar_text)) + 8, LABEL_PIXELS + 10)
    painter.fillRect(bar_rect, pya.QColor(255, 255, 255, 220))
    pen = pya.QPen(pya.QColor(0, 0, 0))
    pen.setWidthF(2.0)
    painter.setPen(pen)
    painter.drawLine(bar_start, bar_end)
    painter.drawText(pya.QPointF(bar_start.x, bar_start.y - 5), bar_text)

    # labels, in the file's order
    painter.setFont(font(LABEL_PIXELS))
    taken = [bar_rect]
    leaders = []
    for item in panel.items:
        if not item.label:
            continue
        if item.boxes:
            anchor = pixel_rect(panel, item.boxes[0])
        else:
            shapes = [shape for index in sorted(item.highlight) for shape in item.highlight[index]]
            longest = max(shapes, key=lambda shape: max(shape.bbox().width(), shape.bbox().height()))
            middle = longest.bbox().center()
            anchor = pya.QRectF(to_pixels(panel, middle.x, middle.y), pya.QSizeF(0, 0)).adjusted(-2, -2, 2, 2)
        size = (text_width(painter, item.label) + 10, LABEL_PIXELS + 8)
        rect, distance, leader = place_label(panel, anchor, size, taken, leaders, marker_rects, wire_rects)
        if rect is None:
            fail("%s: no room in the panel for the label '%s'" % (item.where, item.label))
        taken.append(rect)
        if distance > 6:
            leaders.append(leader)
        draw_label(item.label, rect, item.colour, leader if distance > 6 else None)

    # frame and title
    painter.setPen(pya.QPen(pya.QColor(80, 80, 80)))
    painter.setBrush(pya.QBrush())
    painter.drawRect(panel.rect)
    painter.setFont(font(TITLE_PIXELS, bold=True))
    painter.setPen(pya.QPen(pya.QColor(0, 0, 0)))
    painter.drawText(pya.QRectF(panel.rect.left, panel.rect.top - TITLE_BAND, panel.rect.width, TITLE_BAND - 4),
                     (pya.Qt.AlignLeft | pya.Qt.AlignBottom).to_i(), panel.title)

# Draw the legend along the bottom
painter.setFont(font(LABEL_PIXELS))
y = top_edge - GAP + 8
for line in legend_lines:
    x = MARGIN
    for (mode, rgba), text in line:
        swatch = pya.QRectF(x, y + 2, 22, LABEL_PIXELS - 2)
        pen = pya.QPen(colour(rgba[:3] + (255,)))
        pen.setWidthF(2.0 if mode == "line" else 1.0)
        painter.setPen(pen)
        painter.setBrush(pya.QBrush(colour(rgba)) if mode == "fill" else pya.QBrush())
        painter.drawRect(swatch)
        painter.setPen(pya.QPen(pya.QColor(0, 0, 0)))
        painter.drawText(pya.QPointF(x + 28, y + LABEL_PIXELS), text)
        x += 28 + text_width(painter, text) + 18
    y += LABEL_PIXELS + 10
painter.end()

# Save the picture, naming its generator and inputs in the PNG's text
sources = " ".join(def_paths[key] for key in sorted(layouts))
image.setText("Software", "scripts/draw_eco.py")
image.setText("Source", "%s with %s" % (sources, label_path))
if not image.save(output, "PNG") or not os.path.isfile(output):
    fail("could not write %s" % output)
print("draw_eco: wrote %s, %d x %d px, %d kB" % (output, width, image_height, os.path.getsize(output) // 1024))
