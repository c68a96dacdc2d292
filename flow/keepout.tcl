# macro keep-out
# Rows are cut for the keep-out width around every SRAM, so that no cell
# blocks the Metal2 pins and the gap between back-to-back banks stays empty.
cut_rows -halo_width_x $::env(MACRO_KEEPOUT) -halo_width_y $::env(MACRO_KEEPOUT)
