include = "signoff/lbr_partition.limits.toml"
design = "designs/lbr_partition.json"
patience = 3

[files]
synth = "build/lbr_partition/synth/synth.v"
def = "build/lbr_partition/final/final.def"
gds = "build/lbr_partition/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lbr_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbr_partition.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset is bypassed at the top in test mode, so the partition has no use for the pin"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are 32-bit words at word-aligned offsets (the interface description, section AHB behaviour), so the two low offset bits carry no information"

[[crossing]]
scheme = "static"
modes = ["shift"]
from = ["scan_en"]
reason = "the scan enable is static while the chains shift: the tester sets it before the first shift edge and changes it only after the last"

# port budgets derived from the top's floorplan, counted from the mean register clock arrival
[[timing.port]]
name = "bc_*"  # broadcast register at mid-height in the west column, about 180 um of repeated wire
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"  # reset register beside the broadcast register; 30 ps kept inside for the reset tree
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"  # bridge at the north end of the column, up to 325 um to the south partition
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "set_*"  # east-edge port budget of 360 ps plus one strip buffer
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
