# Tie cell padding

# Keep a site free on each side of every tie cell, because a tie cell
# abutting some cells breaks the n-well spacing rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
