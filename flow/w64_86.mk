include $(PROJECT_DIR)/flow/w64.mk

# The derivative's faster speed grade: the same RTL, outline, pins, macro
# placement and grid as the derivative (flow/w64.mk, whose settings all
# hold here), closed at 86 MHz in a build folder of its own. Only what
# differs from the derivative's settings stands here, by stage.
export FLOW_VARIANT = w64_86

# SYNTHESIS
export MRTX_CORE_PERIOD = 11.63


# CLOCK TREE
# A read SRAM clock pin that no level of its capture branch brings to its
# lead has its capture flops clocked later, by a delay cell and a clock
# buffer in front of them. At 11.63 ns the receive buffer's macro 0 port 1
# led by 0.17 ns at best, every level above its capture leaf being 400 um or
# more from the pin. One clkbuf_4 brought its worst read to 1.572 ns but the
# clock pin slew to the 150 ps limit; one clkbuf_8 kept the slew at 139 ps
# and left the read at 1.497 ns (run R47).
export SRAM_CAPTURE_DELAY_CELL = sky130_fd_sc_hd__clkbuf_8
export SRAM_CAPTURE_DELAY_FRONT = sky130_fd_sc_hd__clkdlybuf4s15_1
