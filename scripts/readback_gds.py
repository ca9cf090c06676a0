"""usage: readback_gds.py --lef LEF --gds GDS --map LAYER_MAP

Run with a Python that has the klayout module.
"""

import argparse
import re
import sys

import klayout.db as db

failures = 0


def verdict(passed, text):
    global failures
    print(("PASS " if passed else "FAIL ") + text)
    if not passed:
        failures += 1


def sample(names, count=8):
    names = sorted(names)
    if len(names) > count:
        return " ".join(names[:count]) + f" and {len(names) - count} more"
    return " ".join(names)


def read_lef(path):
    """The one macro of an abstract LEF: outline, pins with their rectangles and antenna data, obstructions."""
    with open(path) as handle:
        statements = [line.split("#", 1)[0].strip() for line in handle]
    macro = None
    pin = None
    layer = None
    in_obs = False
    for line in statements:
        if not line:
            continue
        words = line.replace(";", " ").split()
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise SystemExit(f"FAIL {path} holds more than one macro")
            macro = {"name": words[1], "origin": (0.0, 0.0), "size": None, "foreign": None,
                     "pins": {}, "obs": {}}
        elif macro is None:
            continue
        elif keyword == "FOREIGN":
            macro["foreign"] = words[1]
        elif keyword == "ORIGIN" and pin is None:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": [], "antenna": set()}
            macro["pins"][words[1]] = pin
            pin["name"] = words[1]
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "END" and len(words) == 1:
            if in_obs:
                in_obs = False
            layer = None
        elif keyword == "END" and pin is not None and words[1] == pin["name"]:
            pin = None
            layer = None
        elif keyword == "END" and words[1] == macro["name"]:
            break
        elif pin is not None and keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and keyword == "USE":
            pin["use"] = words[1]
        elif pin is not None and keyword.startswith("ANTENNA"):
            pin["antenna"].add(keyword)
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and layer is not None:
            values = [float(value) for value in words[1:5]]
            if in_obs:
                macro["obs"].setdefault(layer, []).append(values)
            elif pin is not None:
                pin["rects"].append((layer, values))
        elif keyword in ("POLYGON", "VIA", "PATH"):
            raise SystemExit(f"FAIL {path}: {keyword} is not read by this check")
    if macro is None or macro["size"] is None:
        raise SystemExit(f"FAIL {path}: no macro with a SIZE")
    return macro


def read_map(path):
    """GDS numbers of each metal layer: drawing, pin and label datatypes."""
    layers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) != 4:
                continue
            name, kinds, number, datatype = words
            if name == "NAME" and kinds.endswith("/PIN"):
                layers.setdefault(kinds[:-4], {})["label"] = (int(number), int(datatype))
            elif kinds == "PIN,LEFPIN":
                layers.setdefault(name, {})["pin"] = (int(number), int(datatype))
            elif "NET" in kinds.split(","):
                layers.setdefault(name, {})["drawing"] = (int(number), int(datatype))
    return {name: numbers for name, numbers in layers.items() if len(numbers) == 3}


def check_antenna(macro):
    bare = []
    gate = diff = 0
    signals = [pin for pin in macro["pins"].values() if pin["use"] == "SIGNAL"]
    for pin in signals:
        found = pin["antenna"]
        if "ANTENNAGATEAREA" in found:
            gate += 1
        if "ANTENNADIFFAREA" in found:
            diff += 1
        own = "ANTENNAGATEAREA" if pin["direction"] == "INPUT" else "ANTENNADIFFAREA"
        if own not in found and "ANTENNAPARTIALMETALAREA" not in found:
            bare.append(pin["name"])
    if bare:
        print(f"  without antenna data: {sample(bare)}")
    verdict(not bare, f"antenna data on {len(signals) - len(bare)} of {len(signals)} signal pins "
            f"({gate} with a gate area, {diff} with a diffusion area)")


def check_gds(macro, gds, layers):
    layout = db.Layout()
    layout.read(gds)
    dbu = layout.dbu
    tops = layout.top_cells()
    verdict(len(tops) == 1 and tops[0].name == macro["name"] and macro["foreign"] in (None, macro["name"]),
            f"GDS top cell: {' '.join(cell.name for cell in tops)} (LEF macro {macro['name']}, FOREIGN {macro['foreign']})")
    top = layout.cell(macro["name"])
    if top is None:
        return

    # outline
    x0, y0 = (-value for value in macro["origin"])
    width, height = macro["size"]
    wanted = db.DBox(x0, y0, x0 + width, y0 + height)
    found = top.dbbox()
    verdict(abs(found.left - wanted.left) < dbu and abs(found.bottom - wanted.bottom) < dbu
            and abs(found.right - wanted.right) < dbu and abs(found.top - wanted.top) < dbu,
            f"GDS bounding box {found} against LEF ORIGIN and SIZE {wanted}")

    def index(numbers):
        return layout.find_layer(*numbers)

    def own_shapes(numbers):
        layer = index(numbers)
        return db.Region() if layer is None else db.Region(top.shapes(layer))

    def own_labels(numbers):
        layer = index(numbers)
        labels = {}
        if layer is None:
            return labels
        for shape in top.shapes(layer).each():
            if shape.is_text():
                labels.setdefault(shape.text.string, []).append(shape.text_dpos)
        return labels

    used = sorted({layer for pin in macro["pins"].values() for layer, _ in pin["rects"]} | set(macro["obs"]))
    unknown = [layer for layer in used if layer not in layers]
    verdict(not unknown, f"LEF layers in the kit's stream map: {' '.join(used)}")
    held = {}
    for number in layout.layer_indexes():
        shapes = top.shapes(number)
        if shapes.size():
            info = layout.get_info(number)
            held[(info.layer, info.datatype)] = shapes.size()
    print("note: top cell's own shapes by layer/datatype: "
          + ", ".join(f"{layer}/{datatype} {count}" for (layer, datatype), count in sorted(held.items())))

    # pins
    pin_shapes = {layer: own_shapes(layers[layer]["pin"]) for layer in used if layer in layers}
    labels = {layer: own_labels(layers[layer]["label"]) for layer in used if layer in layers}
    for use in ("SIGNAL", "SUPPLY"):
        pins = [pin for pin in macro["pins"].values() if (pin["use"] == "SIGNAL") == (use == "SIGNAL")]
        no_shape, no_label, misplaced = [], [], []
        for pin in pins:
            labelled = False
            for layer, rect in pin["rects"]:
                if layer not in layers:
                    no_shape.append(pin["name"])
                    continue
                box = db.DBox(*rect).to_itype(dbu)
                if not (db.Region(box) - pin_shapes[layer]).is_empty():
                    no_shape.append(pin["name"])
                places = labels[layer].get(pin["name"], [])
                if any(db.DBox(*rect).enlarged(dbu, dbu).contains(place) for place in places):
                    labelled = True
            if not labelled:
                no_label.append(pin["name"])
        for layer, found in labels.items():
            for name, places in found.items():
                pin = macro["pins"].get(name)
                rects = [] if pin is None else [rect for where, rect in pin["rects"] if where == layer]
                for place in places:
                    if not any(db.DBox(*rect).enlarged(dbu, dbu).contains(place) for rect in rects):
                        misplaced.append(f"{name} on {layer}")
        if no_shape:
            print(f"  {use.lower()} pins without a GDS pin shape over their LEF rectangle: {sample(set(no_shape))}")
        if no_label:
            print(f"  {use.lower()} pins without a GDS label inside their LEF rectangle: {sample(no_label)}")
        if use == "SIGNAL" and misplaced:
            print(f"  GDS labels with no LEF pin of that name, layer and place: {sample(misplaced)}")
        rects = sum(len(pin["rects"]) for pin in pins)
        verdict(not no_shape and not no_label and not (use == "SIGNAL" and misplaced),
                f"{len(pins)} {use.lower()} pins ({rects} rectangles): pin shape, label, layer and place in the GDS")

    # pin shapes that the LEF does not list
    extra = 0
    for layer, shapes in pin_shapes.items():
        listed = db.Region()
        for pin in macro["pins"].values():
            for where, rect in pin["rects"]:
                if where == layer:
                    listed.insert(db.DBox(*rect).to_itype(dbu))
        extra += (shapes - listed).count()
    verdict(extra == 0, f"GDS pin shapes outside every LEF pin: {extra}")

    # keep-outs: every metal shape lies under an obstruction or a pin of its layer
    die = db.Region(wanted.to_itype(dbu))
    exposed = []
    for name, numbers in sorted(layers.items(), key=lambda item: item[1]["drawing"]):
        free = die.dup()
        for rect in macro["obs"].get(name, []):
            free -= db.Region(db.DBox(*rect).to_itype(dbu))
        for pin in macro["pins"].values():
            for where, rect in pin["rects"]:
                if where == name:
                    free -= db.Region(db.DBox(*rect).to_itype(dbu))
        if free.is_empty():
            continue
        outside = db.Region()
        for number in layout.layer_indexes():
            info = layout.get_info(number)
            if info.layer != numbers["drawing"][0] or info.datatype == numbers["label"][1]:
                continue
            for polygon in free.each():
                outside += db.Region(top.begin_shapes_rec_overlapping(number, polygon.bbox())) & free
        outside.merge()
        free_area = free.area() * dbu * dbu
        print(f"note: {name}: {free_area:.1f} um2 of the outline free in the LEF, "
              f"{outside.area() * dbu * dbu:.3f} um2 of GDS metal there")
        if not outside.is_empty():
            exposed.append(f"{name} ({outside.count()} shapes, within {outside.bbox().to_dtype(dbu)})")
    if exposed:
        print(f"  metal outside the LEF obstructions and pins: {'; '.join(exposed)}")
    verdict(not exposed, "every GDS metal shape lies under a LEF obstruction or pin of its layer")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True)
    arguments = parser.parse_args()

    macro = read_lef(arguments.lef)
    layers = read_map(arguments.map)
    if not layers:
        raise SystemExit(f"FAIL no metal layers read from {arguments.map}")
    print(f"note: {macro['name']}: {len(macro['pins'])} LEF pins, outline {macro['size'][0]} x {macro['size'][1]} um")
    check_antenna(macro)
    check_gds(macro, arguments.gds, layers)
    if failures:
        print(f"FAIL {macro['name']} LEF and GDS read-back: {failures} checks failed")
        return 1
    print(f"PASS {macro['name']} LEF and GDS read-back")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
