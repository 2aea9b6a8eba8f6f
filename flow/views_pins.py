import argparse
import re
import sys


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and pin is None:
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] == "END" and in_obstructions and len(words) == 1:
                in_obstructions = False
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(word) for word in words[1:5])
                if pin is not None:
                    pin["shapes"].append((layer, box))
                elif in_obstructions:
                    obstructions.setdefault(layer, []).append(box)
    if size is None or not pins:
        sys.exit(f"views_pins: {path} has no SIZE or no PIN")
    return size, pins, obstructions


def edge_of(box, size, tolerance=1e-3):
    x_low, y_low, x_high, y_high = box
    width, height = size
    edges = []
    if abs(x_low) < tolerance:
        edges.append("west")
    if abs(x_high - width) < tolerance:
        edges.append("east")
    if abs(y_low) < tolerance:
        edges.append("south")
    if abs(y_high - height) < tolerance:
        edges.append("north")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    arguments = parser.parse_args()
    size, pins, obstructions = read_lef(arguments.lef)

    # SIGNAL PINS
    groups = {}
    misplaced = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            misplaced.append(f"{name}: {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        edges = edge_of(box, size)
        if len(edges) != 1:
            misplaced.append(f"{name}: on {layer} at {box}, edges {edges}")
            continue
        edge = edges[0]
        bus = re.sub(r"\[\d+\]$", "", name)
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        group = groups.setdefault((edge, layer, bus), {"direction": pin["direction"], "positions": []})
        group["positions"].append(along)

    print(f"Outline {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins")
    print()
    print(f"{'edge':6} {'layer':5} {'port':16} {'dir':6} {'bits':>5} {'from um':>9} {'to um':>9}")
    order = {"north": 0, "south": 1, "east": 2, "west": 3}
    for (edge, layer, bus), group in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1],
                                                                              min(item[1]["positions"]))):
        positions = group["positions"]
        print(f"{edge:6} {layer:5} {bus:16} {group['direction'].lower():6} {len(positions):5} "
              f"{min(positions):9.3f} {max(positions):9.3f}")

    # SUPPLY PINS
    print()
    print(f"{'supply':6} {'layer':5} {'shapes':>6} {'width um':>9} {'run':10}")
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {}
        for layer, box in pin["shapes"]:
            layers.setdefault(layer, []).append(box)
        for layer, boxes in sorted(layers.items()):
            widths = sorted({round(min(box[2] - box[0], box[3] - box[1]), 3) for box in boxes})
            runs = {"horizontal" if box[2] - box[0] > box[3] - box[1] else "vertical" for box in boxes}
            print(f"{name:6} {layer:5} {len(boxes):6} {'/'.join(str(width) for width in widths):>9} {'/'.join(sorted(runs))}")

    # OBSTRUCTIONS
    print()
    for layer, boxes in obstructions.items():
        whole = any(box[0] <= 0 and box[1] <= 0 and box[2] >= size[0] and box[3] >= size[1] for box in boxes)
        print(f"obstruction {layer:6} {len(boxes)} rectangles{', whole outline' if whole else ''}")

    if misplaced:
        print()
        for line in misplaced:
            print(f"FAIL pin off the outline edge: {line}")
        sys.exit(1)


if __name__ == "__main__":
    main()
