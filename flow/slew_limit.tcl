# The SRAM views leave out their 0.04 ns slew limit on address and mask pins,
# which no driver meets. A design-wide limit takes its place, and holds those
# pins as well as every other net. It lies under the sign-off limit in the
# constraints, which the flow's estimates do not fully foresee.
set_max_transition $::env(DESIGN_MAX_TRANSITION) [current_design]
