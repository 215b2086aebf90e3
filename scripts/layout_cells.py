import re
import sys
from collections import Counter, defaultdict

STAGES = ["floorplan", "place", "cts", "route", "eco_shift", "eco", "final"]
KINDS = ["logic", "register output inverters", "registers", "macros", "taps and ties", "clock tree",
         "port buffers", "setup and slew repair", "hold cells", "fill and decap"]
REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")


def fail(message):
    print(f"FAIL layout cells: {message}")
    sys.exit(1)


def read_def(path, with_nets=False):
    cells = {}
    nets = {}
    section = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        statement = ""
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif with_nets and line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components":
                words = text.split()
                if len(words) < 3 or words[0] != "-":
                    fail(f"unparsed component in {path}: {text.strip()[:80]}")
                cells[words[1]] = words[2]
            else:
                head = text.split("+", 1)[0]
                words = head.split()
                if len(words) < 2 or words[0] != "-":
                    fail(f"unparsed net in {path}: {text.strip()[:80]}")
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[words[1]] = pins
    if not cells:
        fail(f"no components in {path}")
    if with_nets and not nets:
        fail(f"no nets in {path}")
    return cells, nets


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def kind_of(name, master, output_inverters):
    leaf = name.replace("\\", "")
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    if master.startswith(("TAPCELL", "TIEHI", "TIELO")):
        return "taps and ties"
    if master.startswith("fake"):
        return "macros"
    if leaf.startswith(("clkbuf", "clock_tap", "lite_clock_delay")):
        return "clock tree"
    if re.match(r"^(input|output)\d+$", leaf):
        return "port buffers"
    if leaf.startswith("hold"):
        return "hold cells"
    if re.match(r"^(rebuffer|split|remap|load_slew|max_cap|max_length|wire|gate_clone|sizeup|place)\d*", leaf):
        return "setup and slew repair"
    if REGISTER.match(master):
        return "registers"
    if name in output_inverters:
        return "register output inverters"
    return "logic"


def output_inverters(cells, nets):
    # inverters whose input is a register's QN: same polarity keeps each register's true value behind one
    found = set()
    for pins in nets.values():
        driven_by_register = any(pin == "QN" and REGISTER.match(cells.get(inst, "")) for inst, pin in pins)
        if not driven_by_register:
            continue
        for inst, pin in pins:
            if pin == "A" and cells.get(inst, "").startswith("INV"):
                found.add(inst)
    return found


def hold_endpoints(cells, nets):
    loads = defaultdict(list)
    output_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                loads[net].append((inst, pin))
            elif pin in ("Y", "QN", "Q", "GCLK", "CON", "SN") or cells.get(inst, "").startswith("fake") and pin.startswith(("rd_out", "dout")):
                output_net[inst] = net
            else:
                loads[net].append((inst, pin))

    def endpoint(inst, pin):
        master = cells.get(inst, "")
        if inst == "PIN":
            return "output ports"
        if master.startswith("fake"):
            return "macro inputs"
        if REGISTER.match(master):
            if pin == "SI":
                return "scan data inputs (shift)"
            if pin == "D":
                return "register data inputs"
            if pin == "SE":
                return "scan enable"
            return "register control inputs"
        return "logic inputs"

    served = Counter()
    for inst, master in cells.items():
        if not inst.replace("\\", "").startswith("hold"):
            continue
        kinds = set()
        seen = set()
        frontier = [inst]
        while frontier:
            cell = frontier.pop()
            if cell in seen:
                continue
            seen.add(cell)
            net = output_net.get(cell)
            if net is None:
                fail(f"hold cell {cell} drives no net")
            for load, pin in loads[net]:
                if load != "PIN" and load.replace("\\", "").startswith("hold"):
                    frontier.append(load)
                else:
                    kinds.add(endpoint(load, pin))
        if not kinds:
            fail(f"hold cell {inst} reaches no endpoint")
        served[" and ".join(sorted(kinds))] += 1
    return served


def main():
    if len(sys.argv) < 3:
        fail("usage: layout_cells.py BUILD_DIR LEF...")
    build = sys.argv[1]
    sizes = read_sizes(sys.argv[2:])
    paths = {stage: f"{build}/{stage.split('_')[0]}/hydra_sme{'_shift' if stage == 'eco_shift' else ''}.def"
             for stage in STAGES}
    final_cells, final_nets = read_def(paths["final"], with_nets=True)
    inverters = output_inverters(final_cells, final_nets)

    counts = {}
    previous = None
    for stage in STAGES:
        cells = final_cells if stage == "final" else read_def(paths[stage])[0]
        counts[stage] = Counter(kind_of(name, master, inverters) for name, master in cells.items())
        if previous is not None:
            added = Counter(kind_of(name, cells[name], inverters) for name in cells.keys() - previous.keys())
            removed = Counter(kind_of(name, previous[name], inverters) for name in previous.keys() - cells.keys())
            counts[stage + " added"] = added
            counts[stage + " removed"] = removed
        previous = cells

    print("cells by kind and stage (instances in each stage's DEF)")
    print("\t".join(["kind"] + STAGES))
    for kind in KINDS:
        print("\t".join([kind] + [str(counts[stage][kind]) for stage in STAGES]))
    placed = {stage: sum(n for kind, n in counts[stage].items() if kind != "fill and decap") for stage in STAGES}
    print("\t".join(["placed, without fill"] + [str(placed[stage]) for stage in STAGES]))

    missing = {master for master in final_cells.values() if master not in sizes}
    if missing:
        fail(f"no size for {len(missing)} masters, such as {sorted(missing)[0]}")
    area = Counter()
    for name, master in final_cells.items():
        area[kind_of(name, master, inverters)] += sizes[master]
    print("\ncell area of the final layout by kind (um2)")
    for kind in KINDS:
        print(f"{kind}\t{counts['final'][kind]}\t{area[kind]:.1f}")

    print("\ncells added and removed by stage")
    print("\t".join(["kind"] + [f"{stage}" for stage in STAGES[1:]]))
    for kind in KINDS:
        row = [f"+{counts[stage + ' added'][kind]}/-{counts[stage + ' removed'][kind]}" for stage in STAGES[1:]]
        print("\t".join([kind] + row))

    print("\nhold cells of the final layout by the endpoints they serve")
    served = hold_endpoints(final_cells, final_nets)
    for kinds, number in served.most_common():
        print(f"{kinds}\t{number}")
    print(f"total\t{sum(served.values())}")
    if sum(served.values()) != counts["final"]["hold cells"]:
        fail("hold cells traced do not add up to the hold cells placed")


if __name__ == "__main__":
    main()
