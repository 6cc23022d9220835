include = ["signoff/mallow_rtx.limits.toml", "signoff/mallow_rtx.common.toml", "signoff/mallow_rtx.sources.toml"]
name = "mallow_rtx-eco"
design = "design.json"

# The ECO's layout is the flow variant "eco" beside the base; its starting
# point is timed with -D variant=base.
[vars]
flow = "build/flow"
variant = "eco"

[files]
synth = "$flow/results/sky130hd/mallow_rtx/base/1_2_yosys.v"
def = "$flow/results/sky130hd/mallow_rtx/$variant/6_final.def"
gds = "$flow/results/sky130hd/mallow_rtx/$variant/6_final.gds"

# The core clock runs at 79 MHz; the register port and shift are unchanged.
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

# ECO TARGETS
[[goal]]
figure = "period_ns"
max = 12.66

# At most 4% of the frozen routed database's 49,460 cells and macros (taps,
# fill and decaps aside) may be added, removed, resized or moved over all
# rounds.
[[goal]]
figure = "eco_changed_instances"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1978

# FROZEN
# The ECO starts from the base's routed database. Macro placement and
# orientation are held by the floorplan check against the base.
[frozen]
start = "$flow/results/sky130hd/mallow_rtx/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco/*.lef"
built = "build/views/eco/*.lef"

[[rebuilt]]
committed = "views/eco/*.lib"
built = "build/views/eco/*.lib"
