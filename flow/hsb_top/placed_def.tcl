read_db results/ihp-sg13g2/hsb_top/base/3_place.odb
write_def results/ihp-sg13g2/hsb_top/base/3_place.def
