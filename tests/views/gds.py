# usage: python gds.py LAYOUT.gds ABSTRACT.lef LAYER_TECH.lyt DESIGN
import re
import sys

import klayout.db as kdb

TOLERANCE_UM = 0.0005
failures = 0


def report(passed, text):
    global failures
    print(("PASS  " if passed else "FAIL  ") + text)
    if not passed:
        failures += 1


def stop(text):
    print(f"FAIL  {text}")
    print("gds FAIL")
    sys.exit(1)


def layer_map(path):
    """Layer name to (layer, datatype) from the LEF/DEF reader's map in the technology file."""
    text = open(path).read()
    maps = [found for found in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text) if found.strip()]
    if len(maps) != 1:
        stop(f"{path} has {len(maps)} filled layer maps, expected 1")
    pairs = re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", maps[0])
    if not pairs:
        stop(f"no layer in the map of {path}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}


def rounded(values):
    return tuple(round(value / TOLERANCE_UM) * TOLERANCE_UM for value in values)


def read_abstract(path, design):
    """Outline and {pin: {(layer, rect)}} of the design's macro, in microns from its origin."""
    text = re.sub(r"#.*", "", open(path).read())
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        stop(f"the abstract {path} has no macro {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        stop(f"macro {design} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    origin = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        shapes = set()
        layer = None
        for statement in pin.split(";"):
            words = statement.split()
            if "PORT" in words:
                words = words[words.index("PORT") + 1:]
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    stop(f"pin {name}: unread statement '{' '.join(words)}'")
                x0, y0, x1, y1 = (float(word) for word in words[1:])
                shapes.add((layer, rounded((min(x0, x1) + origin[0], min(y0, y1) + origin[1],
                                            max(x0, x1) + origin[0], max(y0, y1) + origin[1]))))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                stop(f"pin {name}: {words[0]} is not compared")
        if not shapes:
            stop(f"pin {name} has no shape in the abstract")
        pins[name] = shapes
    if not pins:
        stop(f"macro {design} has no pins")
    return (float(size.group(1)), float(size.group(2))), pins


def read_layout(path, design, layers):
    """Outline box and {pin: {(layer, rect)}} from the pin shapes and their labels."""
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(design)
    if cell is None:
        stop(f"{path} has no cell {design}")
    micron = layout.dbu

    def index(name):
        if name not in layers:
            return None
        layer, datatype = layers[name]
        return layout.find_layer(layer, datatype)

    outline = None
    for name in ("DIEAREA", "BOUNDARY"):
        found = index(name)
        if found is not None:
            box = kdb.Region(cell.shapes(found)).bbox()
            if not box.empty():
                outline = rounded((box.left * micron, box.bottom * micron, box.right * micron, box.top * micron))
                break
    if outline is None:
        stop(f"{path} has no die area or boundary shape")

    # KLayout's DEF reader labels one shape of each pin, so a pin of several shapes (a supply's
    # straps) is named at one of them and the rest are compared by layer and position only
    shapes, labels = set(), []
    metals = sorted({name.split(".")[0] for name in layers if name.endswith(".PIN")})
    for metal in metals:
        drawn, named = index(f"{metal}.PIN"), index(f"{metal}.LABEL")
        for found in (drawn, named):
            if found is None:
                continue
            for shape in cell.shapes(found).each():
                if shape.is_text():
                    position = shape.text.position()
                    labels.append((shape.text.string, metal, position.x * micron, position.y * micron))
                elif found == drawn:
                    box = shape.bbox()
                    shapes.add((metal, rounded((box.left * micron, box.bottom * micron,
                                                box.right * micron, box.top * micron))))
    return outline, shapes, labels


def describe(shapes):
    return ", ".join(f"{layer} ({rect[0]:.4f} {rect[1]:.4f} {rect[2]:.4f} {rect[3]:.4f})" for layer, rect in sorted(shapes))


def main():
    if len(sys.argv) != 5:
        stop("usage: gds.py LAYOUT.gds ABSTRACT.lef LAYER_TECH.lyt DESIGN")
    gds, lef, technology, design = sys.argv[1:]
    layers = layer_map(technology)
    size, abstract = read_abstract(lef, design)
    outline, drawn, labels = read_layout(gds, design, layers)

    width, height = outline[2] - outline[0], outline[3] - outline[1]
    report(outline[:2] == (0.0, 0.0) and abs(width - size[0]) < TOLERANCE_UM and abs(height - size[1]) < TOLERANCE_UM,
           f"outline {width:.4f} x {height:.4f} um at ({outline[0]:.4f} {outline[1]:.4f}), abstract {size[0]:.4f} x {size[1]:.4f} um")

    # shapes by layer and position
    abstracted = set().union(*abstract.values())
    missing, extra = sorted(abstracted - drawn), sorted(drawn - abstracted)
    report(not missing, f"{len(missing)} of {len(abstracted)} abstract pin shapes not drawn" + (f": {describe(missing[:5])}" if missing else ""))
    report(not extra, f"{len(extra)} of {len(drawn)} drawn pin shapes not in the abstract" + (f": {describe(extra[:5])}" if extra else ""))

    # names: each label on a shape of its own pin, and each pin labelled
    labelled, misplaced = set(), []
    for name, metal, x, y in labels:
        on_pin = any(layer == metal and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                     for layer, rect in abstract.get(name, ()))
        if on_pin:
            labelled.add(name)
        else:
            misplaced.append(f"{name} on {metal} at ({x:.4f} {y:.4f})")
    report(not misplaced, f"{len(misplaced)} of {len(labels)} labels off their pin's abstract shapes" + (f": {'; '.join(misplaced[:5])}" if misplaced else ""))
    unlabelled = sorted(set(abstract) - labelled)
    report(not unlabelled, f"{len(unlabelled)} of {len(abstract)} abstract pins without a label on their shapes" + (f": {' '.join(unlabelled[:10])}" if unlabelled else ""))

    print("gds PASS" if failures == 0 else "gds FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
