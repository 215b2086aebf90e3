Macro clock pins and hold cells, release 1.1 (run r25)
======================================================

Lines of ``make clock-tree`` (``scripts/clock_tree.tcl``) on the final
layout of run r25, with extracted parasitics at SS (slow), TT (typical)
and FF (fast). For each macro clock pin: its gate and the gate's delay,
the pin's arrival, the registers that drive the macro's inputs with the
earliest and the mean arrival, and how far the pin is ahead of the
earliest of them. Then each clock's registers, and both clocks with the
macro pins counted.

::

    slow     core_clk registers  18177  mean  240.0 ps  insertion  274.2 ps  skew  26.4 ps
    slow     lite_clk registers    104  mean  255.4 ps  insertion  276.6 ps  skew   2.5 ps
    slow     both     skew  30.3 ps, mean lite_clk - core_clk  15.4 ps
    typical  core_clk registers  18177  mean  185.8 ps  insertion  210.4 ps  skew  18.0 ps
    typical  lite_clk registers    104  mean  197.3 ps  insertion  212.6 ps  skew   3.2 ps
    typical  both     skew  21.6 ps, mean lite_clk - core_clk  11.5 ps
    fast     core_clk registers  18177  mean  157.0 ps  insertion  178.9 ps  skew  16.7 ps
    fast     lite_clk registers    104  mean  167.1 ps  insertion  180.9 ps  skew   4.6 ps
    fast     both     skew  19.7 ps, mean lite_clk - core_clk  10.1 ps
    slow     macro u_line_buffer.u_full_ram_0.u_macro/clk   ICGx8DC_ASAP7_75t_L  38.1 ps, pin  200.5 ps,  122 input registers from  233.6 ps (mean  251.6), ahead by  33.2 ps
    typical  macro u_line_buffer.u_full_ram_0.u_macro/clk   ICGx8DC_ASAP7_75t_L  26.6 ps, pin  153.6 ps,  122 input registers from  184.3 ps (mean  194.2), ahead by  30.7 ps
    fast     macro u_line_buffer.u_full_ram_0.u_macro/clk   ICGx8DC_ASAP7_75t_L  20.0 ps, pin  128.4 ps,  122 input registers from  158.4 ps (mean  163.6), ahead by  30.0 ps
    slow     macro u_line_buffer.u_full_ram_1.u_macro/clk   ICGx8DC_ASAP7_75t_L  36.9 ps, pin  196.2 ps,  122 input registers from  233.7 ps (mean  250.0), ahead by  37.5 ps
    typical  macro u_line_buffer.u_full_ram_1.u_macro/clk   ICGx8DC_ASAP7_75t_L  25.6 ps, pin  150.2 ps,  122 input registers from  184.3 ps (mean  192.8), ahead by  34.1 ps
    fast     macro u_line_buffer.u_full_ram_1.u_macro/clk   ICGx8DC_ASAP7_75t_L  19.2 ps, pin  125.5 ps,  122 input registers from  158.4 ps (mean  162.4), ahead by  32.8 ps
    slow     macro u_line_buffer.u_full_ram_2.u_macro/clk   ICGx8DC_ASAP7_75t_L  39.3 ps, pin  195.5 ps,  122 input registers from  236.5 ps (mean  248.6), ahead by  41.0 ps
    typical  macro u_line_buffer.u_full_ram_2.u_macro/clk   ICGx8DC_ASAP7_75t_L  27.5 ps, pin  149.1 ps,  122 input registers from  187.0 ps (mean  191.0), ahead by  37.9 ps
    fast     macro u_line_buffer.u_full_ram_2.u_macro/clk   ICGx8DC_ASAP7_75t_L  20.7 ps, pin  124.1 ps,  122 input registers from  158.6 ps (mean  160.2), ahead by  34.5 ps
    slow     macro u_line_buffer.u_full_ram_3.u_macro/clk   ICGx8DC_ASAP7_75t_L  38.1 ps, pin  192.5 ps,  122 input registers from  236.6 ps (mean  246.1), ahead by  44.1 ps
    typical  macro u_line_buffer.u_full_ram_3.u_macro/clk   ICGx8DC_ASAP7_75t_L  26.7 ps, pin  147.0 ps,  122 input registers from  186.5 ps (mean  188.8), ahead by  39.5 ps
    fast     macro u_line_buffer.u_full_ram_3.u_macro/clk   ICGx8DC_ASAP7_75t_L  20.2 ps, pin  122.4 ps,  122 input registers from  155.6 ps (mean  158.0), ahead by  33.1 ps
    slow     macro u_line_buffer.u_half_ram_0.u_macro/clk   ICGx8DC_ASAP7_75t_L  37.7 ps, pin  198.5 ps,  122 input registers from  233.9 ps (mean  247.6), ahead by  35.4 ps
    typical  macro u_line_buffer.u_half_ram_0.u_macro/clk   ICGx8DC_ASAP7_75t_L  26.2 ps, pin  152.0 ps,  122 input registers from  184.8 ps (mean  190.5), ahead by  32.8 ps
    fast     macro u_line_buffer.u_half_ram_0.u_macro/clk   ICGx8DC_ASAP7_75t_L  19.8 ps, pin  127.1 ps,  122 input registers from  158.3 ps (mean  159.9), ahead by  31.1 ps
    slow     macro u_line_buffer.u_half_ram_1.u_macro/clk   ICGx8DC_ASAP7_75t_L  35.4 ps, pin  190.6 ps,  122 input registers from  233.9 ps (mean  242.5), ahead by  43.3 ps
    typical  macro u_line_buffer.u_half_ram_1.u_macro/clk   ICGx8DC_ASAP7_75t_L  24.8 ps, pin  147.1 ps,  122 input registers from  184.9 ps (mean  186.1), ahead by  37.8 ps
    fast     macro u_line_buffer.u_half_ram_1.u_macro/clk   ICGx8DC_ASAP7_75t_L  18.7 ps, pin  123.4 ps,  122 input registers from  154.8 ps (mean  156.1), ahead by  31.4 ps
    slow     macro u_region.u_acc_ram_0.u_macro/clk         ICGx8DC_ASAP7_75t_L  38.7 ps, pin  189.1 ps,  310 input registers from  231.9 ps (mean  241.9), ahead by  42.8 ps
    typical  macro u_region.u_acc_ram_0.u_macro/clk         ICGx8DC_ASAP7_75t_L  27.1 ps, pin  146.1 ps,  310 input registers from  180.4 ps (mean  188.0), ahead by  34.3 ps
    fast     macro u_region.u_acc_ram_0.u_macro/clk         ICGx8DC_ASAP7_75t_L  20.5 ps, pin  123.2 ps,  310 input registers from  153.7 ps (mean  159.5), ahead by  30.5 ps
    slow     macro u_region.u_acc_ram_1.u_macro/clk         ICGx8DC_ASAP7_75t_L  41.2 ps, pin  190.4 ps,  310 input registers from  231.9 ps (mean  242.2), ahead by  41.5 ps
    typical  macro u_region.u_acc_ram_1.u_macro/clk         ICGx8DC_ASAP7_75t_L  29.0 ps, pin  147.0 ps,  310 input registers from  180.4 ps (mean  188.4), ahead by  33.4 ps
    fast     macro u_region.u_acc_ram_1.u_macro/clk         ICGx8DC_ASAP7_75t_L  22.5 ps, pin  124.3 ps,  310 input registers from  153.7 ps (mean  160.1), ahead by  29.4 ps
    slow     macro u_warp.u_fifo_ram.u_macro/wclk           ICGx8DC_ASAP7_75t_L  39.1 ps, pin  200.0 ps,  114 input registers from  230.0 ps (mean  238.9), ahead by  30.0 ps
    typical  macro u_warp.u_fifo_ram.u_macro/wclk           ICGx8DC_ASAP7_75t_L  27.2 ps, pin  152.3 ps,  114 input registers from  179.0 ps (mean  184.9), ahead by  26.6 ps
    fast     macro u_warp.u_fifo_ram.u_macro/wclk           ICGx8DC_ASAP7_75t_L  20.5 ps, pin  126.5 ps,  114 input registers from  152.2 ps (mean  156.2), ahead by  25.7 ps
    slow     macro u_warp.u_fifo_ram.u_macro/rclk           ICGx8DC_ASAP7_75t_L  37.6 ps, pin  194.0 ps,  114 input registers from  230.0 ps (mean  238.9), ahead by  36.0 ps
    typical  macro u_warp.u_fifo_ram.u_macro/rclk           ICGx8DC_ASAP7_75t_L  26.3 ps, pin  148.5 ps,  114 input registers from  179.0 ps (mean  184.9), ahead by  30.4 ps
    fast     macro u_warp.u_fifo_ram.u_macro/rclk           ICGx8DC_ASAP7_75t_L  19.9 ps, pin  123.8 ps,  114 input registers from  152.2 ps (mean  156.2), ahead by  28.5 ps
    slow     both     with the macro clock pins: insertion  276.6 ps, skew  67.6 ps
    typical  both     with the macro clock pins: insertion  212.6 ps, skew  52.7 ps
    fast     both     with the macro clock pins: insertion  180.9 ps, skew  47.2 ps

Hold cells by the endpoints they serve (``make layout-cells``):

========================================== ============== ==============
endpoints                                  r24 (1.0.1)    r25 (1.1)
========================================== ============== ==============
register data inputs                       2,073          2,821
logic inputs                               389            1,116
scan data inputs (shift)                   368            468
macro inputs                               184            106
logic and scan data inputs (shift)         0              3
scan enable                                1              1
total                                      3,015          4,515
========================================== ============== ==============

The macro inputs need fewer hold cells than in release 1.0.1: each macro's
inputs now come from registers of its own beside it, and each macro pin
stands 30 to 44 ps ahead of the earliest of them at SS. The other hold
cells grew with the hold margin of release 1.1's repair (7 ps at global
route, 6 ps in the ECO, against 5 and 3 ps), which keeps +5 ps at
sign-off.
