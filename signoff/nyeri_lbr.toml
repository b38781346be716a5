include = "signoff/nyeri_lbr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/nyeri_lbr/synth/synth.v"
def = "build/nyeri_lbr/final/final.def"
gds = "build/nyeri_lbr/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nyeri_lbr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nyeri_lbr.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "lbr_partition"
lef = "build/lbr_partition/views/lbr_partition.lef"
gds = "build/lbr_partition/final/final.gds"
lib = { slow = "build/lbr_partition/views/lbr_partition_ss.lib", typical = "build/lbr_partition/views/lbr_partition_tt.lib", fast = "build/lbr_partition/views/lbr_partition_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
