import argparse
import re
import sys
from pathlib import Path

WEST_PREFIXES = ("s_pix_", "s_side_")
EAST_PREFIXES = ("m_pix_", "m_side_")
EDGES = ("north", "south", "east", "west")
PIN_FILE_HEADER = ["pin", "edge", "layer", "offset_um"]
SUPPLY_USES = ("POWER", "GROUND")
# 1 nm, with a margin for the file's rounding to three decimals
OFFSET_TOLERANCE = 0.001 + 1e-9


class LefError(Exception):
    pass


class PinFileError(Exception):
    pass


def tokens(text):
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            yield number, word


def statement(stream):
    words = []
    for number, word in stream:
        if word == ";":
            return number, words
        words.append(word)
    raise LefError("the file ends inside a statement")


def read_macro(path, wanted):
    stream = tokens(Path(path).read_text())
    units = None
    macro = None
    for number, word in stream:
        if word == "UNITS":
            for number, word in stream:
                if word == "DATABASE":
                    _, words = statement(stream)
                    units = float(words[1])
                elif word == "END":
                    next(stream)
                    break
        elif word == "MACRO":
            name = next(stream)[1]
            if name == wanted:
                macro = read_macro_body(name, stream)
                break
            skip_block(name, stream)
    if macro is None:
        raise LefError(f"no macro {wanted} in {path}")
    # without UNITS, the kit's manufacturing grid of 1 nm
    macro["grid"] = 1.0 / units if units else 0.001
    return macro


def skip_block(name, stream):
    last = None
    for number, word in stream:
        if last == "END" and word == name:
            return
        last = word
    raise LefError(f"no END {name}")


def read_macro_body(name, stream):
    macro = {"name": name, "size": None, "pins": {}, "uses": {}}
    for number, word in stream:
        if word == "SIZE":
            _, words = statement(stream)
            if len(words) != 3 or words[1] != "BY":
                raise LefError(f"line {number}: SIZE not understood")
            macro["size"] = (float(words[0]), float(words[2]))
        elif word == "PIN":
            pin = next(stream)[1]
            macro["pins"][pin], macro["uses"][pin] = read_pin(pin, stream)
        elif word == "ORIGIN":
            _, words = statement(stream)
            if any(float(value) != 0.0 for value in words):
                raise LefError(f"line {number}: ORIGIN {' '.join(words)} is not at 0 0")
        elif word == "OBS":
            skip_obs(stream)
        elif word == "END":
            end = next(stream)[1]
            if end != name:
                raise LefError(f"line {number}: END {end} inside macro {name}")
            if macro["size"] is None:
                raise LefError(f"macro {name} has no SIZE")
            return macro
        else:
            statement(stream)
    raise LefError(f"no END {name}")


def skip_obs(stream):
    for number, word in stream:
        if word == "END":
            return
        if word not in ("LAYER", "RECT", "POLYGON", "VIA", "WIDTH", "DESIGNRULEWIDTH", "SPACING", "MASK", "ITERATE"):
            raise LefError(f"line {number}: {word} not understood in OBS")
        statement(stream)


def read_pin(pin, stream):
    shapes = []
    use = "SIGNAL"
    for number, word in stream:
        if word == "PORT":
            shapes.extend(read_port(pin, stream))
        elif word == "END":
            end = next(stream)[1]
            if end != pin:
                raise LefError(f"line {number}: END {end} inside pin {pin}")
            return shapes, use
        elif word == "USE":
            _, words = statement(stream)
            if len(words) != 1:
                raise LefError(f"line {number}: USE of pin {pin} not understood")
            use = words[0]
        else:
            statement(stream)
    raise LefError(f"no END {pin}")


def read_port(pin, stream):
    shapes = []
    layer = None
    for number, word in stream:
        if word == "END":
            return shapes
        _, words = statement(stream)
        if word == "LAYER":
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if words and words[0] == "MASK":
                words = words[2:]
            values = [float(value) for value in words]
            xs, ys = values[0::2], values[1::2]
            if layer is None or len(xs) < 2 or len(xs) != len(ys):
                raise LefError(f"line {number}: {word} of pin {pin} not understood")
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif word == "CLASS":
            pass
        else:
            raise LefError(f"line {number}: {word} not understood in a port of pin {pin}")
    raise LefError(f"no END of a port of pin {pin}")


def pin_box(name, shapes, faults):
    if not shapes:
        faults.append(f"{name}: no shape")
        return None
    layers = sorted({shape[0] for shape in shapes})
    if len(layers) != 1:
        faults.append(f"{name}: shapes on several layers {' '.join(layers)}")
        return None
    return (layers[0], min(s[1] for s in shapes), min(s[2] for s in shapes),
            max(s[3] for s in shapes), max(s[4] for s in shapes))


def twin_of(name):
    for west, east in zip(WEST_PREFIXES, EAST_PREFIXES):
        if name.startswith(west):
            return east + name[len(west):]
        if name.startswith(east):
            return west + name[len(east):]
    return None


def check(macro):
    faults = []
    width, _ = macro["size"]
    tolerance = macro["grid"] / 2
    boxes = {}
    for name, shapes in macro["pins"].items():
        if name.startswith(WEST_PREFIXES + EAST_PREFIXES):
            boxes[name] = pin_box(name, shapes, faults)
    west = sorted(name for name in boxes if name.startswith(WEST_PREFIXES))
    east = sorted(name for name in boxes if name.startswith(EAST_PREFIXES))
    if not west or not east:
        faults.append(f"no stream or sideband pins on one side: {len(west)} west, {len(east)} east")
    for name in east:
        if twin_of(name) not in boxes:
            faults.append(f"{name}: no west twin {twin_of(name)}")

    pairs = 0
    for name in west:
        twin = twin_of(name)
        if twin not in boxes:
            faults.append(f"{name}: no east twin {twin}")
            continue
        pairs += 1
        own, other = boxes[name], boxes[twin]
        if own is None or other is None:
            continue
        layer, lx, ly, ux, uy = own
        twin_layer, twin_lx, twin_ly, twin_ux, twin_uy = other
        if abs(lx) > tolerance:
            faults.append(f"{name}: not on the west edge (x from {lx:.4f} um)")
        if abs(twin_ux - width) > tolerance:
            faults.append(f"{twin}: not on the east edge (x to {twin_ux:.4f} um, edge at {width:.4f} um)")
        if layer != twin_layer:
            faults.append(f"{name} on {layer}, {twin} on {twin_layer}")
        if abs(ly - twin_ly) > tolerance or abs(uy - twin_uy) > tolerance:
            faults.append(f"{name} spans y {ly:.4f} to {uy:.4f} um, {twin} {twin_ly:.4f} to {twin_uy:.4f} um")

    # order along each edge, from the south
    def along(names):
        placed = [(boxes[name][2], name) for name in names if boxes[name] is not None]
        return [name for _, name in sorted(placed)]

    west_order = along(name for name in west if twin_of(name) in boxes)
    east_order = [twin_of(name) for name in along(name for name in east if twin_of(name) in boxes)]
    for index, (own, other) in enumerate(zip(west_order, east_order)):
        if own != other:
            faults.append(f"order: place {index} from the south holds {own} on the west edge and "
                          f"{twin_of(other)} on the east edge")
            break
    return pairs, faults


def read_pin_file(path):
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise PinFileError("the file is empty")
    if lines[0].split("\t") != PIN_FILE_HEADER:
        raise PinFileError(f"line 1 is not the header {' '.join(PIN_FILE_HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(PIN_FILE_HEADER) or not all(fields):
            raise PinFileError(f"line {number} does not hold four tab-separated fields")
        name, edge, layer, offset = fields
        if edge not in EDGES:
            raise PinFileError(f"line {number}: edge {edge} is none of {', '.join(EDGES)}")
        try:
            rows.append((number, name, edge, layer, float(offset)))
        except ValueError:
            raise PinFileError(f"line {number}: offset {offset} is no number") from None
    if not rows:
        raise PinFileError("the file lists no pin")
    return rows


def edge_and_offset(name, box, size, tolerance, faults):
    layer, lx, ly, ux, uy = box
    width, height = size
    touched = [edge for edge, distance in (("west", lx), ("east", width - ux), ("south", ly), ("north", height - uy))
               if abs(distance) <= tolerance]
    if not touched:
        faults.append(f"{name}: touches no edge in the LEF")
        return None
    if len(touched) > 1:
        faults.append(f"{name}: touches the {' and '.join(touched)} edges in the LEF")
        return None
    edge = touched[0]
    offset = (lx + ux) / 2 if edge in ("north", "south") else (ly + uy) / 2
    return edge, layer, offset


def check_pin_file(macro, rows):
    faults = []
    tolerance = macro["grid"] / 2
    supply = {name for name, use in macro["uses"].items() if use in SUPPLY_USES}
    listed = {}
    for number, name, edge, layer, offset in rows:
        if name in supply:
            listed.setdefault(name, None)
            continue
        if name in listed:
            faults.append(f"pin-order file line {number}: {name} is listed again")
            continue
        listed[name] = (edge, layer, offset)

    for name in sorted(supply - set(listed)):
        faults.append(f"{name}: supply pin of the LEF missing from the pin-order file")
    signals = sorted(name for name in macro["pins"] if name not in supply)
    for name in signals:
        if name not in listed:
            faults.append(f"{name}: in the LEF, missing from the pin-order file")
    for name in sorted(set(listed) - set(macro["pins"])):
        faults.append(f"{name}: in the pin-order file, missing from the LEF")

    matched = 0
    for name in signals:
        if name not in listed:
            continue
        box = pin_box(name, macro["pins"][name], faults)
        if box is None:
            continue
        placed = edge_and_offset(name, box, macro["size"], tolerance, faults)
        if placed is None:
            continue
        edge, layer, offset = placed
        file_edge, file_layer, file_offset = listed[name]
        if (edge, layer) != (file_edge, file_layer):
            faults.append(f"{name}: {edge} edge on {layer} in the LEF, {file_edge} edge on {file_layer} "
                          "in the pin-order file")
        elif abs(offset - file_offset) > OFFSET_TOLERANCE:
            faults.append(f"{name}: offset {offset:.4f} um in the LEF, {file_offset:.3f} um in the pin-order file")
        else:
            matched += 1
    return matched, faults


def main():
    parser = argparse.ArgumentParser(
        description="Compare the block's abstract with its pin-order file, and the east stream and sideband pins "
                    "with their west twins.")
    parser.add_argument("lef")
    parser.add_argument("pins", help="pin-order file: pin, edge, layer and offset_um, tab-separated")
    parser.add_argument("--macro", default="hydra_sme")
    args = parser.parse_args()
    try:
        macro = read_macro(args.lef, args.macro)
    except (OSError, LefError, ValueError, StopIteration) as error:
        print(f"FAIL pin match: cannot read {args.lef}: {error or 'the file ends early'}")
        return 1
    try:
        rows = read_pin_file(args.pins)
    except (OSError, UnicodeDecodeError, PinFileError) as error:
        print(f"FAIL pin match: cannot read {args.pins}: {error}")
        return 1
    pairs, faults = check(macro)
    matched, file_faults = check_pin_file(macro, rows)
    # a pin that both checks cannot read is reported once
    faults = list(dict.fromkeys(faults + file_faults))
    for fault in faults:
        print(f"FAIL {fault}")
    width, height = macro["size"]
    verdict = "PASS" if not faults else "FAIL"
    print(f"{verdict} pin match: {macro['name']} {width:.3f} x {height:.3f} um, {pairs} pin pairs, "
          f"{matched} signal pins as in the pin-order file, {len(faults)} faults")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
