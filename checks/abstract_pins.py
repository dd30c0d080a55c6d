# ======================================================================
# abstract_pins.py : abstract LEF pins against the block's GDS
# ======================================================================
# Run with KLayout's Python ($PYTHON_EXE):
#   abstract_pins.py --lef BLOCK.lef --gds BLOCK.gds --tech asap7.lyt

import argparse
import re
import sys

import klayout.db as db


def read_layer_map(tech):
    """LEF layer name to GDS (layer, datatype) for drawing, pin and label."""
    with open(tech) as handle:
        text = handle.read()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        raise ValueError(f"{tech} has no LEF/DEF layer map")
    layers = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+?)(\.PIN|\.LABEL)? : (\d+)/(\d+)'", found.group(1)):
        layers.setdefault(name, {})[purpose or "drawing"] = (int(layer), int(datatype))
    return layers


def read_pins(path):
    """Macro name and {pin: [(layer, (x0, y0, x1, y1)), ...]} in microns."""
    macro = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}:{number}: a second macro ({words[1]})")
                macro = words[1]
            elif keyword == "PIN" and macro is not None and pin is None:
                pin = words[1]
                pins[pin] = []
            elif pin is None:
                continue
            elif keyword == "PORT":
                in_port = True
            elif keyword == "END" and in_port:
                in_port = False
                layer = None
            elif keyword == "END":
                if len(words) < 2 or words[1] != pin:
                    raise ValueError(f"{path}:{number}: END without the name of pin {pin}")
                pin = None
            elif in_port and keyword == "LAYER":
                layer = words[1]
            elif in_port and keyword == "RECT" and layer is not None:
                numbers = [float(word) for word in words[1:5]]
                if len(numbers) != 4 or words[5] != ";":
                    raise ValueError(f"{path}:{number}: rectangle does not parse: {line.strip()}")
                pins[pin].append((layer, tuple(numbers)))
            elif keyword in ("DIRECTION", "USE", "SHAPE") and not in_port:
                continue
            else:
                # A polygon, via or class of port would go unchecked.
                raise ValueError(f"{path}:{number}: statement not read in pin {pin}: {line.strip()}")
    if macro is None or not pins:
        raise ValueError(f"{path}: no macro with pins")
    for name, shapes in pins.items():
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no rectangle")
    return macro, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True)
    args = parser.parse_args()

    layers = read_layer_map(args.tech)
    macro, pins = read_pins(args.lef)

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(macro)
    if cell is None:
        raise ValueError(f"{args.gds} has no cell {macro}")
    dbu = layout.dbu

    # Top-level pin shapes and labels, and the drawn metal of every level,
    # on each layer that the abstract's pins use
    used = sorted({layer for shapes in pins.values() for layer, _ in shapes})
    pin_shapes = {}
    metal = {}
    labels = {}
    for name in used:
        if name not in layers or not {"drawing", ".PIN", ".LABEL"} <= set(layers[name]):
            raise ValueError(f"layer {name} has no drawing, pin and label layers in {args.tech}")
        index = {purpose: layout.find_layer(*numbers) for purpose, numbers in layers[name].items()}
        if index[".PIN"] is None:
            raise ValueError(f"{args.gds} has no {name} pin layer {layers[name]['.PIN']}")
        pin_shapes[name] = db.Region(cell.shapes(index[".PIN"])).merged()
        metal[name] = db.Region(cell.begin_shapes_rec(index["drawing"])).merged() \
            if index["drawing"] is not None else db.Region()
        labels[name] = []
        if index[".LABEL"] is not None:
            for shape in cell.shapes(index[".LABEL"]).each():
                if shape.is_text():
                    labels[name].append((shape.text.string, db.Point(shape.text.x, shape.text.y)))

    faults = []
    notes = []
    rectangles = 0
    for pin, shapes in sorted(pins.items()):
        found = set()
        missing = False
        for layer, (x0, y0, x1, y1) in shapes:
            rectangles += 1
            box = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
            where = f"{layer} ({x0:g} {y0:g}) ({x1:g} {y1:g})"
            if not (db.Region(box) - pin_shapes[layer]).is_empty():
                faults.append(f"missing or moved: pin {pin} at {where} is not covered by a pin shape in the GDS")
                missing = True
                continue
            # The router's wire ends short of the block's edge (0.06 um on
            # M4), so the drawn metal overlaps the pin without covering it.
            # A pin that nothing inside reads (test_mode) has none.
            if (db.Region(box) & metal[layer]).is_empty():
                notes.append(f"note: pin {pin} at {where} has no drawn {layer} under its pin shape")
            for polygon in pin_shapes[layer].interacting(db.Region(box)).each():
                frame = polygon.bbox()
                for text, point in labels[layer]:
                    if frame.contains(point) and polygon.inside(point):
                        found.add(text)
        if missing:
            continue
        if pin not in found:
            faults.append(f"mislabelled: pin {pin} has no label {pin} on its GDS pin shapes (labels: {sorted(found) or 'none'})")
        for other in sorted(found - {pin}):
            faults.append(f"mislabelled: pin {pin} has a GDS pin shape labelled {other}")

    # Labels without a pin of the abstract
    for layer in used:
        for text, point in labels[layer]:
            if text not in pins:
                faults.append(f"extra: GDS label {text} on {layer} at ({point.x * dbu:g} {point.y * dbu:g}) names no pin of the abstract")

    for line in notes + faults:
        print(line)
    print(f"abstract_pins: {macro}, {len(pins)} pins, {rectangles} rectangles, {len(faults)} faults")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError) as error:
        print(f"abstract_pins: {error}")
        print("FAIL")
        sys.exit(1)
