include = "signoff/hsb_top.limits.toml"
design = "designs/hsb_top.json"

[vars]
head_views = "build/flow/hsb_head/results/ihp-sg13g2/hsb_head/base"

[files]
synth = "build/flow/hsb_top/results/ihp-sg13g2/hsb_top/base/1_2_yosys.v"
odb = "build/flow/hsb_top/results/ihp-sg13g2/hsb_top/base/6_final.odb"
gds = "build/flow/hsb_top/results/ihp-sg13g2/hsb_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/hsb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/hsb_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "hsb_head"
lef = "$head_views/hsb_head.lef"
lib = { slow = "$head_views/hsb_head_slow.lib", typical = "$head_views/hsb_head_typ.lib", fast = "$head_views/hsb_head_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the top's segment is stitched after global placement"
