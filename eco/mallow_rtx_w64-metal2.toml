include = ["signoff/mallow_rtx_w64.limits.toml", "signoff/mallow_rtx.common.toml", "signoff/mallow_rtx_w64.sources.toml"]
name = "mallow_rtx_w64-metal2"
design = "design_w64_metal2.json"

# The second metal revision is the flow variant "w64_metal2" in the
# derivative's build folder, made from the first metal revision's routed
# layout. Its sources are the copy with both patches that make writes
# beside it.
[vars]
flow = "build/w64"
variant = "w64_metal2"

[files]
synth = "$flow/results/sky130hd/mallow_rtx/$variant/1_2_yosys.v"
def = "$flow/results/sky130hd/mallow_rtx/$variant/6_final.def"
gds = "$flow/results/sky130hd/mallow_rtx/$variant/6_final.gds"

# The core clock runs at the derivative's 79 MHz; the register port and shift are as in the block.
[[mode]]
name = "func"
sdc = ["constraints/mallow_rtx.sdc"]
vars = { MRTX_CORE_PERIOD = "12.66" }

[[mode]]
name = "shift"
sdc = ["constraints/mallow_rtx.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The power workload runs the core clock at the revision's period.
[power]
workload = "+test=workload +seed=1 +period_ns=12.66"

# METAL REVISION TARGETS
[[goal]]
figure = "period_ns"
max = 12.66

# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "eco_changed_instances"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# FROZEN
# The revision starts from the first metal revision's final layout. Every
# cell, fill cell and place is kept, and via3 to met5 keep their wires,
# vias and fill. The spare flop of the new register joins a leaf of the
# clock tree, so the clock tree item names it; nothing else is excepted.
[frozen]
start = "$flow/results/sky130hd/mallow_rtx/w64_metal/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
except = ["spare_50_dfrtp_1_0"]
reason = "second metal-only revision of the derivative on its spare cells; the spare flop spare_50_dfrtp_1_0 takes the new register window_full_seen and joins the clock leaf clknet_leaf_51_clk_core"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/w64_metal2/*.lef"
built = "build/views/w64_metal2/*.lef"

[[rebuilt]]
committed = "views/w64_metal2/*.lib"
built = "build/views/w64_metal2/*.lib"
