import os
import re
import sys

import klayout.db as db

# The kit's layer map for LEF and DEF puts pin shapes and labels on datatypes of their own, and
# the DEF reader marks every shape with its net under this property.
PIN_SUFFIX = "PIN"
LABEL_SUFFIX = "LABEL"
NET_PROPERTY = 1


def kit_layers(technology_file):
    with open(technology_file) as source:
        text = source.read()
    layers = {}
    for name, suffix, number, datatype in re.findall(r"'(\w+)\.(\w+) : (\d+)/(\d+)'", text):
        if suffix in (PIN_SUFFIX, LABEL_SUFFIX):
            layers.setdefault(name, {})[suffix] = (int(number), int(datatype))
    return {name: kinds for name, kinds in layers.items() if len(kinds) == 2}


def lef_pins(path, dbu):
    pins = {}
    macro = None
    pin = None
    layer = None
    in_port = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO":
                    macro = words[1]
                continue
            if pin is None:
                if keyword == "PIN":
                    pin = words[1]
                    pins[pin] = set()
                elif keyword == "END" and words[1:2] == [macro]:
                    return macro, pins
                continue
            if keyword == "END" and words[1:2] == [pin]:
                pin = None
            elif keyword == "PORT":
                in_port = True
                layer = None
            elif keyword == "END" and in_port:
                in_port = False
            elif in_port and keyword == "LAYER":
                layer = words[1]
            elif in_port and keyword == "RECT" and layer is not None and len(words) >= 6:
                x0, y0, x1, y1 = (round(float(value) / dbu) for value in words[1:5])
                pins[pin].add((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif in_port:
                # A polygon or a via in a port would escape the comparison.
                raise ValueError(f"{path}:{number}: no reading for '{line.strip()}' in pin {pin}")
    raise ValueError(f"{path}: no complete macro")


def gds_pins(layout, cell, layers):
    pins = {}
    labelled = set()
    faults = []
    by_net = 0
    for metal, kinds in sorted(layers.items()):
        pin_index = layout.find_layer(*kinds[PIN_SUFFIX])
        label_index = layout.find_layer(*kinds[LABEL_SUFFIX])
        shapes = []
        if pin_index is not None:
            for shape in cell.shapes(pin_index).each():
                if not shape.is_box():
                    faults.append(f"{metal} pin shape at {shape.bbox()} is not a rectangle")
                    continue
                net = dict(layout.properties(shape.prop_id)).get(NET_PROPERTY) if shape.prop_id else None
                shapes.append((shape.box, net))
        names = [set() for _ in shapes]
        if label_index is not None:
            for shape in cell.shapes(label_index).each():
                if not shape.is_text():
                    continue
                under = [index for index, (box, _) in enumerate(shapes) if box.contains(shape.text_pos)]
                if not under:
                    faults.append(f"label {shape.text_string} on {metal} at {shape.text_pos} lies on no pin shape")
                for index in under:
                    names[index].add(shape.text_string)

        # The DEF reader labels one shape of a pin that has several (the supply straps), so the
        # others are named by their net and counted apart.
        for (box, net), labels in zip(shapes, names):
            if len(labels) > 1 or (labels and net and net not in labels):
                faults.append(f"{metal} pin shape at {box} has labels {sorted(labels)} and net {net}")
                continue
            if labels:
                name = labels.pop()
                labelled.add(name)
            elif net:
                name = net
                by_net += 1
            else:
                faults.append(f"{metal} pin shape at {box} has neither label nor net")
                continue
            pins.setdefault(name, set()).add((metal, (box.left, box.bottom, box.right, box.top)))

    for name in sorted(set(pins) - labelled):
        faults.append(f"pin {name} has no label in the GDS")
    return pins, faults, by_net


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: pin_views.py KEY LEF GDS")
    key, lef_path, gds_path = sys.argv[1:]
    for path in (lef_path, gds_path):
        if not os.path.isfile(path):
            print(f"FAIL  {key}  no file {path}")
            sys.exit(1)

    technology = os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt")
    layers = kit_layers(technology)
    if not layers:
        print(f"FAIL  {key}  no pin and label layers in {technology}")
        sys.exit(1)

    layout = db.Layout()
    layout.read(gds_path)
    try:
        macro, lef = lef_pins(lef_path, layout.dbu)
    except ValueError as error:
        print(f"FAIL  {key}  {error}")
        sys.exit(1)
    cell = layout.cell(macro)
    if cell is None:
        print(f"FAIL  {key}  {gds_path} has no cell {macro}")
        sys.exit(1)
    gds, faults, by_net = gds_pins(layout, cell, layers)

    def microns(box):
        return " ".join(f"{value * layout.dbu:.3f}" for value in box)

    # COMPARISON
    for name in sorted(set(lef) - set(gds)):
        faults.append(f"pin {name} is in the LEF only")
    for name in sorted(set(gds) - set(lef)):
        faults.append(f"pin {name} is in the GDS only")
    for name in sorted(set(lef) & set(gds)):
        if not lef[name]:
            faults.append(f"pin {name} has no shape in the LEF")
        for layer, box in sorted(lef[name] - gds[name]):
            faults.append(f"pin {name}: LEF shape on {layer} at ({microns(box)}) is not in the GDS")
        for layer, box in sorted(gds[name] - lef[name]):
            faults.append(f"pin {name}: GDS shape on {layer} at ({microns(box)}) is not in the LEF")

    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  {len(faults) - 40} more")
    lef_shapes = sum(len(shapes) for shapes in lef.values())
    gds_shapes = sum(len(shapes) for shapes in gds.values())
    result = "PASS" if lef and not faults else "FAIL"
    print(f"{result}  {key}  {len(lef)} LEF pins ({lef_shapes} shapes) against {len(gds)} GDS pins "
          f"({gds_shapes} shapes, {by_net} named by their net alone), {len(faults)} differences "
          f"({lef_path} against {gds_path})")
    sys.exit(0 if result == "PASS" else 1)


if __name__ == "__main__":
    main()
