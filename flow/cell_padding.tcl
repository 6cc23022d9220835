# The tie cell breaks the kit's npc.2 rule beside some cells, so it keeps a
# site free on either side in every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
