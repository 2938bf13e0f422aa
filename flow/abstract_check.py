import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from decimal import Decimal, InvalidOperation

import klayout.db as db


class Refusal(Exception):
    pass


# LAYER MAP
# The GDS is streamed from the DEF with the kit's technology file, so the
# same file names the pin, label and outline layers.
class LayerMap:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise Refusal(f"no technology file {path}")
        try:
            lefdef = ElementTree.parse(path).getroot().find("reader-options/lefdef")
        except ElementTree.ParseError as error:
            raise Refusal(f"{path} is not readable: {error}")
        if lefdef is None:
            raise Refusal(f"{path} has no LEF/DEF reader options")

        def setting(name):
            element = lefdef.find(name)
            if element is None or not (element.text or "").strip():
                raise Refusal(f"{path} has no {name} setting")
            return element.text.strip()

        if setting("produce-pins") != "true" or setting("produce-labels") != "true":
            raise Refusal(f"{path} does not write pins and labels from the DEF")
        self.pin_suffix = setting("pins-suffix")
        self.label_suffix = setting("labels-suffix")
        self.outline_name = setting("cell-outline-layer")
        net_property = setting("net-property-name")
        self.net_property = int(net_property[1:]) if re.fullmatch(r"#\d+", net_property) else net_property

        text = setting("layer-map")
        body = re.fullmatch(r"layer_map\((.*)\)", text, re.S)
        if not body:
            raise Refusal(f"{path}: the layer map is not understood")
        self.layers = {}
        for entry in re.findall(r"'([^']*)'", body[1]):
            found = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
            if not found:
                raise Refusal(f"{path}: layer map entry '{entry}' is not understood")
            self.layers[found[1]] = (int(found[2]), int(found[3]))
        if not self.layers:
            raise Refusal(f"{path}: the layer map is empty")

    def get(self, name):
        if name not in self.layers:
            raise Refusal(f"the layer map has no {name}")
        return self.layers[name]

    def pin(self, metal):
        return self.get(metal + self.pin_suffix)

    def label(self, metal):
        return self.get(metal + self.label_suffix)

    def metals(self):
        return sorted(name[:-len(self.pin_suffix)] for name in self.layers
                      if name.endswith(self.pin_suffix) and name[:-len(self.pin_suffix)] + self.label_suffix in self.layers)


# ABSTRACT
class Tokens:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise Refusal(f"no abstract {path}")
        self.items = []
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                for token in re.findall(r'"[^"]*"|#.*|[^\s"]+', line):
                    if token.startswith("#"):
                        break
                    if token.endswith(";") and token != ";":
                        self.items += [(token[:-1], number), (";", number)]
                    else:
                        self.items.append((token, number))
        self.position = 0

    def done(self):
        return self.position >= len(self.items)

    def take(self):
        if self.done():
            raise Refusal("the abstract ends inside a statement")
        self.position += 1
        return self.items[self.position - 1]

    def statement(self):
        words = []
        while True:
            word, line = self.take()
            if word == ";":
                return words
            if word in ("PIN", "PORT", "OBS", "MACRO"):
                raise Refusal(f"abstract line {line}: a statement runs into {word}")
            words.append(word)


PIN_SETTINGS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                "GROUNDSENSITIVITY", "PROPERTY"}
MACRO_SETTINGS = {"SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK"}
OBSTRUCTION_STATEMENTS = {"LAYER", "RECT", "POLYGON", "PATH", "VIA", "WIDTH"}


class Abstract:
    def __init__(self, path):
        self.tokens = Tokens(path)
        self.units = None
        self.macros = []
        while not self.tokens.done():
            word, line = self.tokens.take()
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.tokens.statement()
            elif word == "UNITS":
                self.read_units()
            elif word == "MACRO":
                self.read_macro()
            elif word == "END":
                end, line = self.tokens.take()
                if end != "LIBRARY":
                    raise Refusal(f"abstract line {line}: END {end} is not understood")
                break
            else:
                raise Refusal(f"abstract line {line}: {word} is not understood")
        if self.units is None:
            raise Refusal("the abstract gives no DATABASE MICRONS")
        if len(self.macros) != 1:
            raise Refusal(f"the abstract holds {len(self.macros)} macros, not one")
        self.__dict__.update(self.macros[0])
        if self.size is None:
            raise Refusal(f"macro {self.name} has no SIZE")
        if not self.pins:
            raise Refusal(f"macro {self.name} has no pins")

    def number(self, text, line):
        try:
            value = Decimal(text)
        except InvalidOperation:
            raise Refusal(f"abstract line {line}: '{text}' is not a number")
        if not value.is_finite():
            raise Refusal(f"abstract line {line}: '{text}' is not a number")
        return value

    def read_units(self):
        while True:
            word, line = self.tokens.take()
            if word == "END":
                self.tokens.take()
                return
            words = self.tokens.statement()
            if word == "DATABASE":
                if len(words) != 2 or words[0] != "MICRONS":
                    raise Refusal(f"abstract line {line}: DATABASE {' '.join(words)} is not understood")
                self.units = int(self.number(words[1], line))
            elif word not in ("TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"):
                raise Refusal(f"abstract line {line}: UNITS {word} is not understood")

    def read_macro(self):
        name, line = self.tokens.take()
        macro = {"name": name, "line": line, "foreign": None, "origin": (Decimal(0), Decimal(0)), "size": None,
                 "pins": {}, "obstructions": 0}
        while True:
            word, line = self.tokens.take()
            if word == "END":
                end, line = self.tokens.take()
                if end != name:
                    raise Refusal(f"abstract line {line}: END {end} closes macro {name}")
                self.macros.append(macro)
                return
            if word == "PIN":
                self.read_pin(macro)
                continue
            if word == "OBS":
                self.read_obstructions(macro)
                continue
            words = self.tokens.statement()
            if word == "CLASS" or word in MACRO_SETTINGS:
                continue
            if word == "FOREIGN" and len(words) in (1, 3, 4):
                if len(words) == 4 and words[3] != "N":
                    raise Refusal(f"abstract line {line}: FOREIGN orientation {words[3]} is not understood")
                offset = [self.number(value, line) for value in words[1:3]] or [Decimal(0), Decimal(0)]
                macro["foreign"] = (words[0], tuple(offset))
            elif word == "ORIGIN" and len(words) == 2:
                macro["origin"] = tuple(self.number(value, line) for value in words)
            elif word == "SIZE" and len(words) == 3 and words[1] == "BY":
                macro["size"] = (self.number(words[0], line), self.number(words[2], line))
            else:
                raise Refusal(f"abstract line {line}: {word} {' '.join(words)} is not understood")

    def read_pin(self, macro):
        name, line = self.tokens.take()
        if name in macro["pins"]:
            raise Refusal(f"abstract line {line}: pin {name} is given twice")
        rectangles = []
        while True:
            word, line = self.tokens.take()
            if word == "END":
                end, line = self.tokens.take()
                if end != name:
                    raise Refusal(f"abstract line {line}: END {end} closes pin {name}")
                macro["pins"][name] = rectangles
                return
            if word == "PORT":
                self.read_port(name, rectangles)
                continue
            words = self.tokens.statement()
            if word not in PIN_SETTINGS and not word.startswith("ANTENNA"):
                raise Refusal(f"abstract line {line}: pin {name}: {word} is not understood")

    def read_port(self, pin, rectangles):
        layer = None
        while True:
            word, line = self.tokens.take()
            if word == "END":
                return
            words = self.tokens.statement()
            if word == "CLASS":
                continue
            if word == "LAYER" and words:
                layer = words[0]
            elif word == "RECT" and layer:
                if words[:1] == ["MASK"]:
                    words = words[2:]
                if len(words) != 4:
                    raise Refusal(f"abstract line {line}: pin {pin}: RECT {' '.join(words)} is not understood")
                x1, y1, x2, y2 = (self.number(value, line) for value in words)
                rectangles.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), line))
            else:
                # Polygons, paths and vias in a port would be pin geometry that is not compared.
                raise Refusal(f"abstract line {line}: pin {pin}: {word} in a port is not understood")

    def read_obstructions(self, macro):
        while True:
            word, line = self.tokens.take()
            if word == "END":
                return
            self.tokens.statement()
            if word not in OBSTRUCTION_STATEMENTS:
                raise Refusal(f"abstract line {line}: {word} in OBS is not understood")
            if word == "RECT":
                macro["obstructions"] += 1


# LAYOUT
def rectangle(shape):
    if shape.is_box():
        return shape.box
    polygon = shape.polygon
    if polygon is not None and polygon.is_box():
        return polygon.bbox()
    return None


def corners(box):
    return (box.left, box.bottom, box.right, box.top)


class Layout:
    def __init__(self, path, layer_map, metals):
        if not os.path.isfile(path):
            raise Refusal(f"no GDS {path}")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Refusal(f"{path} is not readable: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise Refusal(f"{path} has {len(tops)} top cells, not one")
        self.top = tops[0]
        self.name = self.top.name
        self.units = Decimal(1) / Decimal(repr(self.layout.dbu))
        if self.units != self.units.to_integral_value():
            raise Refusal(f"the GDS database unit {self.layout.dbu} um is not a whole fraction of a micron")
        self.units = int(self.units)
        self.layer_map = layer_map

        self.outlines = {}
        for name in ("BOUNDARY", layer_map.outline_name):
            if name in layer_map.layers:
                self.outlines[name] = [rectangle(shape) for shape in self.shapes(layer_map.layers[name])]

        self.pin_shapes = []          # [metal, box, name]
        self.labels = []              # (metal, text, point)
        self.stray = []
        known = set()
        for metal in metals:
            pin_layer, label_layer = layer_map.pin(metal), layer_map.label(metal)
            known.update((pin_layer, label_layer))
            for shape in self.shapes(pin_layer):
                if shape.is_text():
                    self.stray.append(f"text '{shape.text_string}' on {metal} pin layer {pin_layer[0]}/{pin_layer[1]}")
                    continue
                box = rectangle(shape)
                if box is None:
                    self.stray.append(f"{metal} pin shape {shape.polygon} is not a rectangle")
                    continue
                name = shape.property(layer_map.net_property)
                self.pin_shapes.append([metal, box, None if name is None else str(name)])
            for shape in self.shapes(label_layer):
                if shape.is_text():
                    self.labels.append((metal, shape.text_string, shape.text_pos))

        # Pin shapes or texts on a layer that the map does not pair with a metal.
        pin_datatype = layer_map.layers[metals[0] + layer_map.pin_suffix][1]
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if (info.layer, info.datatype) in known or self.top.shapes(index).is_empty():
                continue
            texts = sum(1 for _ in self.top.shapes(index).each(db.Shapes.STexts))
            if texts:
                self.stray.append(f"{texts} texts on {info.layer}/{info.datatype}, which is not a label layer")
            if info.datatype == pin_datatype:
                self.stray.append(f"shapes on {info.layer}/{info.datatype}, a pin datatype of no metal in the layer map")

    def shapes(self, pair):
        index = self.layout.find_layer(*pair)
        if index is None:
            return []
        return list(self.top.shapes(index).each())

    def drawn(self, metal):
        boxes = set()
        for shape in self.shapes(self.layer_map.get(metal)):
            box = rectangle(shape)
            if box is not None:
                boxes.add(corners(box))
        return boxes


# COMPARISON
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file that wrote the GDS")
    parser.add_argument("--release", required=True)
    args = parser.parse_args()

    try:
        differences, counts = compare(args)
    except Refusal as refusal:
        print(f"CHECK abstract FAIL {args.release}: not run, {refusal}")
        return 2
    for line in differences:
        print(line)
    verdict = "FAIL" if differences else "PASS"
    print(f"CHECK abstract {verdict} {args.release}: {len(differences)} differences; {counts}")
    return 1 if differences else 0


def compare(args):
    layer_map = LayerMap(args.tech)
    abstract = Abstract(args.lef)
    lef_metals = sorted({layer for rectangles in abstract.pins.values() for layer, _, _ in rectangles})
    for metal in lef_metals:
        layer_map.pin(metal)
        layer_map.label(metal)
    metals = sorted(set(layer_map.metals()) | set(lef_metals))
    layout = Layout(args.gds, layer_map, metals)
    if not layout.labels:
        raise Refusal(f"the GDS holds no label on {', '.join(metals)}")
    units = layout.units
    differences = []

    def micron(value):
        return format((Decimal(value) / units).normalize(), "f")

    def box_text(box):
        return " ".join(micron(value) for value in box)

    # The abstract's geometry in GDS units: the macro's ORIGIN moves its
    # shapes into the placement frame, and the GDS cell sits in that frame at
    # the FOREIGN offset.
    foreign_name, foreign_offset = abstract.foreign or (abstract.name, (Decimal(0), Decimal(0)))

    def to_gds(values, line, shift):
        scaled = []
        for axis, value in enumerate(values):
            if (value * abstract.units) % 1:
                differences.append(f"abstract line {line}: {value} is off the grid of {abstract.units} per micron")
            exact = (value + shift[axis % 2]) * units
            if exact % 1:
                differences.append(f"abstract line {line}: {value} is off the GDS grid of {units} per micron")
            scaled.append(int(exact.to_integral_value()))
        return tuple(scaled)

    pin_shift = [abstract.origin[axis] - foreign_offset[axis] for axis in (0, 1)]
    outline_shift = [-foreign_offset[axis] for axis in (0, 1)]

    print(f"read {args.lef}: macro {abstract.name}, {len(abstract.pins)} pins, {abstract.units} units per micron")
    print(f"read {args.gds}: top cell {layout.name}, {units} units per micron, {len(layout.pin_shapes)} pin shapes, "
          f"{len(layout.labels)} labels on {', '.join(metals)}")

    # OUTLINE
    if layout.name != abstract.name:
        differences.append(f"outline: the GDS top cell is {layout.name}, the abstract's macro is {abstract.name}")
    if foreign_name != layout.name:
        differences.append(f"outline: the abstract's FOREIGN cell is {foreign_name}, the GDS top cell is {layout.name}")
    width, height = abstract.size
    expected = to_gds((Decimal(0), Decimal(0), width, height), abstract.line, outline_shift)
    boundaries = 0
    for name, found in layout.outlines.items():
        pair = layer_map.layers[name]
        if not found:
            print(f"read: nothing on {name} {pair[0]}/{pair[1]}")
            continue
        for box in found:
            boundaries += 1
            if box is None:
                differences.append(f"outline: the {name} shape on {pair[0]}/{pair[1]} is not a rectangle")
                continue
            print(f"read: boundary on {name} {pair[0]}/{pair[1]}: {box_text(corners(box))}")
            if corners(box) != expected:
                differences.append(f"outline: {name} on {pair[0]}/{pair[1]} is ({box_text(corners(box))}), "
                                   f"the abstract's SIZE {width} BY {height} with the FOREIGN cell at "
                                   f"({foreign_offset[0]} {foreign_offset[1]}) is ({box_text(expected)})")
    if not boundaries:
        raise Refusal(f"the GDS top cell holds no boundary on {' or '.join(layout.outlines) or 'a mapped layer'}")

    # LABELS ON THEIR SHAPES
    # A pin shape is named by the net property that the DEF reader wrote, or
    # else by the label that sits on it.
    seated = 0
    for metal, text, point in layout.labels:
        where = f"label {text} on {metal} at ({micron(point.x)} {micron(point.y)})"
        under = [shape for shape in layout.pin_shapes if shape[0] == metal and shape[1].contains(point)]
        if not under:
            differences.append(f"{where} sits on no pin shape")
            continue
        own = [shape for shape in under if shape[2] in (None, text)]
        if not own:
            differences.append(f"{where} sits on the pin shape of {under[0][2]}")
            continue
        for shape in own:
            shape[2] = text
        seated += 1
    for line in layout.stray:
        differences.append(f"GDS: {line}")
    gds_rectangles = collections.defaultdict(collections.Counter)
    for metal, box, name in layout.pin_shapes:
        if name is None:
            differences.append(f"GDS: {metal} pin shape ({box_text(corners(box))}) has no net name and no label")
            continue
        gds_rectangles[name][metal, corners(box)] += 1

    # PIN NAMES
    label_names = {text for _, text, _ in layout.labels}
    for name in sorted(set(abstract.pins) - label_names):
        differences.append(f"pin {name}: no label in the GDS")
    for name in sorted(label_names - set(abstract.pins)):
        differences.append(f"label {name}: no pin of that name in the abstract")
    for name in sorted(set(gds_rectangles) - set(abstract.pins) - label_names):
        differences.append(f"GDS: pin shapes of net {name}, which the abstract does not have")

    # PIN LAYERS AND SHAPES
    drawn = {}
    lef_total = matched = 0
    for name in sorted(abstract.pins):
        lef_rectangles = collections.Counter()
        for metal, values, line in abstract.pins[name]:
            lef_rectangles[metal, to_gds(values, line, pin_shift)] += 1
        lef_total += sum(lef_rectangles.values())
        found = gds_rectangles.get(name, collections.Counter())
        matched += sum((lef_rectangles & found).values())
        missing = lef_rectangles - found
        extra = found - lef_rectangles
        for metal in sorted({metal for metal, _ in missing} | {metal for metal, _ in extra}):
            absent = sorted(box for (layer, box), count in missing.items() if layer == metal for _ in range(count))
            added = sorted(box for (layer, box), count in extra.items() if layer == metal for _ in range(count))
            if len(absent) == 1 and len(added) == 1:
                offsets = [added[0][axis] - absent[0][axis] for axis in range(4)]
                change = (f"moved by ({micron(offsets[0])} {micron(offsets[1])})" if offsets[:2] == offsets[2:]
                          else "of another size")
                differences.append(f"pin {name}: {metal} rectangle ({box_text(absent[0])}) of the abstract is "
                                   f"({box_text(added[0])}) in the GDS, {change}")
                continue
            pin_layer = layer_map.pin(metal)
            for box in absent:
                if metal not in drawn:
                    drawn[metal] = layout.drawn(metal)
                metal_layer = layer_map.get(metal)
                note = (f", drawn on {metal_layer[0]}/{metal_layer[1]} but not on {pin_layer[0]}/{pin_layer[1]}"
                        if box in drawn[metal] else "")
                differences.append(f"pin {name}: {metal} rectangle ({box_text(box)}) of the abstract has no pin shape in the GDS{note}")
            for box in added:
                differences.append(f"pin {name}: GDS pin shape on {metal} ({box_text(box)}) is not in the abstract")

    gds_total = len(layout.pin_shapes)
    outline = "outline differs" if any(line.startswith("outline") for line in differences) else "outline matches"
    counts = (f"{outline}; {len(abstract.pins)} pins, {len(label_names & set(abstract.pins))} labelled in the GDS; "
              f"{matched} of {lef_total} rectangles matched, {gds_total} pin shapes in the GDS; "
              f"{seated} of {len(layout.labels)} labels on their shapes")
    return differences, counts


if __name__ == "__main__":
    sys.exit(main())
