# Rows stop a halo short of every macro, the same 10 um that the hard blockages keep, so that
# no strip of rows beside a macro is left without a strap.
cut_rows -halo_width_x 10.0 -halo_width_y 10.0
