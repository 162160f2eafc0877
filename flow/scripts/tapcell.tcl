# Rows stop 2 um short of every macro, which keeps cells off its pin edge. Every row piece, however short,
# ends in a tap on both sides, so rows beside and between macros keep their taps.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2
