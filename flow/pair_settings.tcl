set threads $::env(PAIR_THREADS)
set block_master hydra_sme
set instances {u_west u_east}

# margins
# 8.64 um is the least common multiple of the site, the row and every routing pitch, so the block's
# tracks and rows inside both instances fall on the pair's
set margin_step 8.64
set margin_west 8.64
set margin_east 8.64
set margin_south 8.64
set margin_north 8.64
set pair_core_space 1.08
set instance_halo 0.54

# port buffers
set port_buffer BUFx2_ASAP7_75t_L
set clock_buffer BUFx4f_ASAP7_75t_L
set clock_ports {core_clk lite_clk}
# a reset's assertion must reach both instances' AXI4 and stream valids within a period, across 145 um each way,
# and the block leaves the pair 70 ps of that bound for its reset branches and its output buffers
set reset_port_buffer BUFx12f_ASAP7_75t_SL
# the reset branches' wide wires: the least widths above the minimum in each layer's width table, with the
# spacing that the layers ask of a wide wire
set reset_branch_widths {M2 0.09 M3 0.09 M4 0.12 M5 0.12 M6 0.16 M7 0.16}
set reset_branch_spacings {M2 0.036 M3 0.036 M4 0.072 M5 0.072 M6 0.072 M7 0.072}
# an output buffer passes a reset's assertion too: a BUFx6f drives the external 5 fF in 18.6 ps at SS, a BUFx4f in 21.1
set output_buffer BUFx6f_ASAP7_75t_SL
set reset_ports {core_rst_n lite_rst_n}

# margin grid
# the KLayout rules of the flow keep long M8 edges 1 um apart (M8.S.8), more than the block's strap spacing
set pair_m8_spacing 1.2
