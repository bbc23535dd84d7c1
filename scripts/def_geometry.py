"""Shapes of a routed DEF, for the checks of the metal-only change."""

import os
import re


class GeometryError(Exception):
    pass


ORIENTATIONS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')
WIRE_TYPES = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')


def default_lefs():
    platform = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'ihp-sg13g2', 'lef')
    sram = os.path.join(os.environ.get('PDK_ROOT', ''), 'ihp-sg13g2', 'libs.ref', 'sg13g2_sram', 'lef')
    return (os.path.join(platform, 'sg13g2_tech.lef'),
            [os.path.join(platform, 'sg13g2_stdcell.lef'),
             os.path.join(platform, 'RM_IHPSG13_1P_256x64_c2_bm_bist.lef'),
             os.path.join(sram, 'RM_IHPSG13_2P_256x32_c2_bm_bist.lef')])


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


class Tech:
    """Layers in process order, routing widths and spacings, and the fixed vias, in microns."""

    def __init__(self, path):
        self.order = []
        self.kind = {}
        self.width = {}
        self.spacing = {}
        self.vias = {}
        self.grid = None
        block = None
        name = None
        table = None
        for line in open(path):
            words = line.replace(';', ' ; ').split()
            if not words or words[0].startswith('#'):
                continue
            head = words[0].upper()
            if block is None:
                if head == 'LAYER' and len(words) >= 2:
                    block, name = 'layer', words[1]
                    self.order.append(name)
                elif head == 'VIA' and len(words) >= 2:
                    block, name = 'via', words[1]
                    self.vias[name] = []
                    current = None
                elif head in ('VIARULE', 'SITE', 'MACRO', 'PROPERTYDEFINITIONS', 'SPACING', 'UNITS'):
                    block, name = 'other', words[1] if len(words) > 1 else head
                elif head == 'MANUFACTURINGGRID':
                    self.grid = float(words[1])
                continue
            if head == 'END' and len(words) >= 2 and words[1] == name:
                block = None
                table = None
                continue
            if head == 'END' and block == 'other' and len(words) == 1:
                block = None
                continue
            if block == 'layer':
                if head == 'TYPE':
                    self.kind[name] = words[1]
                elif head == 'WIDTH' and name not in self.width:
                    self.width[name] = float(words[1])
                elif head == 'SPACING' and len(words) >= 3 and words[2] == ';' and name not in self.spacing:
                    self.spacing[name] = float(words[1])
                elif head == 'SPACINGTABLE':
                    table = []
                elif table is not None and head == 'WIDTH' and len(words) >= 3:
                    values = [float(word) for word in words[2:] if word != ';']
                    if name not in self.spacing and values:
                        self.spacing[name] = values[0]
            elif block == 'via':
                if head == 'LAYER':
                    current = words[1]
                elif head == 'RECT':
                    self.vias[name].append((current, tuple(float(word) for word in words[1:5])))
        self.routing = [layer for layer in self.order if self.kind.get(layer) == 'ROUTING']
        if not self.routing or not self.vias:
            raise GeometryError('%s: no routing layers or vias read' % path)

    def neighbours(self, layer):
        position = self.routing.index(layer)
        return [self.routing[index] for index in (position - 1, position + 1) if 0 <= index < len(self.routing)]


class Cells:
    """Pin and obstruction shapes of each cell in its own frame, in microns."""

    def __init__(self, paths):
        self.size = {}
        self.pins = {}
        self.obstructions = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = None
        pin = None
        layer = None
        in_obs = False
        definitions = False
        for line in open(path):
            words = line.replace(';', ' ; ').split()
            if not words:
                continue
            head = words[0].upper()
            if head == 'PROPERTYDEFINITIONS':
                definitions = True
            elif definitions:
                definitions = words != ['END', 'PROPERTYDEFINITIONS']
                continue
            if macro is None:
                if head == 'MACRO' and len(words) == 2:
                    macro = words[1]
                    self.pins[macro] = {}
                    self.obstructions[macro] = []
                continue
            if head == 'END' and len(words) >= 2 and words[1] == macro:
                macro = None
            elif head == 'SIZE':
                self.size[macro] = (float(words[1]), float(words[3]))
            elif head == 'PIN':
                pin = words[1]
                self.pins[macro].setdefault(pin, [])
            elif head == 'END' and pin is not None and len(words) >= 2 and words[1] == pin:
                pin = None
            elif head == 'OBS':
                in_obs = True
            elif head == 'END' and in_obs and len(words) == 1:
                in_obs = False
            elif head == 'LAYER':
                layer = words[1]
            elif head == 'RECT':
                rect = tuple(float(word) for word in words[1:5])
                if in_obs:
                    self.obstructions[macro].append((layer, rect))
                elif pin is not None:
                    self.pins[macro][pin].append((layer, rect))
            elif head == 'POLYGON':
                values = [float(word) for word in words[1:] if word != ';']
                xs, ys = values[0::2], values[1::2]
                rect = (min(xs), min(ys), max(xs), max(ys))
                if in_obs:
                    self.obstructions[macro].append((layer, rect))
                elif pin is not None:
                    # pin polygons are kept by their bounding box; none of the kit's standard cells has one
                    self.pins[macro][pin].append((layer, rect))


def place(rect, origin, orientation, size):
    """A rectangle of a cell's frame, in microns, placed at origin (dbu) with the orientation, in dbu."""
    x0, y0, x1, y1 = rect
    width, height = size
    corners = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in corners:
        if orientation == 'N':
            point = (x, y)
        elif orientation == 'S':
            point = (width - x, height - y)
        elif orientation == 'FN':
            point = (width - x, y)
        elif orientation == 'FS':
            point = (x, height - y)
        elif orientation == 'E':
            point = (y, width - x)
        elif orientation == 'W':
            point = (height - y, x)
        elif orientation == 'FE':
            point = (y, x)
        elif orientation == 'FW':
            point = (height - y, width - x)
        else:
            raise GeometryError('orientation %s' % orientation)
        moved.append(point)
    xs = sorted(point[0] for point in moved)
    ys = sorted(point[1] for point in moved)
    return (origin[0] + round(xs[0] * 1000), origin[1] + round(ys[0] * 1000),
            origin[0] + round(xs[1] * 1000), origin[1] + round(ys[1] * 1000))


class Def:
    """Sections of a DEF kept as lines, with the nets split into header and wiring lines."""

    def __init__(self, path):
        self.path = path
        try:
            self.lines = open(path).read().split('\n')
        except OSError as error:
            raise GeometryError('can not read %s: %s' % (path, error))
        self.sections = {}
        self.tracks = {}
        for index, line in enumerate(self.lines):
            words = line.split()
            if len(words) == 3 and words[2] == ';' and words[0] in (
                    'VIAS', 'NONDEFAULTRULES', 'COMPONENTS', 'PINS', 'BLOCKAGES', 'SPECIALNETS', 'NETS', 'FILLS'):
                self.sections[words[0]] = [index, None]
            elif len(words) == 2 and words[0] == 'END' and words[1] in self.sections:
                self.sections[words[1]][1] = index
            elif words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                self.dbu = int(words[3])
            elif words[:1] == ['TRACKS'] and len(words) >= 9:
                self.tracks[(words[8], words[1])] = (int(words[2]), int(words[6]))
        for name in ('COMPONENTS', 'NETS', 'SPECIALNETS'):
            if name not in self.sections or self.sections[name][1] is None:
                raise GeometryError('%s: no complete %s section' % (path, name))
        if getattr(self, 'dbu', None) != 1000:
            raise GeometryError('%s: units other than 1000 per micron are not handled' % path)
        self.via_shapes = {}
        self.rules = {}
        self.read_vias()
        self.read_rules()
        self.nets = self.entries('NETS')
        self.special = self.entries('SPECIALNETS')

    def body(self, name):
        if name not in self.sections:
            return []
        begin, end = self.sections[name]
        return self.lines[begin + 1:end]

    def entries(self, name):
        found = {}
        lines = self.body(name)
        index = 0
        offset = self.sections[name][0] + 1
        while index < len(lines):
            if not lines[index].strip():
                index += 1
                continue
            if not lines[index].lstrip().startswith('- '):
                raise GeometryError('%s line %d: entry expected' % (self.path, offset + index + 1))
            first = index
            while not lines[index].rstrip().endswith(';'):
                index += 1
                if index >= len(lines):
                    raise GeometryError('%s: unterminated entry in %s' % (self.path, name))
            found[lines[first].split()[1]] = (offset + first, offset + index + 1)
            index += 1
        return found

    def read_vias(self):
        text = ' '.join(self.body('VIAS'))
        for entry in text.split(';'):
            words = entry.split()
            if len(words) < 2:
                continue
            name = words[1]
            shapes = []
            if 'VIARULE' in words:
                value = lambda key, count: [int(word) for word in words[words.index(key) + 1:words.index(key) + 1 + count]]
                cut_x, cut_y = value('CUTSIZE', 2)
                layers = words[words.index('LAYERS') + 1:words.index('LAYERS') + 4]
                space_x, space_y = value('CUTSPACING', 2)
                bottom_x, bottom_y, top_x, top_y = value('ENCLOSURE', 4)
                rows, columns = value('ROWCOL', 2) if 'ROWCOL' in words else (1, 1)
                if 'ORIGIN' in words or 'OFFSET' in words or 'PATTERN' in words:
                    raise GeometryError('via %s: ORIGIN, OFFSET and PATTERN are not handled' % name)
                width = columns * cut_x + (columns - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                left, bottom = -width // 2, -height // 2
                shapes.append((layers[0], (left - bottom_x, bottom - bottom_y, left + width + bottom_x,
                                           bottom + height + bottom_y)))
                shapes.append((layers[2], (left - top_x, bottom - top_y, left + width + top_x,
                                           bottom + height + top_y)))
                for row in range(rows):
                    for column in range(columns):
                        x = left + column * (cut_x + space_x)
                        y = bottom + row * (cut_y + space_y)
                        shapes.append((layers[1], (x, y, x + cut_x, y + cut_y)))
            else:
                for position, word in enumerate(words):
                    if word == 'RECT':
                        layer = words[position + 1]
                        values = [int(value) for value in words[position + 2:position + 10] if value not in '()']
                        shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                               max(values[0], values[2]), max(values[1], values[3]))))
                    elif word == 'POLYGON':
                        raise GeometryError('via %s: polygons are not handled' % name)
            self.via_shapes[name] = shapes

    def read_rules(self):
        name = None
        for line in self.body('NONDEFAULTRULES'):
            words = line.split()
            if words[:1] == ['-']:
                name = words[1]
                self.rules[name] = {}
            elif words[:2] == ['+', 'LAYER']:
                layer = {}
                for key in ('WIDTH', 'SPACING'):
                    if key in words:
                        layer[key.lower()] = int(words[words.index(key) + 1])
                self.rules[name][words[2]] = layer

    def net_text(self, name, special=False):
        first, last = (self.special if special else self.nets)[name]
        return self.lines[first:last]


class Shapes:
    """Turns wiring into rectangles in dbu: (layer, rect, element) where element is the wiring line."""

    def __init__(self, tech, layout):
        self.tech = tech
        self.layout = layout
        self.widths = {layer: round(width * 1000) for layer, width in tech.width.items()}
        self.tech_vias = {name: [(layer, tuple(round(value * 1000) for value in rect)) for layer, rect in shapes]
                          for name, shapes in tech.vias.items()}

    def via(self, name, point):
        shapes = self.layout.via_shapes.get(name) or self.tech_vias.get(name)
        if shapes is None:
            raise GeometryError('unknown via %s' % name)
        return [(layer, (point[0] + r[0], point[1] + r[1], point[0] + r[2], point[1] + r[3])) for layer, r in shapes]

    def regular(self, net, lines, rule=None):
        """Shapes of a regular net's wiring lines, one list per line."""
        result = []
        for number, line in enumerate(lines):
            tokens = line.replace(';', ' ').split()
            if tokens[:1] == ['+'] and len(tokens) > 1 and tokens[1] in WIRE_TYPES:
                tokens = tokens[2:]
            elif tokens[:1] == ['NEW']:
                tokens = tokens[1:]
            elif not tokens:
                continue
            else:
                raise GeometryError('net %s: unread wiring line %r' % (net, line.strip()))
            result.append((number, self.statement(net, tokens, rule)))
        return result

    def statement(self, net, tokens, rule):
        layer = tokens[0]
        index = 1
        if index < len(tokens) and tokens[index] in ('TAPER', 'TAPERRULE'):
            if tokens[index] == 'TAPER':
                rule = None
                index += 1
            else:
                rule = tokens[index + 1]
                index += 2
        width = self.widths.get(layer)
        if rule is not None and layer in self.layout.rules.get(rule, {}):
            width = self.layout.rules[rule][layer].get('width', width)
        if width is None:
            raise GeometryError('net %s: %s is no routing layer' % (net, layer))
        shapes = []
        previous = None
        while index < len(tokens):
            token = tokens[index]
            if token == '(':
                close = tokens.index(')', index)
                values = tokens[index + 1:close]
                index = close + 1
                x = previous[0] if values[0] == '*' else int(values[0])
                y = previous[1] if values[1] == '*' else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                point = (x, y, extension)
                if previous is not None:
                    shapes.append((layer, segment(previous, point, width)))
                previous = point
            elif token == 'RECT':
                close = tokens.index(')', index + 1)
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:close] if value not in '()')
                index = close + 1
                shapes.append((layer, (previous[0] + min(dx0, dx1), previous[1] + min(dy0, dy1),
                                       previous[0] + max(dx0, dx1), previous[1] + max(dy0, dy1))))
            elif token in ('MASK', 'VIRTUAL', 'STYLE'):
                raise GeometryError('net %s: %s is not handled' % (net, token))
            else:
                if previous is None:
                    raise GeometryError('net %s: via %s without a point' % (net, token))
                via_shapes = self.via(token, previous)
                shapes += via_shapes
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    raise GeometryError('net %s: rotated via %s is not handled' % (net, token))
                metals = [shape[0] for shape in via_shapes if shape[0] in self.widths and shape[0] != layer]
                if metals:
                    layer = metals[0]
                previous = (previous[0], previous[1], self.widths.get(layer, 0) // 2)
        return shapes

    def special(self, net, lines):
        shapes = []
        for line in lines[1:]:
            text = line.replace(';', ' ')
            text = re.sub(r'\+ SHAPE \S+', ' ', text)
            text = re.sub(r'\+ MASK \S+', ' ', text)
            tokens = text.split()
            if not tokens:
                continue
            if tokens[0] == '+' and tokens[1] in WIRE_TYPES:
                tokens = tokens[2:]
            elif tokens[0] == '+' and tokens[1] == 'RECT':
                layer = tokens[2]
                values = [int(value) for value in tokens[3:] if value not in '()']
                shapes.append((layer, (values[0], values[1], values[2], values[3])))
                continue
            elif tokens[0] == 'NEW':
                tokens = tokens[1:]
            elif tokens[0] == '+':
                continue
            else:
                raise GeometryError('special net %s: unread wiring line %r' % (net, line.strip()))
            layer = tokens[0]
            width = int(tokens[1])
            index = 2
            previous = None
            while index < len(tokens):
                token = tokens[index]
                if token == '(':
                    close = tokens.index(')', index)
                    values = tokens[index + 1:close]
                    index = close + 1
                    x = previous[0] if values[0] == '*' else int(values[0])
                    y = previous[1] if values[1] == '*' else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else 0
                    point = (x, y, extension)
                    if previous is not None:
                        shapes.append((layer, segment(previous, point, width)))
                    previous = point
                else:
                    shapes += self.via(token, previous)
                    index += 1
        return shapes


def segment(start, end, width):
    half = width // 2
    if start[0] == end[0]:
        low, high = sorted((start, end), key=lambda point: point[1])
        return (start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])
    if start[1] == end[1]:
        low, high = sorted((start, end), key=lambda point: point[0])
        return (low[0] - low[2], start[1] - half, high[0] + high[2], start[1] + half)
    raise GeometryError('diagonal segment from %s to %s' % (start[:2], end[:2]))


CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def header_words(lines):
    text = []
    for line in lines:
        if re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD)\b', line):
            text.append(line[:re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD)\b', line).start()])
            break
        text.append(line)
    return ' '.join(text).replace(';', ' ')


def net_header(lines):
    """Connections, rule and use of a net entry."""
    text = header_words(lines)
    connections = [match for match in CONNECTION.findall(text)]
    words = text.split()
    rule = words[words.index('NONDEFAULTRULE') + 1] if 'NONDEFAULTRULE' in words else None
    use = words[words.index('USE') + 1] if 'USE' in words else None
    return connections, rule, use


def wiring_lines(lines):
    """The net entry's wiring, one element a line, as written by the router's database."""
    found = []
    started = False
    for line in lines:
        match = re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD)\b', line)
        if match and not started:
            started = True
            found.append(line[match.start():].rstrip())
            continue
        if started:
            found.append(line.rstrip())
    if found:
        found[-1] = found[-1].rstrip().rstrip(';').rstrip()
    return [line for line in found if line.strip()]


def relead(lines, first='+ ROUTED'):
    """Wiring lines with the first led by the wiring type and the rest by NEW."""
    result = []
    for line in lines:
        words = line.split()
        if words[:1] == ['+'] and len(words) > 1 and words[1] in WIRE_TYPES:
            words = words[2:]
        elif words[:1] == ['NEW']:
            words = words[1:]
        result.append('      %s %s' % (first if not result else 'NEW', ' '.join(words)))
    return result


class Components:
    def __init__(self, layout, cells, wanted=None):
        self.place = {}
        self.cells = cells
        for line in layout.body('COMPONENTS'):
            words = line.split()
            if words[:1] != ['-']:
                continue
            name = words[1]
            if wanted is not None and name not in wanted:
                continue
            for key in ('PLACED', 'FIXED', 'COVER'):
                if key in words:
                    position = words.index(key)
                    self.place[name] = (words[2], (int(words[position + 2]), int(words[position + 3])),
                                        words[position + 5])
                    break

    def pin_shapes(self, instance, pin):
        if instance not in self.place:
            raise GeometryError('component %s is not placed' % instance)
        cell, origin, orientation = self.place[instance]
        if cell not in self.cells.pins or pin not in self.cells.pins[cell]:
            raise GeometryError('cell %s has no pin %s' % (cell, pin))
        size = self.cells.size[cell]
        return [(layer, place(rect, origin, orientation, size)) for layer, rect in self.cells.pins[cell][pin]]

    def obstruction_shapes(self, instance):
        cell, origin, orientation = self.place[instance]
        size = self.cells.size[cell]
        return [(layer, place(rect, origin, orientation, size)) for layer, rect in self.cells.obstructions[cell]]

    def all_pins(self, instance):
        cell, origin, orientation = self.place[instance]
        size = self.cells.size[cell]
        return {pin: [(layer, place(rect, origin, orientation, size)) for layer, rect in shapes]
                for pin, shapes in self.cells.pins[cell].items()}


def conducts(tech, first, second):
    """Whether two shapes of one net conduct: same layer and touching, or a cut over the metal below or above."""
    layer_a, rect_a = first
    layer_b, rect_b = second
    if layer_a == layer_b:
        return touch(rect_a, rect_b)
    order = tech.order
    if abs(order.index(layer_a) - order.index(layer_b)) != 1:
        return False
    cut = layer_a if tech.kind.get(layer_a) == 'CUT' else layer_b
    if tech.kind.get(cut) != 'CUT':
        return False
    return overlap(rect_a, rect_b)


class Index:
    """Rectangles bucketed on a coarse grid, for queries around a few hundred shapes."""

    def __init__(self, step=10000):
        self.step = step
        self.buckets = {}

    def keys(self, rect):
        step = self.step
        for x in range(rect[0] // step, rect[2] // step + 1):
            for y in range(rect[1] // step, rect[3] // step + 1):
                yield x, y

    def add(self, rect, item):
        for key in self.keys(rect):
            self.buckets.setdefault(key, []).append((rect, item))

    def near(self, rect):
        seen = set()
        for key in self.keys(rect):
            for found, item in self.buckets.get(key, ()):
                if id(item) not in seen and touch(found, rect):
                    seen.add(id(item))
                    yield found, item


def shapes_near(layout, shapes, regions, skip=()):
    """Every wire and special wire shape of other nets that touches one of the region rectangles."""
    area = Index()
    for rect in regions:
        area.add(rect, rect)
    bounds = (min(rect[0] for rect in regions), min(rect[1] for rect in regions),
              max(rect[2] for rect in regions), max(rect[3] for rect in regions))
    found = []
    for name, (first, last) in layout.nets.items():
        if name in skip:
            continue
        lines = layout.lines[first:last]
        wiring = wiring_lines(lines)
        if not wiring:
            continue
        _, rule, use = net_header(lines)
        for _, element in shapes.regular(name, wiring, rule):
            for layer, rect in element:
                if touch(rect, bounds) and any(True for _ in area.near(rect)):
                    found.append((name, use, rule, layer, rect))
    for name, (first, last) in layout.special.items():
        if name in skip:
            continue
        for layer, rect in shapes.special(name, layout.lines[first:last]):
            if touch(rect, bounds) and any(True for _ in area.near(rect)):
                found.append((name, 'SPECIAL', None, layer, rect))
    return found
