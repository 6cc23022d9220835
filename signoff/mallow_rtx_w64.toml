include = ["signoff/mallow_rtx_w64.limits.toml", "signoff/mallow_rtx.common.toml", "signoff/mallow_rtx_w64.sources.toml"]
design = "design_w64.json"

# The derivative's layout is the flow variant "w64" in a build folder of its own.
[vars]
flow = "build/w64"

[files]
synth = "$flow/results/sky130hd/mallow_rtx/w64/1_2_yosys.v"
def = "$flow/results/sky130hd/mallow_rtx/w64/6_final.def"
gds = "$flow/results/sky130hd/mallow_rtx/w64/6_final.gds"

# The core clock runs at 79 MHz; the register port and shift are as in the block.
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

# The power workload runs the core clock at the derivative's period.
[power]
workload = "+test=workload +seed=1 +period_ns=12.66"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/w64/*.lef"
built = "build/views/w64/*.lef"

[[rebuilt]]
committed = "views/w64/*.lib"
built = "build/views/w64/*.lib"
