include = ["signoff/mallow_rtx_w64_86.limits.toml", "signoff/mallow_rtx.common.toml", "signoff/mallow_rtx_w64.sources.toml"]
design = "design_w64_86.json"

# The derivative's 86 MHz grade is the flow variant "w64_86" in a build folder of its own;
# it keeps the derivative's outline, pins, macro placement and grid, so the
# derivative's feed points serve it.
[vars]
flow = "build/w64_86"

[files]
synth = "$flow/results/sky130hd/mallow_rtx/w64_86/1_2_yosys.v"
def = "$flow/results/sky130hd/mallow_rtx/w64_86/6_final.def"
gds = "$flow/results/sky130hd/mallow_rtx/w64_86/6_final.gds"

# The core clock runs at 86 MHz; the register port and shift are as in the block.
[[mode]]
name = "func"
sdc = ["constraints/mallow_rtx.sdc"]
vars = { MRTX_CORE_PERIOD = "11.63" }

[[mode]]
name = "shift"
sdc = ["constraints/mallow_rtx.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The power workload runs the core clock at the derivative's period.
[power]
workload = "+test=workload +seed=1 +period_ns=11.63"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/w64_86/*.lef"
built = "build/views/w64_86/*.lef"

[[rebuilt]]
committed = "views/w64_86/*.lib"
built = "build/views/w64_86/*.lib"
