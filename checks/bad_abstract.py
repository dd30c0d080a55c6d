# ======================================================================
# bad_abstract.py : copy of a block's GDS with one pin fault
# ======================================================================
# Run with KLayout's Python ($PYTHON_EXE):
#   bad_abstract.py --gds BLOCK.gds --fault missing|moved|label --out BAD.gds

import argparse
import sys

import klayout.db as db

# M4 pin and label layers of the kit's stream map
PIN_LAYER = (40, 251)
LABEL_LAYER = (40, 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--fault", required=True, choices=["missing", "moved", "label"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.top_cell()
    pins = cell.shapes(layout.find_layer(*PIN_LAYER))
    labels = cell.shapes(layout.find_layer(*LABEL_LAYER))

    # The first two pins by name, each with its label and its pin shape
    texts = sorted((shape.text.string, shape) for shape in labels.each() if shape.is_text())
    if len(texts) < 2:
        sys.exit("bad_abstract: fewer than two M4 labels")
    chosen = []
    for name, text in texts[:2]:
        point = db.Point(text.text.x, text.text.y)
        shape = next((pin for pin in pins.each() if pin.bbox().contains(point)), None)
        if shape is None:
            sys.exit(f"bad_abstract: no M4 pin shape under label {name}")
        chosen.append((name, text, shape))

    name, text, shape = chosen[0]
    if args.fault == "missing":
        pins.erase(shape)
    elif args.fault == "moved":
        # Half the M4 pitch along the edge, onto no pin's place
        step = db.Trans(0, round(0.048 / layout.dbu))
        shape.transform(step)
        text.transform(step)
    else:
        other_name, other_text, _ = chosen[1]
        text.text_string = other_name
        other_text.text_string = name
        name = f"{name} and {other_name}"

    layout.write(args.out)
    print(f"bad_abstract: {args.fault} at {name}, written to {args.out}")


if __name__ == "__main__":
    main()
