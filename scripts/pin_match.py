import argparse
import re
import sys
from pathlib import Path

WEST_PREFIXES = ("s_pix_", "s_side_")
EAST_PREFIXES = ("m_pix_", "m_side_")


class LefError(Exception):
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
    macro = {"name": name, "size": None, "pins": {}}
    for number, word in stream:
        if word == "SIZE":
            _, words = statement(stream)
            if len(words) != 3 or words[1] != "BY":
                raise LefError(f"line {number}: SIZE not understood")
            macro["size"] = (float(words[0]), float(words[2]))
        elif word == "PIN":
            pin = next(stream)[1]
            macro["pins"][pin] = read_pin(pin, stream)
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
    for number, word in stream:
        if word == "PORT":
            shapes.extend(read_port(pin, stream))
        elif word == "END":
            end = next(stream)[1]
            if end != pin:
                raise LefError(f"line {number}: END {end} inside pin {pin}")
            return shapes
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


def main():
    parser = argparse.ArgumentParser(description="Compare the east stream and sideband pins with their west twins.")
    parser.add_argument("lef")
    parser.add_argument("--macro", default="hydra_sme")
    args = parser.parse_args()
    try:
        macro = read_macro(args.lef, args.macro)
    except (OSError, LefError, ValueError, StopIteration) as error:
        print(f"FAIL pin match: cannot read {args.lef}: {error or 'the file ends early'}")
        return 1
    pairs, faults = check(macro)
    for fault in faults:
        print(f"FAIL {fault}")
    width, height = macro["size"]
    verdict = "PASS" if not faults else "FAIL"
    print(f"{verdict} pin match: {macro['name']} {width:.3f} x {height:.3f} um, {pairs} pin pairs, "
          f"{len(faults)} faults")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
