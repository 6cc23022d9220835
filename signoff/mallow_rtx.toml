include = ["signoff/mallow_rtx.limits.toml", "signoff/mallow_rtx.common.toml", "signoff/mallow_rtx.sources.toml"]
design = "design.json"

# The flow's build folder; a trial layout elsewhere is judged with -D flow=PATH.
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/sky130hd/mallow_rtx/base/1_2_yosys.v"
def = "$flow/results/sky130hd/mallow_rtx/base/6_final.def"
gds = "$flow/results/sky130hd/mallow_rtx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mallow_rtx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mallow_rtx.sdc"]

# The layout was made with a run-time copy of the kit's LEF that gives each
# input pin an antenna gate area.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# HAND-OFF VIEWS
# The committed abstract and timing models equal those that make views
# builds from this layout.
[[rebuilt]]
committed = "views/base/*.lef"
built = "build/views/base/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "build/views/base/*.lib"
