#!/usr/bin/env python3
"""The reset assertion bound split between the block and the pair, from the worst paths at one corner.

    reset_budget.py SDC DIR CORNER OUT.rst

DIR holds block_CORNER, flat_CORNER and liberty_CORNER (.rpt and .tsv) as scripts/reset_paths.tcl writes
them. SDC is the block's constraints, whose reset_outside is the share of each reset bound that the block
keeps for the level above. The script splits the worst path from core_rst_n to the AXI4 outputs into
segments at both levels and writes them as a table, with every reset item's slack in each view. It fails
when the pair's part of the path (its branch to the instance pin and its output stage) exceeds the share,
when flat timing of the pair meets a reset item by less than the views' accuracy, or when a reset item
misses with the block's Liberty view. Any unparsed line fails too.
"""
import re
import sys

ACCURACY = 10.0  # ps: the block's Liberty views against flat timing, as the pair's sign-off accepts them
NUMBER = r"-?\d+\.\d+"


def fail(message):
    print(f"FAIL reset budget: {message}")
    sys.exit(1)


def paths(rpt):
    """Each path of the report as (reset, group, points, required, slack); a point is (pin, cell, incr, time)."""
    try:
        lines = open(rpt).read().split("\n")
    except OSError as error:
        fail(f"cannot read {rpt}: {error}")
    result = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.fullmatch(r"path (\S+) (\S+)", line)
        index += 1
        if not match:
            if line.strip():
                fail(f"{rpt}: unparsed line outside a path: {line}")
            continue
        reset, group = match.groups()
        points = []
        required = slack = None
        in_points = False
        while index < len(lines) and lines[index] != "end path":
            text = lines[index]
            index += 1
            stripped = text.strip()
            if stripped.startswith("Fanout"):
                in_points = True
                continue
            if not stripped or set(stripped) == {"-"} or re.match(r"(Startpoint|Endpoint|Path Group|Path Type):", stripped):
                continue
            m = re.fullmatch(rf"({NUMBER})\s+({NUMBER})\s+max_delay", stripped)
            if m:
                continue
            m = re.fullmatch(rf"({NUMBER})\s+({NUMBER})\s+output external delay", stripped)
            if m:
                continue
            m = re.fullmatch(rf"({NUMBER})\s+data required time", stripped)
            if m:
                required = float(m.group(1))
                continue
            if re.fullmatch(rf"-?({NUMBER})\s+data arrival time", stripped):
                in_points = False
                continue
            m = re.fullmatch(rf"({NUMBER})\s+slack \((MET|VIOLATED)\)", stripped)
            if m:
                slack = float(m.group(1))
                continue
            if not in_points:
                fail(f"{rpt}: unparsed line: {text}")
            m = re.fullmatch(rf"({NUMBER})\s+({NUMBER})\s+[v^]\s+input external delay", stripped)
            if m:
                points.append(("input external delay", "", float(m.group(1)), float(m.group(2)), False))
                continue
            m = re.fullmatch(rf"(\d+\s+{NUMBER}\s+)?{NUMBER}\s+({NUMBER})\s+({NUMBER})\s+[v^]\s+(\S+)\s+\((\S+)\)", stripped)
            if m:
                # a line with fanout and load is a driver's output; one without is a load's input
                points.append((m.group(4), m.group(5), float(m.group(2)), float(m.group(3)), bool(m.group(1))))
                continue
            m = re.fullmatch(r"(\S+)\s+\((\S+)\)", stripped)
            if m:
                # a hierarchical pin of the flat view, with no delay of its own
                points.append((m.group(1), m.group(2), None, None, False))
                continue
            fail(f"{rpt}: unparsed path line: {text}")
        index += 1
        if required is None or slack is None or not points:
            fail(f"{rpt}: the path from {reset} to {group} has no required time, slack or points")
        result.append((reset, group, points, required, slack))
    if not result:
        fail(f"{rpt}: no paths")
    return result


def worst(rpt, reset="core_rst_n", group="axi"):
    for path in paths(rpt):
        if path[0] == reset and path[1] == group:
            return path
    fail(f"{rpt}: no path from {reset} to the {group} outputs")


def block_segments(points, prefix):
    """Split the block's part of a path (points inside PREFIX) into the named segments, in ps."""
    inside = [i for i, point in enumerate(points) if point[2] is not None and point[0].startswith(prefix)
              and point[1] not in ("", "in", "out")]
    if not inside:
        fail(f"no points inside the block ({prefix or 'top'})")
    first, last = inside[0], inside[-1]
    # the synchronizer: the first register on the path, entered at its asynchronous clear
    flop = next((i for i in inside if points[i][1].startswith("DFF") and re.search(r"/(RESETN|SETN)$", points[i][0])), None)
    if flop is None or flop + 1 > last or not points[flop + 1][1].startswith("DFF"):
        fail("no synchronizer clear on the path")
    # the output buffer: the last cell inside the block, whose input is the point before
    if not points[last][1].startswith("BUF"):
        fail(f"the block's last cell on the path, {points[last][0]}, is no buffer")
    buffer_in = last - 1
    logic = [i for i in range(flop + 2, buffer_in) if points[i][4] and not points[i][1].startswith(("BUF", "INV"))]
    if not logic:
        fail("no gating between the synchronizer and the output buffer")
    gating_start, gating_end = min(logic), max(logic)

    def span(start, end):
        return sum(points[i][2] for i in range(start, end + 1) if points[i][2] is not None)

    return [
        ("pin to synchronizer (buffers and wires)", span(first, flop)),
        ("synchronizer, clear to output", span(flop + 1, flop + 1)),
        ("synchronizer to the gating (buffers and wires)", span(flop + 2, gating_start - 1)),
        ("gating (its cells and the wires between them)", span(gating_start, gating_end)),
        ("gating to the output buffer (repeaters and wires)", span(gating_end + 1, buffer_in)),
        ("output buffer", span(last, last)),
    ], first, last


def main():
    if len(sys.argv) != 5:
        fail("usage: reset_budget.py SDC DIR CORNER OUT.rst")
    sdc, folder, corner, out = sys.argv[1:]
    try:
        text = open(sdc).read()
    except OSError as error:
        fail(f"cannot read {sdc}: {error}")
    match = re.search(r"^set reset_outside (\S+)", text, re.M)
    if not match:
        fail(f"{sdc} sets no reset_outside")
    share = float(match.group(1))
    label = {"slow": "SS", "typical": "TT", "fast": "FF"}.get(corner)
    if label is None:
        fail(f"unknown corner {corner}")

    block = worst(f"{folder}/block_{corner}.rpt")
    flat = worst(f"{folder}/flat_{corner}.rpt")
    liberty = worst(f"{folder}/liberty_{corner}.rpt")

    rows = []  # (level, segment, block alone, flat, liberty)

    # block alone
    b_points = block[2]
    b_port = next((p for p in b_points if p[0] == "core_rst_n" and p[1] == "in"), None)
    b_out = b_points[-1]
    if b_port is None or b_out[1] != "out":
        fail("the block's path does not run from its reset pin to an output")
    b_segments, b_first, b_last = block_segments(b_points, "")
    b_wire_out = b_out[2]

    # flat pair
    f_points = flat[2]
    f_port = next((p for p in f_points if p[0] == "core_rst_n" and p[1] == "in"), None)
    instance = next((p[0].split("/")[0] for p in f_points if p[2] is None), None)
    if f_port is None or instance not in ("u_west", "u_east"):
        fail("the flat path does not run from the pair's reset port through an instance")
    f_segments, f_first, f_last = block_segments(f_points, instance + "/")
    f_port_index = f_points.index(f_port)
    f_top_in = [f_points[i] for i in range(f_port_index + 1, f_first) if f_points[i][2] is not None]
    f_branch = f_points[f_first][2]
    f_segments[0] = (f_segments[0][0], f_segments[0][1] - f_branch)
    f_tail = [p for p in f_points[f_last + 1:] if p[2] is not None]
    if len(f_tail) != 3 or f_tail[-1][1] != "out" or not f_tail[1][1].startswith("BUF"):
        fail("the flat path does not leave the instance through one output buffer of the pair")
    f_wire_to_buffer, f_out_buffer, f_wire_out = (p[2] for p in f_tail)

    # Liberty view
    l_points = liberty[2]
    l_port = next((p for p in l_points if p[0] == "core_rst_n" and p[1] == "in"), None)
    l_pins = [i for i, p in enumerate(l_points) if p[1] == "hydra_sme"]
    if l_port is None or len(l_pins) != 2:
        fail("the Liberty-view path does not cross one instance")
    l_in, l_outpin = l_pins
    l_port_index = l_points.index(l_port)
    l_top_in = [l_points[i] for i in range(l_port_index + 1, l_in)]
    # the pair's buffers between its reset port and the instance pin, each as the wire into it and its own delay
    stages = []
    for side in (f_top_in, l_top_in):
        if not side or len(side) % 2 or any(not (p[1].startswith("BUF") and p[4] == (i % 2 == 1)) for i, p in enumerate(side)):
            fail("the pair's part of the path to the instance is not a chain of buffers")
        stages.append([(side[i][1], side[i][2], side[i + 1][2]) for i in range(0, len(side), 2)])
    if [cell for cell, _, _ in stages[0]] != [cell for cell, _, _ in stages[1]]:
        fail("the flat and Liberty-view paths pass different buffers on the way to the instance")
    l_branch = l_points[l_in][2]
    l_arc = l_points[l_outpin][2]
    l_tail = l_points[l_outpin + 1:]
    if len(l_tail) != 3 or l_tail[-1][1] != "out":
        fail("the Liberty-view path does not leave the instance through one output buffer of the pair")
    l_wire_to_buffer, l_out_buffer, l_wire_out = (p[2] for p in l_tail)

    def fmt(value):
        return "" if value is None else f"{value:.2f}"

    rows.append(("pair", "reset port: the chip's driver into the port's load", None, f_port[2], l_port[2]))
    for number, ((cell, f_wire, f_arc), (_, l_wire, l_arc_in)) in enumerate(zip(*stages)):
        where = "port buffer" if number == 0 else "pin buffer" if number == len(stages[0]) - 1 else "buffer"
        rows.append(("pair", f"wire to the {where}", None, f_wire, l_wire))
        rows.append(("pair", f"{where}, {cell}", None, f_arc, l_arc_in))
    rows.append(("pair", "wire to the instance pin", None, f_branch, l_branch))
    rows.append(("block", "reset pin: the driving cell into the pin's load", b_port[2], None, None))
    for (name, b_value), (_, f_value) in zip(b_segments, f_segments):
        rows.append(("block", name, b_value, f_value, None))
    rows.append(("block", "instance pin to output pin (Liberty view)", None, None, l_arc))
    rows.append(("block", "wire to the output pin", b_wire_out, None, None))
    rows.append(("pair", "wire to the output buffer", None, f_wire_to_buffer, l_wire_to_buffer))
    rows.append(("pair", "output buffer", None, f_out_buffer, l_out_buffer))
    rows.append(("pair", "wire to the output port", None, f_wire_out, l_wire_out))

    sums = [sum(r[i] for r in rows if r[i] is not None) for i in (2, 3, 4)]
    arrivals = [b_out[3], f_points[-1][3], l_points[-1][3]]
    for what, total, arrival in zip(("block", "flat", "liberty"), sums, arrivals):
        if abs(total - arrival) > 0.05:
            fail(f"the {what} segments add up to {total:.2f} ps, not to the arrival {arrival:.2f} ps")

    # the pair's part: up to the instance pin, and from the instance's output pin to the port
    l_pin_arrival = l_points[l_in][3]
    l_out_stage = l_points[-1][3] - l_points[l_outpin][3]
    pair_part = l_pin_arrival + l_out_stage
    relative = f_points[-1][3] - b_out[3]

    failures = []
    if pair_part > share:
        failures.append(f"the pair's part of the path is {pair_part:.2f} ps, over the block's share of {share:.1f} ps")

    # every reset item in each view
    items = {}
    for view in ("block", "flat", "liberty"):
        for reset, group, _, _, slack in paths(f"{folder}/{view}_{corner}.rpt"):
            items.setdefault((reset, group), {})[view] = slack
    for (reset, group), slacks in sorted(items.items()):
        if "flat" not in slacks or "liberty" not in slacks or "block" not in slacks:
            failures.append(f"{reset} to the {group} outputs is missing from a view")
            continue
        if slacks["flat"] < ACCURACY:
            failures.append(f"{reset} to the {group} outputs: flat slack {slacks['flat']:.2f} ps, under {ACCURACY:.0f} ps")
        if slacks["liberty"] < 0:
            failures.append(f"{reset} to the {group} outputs: {slacks['liberty']:.2f} ps with the Liberty view")
        if slacks["block"] < 0:
            failures.append(f"{reset} to the {group} outputs: {slacks['block']:.2f} ps in the block alone")

    width = max(len(r[1]) for r in rows) + 2
    lines = [
        f".. generated by scripts/reset_budget.py from the reset paths at {label} (make reset-budget); do not edit",
        "",
        f"Worst reset assertion path, core_rst_n to the AXI4 outputs, at {label} (ps)",
        "",
        f"The block's constraints keep {share:.1f} ps of each reset bound for the level above.",
        "",
    ]
    rule = "=" * 6 + " " + "=" * width + " " + " ".join(["=" * 11] * 3)
    lines += [rule, f"{'level':6} {'segment':{width}} {'block alone':>11} {'pair, flat':>11} {'pair, view':>11}", rule]
    for level, name, b_value, f_value, l_value in rows:
        lines.append(f"{level:6} {name:{width}} {fmt(b_value):>11} {fmt(f_value):>11} {fmt(l_value):>11}")
    lines.append(f"{'path':6} {'arrival':{width}} {arrivals[0]:11.2f} {arrivals[1]:11.2f} {arrivals[2]:11.2f}")
    lines.append(f"{'path':6} {'required':{width}} {block[3]:11.2f} {flat[3]:11.2f} {liberty[3]:11.2f}")
    lines.append(f"{'path':6} {'slack':{width}} {block[4]:11.2f} {flat[4]:11.2f} {liberty[4]:11.2f}")
    lines += [rule, ""]
    lines.append(f"Endpoints: {b_out[0]} (block alone), {f_points[-1][0]} (flat), {l_points[-1][0]} (view).")
    lines.append("")
    lines.append(f"The pair's part of the path, read with the Liberty view: {l_pin_arrival:.2f} ps from the reset port "
                 f"to the instance pin and {l_out_stage:.2f} ps from the instance's output pin to the output port, "
                 f"{pair_part:.2f} ps against the share of {share:.1f} ps. Flat, the pair's path takes "
                 f"{relative:.2f} ps more than the block's own path, which is timed with a driving cell at its pin "
                 f"and the external load at its output.")
    lines.append("")
    lines.append("Every reset item, worst slack (ps)")
    lines.append("")
    item_rule = "=" * 11 + " " + "=" * 7 + " " + " ".join(["=" * 11] * 3)
    lines += [item_rule, f"{'reset':11} {'outputs':7} {'block alone':>11} {'pair, flat':>11} {'pair, view':>11}", item_rule]
    for (reset, group), slacks in sorted(items.items()):
        lines.append(f"{reset:11} {group:7} {fmt(slacks.get('block')):>11} {fmt(slacks.get('flat')):>11} "
                     f"{fmt(slacks.get('liberty')):>11}")
    lines += [item_rule, ""]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines[2:]))
    if failures:
        for failure in failures:
            print(f"FAIL reset budget: {failure}")
        sys.exit(1)
    print(f"PASS reset budget: the pair's part {pair_part:.2f} ps within {share:.1f} ps, "
          f"flat slack at least {ACCURACY:.0f} ps and every reset item met with the Liberty view")


if __name__ == "__main__":
    main()
