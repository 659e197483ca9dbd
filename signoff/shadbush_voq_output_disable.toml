include = ["signoff/shadbush_voq.limits.toml", "signoff/shadbush_voq.implementation.toml"]
name = "shadbush_voq-output_disable"
design = "build/output_disable/design.json"

[files]
synth = "build/output_disable/orfs/results/ihp-sg13g2/shadbush_voq/base/1_2_yosys.v"
odb = "build/output_disable/final/6_final.odb"
gds = "build/output_disable/final/6_final.gds"

# a metal-only change of release 1.2: every cell keeps its master and place, and
# the new function uses spare cells alone
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
except = ["spare_*_flop", "g_input*.u_ingress.beat_enable*", "spare_column_0_5_buffer", "spare_column_1_2_buffer", "spare_column_2_4_buffer", "spare_column_3_6_buffer", "spare_column_4_4_buffer", "spare_column_5_2_buffer", "spare_column_6_0_buffer", "spare_column_7_2_buffer"]
reason = "the OUTPUT_DISABLE bits and their two copies in the clk domain are spare flip-flops, which join the lite_clk and clk trees at leaves that had room; each input's beat_enable register now follows the tdest pins, which makes it a port register, and its clock arrived before the port registers' window, so one of the four spare buffers nearest it (the eight buffers listed) now stands between its leaf and its clock pin, which keeps the skew at the port registers within its bound"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
