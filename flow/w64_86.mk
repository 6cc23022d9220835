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

# The derivative's cap on a read pin's estimated lead over its latest
# capture flop is off here. On the grade it took 0.14 ns from reads that
# need their lead at 11.63 ns (run R53), so a pin over the read data hold
# bound is mended in the hold ECO instead.
export SRAM_CLOCK_LEAD_MAX_NS =
export SRAM_CLOCK_TRIM_CELLS =

# The grade takes no spare cells, so that its layout stays that of
# release 1.6.
export SPARE_CELLS = 0

# GLOBAL ROUTE
export GRT_RESERVE_TRACKS_MAX = 0

# HOLD ECO
# A read SRAM clock pin that leads its latest capture flop by more than these
# on the routed extraction gets a delay cell in front of its own clock gate.
# They are the read data hold bounds (1.00 ns at ss, 0.35 ns at ff) less the
# most that sign-off's extraction added to a flow lead on R50's layout (0.085
# and 0.008 ns). In R50 the receive buffer's macro 2 port 1 led by 0.988 and
# 0.414 ns on the flow's extraction, and a clkbuf_1 took it to 0.741 and
# 0.330 ns (run R54).
export SRAM_READ_LEAD_MAX_SLOW_NS = 0.915
export SRAM_READ_LEAD_MAX_FAST_NS = 0.342
export SRAM_READ_TRIM_CELLS = sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 \
  sky130_fd_sc_hd__clkdlybuf4s25_1
# The derivative's floor on a read pin's lead over its earliest capture
# flop (flow/w64.mk) is set here from the reads. TX queue macro 2's reads
# keep 1.5 ns at 11.63 ns with a lead of about 0.38 ns on the final
# extraction, and fill took 0.056 to 0.07 ns of the lead that the hold ECO
# measures. In run R78 the pin led by 0.377 ns there and 0.307 ns at the end,
# and 16 of its reads kept 1.448 ns.
export SRAM_READ_LEAD_MIN_SLOW_NS = 0.43
