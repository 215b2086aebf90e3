#!/usr/bin/env python3
"""Power by macro and by standard-cell group, from a sign-off run of the block.

    macro_power.py RUN LIMITS LIB... > TABLE.rst

RUN is the sign-off run's folder (build/signoff/hydra_sme): its report.json gives the power figures,
power/instances.tsv each instance's power and activity/activity.tcl each pin's toggle rate and the share
of time at 1. LIMITS is the block's limits file, whose power.macro_mw the sign-off adds to each macro.
Each LIB is a macro's Liberty view, which gives the energy of a transition at each pin.

For each macro the table splits the Liberty power into its clock pins (toggle rate times the clock pin's
energy), the rest of its internal power, which is that of its other inputs, and leakage, and gives the
select rate of each port: the share of the workload's time at which its chip enable, write enable or read
enable is 1. The clock part may exceed the instance's internal power by 1% at most, or the script fails. The
standard cells are split as the sign-off's figures split them. Any pin or line that can't be read fails.
"""
import json
import re
import sys
import tomllib

ENABLES = {"ce_in": "select", "wen_in": "write", "ren_in": "read"}
CLOCKS = ("clk", "wclk", "rclk")


def fail(message):
    print(f"FAIL macro power: {message}", file=sys.stderr)
    sys.exit(1)


def liberty_energies(path):
    """{cell: {pin: energy of one transition in pJ}}, the mean of rise and fall of each pin's internal power."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    unit = re.search(r"leakage_power_unit\s*:\s*\"?1uW", text)
    if not cell or not unit:
        fail(f"{path}: no cell name or no leakage unit of 1uW")
    energies = {}
    for match in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", text):
        start = match.end()
        following = re.search(r"\n\s*(?:pin|bus)\s*\(", text[start:])
        body = text[start:start + following.start()] if following else text[start:]
        rise = re.search(r"rise_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([-0-9.]+)", body)
        fall = re.search(r"fall_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([-0-9.]+)", body)
        if rise and fall:
            energies[match.group(1)] = (float(rise.group(1)) + float(fall.group(1))) / 2
    if not energies:
        fail(f"{path}: no pin with internal power")
    return cell.group(1), energies


def main():
    if len(sys.argv) < 4:
        fail("usage: macro_power.py RUN LIMITS LIB...")
    run, limits = sys.argv[1], sys.argv[2]
    cells = dict(liberty_energies(path) for path in sys.argv[3:])
    try:
        report = json.load(open(f"{run}/report.json"))
        estimates = tomllib.load(open(limits, "rb"))["power"]["macro_mw"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the run's report or the limits' power.macro_mw: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{run}/report.json has no figure {key}")

    macros = {}
    leakage_cells = 0.0
    try:
        with open(f"{run}/power/instances.tsv") as rows:
            header = rows.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{run}/power/instances.tsv: unexpected header {header}")
            for line in rows:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{run}/power/instances.tsv: unparsed line {line.strip()}")
                name, cell = fields[0], fields[1]
                internal, switching, leakage, total = (float(value) for value in fields[2:])
                if cell in cells:
                    macros[name] = {"cell": cell, "internal": internal * 1e3, "switching": switching * 1e3,
                                    "leakage": leakage * 1e3, "total": total * 1e3, "clock": 0.0,
                                    "inputs": 0.0, "ports": {}, "clocks": set()}
                else:
                    leakage_cells += leakage * 1e3
    except (OSError, ValueError) as error:
        fail(f"cannot read {run}/power/instances.tsv: {error}")
    if not macros:
        fail("no macro instance in the power report")

    pattern = re.compile(r'set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}')
    try:
        with open(f"{run}/activity/activity.tcl") as lines:
            for line in lines:
                if ".u_macro." not in line:
                    continue
                match = pattern.fullmatch(line.strip())
                if not match:
                    fail(f"activity: unparsed line {line.strip()}")
                path = match.group(1).replace("\\[", "[").replace("\\]", "]")
                name, pin = path.rsplit(".", 1)
                if name not in macros:
                    continue
                base = pin.split("[")[0]
                energy = cells[macros[name]["cell"]].get(base)
                if energy is None and base in CLOCKS:
                    fail(f"{name}: no energy for clock pin {base} in its Liberty view")
                toggles, high = float(match.group(2)), float(match.group(3))
                if base in CLOCKS:
                    macros[name]["clock"] += toggles * energy * 1e-12 * 1e3
                    macros[name]["clocks"].add(base)
                if base in ENABLES:
                    macros[name]["ports"][ENABLES[base]] = high
    except OSError as error:
        fail(f"cannot read {run}/activity/activity.tcl: {error}")

    for name, macro in macros.items():
        energies = cells[macro["cell"]]
        for pin in CLOCKS:
            if pin in energies and pin not in macro["clocks"]:
                fail(f"{name}: no activity at clock pin {pin}")
        for pin in ENABLES:
            if pin in energies and ENABLES[pin] not in macro["ports"]:
                fail(f"{name}: no activity at enable pin {pin}")
        if macro["clock"] > 1.01 * macro["internal"] + 1e-4:
            fail(f"{name}: clock pin power {macro['clock']:.4f} mW above internal {macro['internal']:.4f} mW")
        macro["inputs"] = max(macro["internal"] - macro["clock"], 0.0)

    liberty = sum(macro["total"] for macro in macros.values())
    estimate = sum(estimates.get(macro["cell"], 0.0) for macro in macros.values())
    print(f"Sign-off run of {report.get('name', '?')}, power on the workload at {report['checks']['power']['items'][1]['text'].split(' on ', 1)[1]}.")
    print("Generated by scripts/macro_power.py from the run's power report and activity; do not edit.")
    print()
    rule = "=" * 36 + " " + "=" * 9 + " " + " ".join(["=" * 8] * 5) + " " + "=" * 16
    print(rule)
    print(f"{'macro':36} {'cell':9} {'clock':>8} {'inputs':>8} {'leakage':>8} {'Liberty':>8} {'estimate':>8} {'select rate':16}")
    print(f"{'':36} {'':9} {'mW':>8} {'mW':>8} {'mW':>8} {'mW':>8} {'mW':>8} {'':16}")
    print(rule)
    short = {"fakeram_256x128": "256x128", "fakeram7_256x256": "256x256", "fakeregfile_128x64": "128x64"}
    for name in sorted(macros):
        macro = macros[name]
        ports = ", ".join(f"{port} {rate * 100:.2f}%" for port, rate in sorted(macro["ports"].items()))
        print(f"{name.removesuffix('.u_macro'):36} {short.get(macro['cell'], macro['cell']):9} "
              f"{macro['clock']:8.3f} {macro['inputs']:8.3f} {macro['leakage']:8.3f} {macro['total']:8.3f} "
              f"{estimates.get(macro['cell'], 0.0):8.3f} {ports:16}")
    print(rule)
    print(f"{'nine macros':36} {'':9} {sum(m['clock'] for m in macros.values()):8.3f} "
          f"{sum(m['inputs'] for m in macros.values()):8.3f} {sum(m['leakage'] for m in macros.values()):8.3f} "
          f"{liberty:8.3f} {estimate:8.3f} {'':16}")
    print(rule)
    print()
    if abs(liberty + estimate - figures["macro_power_mw"]) > 0.01:
        fail(f"Liberty {liberty:.3f} mW and estimates {estimate:.3f} mW do not add up to macro_power_mw "
             f"{figures['macro_power_mw']:.3f}")
    cells_mw = figures["power_mw"] - figures["macro_power_mw"]
    rule = "=" * 44 + " " + "=" * 8
    print(rule)
    print(f"{'part':44} {'mW':>8}")
    print(rule)
    rows = [("macros (macro_power_mw): Liberty", liberty),
            ("macros (macro_power_mw): estimates added", estimate),
            ("clock tree (clock_power_mw)", figures["clock_power_mw"]),
            ("registers (sequential_power_mw)", figures["sequential_power_mw"]),
            ("logic (combinational_power_mw)", figures["combinational_power_mw"]),
            ("standard cells (power_mw less macro_power_mw)", cells_mw),
            ("block (power_mw)", figures["power_mw"]),
            ("leakage, included above (leakage_power_mw)", figures["leakage_power_mw"]),
            ("standard-cell leakage, included above", leakage_cells)]
    for label, value in rows:
        print(f"{label:44} {value:8.3f}")
    print(rule)


if __name__ == "__main__":
    main()
