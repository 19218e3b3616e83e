# Rows stop a halo short of every macro, so that no cell sits against an SRAM's pins.
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)
