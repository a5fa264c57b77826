"""Drawing of routed DEFs into PNG pictures, shared by unit_picture and routing_picture."""

import math
import os
import re
import struct
import zlib

import klayout.db as db
import klayout.tl as tl
import numpy

ROUTING = 0
SPECIAL = 1
VIA = 2
OUTLINE = db.LayerInfo(1000, 0)
NAME = "name"

WHITE = (1.0, 1.0, 1.0)
BLACK = (0.0, 0.0, 0.0)


def colour(text):
    return tuple(int(text[index:index + 2], 16) / 255 for index in (1, 3, 5))


def macro_label(name):
    """An SRAM instance named by its wrapper, without the wrapper's own macro instance."""
    return re.sub(r"(\.u_(sram|mem))?\.u_macro$", "", name)


def platform_lefs(macros):
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(flow, "platforms/ihp-sg13g2"))
    names = ["sg13g2_tech", "sg13g2_stdcell"] + list(macros)
    return [os.path.join(platform, "lef", name + ".lef") for name in names]


def read_layout(def_file, lef_files):
    """Reads a DEF with signal routing, special routing and via metal on datatypes 0, 1 and 2."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(name) for name in lef_files]
    config.read_lef_with_def = False
    config.routing_datatype = ROUTING
    config.special_routing_datatype = SPECIAL
    config.via_geometry_datatype = VIA
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = f"OUTLINE ({OUTLINE.layer}/{OUTLINE.datatype})"
    # The cell LEFs name a GDS cell as FOREIGN, which would leave the instances empty here.
    config.macro_resolution_mode = 1
    config.instance_property_name = NAME
    # The reader warns of every pin and label layer left out on purpose. A master without
    # a LEF is caught by instances() instead.
    tl.Logger.set_verbosity(-1)
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def instances(layout):
    """Placed instances as (name, master, box in dbu), from the DEF's own names."""
    outline = layout.layer(OUTLINE)
    found = []
    for instance in layout.top_cell().each_inst():
        name = instance.property(NAME)
        if name is None:
            continue
        box = instance.bbox(outline)
        if box.empty():
            raise SystemExit(f"{name}: no LEF outline for {instance.cell.name}")
        found.append((name, instance.cell.name, box))
    return found


def layer_region(layout, name, datatypes):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name and info.datatype in datatypes:
            region.insert(db.Region(layout.top_cell().begin_shapes_rec(index)))
    return region


def def_sections(path):
    """COMPONENTS attributes and NETS connections of a DEF, read as text."""
    sources = {}
    nets = {}
    section = None
    net = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                net = None
                continue
            stripped = line.lstrip()
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                source = re.search(r"\+ SOURCE (\S+)", stripped)
                sources[unescape(fields[1])] = source.group(1) if source else ""
            elif section == "nets":
                if stripped.startswith("- "):
                    net = unescape(stripped.split()[1])
                    nets[net] = []
                elif stripped.startswith(("+", "NEW", ";")):
                    net = None
                    continue
                if net is not None:
                    for component, pin in re.findall(r"\( (\S+) (\S+) \)", stripped):
                        if component != "PIN":
                            nets[net].append((unescape(component), pin))
                    if stripped.rstrip().endswith(";") or " + " in stripped:
                        net = None
    return sources, nets


def unescape(name):
    return name.replace("\\", "")


def output_pins(lef_files):
    """Output pins of every LEF macro, as {master: {pin}}."""
    outputs = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lines:
            for line in lines:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    outputs.setdefault(macro, set())
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin and fields[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    return outputs


class Canvas:
    """An RGB picture of a window of the layout, one pixel a fixed size in um."""

    def __init__(self, window, pixel, dbu=0.001):
        self.window = window
        self.pixel = pixel
        self.dbu = dbu
        self.width = int(math.ceil(window.width() / pixel))
        self.height = int(math.ceil(window.height() / pixel))
        self.rgb = numpy.ones((self.height, self.width, 3))

    def coverage(self, region):
        """Share of every pixel that the region covers, row 0 at the top."""
        step = int(round(self.pixel / self.dbu))
        origin = db.Point(int(round(self.window.left / self.dbu)), int(round(self.window.bottom / self.dbu)))
        window = db.Box(origin, origin + db.Vector(step * self.width, step * self.height))
        clipped = region.merged() & db.Region(window)
        if clipped.is_empty():
            return numpy.zeros((self.height, self.width))
        area = numpy.array(clipped.rasterize(origin, db.Vector(step, step), self.width, self.height))
        return numpy.clip(area[::-1] / float(step * step), 0.0, 1.0)

    def cover(self, share, paint):
        self.rgb = self.rgb * (1.0 - share[:, :, None]) + share[:, :, None] * numpy.array(paint)

    def point(self, x, y):
        return (x - self.window.left) / self.pixel, (self.window.top - y) / self.pixel

    def rectangle(self, box, paint=None, line=None, thickness=2):
        left, top = self.point(box.left, box.top)
        right, bottom = self.point(box.right, box.bottom)
        left, top = max(0, int(round(left))), max(0, int(round(top)))
        right, bottom = min(self.width, int(round(right))), min(self.height, int(round(bottom)))
        if left >= right or top >= bottom:
            return
        if paint is not None:
            self.rgb[top:bottom, left:right] = paint
        if line is not None:
            self.rgb[top:top + thickness, left:right] = line
            self.rgb[bottom - thickness:bottom, left:right] = line
            self.rgb[top:bottom, left:left + thickness] = line
            self.rgb[top:bottom, right - thickness:right] = line

    def text(self, string, x, y, size, ink=BLACK, anchor="centre", halo=True):
        """Writes text with its anchor at layout point (x, y), size in pixels of a capital."""
        column, row = self.point(x, y)
        write(self.rgb, string, column, row, size, ink, anchor, halo)


# The tools' Python has no imaging library, so labels are drawn from the outlines of Debian's
# DejaVu font, rasterized by KLayout like the layout itself.
FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"
CAP_HEIGHT = 0.73
LINE_PITCH = 1650


class Font:
    """Glyph outlines of a TrueType font, for the ASCII labels of a picture."""

    def __init__(self, path):
        self.data = open(path, "rb").read()
        count = struct.unpack(">H", self.data[4:6])[0]
        self.tables = {}
        for index in range(count):
            tag, _, offset, length = struct.unpack(">4sIII", self.data[12 + 16 * index:28 + 16 * index])
            self.tables[tag.decode()] = (offset, length)
        head = self.tables["head"][0]
        self.units = struct.unpack(">H", self.data[head + 18:head + 20])[0]
        long_offsets = struct.unpack(">h", self.data[head + 50:head + 52])[0]
        glyphs = struct.unpack(">H", self.data[self.tables["maxp"][0] + 4:self.tables["maxp"][0] + 6])[0]
        loca = self.tables["loca"][0]
        if long_offsets:
            self.loca = struct.unpack(f">{glyphs + 1}I", self.data[loca:loca + 4 * (glyphs + 1)])
        else:
            self.loca = [2 * value for value in struct.unpack(f">{glyphs + 1}H", self.data[loca:loca + 2 * (glyphs + 1)])]
        metrics = struct.unpack(">H", self.data[self.tables["hhea"][0] + 34:self.tables["hhea"][0] + 36])[0]
        hmtx = self.tables["hmtx"][0]
        self.advance = [struct.unpack(">H", self.data[hmtx + 4 * index:hmtx + 4 * index + 2])[0] for index in range(metrics)]
        self.characters = self.character_map()

    def character_map(self):
        cmap = self.tables["cmap"][0]
        count = struct.unpack(">H", self.data[cmap + 2:cmap + 4])[0]
        for index in range(count):
            platform, encoding, offset = struct.unpack(">HHI", self.data[cmap + 4 + 8 * index:cmap + 12 + 8 * index])
            start = cmap + offset
            if (platform, encoding) == (3, 1) and struct.unpack(">H", self.data[start:start + 2])[0] == 4:
                break
        else:
            raise ValueError("font has no Unicode character map")
        segments = struct.unpack(">H", self.data[start + 6:start + 8])[0] // 2
        arrays = [struct.unpack(f">{segments}H", self.data[start + 14 + skip:start + 14 + skip + 2 * segments])
                  for skip in (0, 2 * segments + 2, 4 * segments + 2, 6 * segments + 2)]
        ends, starts, deltas, ranges = arrays
        found = {}
        for segment in range(segments):
            for code in range(max(starts[segment], 32), min(ends[segment], 126) + 1):
                if ranges[segment] == 0:
                    glyph = (code + deltas[segment]) & 0xffff
                else:
                    at = start + 14 + 6 * segments + 2 + 2 * segment + ranges[segment] + 2 * (code - starts[segment])
                    glyph = struct.unpack(">H", self.data[at:at + 2])[0]
                    glyph = (glyph + deltas[segment]) & 0xffff if glyph else 0
                found[chr(code)] = glyph
        return found

    def contours(self, glyph, dx=0, dy=0):
        """Closed outlines of a glyph in font units, curves cut into short lines."""
        begin = self.tables["glyf"][0] + self.loca[glyph]
        if self.loca[glyph] == self.loca[glyph + 1]:
            return []
        count = struct.unpack(">h", self.data[begin:begin + 2])[0]
        if count < 0:
            return self.compound(begin + 10, dx, dy)
        ends = struct.unpack(f">{count}H", self.data[begin + 10:begin + 10 + 2 * count])
        points = ends[-1] + 1
        at = begin + 10 + 2 * count
        at += 2 + struct.unpack(">H", self.data[at:at + 2])[0]
        flags = []
        while len(flags) < points:
            flag = self.data[at]
            at += 1
            repeat = 1
            if flag & 8:
                repeat += self.data[at]
                at += 1
            flags += [flag] * repeat
        coordinates = []
        for short, same in ((2, 16), (4, 32)):
            value = 0
            values = []
            for flag in flags:
                if flag & short:
                    step = self.data[at]
                    at += 1
                    value += step if flag & same else -step
                elif not flag & same:
                    value += struct.unpack(">h", self.data[at:at + 2])[0]
                    at += 2
                values.append(value)
            coordinates.append(values)
        outlines = []
        first = 0
        for last in ends:
            ring = [(coordinates[0][index] + dx, coordinates[1][index] + dy, flags[index] & 1) for index in range(first, last + 1)]
            outlines.append(flatten(ring))
            first = last + 1
        return outlines

    def compound(self, at, dx, dy):
        outlines = []
        while True:
            flags, glyph = struct.unpack(">HH", self.data[at:at + 4])
            at += 4
            if flags & 1:
                x, y = struct.unpack(">hh", self.data[at:at + 4])
                at += 4
            else:
                x, y = struct.unpack(">bb", self.data[at:at + 2])
                at += 2
            at += 2 if flags & 8 else 4 if flags & 0x40 else 8 if flags & 0x80 else 0
            outlines += self.contours(glyph, dx + x, dy + y)
            if not flags & 0x20:
                return outlines

    def region(self, string, scale):
        """A text line as a KLayout region, baseline at y = 0, scaled from font units."""
        region = db.Region()
        pen = 0
        for character in string:
            glyph = self.characters.get(character, self.characters.get("?", 0))
            shape = db.Region()
            for outline in self.contours(glyph, pen, 0):
                if len(outline) >= 3:
                    shape ^= db.Region(db.Polygon([db.Point(int(round(x * scale)), int(round(y * scale))) for x, y in outline]))
            region += shape
            pen += self.advance[min(glyph, len(self.advance) - 1)]
        return region.merged(), pen * scale


def flatten(ring, pieces=4):
    """Straight outline of a TrueType contour with quadratic curves."""
    if not any(on for _, _, on in ring):
        ring = [((x0 + x1) / 2, (y0 + y1) / 2, 1) for (x0, y0, _), (x1, y1, _) in zip(ring, ring[1:] + ring[:1])] + ring
    start = next(index for index, (_, _, on) in enumerate(ring) if on)
    ring = ring[start:] + ring[:start]
    outline = [ring[0][:2]]
    index = 1
    while index <= len(ring):
        x, y, on = ring[index % len(ring)]
        if on:
            outline.append((x, y))
            index += 1
            continue
        x0, y0 = outline[-1]
        nx, ny, next_on = ring[(index + 1) % len(ring)]
        if not next_on:
            nx, ny = (x + nx) / 2, (y + ny) / 2
        for piece in range(1, pieces + 1):
            t = piece / pieces
            outline.append(((1 - t) ** 2 * x0 + 2 * t * (1 - t) * x + t * t * nx,
                            (1 - t) ** 2 * y0 + 2 * t * (1 - t) * y + t * t * ny))
        index += 2 if next_on else 1
    return outline[:-1]


_font = None


def text_masks(string, size):
    """Ink and halo masks of a text of one or more centred lines, size the pixel height of a capital."""
    global _font
    if _font is None:
        _font = Font(FONT)
    scale = 1000.0 / (CAP_HEIGHT * _font.units)
    step = max(1, int(round(1000 / size)))
    lines = [_font.region(line, scale) for line in string.split("\n")]
    widest = max(width for _, width in lines)
    glyphs = db.Region()
    for number, (region, width) in enumerate(lines):
        glyphs.insert(region.moved(int((widest - width) / 2), -number * LINE_PITCH))
    halo = glyphs.sized(2 * step).merged()
    box = db.Box(0, -(len(lines) - 1) * LINE_PITCH - 350, int(widest), 1100).enlarged(2 * step, 2 * step)
    columns = box.width() // step + 1
    rows = box.height() // step + 1
    masks = []
    for region in (glyphs, halo):
        area = numpy.array(region.rasterize(box.p1, db.Vector(step, step), columns, rows))
        masks.append(numpy.clip(area[::-1] / float(step * step), 0.0, 1.0))
    return masks


def text_width(string, size):
    return text_masks(string, size)[0].shape[1]


def write(rgb, string, column, row, size, ink=BLACK, anchor="centre", halo=True):
    """Writes text into an RGB array at pixel (column, row): its centre, or its left end with anchor "left"."""
    ink_mask, halo_mask = text_masks(string, size)
    rows, columns = ink_mask.shape
    left = int(round(column - (columns / 2 if anchor == "centre" else 0)))
    top = int(round(row - rows / 2))
    height, width = rgb.shape[:2]
    clip_left, clip_top = max(0, -left), max(0, -top)
    clip_right, clip_bottom = min(columns, width - left), min(rows, height - top)
    if clip_left >= clip_right or clip_top >= clip_bottom:
        return
    target = rgb[top + clip_top:top + clip_bottom, left + clip_left:left + clip_right]
    if halo:
        share = halo_mask[clip_top:clip_bottom, clip_left:clip_right, None] * 0.75
        target[:] = target * (1 - share) + share * numpy.array(WHITE)
    share = ink_mask[clip_top:clip_bottom, clip_left:clip_right, None]
    target[:] = target * (1 - share) + share * numpy.array(ink)


def scale_length(pixel, room):
    """The longest round length in um whose bar fits in the given number of pixels."""
    length = None
    for power in range(-1, 5):
        for lead in (1, 2, 5):
            if lead * 10 ** power / pixel <= room:
                length = lead * 10 ** power
    return length


def legend(width, entries, size=16, columns=None, title=(), scales=()):
    """A strip of colour swatches with their names under optional title lines, and scale bars
    given as (name, um a pixel)."""
    gap = size
    swatch = int(size * 1.4)
    labels = [text_width(name, size) for _, name in entries]
    column_width = max(labels) + swatch + 2 * gap
    per_row = columns or max(1, (width - gap) // column_width)
    lines = int(math.ceil(len(entries) / per_row))
    line_height = int(size * 2.2)
    if isinstance(title, str):
        title = [title]
    top = gap + len(title) * line_height
    height = top + (lines + (1 if scales else 0)) * line_height + gap
    rgb = numpy.ones((height, width, 3))
    for number, line in enumerate(title):
        write(rgb, line, gap, gap + number * line_height + line_height // 2, int(size * 1.15), anchor="left", halo=False)
    for index, (paint, name) in enumerate(entries):
        row = top + (index // per_row) * line_height + line_height // 2
        left = gap + (index % per_row) * column_width
        rgb[row - swatch // 2:row + swatch // 2, left:left + swatch] = BLACK
        rgb[row - swatch // 2 + 1:row + swatch // 2 - 1, left + 1:left + swatch - 1] = paint
        write(rgb, name, left + swatch + gap // 2, row, size, anchor="left", halo=False)
    row = top + lines * line_height + line_height // 2
    left = gap
    for name, pixel in scales:
        length = scale_length(pixel, 10 * size)
        pixels = int(round(length / pixel))
        label = f"{name}"
        write(rgb, label, left, row, size, anchor="left", halo=False)
        left += text_width(label, size) + gap // 2
        rgb[row - 3:row + 3, left:left + pixels] = BLACK
        rgb[row - size // 2:row + size // 2, left:left + 2] = BLACK
        rgb[row - size // 2:row + size // 2, left + pixels - 2:left + pixels] = BLACK
        left += pixels + gap // 2
        label = f"{length:g} um"
        write(rgb, label, left, row, size, anchor="left", halo=False)
        left += text_width(label, size) + 3 * gap
    return rgb


def stack(parts, border=0):
    width = max(part.shape[1] for part in parts)
    padded = []
    for part in parts:
        if part.shape[1] < width:
            part = numpy.concatenate([part, numpy.ones((part.shape[0], width - part.shape[1], 3))], axis=1)
        padded.append(part)
        if border:
            padded.append(numpy.full((border, width, 3), 0.6))
    if border:
        padded.pop()
    return numpy.concatenate(padded, axis=0)


def save_png(path, rgb, description):
    """Writes an RGB array as a PNG of at most 256 colours: the most frequent ones, and every
    other pixel in the nearest of them."""
    pixels = numpy.clip(numpy.round(rgb * 255), 0, 255).astype(numpy.uint32)
    height, width = pixels.shape[:2]
    keys = (pixels[:, :, 0] << 16) | (pixels[:, :, 1] << 8) | pixels[:, :, 2]
    colours, inverse, counts = numpy.unique(keys, return_inverse=True, return_counts=True)
    palette = colours[numpy.argsort(-counts, kind="stable")[:256]]
    channels = numpy.stack([(palette >> shift) & 255 for shift in (16, 8, 0)], axis=1).astype(numpy.int32)
    nearest = numpy.empty(len(colours), numpy.uint8)
    for start in range(0, len(colours), 4096):
        chunk = colours[start:start + 4096]
        wanted = numpy.stack([(chunk >> shift) & 255 for shift in (16, 8, 0)], axis=1).astype(numpy.int32)
        nearest[start:start + len(chunk)] = ((wanted[:, None, :] - channels[None, :, :]) ** 2).sum(axis=2).argmin(axis=1)
    indices = nearest[inverse.reshape(height, width)]
    raw = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), indices]).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"PLTE", channels.astype(numpy.uint8).tobytes()))
        out.write(chunk(b"tEXt", b"Description\x00" + description.encode("latin-1")))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
