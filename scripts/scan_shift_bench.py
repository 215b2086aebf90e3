import random
import re
import sys

netlist_path, chain_path, bench_path = sys.argv[1:4]
seed = 7

port_pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
ports = []
with open(netlist_path) as netlist:
    for line in netlist:
        if line.startswith("endmodule"):
            break
        match = port_pattern.match(line)
        if match:
            direction, high, low, name = match.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            ports.append((direction, name, width))
if not ports:
    sys.exit(f"no ports found in {netlist_path}")
names = {name for _, name, _ in ports}
for needed in ("core_clk", "lite_clk", "scan_en", "test_mode", "scan_in", "scan_out", "core_rst_n", "lite_rst_n"):
    if needed not in names:
        sys.exit(f"the netlist has no port {needed}")

# chain file: "chain N length L inversions I", then one line a flop: name and inversions up to its output
chains = {}
current = None
with open(chain_path) as chain_file:
    for number, line in enumerate(chain_file, 1):
        header = re.match(r"^chain (\d+) length (\d+) inversions (\d+)$", line)
        flop = re.match(r"^  (\S+) (\d+)$", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"length": int(header.group(2)), "inversions": int(header.group(3)), "flops": []}
        elif flop and current is not None:
            chains[current]["flops"].append((flop.group(1), int(flop.group(2))))
        else:
            sys.exit(f"{chain_path}:{number}: cannot read '{line.rstrip()}'")
if sorted(chains) != list(range(len(chains))) or not chains:
    sys.exit(f"{chain_path}: chains are not numbered from 0 without gaps")
for index, chain in chains.items():
    if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
        sys.exit(f"{chain_path}: chain {index} says {chain['length']} flops and lists {len(chain['flops'])}")

count = len(chains)
longest = max(chain["length"] for chain in chains.values())
cycles = longest + 64
rng = random.Random(seed)
patterns = [[rng.randint(0, 1) for _ in range(cycles)] for _ in range(count)]


def escaped(name):
    return "\\" + name.replace("\\", "") + " "


lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
for direction, name, width in ports:
    lines.append(f"  logic [{width - 1}:0] {name};" if width > 1 else f"  logic {name};")
lines += [
    "",
    "  hydra_sme dut (.*);",
    "",
    f"  localparam int CHAINS = {count};",
    f"  localparam int CYCLES = {cycles};",
    "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chains[i]["length"]) for i in range(count)) + "};",
    "  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(chains[i]["inversions"] % 2) for i in range(count)) + "};",
    "  bit pattern [CHAINS][CYCLES];",
] + [
    f"  localparam bit [CYCLES-1:0] PATTERN_{index} = {cycles}'b" + "".join(str(bit) for bit in reversed(patterns[index])) + ";"
    for index in range(count)
] + [
    "  int errors = 0;",
    "  int checked = 0;",
    "",
    "  task automatic expect_bit(input int chain, input int position, input logic value, input bit expected);",
    "    checked++;",
    "    if (value !== expected) begin",
    "      errors++;",
    "      if (errors <= 20) $display(\"chain %0d position %0d: %b, expected %b\", chain, position, value, expected);",
    "    end",
    "  endtask",
    "",
    "  task automatic check_flops();",
]
for index in range(count):
    for position, (flop, inversions) in enumerate(chains[index]["flops"]):
        expected = patterns[index][cycles - 1 - position] ^ (inversions % 2)
        lines.append(f"    expect_bit({index}, {position}, dut.{escaped(flop)}.QN, 1'b{expected});")
lines += ["  endtask", "", "  initial begin"]
for direction, name, width in ports:
    if direction == "input":
        lines.append(f"    {name} = '0;")
lines += [
    "    core_rst_n = 1'b1;",
    "    lite_rst_n = 1'b1;",
    "    test_mode = 1'b1;",
    "    scan_en = 1'b1;",
]
for index in range(count):
    lines.append(f"    for (int k = 0; k < CYCLES; k++) pattern[{index}][k] = PATTERN_{index}[k];")
lines += [
    "    #10;",
    "    for (int k = 0; k < CYCLES; k++) begin",
    "      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][k];",
    "      #2;",
    "      for (int c = 0; c < CHAINS; c++)",
    "        if (k >= LENGTH[c]) expect_bit(c, LENGTH[c], scan_out[c], pattern[c][k - LENGTH[c]] ^ INVERTED[c]);",
    "      #3 core_clk = 1'b1; lite_clk = 1'b1;",
    "      #5 core_clk = 1'b0; lite_clk = 1'b0;",
    "    end",
    "    check_flops();",
    "    for (int c = 0; c < CHAINS; c++) $display(\"chain %0d: %0d flops, inverted %0d\", c, LENGTH[c], INVERTED[c]);",
    "    if (errors == 0) $display(\"SCAN PASS: %0d checks\", checked);",
    "    else $display(\"SCAN FAIL: %0d of %0d checks wrong\", errors, checked);",
    "    $finish;",
    "  end",
    "",
    "endmodule",
]
with open(bench_path, "w") as bench:
    bench.write("\n".join(lines) + "\n")
