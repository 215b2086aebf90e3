# HYDRA-SME plane pair: two abutted instances, limits from the specification
kind = "block"
kit = "asap7"
# about 1,200 cells of this level's own (port buffers and ties) are planned;
# set at twice that
cells = 2400

[limits]
# 3% per rail in all; 1% for this level's grid, 2% for each instance's own
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.875
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port budgets follow from the block's and the pair's clock distribution, so the
# project's configuration gives them
