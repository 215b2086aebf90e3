#!/bin/sh
top=$1
libs=$2
budget=$3
threads=$4

printf "input_paths:\n"
printf "  - ['inputs/reference.v', 'inputs/reference.v.boxes']\n"
printf "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']\n"
printf "verilog_design1_top: '%s'\n" "$top"
printf "verilog_design2_top: '%s'\n" "$top"
printf "liberty_files: ["
separator=""
for lib in $libs; do
  printf "%s'%s'" "$separator" "$lib"
  separator=", "
done
printf "]\n"
printf "mode: replace\n"
printf "golden_x: free\n"
printf "coarse_cells: true\n"
printf "clock: ['core_clk', 'lite_clk']\n"
# two clocks: glitches and crossings stay unchecked here and are left to the crossing check
printf "control_rule: off\n"
printf "constants: {scan_en: 0}\n"
printf "hints: ['inputs/stages', 'inputs/registers.tsv']\n"
printf "budget_wall_s: %s\n" "$budget"
printf "threads: %s\n" "$threads"
printf "report_json: 'equiv.json'\n"
