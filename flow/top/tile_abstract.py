"""Open the tile's abstract for the top's router at the tile's signal pins."""

import argparse
import sys

import klayout.db as db

UNITS = 1000  # database units per micron for the geometry below


def box(words):
    return db.Box(*(round(float(word) * UNITS) for word in words))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the tile's abstract")
    parser.add_argument("--pin-layer", default="M5", help="layer of the signal pins")
    parser.add_argument("--open", action="append", default=[], metavar="LAYER:MARGIN",
                        help="layer whose obstruction is opened at each pin, and the room in um kept beside the pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    margins = {layer: round(float(margin) * UNITS) for layer, margin in (entry.split(":") for entry in args.open)}

    with open(args.lef) as file:
        lines = file.read().split("\n")

    # Signal pin shapes, and where each opened layer's obstruction is written
    pins = db.Region()
    obstructions = {layer: db.Region() for layer in margins}
    spans = {}
    section = None
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = "pin"
        elif words[0] == "USE" and section == "pin" and words[1] in ("POWER", "GROUND"):
            section = "supply"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "obs" and layer in margins:
                spans[layer] = [index, index]
        elif words[0] == "RECT":
            if section == "pin" and layer == args.pin_layer:
                pins.insert(box(words[1:5]))
            elif section == "obs" and layer in margins:
                obstructions[layer].insert(box(words[1:5]))
                spans[layer][1] = index
        elif words[0] == "END" and section == "obs" and len(words) > 1:
            section = None
    missing = [layer for layer in margins if obstructions[layer].is_empty()]
    if pins.is_empty() or missing:
        print(f"the abstract has no {args.pin_layer} pins, or no obstruction on {' '.join(missing)}", file=sys.stderr)
        return 1

    # Each obstruction covers the pins, and on some layers reaches past the tile's edge, so no wire could reach a pin
    # from outside. Each pin on the south or north edge gets a window from the obstruction's outer edge to the margin
    # beyond the pin.
    replaced = {}
    counts = []
    for layer, margin in margins.items():
        outer = obstructions[layer].bbox()
        windows = db.Region()
        for shape in pins.each():
            pin = shape.bbox()
            if pin.bottom <= 0:
                windows.insert(db.Box(pin.left - margin, outer.bottom, pin.right + margin, pin.top + margin))
            elif pin.top >= outer.top - 2 * margin:
                windows.insert(db.Box(pin.left - margin, pin.bottom - margin, pin.right + margin, outer.top))
        opened = (obstructions[layer] - windows).merged()
        boxes = sorted((part.bbox() for polygon in opened.each()
                        for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)),
                       key=lambda b: (b.bottom, b.left))
        first, last = spans[layer]
        indent = lines[first + 1][:len(lines[first + 1]) - len(lines[first + 1].lstrip())]
        replaced[first] = (last, [f"{indent}RECT  {b.left / UNITS:.3f} {b.bottom / UNITS:.3f} "
                                  f"{b.right / UNITS:.3f} {b.top / UNITS:.3f} ;" for b in boxes])
        counts.append(f"{layer} {windows.count()} windows")

    out = ["# The tile's abstract with its obstructions opened at every signal pin on an edge."]
    index = 0
    while index < len(lines):
        out.append(lines[index])
        if index in replaced:
            last, rects = replaced[index]
            out += rects
            index = last
        index += 1
    with open(args.out, "w") as file:
        file.write("\n".join(out))
    print(f"wrote {args.out}: {', '.join(counts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
