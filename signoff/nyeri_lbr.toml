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
report = "build/signoff/lbr_partition/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"


[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave decodes ahb_haddr[11:2] and the fabric's decoder uses bits [31:12] to drive ahb_hsel (the interface description, section Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "bursts are taken beat by beat and protection is not used (the interface description, section Top-level ports); a transfer is accepted on ahb_htrans[1] alone, which tells NONSEQ and SEQ from IDLE and BUSY"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_level", "u_bridge.ack_level", "u_bridge.core_reset_flag"]
reason = "the bridge's request and acknowledge toggles and the core reset flag, each into a two-stage lbr_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.req_addr", "u_bridge.req_wdata", "u_bridge.req_write", "u_bridge.ack_rdata"]
reason = "held by the bridge's handshake while sampled, and captured on enables that follow the synchronized toggles"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "fab_rst_n"]
to = ["u_core_reset.stage1", "u_fab_reset.stage1", "u_fab_reset_core.stage1"]
reason = "each reset pin enters only its lbr_reset_sync chains"

[[crossing]]
scheme = "static"
modes = ["shift"]
from = ["scan_en"]
reason = "the scan enable is static while the chains shift: the tester sets it before the first shift edge of either clock and changes it only after the last"

# bump array: feed points where a 16 um pad on the 50 um lattice of each rail
# covers an M9 strap of its net, as the power grid stage writes them
# (flow/pdn.tcl, sources.toml beside its database)
[power]
sources.VDD = [["M9", 19.280, 8.460], ["M9", 19.280, 12.460], ["M9", 19.280, 16.460], ["M9", 19.280, 20.460], ["M9", 8.480, 8.460], ["M9", 8.480, 12.460], ["M9", 8.480, 16.460], ["M9", 8.480, 20.460], ["M9", 62.480, 8.460], ["M9", 62.480, 12.460], ["M9", 62.480, 16.460], ["M9", 62.480, 20.460], ["M9", 116.480, 8.460], ["M9", 116.480, 12.460], ["M9", 116.480, 16.460], ["M9", 116.480, 20.460], ["M9", 170.480, 8.460], ["M9", 170.480, 12.460], ["M9", 170.480, 16.460], ["M9", 170.480, 20.460], ["M9", 159.680, 8.460], ["M9", 159.680, 12.460], ["M9", 159.680, 16.460], ["M9", 159.680, 20.460], ["M9", 213.680, 8.460], ["M9", 213.680, 12.460], ["M9", 213.680, 16.460], ["M9", 213.680, 20.460], ["M9", 267.680, 8.460], ["M9", 267.680, 12.460], ["M9", 267.680, 16.460], ["M9", 267.680, 20.460], ["M9", 256.880, 8.460], ["M9", 256.880, 12.460], ["M9", 256.880, 16.460], ["M9", 256.880, 20.460], ["M9", 321.680, 8.460], ["M9", 321.680, 12.460], ["M9", 321.680, 16.460], ["M9", 321.680, 20.460], ["M9", 310.880, 8.460], ["M9", 310.880, 12.460], ["M9", 310.880, 16.460], ["M9", 310.880, 20.460], ["M9", 364.880, 8.460], ["M9", 364.880, 12.460], ["M9", 364.880, 16.460], ["M9", 364.880, 20.460], ["M9", 19.280, 58.460], ["M9", 19.280, 62.460], ["M9", 19.280, 66.460], ["M9", 19.280, 70.460], ["M9", 8.480, 58.460], ["M9", 8.480, 62.460], ["M9", 8.480, 66.460], ["M9", 8.480, 70.460], ["M9", 62.480, 58.460], ["M9", 62.480, 62.460], ["M9", 62.480, 66.460], ["M9", 62.480, 70.460], ["M9", 116.480, 58.460], ["M9", 116.480, 62.460], ["M9", 116.480, 66.460], ["M9", 116.480, 70.460], ["M9", 170.480, 58.460], ["M9", 170.480, 62.460], ["M9", 170.480, 66.460], ["M9", 170.480, 70.460], ["M9", 159.680, 58.460], ["M9", 159.680, 62.460], ["M9", 159.680, 66.460], ["M9", 159.680, 70.460], ["M9", 213.680, 58.460], ["M9", 213.680, 62.460], ["M9", 213.680, 66.460], ["M9", 213.680, 70.460], ["M9", 267.680, 58.460], ["M9", 267.680, 62.460], ["M9", 267.680, 66.460], ["M9", 267.680, 70.460], ["M9", 256.880, 58.460], ["M9", 256.880, 62.460], ["M9", 256.880, 66.460], ["M9", 256.880, 70.460], ["M9", 321.680, 58.460], ["M9", 321.680, 62.460], ["M9", 321.680, 66.460], ["M9", 321.680, 70.460], ["M9", 310.880, 58.460], ["M9", 310.880, 62.460], ["M9", 310.880, 66.460], ["M9", 310.880, 70.460], ["M9", 364.880, 58.460], ["M9", 364.880, 62.460], ["M9", 364.880, 66.460], ["M9", 364.880, 70.460], ["M9", 19.280, 108.460], ["M9", 19.280, 112.460], ["M9", 19.280, 116.460], ["M9", 19.280, 120.460], ["M9", 8.480, 108.460], ["M9", 8.480, 112.460], ["M9", 8.480, 116.460], ["M9", 8.480, 120.460], ["M9", 62.480, 108.460], ["M9", 62.480, 112.460], ["M9", 62.480, 116.460], ["M9", 62.480, 120.460], ["M9", 116.480, 108.460], ["M9", 116.480, 112.460], ["M9", 116.480, 116.460], ["M9", 116.480, 120.460], ["M9", 170.480, 108.460], ["M9", 170.480, 112.460], ["M9", 170.480, 116.460], ["M9", 170.480, 120.460], ["M9", 159.680, 108.460], ["M9", 159.680, 112.460], ["M9", 159.680, 116.460], ["M9", 159.680, 120.460], ["M9", 213.680, 108.460], ["M9", 213.680, 112.460], ["M9", 213.680, 116.460], ["M9", 213.680, 120.460], ["M9", 267.680, 108.460], ["M9", 267.680, 112.460], ["M9", 267.680, 116.460], ["M9", 267.680, 120.460], ["M9", 256.880, 108.460], ["M9", 256.880, 112.460], ["M9", 256.880, 116.460], ["M9", 256.880, 120.460], ["M9", 321.680, 108.460], ["M9", 321.680, 112.460], ["M9", 321.680, 116.460], ["M9", 321.680, 120.460], ["M9", 310.880, 108.460], ["M9", 310.880, 112.460], ["M9", 310.880, 116.460], ["M9", 310.880, 120.460], ["M9", 364.880, 108.460], ["M9", 364.880, 112.460], ["M9", 364.880, 116.460], ["M9", 364.880, 120.460], ["M9", 19.280, 158.460], ["M9", 19.280, 162.460], ["M9", 19.280, 166.460], ["M9", 19.280, 170.460], ["M9", 8.480, 158.460], ["M9", 8.480, 162.460], ["M9", 8.480, 166.460], ["M9", 8.480, 170.460], ["M9", 62.480, 158.460], ["M9", 62.480, 162.460], ["M9", 62.480, 166.460], ["M9", 62.480, 170.460], ["M9", 116.480, 158.460], ["M9", 116.480, 162.460], ["M9", 116.480, 166.460], ["M9", 116.480, 170.460], ["M9", 170.480, 158.460], ["M9", 170.480, 162.460], ["M9", 170.480, 166.460], ["M9", 170.480, 170.460], ["M9", 159.680, 158.460], ["M9", 159.680, 162.460], ["M9", 159.680, 166.460], ["M9", 159.680, 170.460], ["M9", 213.680, 158.460], ["M9", 213.680, 162.460], ["M9", 213.680, 166.460], ["M9", 213.680, 170.460], ["M9", 267.680, 158.460], ["M9", 267.680, 162.460], ["M9", 267.680, 166.460], ["M9", 267.680, 170.460], ["M9", 256.880, 158.460], ["M9", 256.880, 162.460], ["M9", 256.880, 166.460], ["M9", 256.880, 170.460], ["M9", 321.680, 158.460], ["M9", 321.680, 162.460], ["M9", 321.680, 166.460], ["M9", 321.680, 170.460], ["M9", 310.880, 158.460], ["M9", 310.880, 162.460], ["M9", 310.880, 166.460], ["M9", 310.880, 170.460], ["M9", 364.880, 158.460], ["M9", 364.880, 162.460], ["M9", 364.880, 166.460], ["M9", 364.880, 170.460], ["M9", 19.280, 208.460], ["M9", 19.280, 212.460], ["M9", 19.280, 216.460], ["M9", 19.280, 220.460], ["M9", 8.480, 208.460], ["M9", 8.480, 212.460], ["M9", 8.480, 216.460], ["M9", 8.480, 220.460], ["M9", 62.480, 208.460], ["M9", 62.480, 212.460], ["M9", 62.480, 216.460], ["M9", 62.480, 220.460], ["M9", 116.480, 208.460], ["M9", 116.480, 212.460], ["M9", 116.480, 216.460], ["M9", 116.480, 220.460], ["M9", 170.480, 208.460], ["M9", 170.480, 212.460], ["M9", 170.480, 216.460], ["M9", 170.480, 220.460], ["M9", 159.680, 208.460], ["M9", 159.680, 212.460], ["M9", 159.680, 216.460], ["M9", 159.680, 220.460], ["M9", 213.680, 208.460], ["M9", 213.680, 212.460], ["M9", 213.680, 216.460], ["M9", 213.680, 220.460], ["M9", 267.680, 208.460], ["M9", 267.680, 212.460], ["M9", 267.680, 216.460], ["M9", 267.680, 220.460], ["M9", 256.880, 208.460], ["M9", 256.880, 212.460], ["M9", 256.880, 216.460], ["M9", 256.880, 220.460], ["M9", 321.680, 208.460], ["M9", 321.680, 212.460], ["M9", 321.680, 216.460], ["M9", 321.680, 220.460], ["M9", 310.880, 208.460], ["M9", 310.880, 212.460], ["M9", 310.880, 216.460], ["M9", 310.880, 220.460], ["M9", 364.880, 208.460], ["M9", 364.880, 212.460], ["M9", 364.880, 216.460], ["M9", 364.880, 220.460], ["M9", 19.280, 258.460], ["M9", 19.280, 262.460], ["M9", 19.280, 266.460], ["M9", 19.280, 270.460], ["M9", 8.480, 258.460], ["M9", 8.480, 262.460], ["M9", 8.480, 266.460], ["M9", 8.480, 270.460], ["M9", 62.480, 258.460], ["M9", 62.480, 262.460], ["M9", 62.480, 266.460], ["M9", 62.480, 270.460], ["M9", 116.480, 258.460], ["M9", 116.480, 262.460], ["M9", 116.480, 266.460], ["M9", 116.480, 270.460], ["M9", 170.480, 258.460], ["M9", 170.480, 262.460], ["M9", 170.480, 266.460], ["M9", 170.480, 270.460], ["M9", 159.680, 258.460], ["M9", 159.680, 262.460], ["M9", 159.680, 266.460], ["M9", 159.680, 270.460], ["M9", 213.680, 258.460], ["M9", 213.680, 262.460], ["M9", 213.680, 266.460], ["M9", 213.680, 270.460], ["M9", 267.680, 258.460], ["M9", 267.680, 262.460], ["M9", 267.680, 266.460], ["M9", 267.680, 270.460], ["M9", 256.880, 258.460], ["M9", 256.880, 262.460], ["M9", 256.880, 266.460], ["M9", 256.880, 270.460], ["M9", 321.680, 258.460], ["M9", 321.680, 262.460], ["M9", 321.680, 266.460], ["M9", 321.680, 270.460], ["M9", 310.880, 258.460], ["M9", 310.880, 262.460], ["M9", 310.880, 266.460], ["M9", 310.880, 270.460], ["M9", 364.880, 258.460], ["M9", 364.880, 262.460], ["M9", 364.880, 266.460], ["M9", 364.880, 270.460], ["M9", 19.280, 308.460], ["M9", 19.280, 312.460], ["M9", 19.280, 316.460], ["M9", 19.280, 320.460], ["M9", 8.480, 308.460], ["M9", 8.480, 312.460], ["M9", 8.480, 316.460], ["M9", 8.480, 320.460], ["M9", 62.480, 308.460], ["M9", 62.480, 312.460], ["M9", 62.480, 316.460], ["M9", 62.480, 320.460], ["M9", 116.480, 308.460], ["M9", 116.480, 312.460], ["M9", 116.480, 316.460], ["M9", 116.480, 320.460], ["M9", 170.480, 308.460], ["M9", 170.480, 312.460], ["M9", 170.480, 316.460], ["M9", 170.480, 320.460], ["M9", 159.680, 308.460], ["M9", 159.680, 312.460], ["M9", 159.680, 316.460], ["M9", 159.680, 320.460], ["M9", 213.680, 308.460], ["M9", 213.680, 312.460], ["M9", 213.680, 316.460], ["M9", 213.680, 320.460], ["M9", 267.680, 308.460], ["M9", 267.680, 312.460], ["M9", 267.680, 316.460], ["M9", 267.680, 320.460], ["M9", 256.880, 308.460], ["M9", 256.880, 312.460], ["M9", 256.880, 316.460], ["M9", 256.880, 320.460], ["M9", 321.680, 308.460], ["M9", 321.680, 312.460], ["M9", 321.680, 316.460], ["M9", 321.680, 320.460], ["M9", 310.880, 308.460], ["M9", 310.880, 312.460], ["M9", 310.880, 316.460], ["M9", 310.880, 320.460], ["M9", 364.880, 308.460], ["M9", 364.880, 312.460], ["M9", 364.880, 316.460], ["M9", 364.880, 320.460], ["M9", 19.280, 358.460], ["M9", 19.280, 362.460], ["M9", 19.280, 366.460], ["M9", 19.280, 370.460], ["M9", 8.480, 358.460], ["M9", 8.480, 362.460], ["M9", 8.480, 366.460], ["M9", 8.480, 370.460], ["M9", 62.480, 358.460], ["M9", 62.480, 362.460], ["M9", 62.480, 366.460], ["M9", 62.480, 370.460], ["M9", 116.480, 358.460], ["M9", 116.480, 362.460], ["M9", 116.480, 366.460], ["M9", 116.480, 370.460], ["M9", 170.480, 358.460], ["M9", 170.480, 362.460], ["M9", 170.480, 366.460], ["M9", 170.480, 370.460], ["M9", 159.680, 358.460], ["M9", 159.680, 362.460], ["M9", 159.680, 366.460], ["M9", 159.680, 370.460], ["M9", 213.680, 358.460], ["M9", 213.680, 362.460], ["M9", 213.680, 366.460], ["M9", 213.680, 370.460], ["M9", 267.680, 358.460], ["M9", 267.680, 362.460], ["M9", 267.680, 366.460], ["M9", 267.680, 370.460], ["M9", 256.880, 358.460], ["M9", 256.880, 362.460], ["M9", 256.880, 366.460], ["M9", 256.880, 370.460], ["M9", 321.680, 358.460], ["M9", 321.680, 362.460], ["M9", 321.680, 366.460], ["M9", 321.680, 370.460], ["M9", 310.880, 358.460], ["M9", 310.880, 362.460], ["M9", 310.880, 366.460], ["M9", 310.880, 370.460], ["M9", 364.880, 358.460], ["M9", 364.880, 362.460], ["M9", 364.880, 366.460], ["M9", 364.880, 370.460]]
sources.VSS = [["M9", 46.280, 33.460], ["M9", 46.280, 37.460], ["M9", 46.280, 41.460], ["M9", 46.280, 45.460], ["M9", 35.480, 33.460], ["M9", 35.480, 37.460], ["M9", 35.480, 41.460], ["M9", 35.480, 45.460], ["M9", 89.480, 33.460], ["M9", 89.480, 37.460], ["M9", 89.480, 41.460], ["M9", 89.480, 45.460], ["M9", 143.480, 33.460], ["M9", 143.480, 37.460], ["M9", 143.480, 41.460], ["M9", 143.480, 45.460], ["M9", 132.680, 33.460], ["M9", 132.680, 37.460], ["M9", 132.680, 41.460], ["M9", 132.680, 45.460], ["M9", 186.680, 33.460], ["M9", 186.680, 37.460], ["M9", 186.680, 41.460], ["M9", 186.680, 45.460], ["M9", 240.680, 33.460], ["M9", 240.680, 37.460], ["M9", 240.680, 41.460], ["M9", 240.680, 45.460], ["M9", 294.680, 33.460], ["M9", 294.680, 37.460], ["M9", 294.680, 41.460], ["M9", 294.680, 45.460], ["M9", 283.880, 33.460], ["M9", 283.880, 37.460], ["M9", 283.880, 41.460], ["M9", 283.880, 45.460], ["M9", 337.880, 33.460], ["M9", 337.880, 37.460], ["M9", 337.880, 41.460], ["M9", 337.880, 45.460], ["M9", 391.880, 33.460], ["M9", 391.880, 37.460], ["M9", 391.880, 41.460], ["M9", 391.880, 45.460], ["M9", 46.280, 83.460], ["M9", 46.280, 87.460], ["M9", 46.280, 91.460], ["M9", 46.280, 95.460], ["M9", 35.480, 83.460], ["M9", 35.480, 87.460], ["M9", 35.480, 91.460], ["M9", 35.480, 95.460], ["M9", 89.480, 83.460], ["M9", 89.480, 87.460], ["M9", 89.480, 91.460], ["M9", 89.480, 95.460], ["M9", 143.480, 83.460], ["M9", 143.480, 87.460], ["M9", 143.480, 91.460], ["M9", 143.480, 95.460], ["M9", 132.680, 83.460], ["M9", 132.680, 87.460], ["M9", 132.680, 91.460], ["M9", 132.680, 95.460], ["M9", 186.680, 83.460], ["M9", 186.680, 87.460], ["M9", 186.680, 91.460], ["M9", 186.680, 95.460], ["M9", 240.680, 83.460], ["M9", 240.680, 87.460], ["M9", 240.680, 91.460], ["M9", 240.680, 95.460], ["M9", 294.680, 83.460], ["M9", 294.680, 87.460], ["M9", 294.680, 91.460], ["M9", 294.680, 95.460], ["M9", 283.880, 83.460], ["M9", 283.880, 87.460], ["M9", 283.880, 91.460], ["M9", 283.880, 95.460], ["M9", 337.880, 83.460], ["M9", 337.880, 87.460], ["M9", 337.880, 91.460], ["M9", 337.880, 95.460], ["M9", 391.880, 83.460], ["M9", 391.880, 87.460], ["M9", 391.880, 91.460], ["M9", 391.880, 95.460], ["M9", 46.280, 133.460], ["M9", 46.280, 137.460], ["M9", 46.280, 141.460], ["M9", 46.280, 145.460], ["M9", 35.480, 133.460], ["M9", 35.480, 137.460], ["M9", 35.480, 141.460], ["M9", 35.480, 145.460], ["M9", 89.480, 133.460], ["M9", 89.480, 137.460], ["M9", 89.480, 141.460], ["M9", 89.480, 145.460], ["M9", 143.480, 133.460], ["M9", 143.480, 137.460], ["M9", 143.480, 141.460], ["M9", 143.480, 145.460], ["M9", 132.680, 133.460], ["M9", 132.680, 137.460], ["M9", 132.680, 141.460], ["M9", 132.680, 145.460], ["M9", 186.680, 133.460], ["M9", 186.680, 137.460], ["M9", 186.680, 141.460], ["M9", 186.680, 145.460], ["M9", 240.680, 133.460], ["M9", 240.680, 137.460], ["M9", 240.680, 141.460], ["M9", 240.680, 145.460], ["M9", 294.680, 133.460], ["M9", 294.680, 137.460], ["M9", 294.680, 141.460], ["M9", 294.680, 145.460], ["M9", 283.880, 133.460], ["M9", 283.880, 137.460], ["M9", 283.880, 141.460], ["M9", 283.880, 145.460], ["M9", 337.880, 133.460], ["M9", 337.880, 137.460], ["M9", 337.880, 141.460], ["M9", 337.880, 145.460], ["M9", 391.880, 133.460], ["M9", 391.880, 137.460], ["M9", 391.880, 141.460], ["M9", 391.880, 145.460], ["M9", 46.280, 183.460], ["M9", 46.280, 187.460], ["M9", 46.280, 191.460], ["M9", 46.280, 195.460], ["M9", 35.480, 183.460], ["M9", 35.480, 187.460], ["M9", 35.480, 191.460], ["M9", 35.480, 195.460], ["M9", 89.480, 183.460], ["M9", 89.480, 187.460], ["M9", 89.480, 191.460], ["M9", 89.480, 195.460], ["M9", 143.480, 183.460], ["M9", 143.480, 187.460], ["M9", 143.480, 191.460], ["M9", 143.480, 195.460], ["M9", 132.680, 183.460], ["M9", 132.680, 187.460], ["M9", 132.680, 191.460], ["M9", 132.680, 195.460], ["M9", 186.680, 183.460], ["M9", 186.680, 187.460], ["M9", 186.680, 191.460], ["M9", 186.680, 195.460], ["M9", 240.680, 183.460], ["M9", 240.680, 187.460], ["M9", 240.680, 191.460], ["M9", 240.680, 195.460], ["M9", 294.680, 183.460], ["M9", 294.680, 187.460], ["M9", 294.680, 191.460], ["M9", 294.680, 195.460], ["M9", 283.880, 183.460], ["M9", 283.880, 187.460], ["M9", 283.880, 191.460], ["M9", 283.880, 195.460], ["M9", 337.880, 183.460], ["M9", 337.880, 187.460], ["M9", 337.880, 191.460], ["M9", 337.880, 195.460], ["M9", 391.880, 183.460], ["M9", 391.880, 187.460], ["M9", 391.880, 191.460], ["M9", 391.880, 195.460], ["M9", 46.280, 233.460], ["M9", 46.280, 237.460], ["M9", 46.280, 241.460], ["M9", 46.280, 245.460], ["M9", 35.480, 233.460], ["M9", 35.480, 237.460], ["M9", 35.480, 241.460], ["M9", 35.480, 245.460], ["M9", 89.480, 233.460], ["M9", 89.480, 237.460], ["M9", 89.480, 241.460], ["M9", 89.480, 245.460], ["M9", 143.480, 233.460], ["M9", 143.480, 237.460], ["M9", 143.480, 241.460], ["M9", 143.480, 245.460], ["M9", 132.680, 233.460], ["M9", 132.680, 237.460], ["M9", 132.680, 241.460], ["M9", 132.680, 245.460], ["M9", 186.680, 233.460], ["M9", 186.680, 237.460], ["M9", 186.680, 241.460], ["M9", 186.680, 245.460], ["M9", 240.680, 233.460], ["M9", 240.680, 237.460], ["M9", 240.680, 241.460], ["M9", 240.680, 245.460], ["M9", 294.680, 233.460], ["M9", 294.680, 237.460], ["M9", 294.680, 241.460], ["M9", 294.680, 245.460], ["M9", 283.880, 233.460], ["M9", 283.880, 237.460], ["M9", 283.880, 241.460], ["M9", 283.880, 245.460], ["M9", 337.880, 233.460], ["M9", 337.880, 237.460], ["M9", 337.880, 241.460], ["M9", 337.880, 245.460], ["M9", 391.880, 233.460], ["M9", 391.880, 237.460], ["M9", 391.880, 241.460], ["M9", 391.880, 245.460], ["M9", 46.280, 283.460], ["M9", 46.280, 287.460], ["M9", 46.280, 291.460], ["M9", 46.280, 295.460], ["M9", 35.480, 283.460], ["M9", 35.480, 287.460], ["M9", 35.480, 291.460], ["M9", 35.480, 295.460], ["M9", 89.480, 283.460], ["M9", 89.480, 287.460], ["M9", 89.480, 291.460], ["M9", 89.480, 295.460], ["M9", 143.480, 283.460], ["M9", 143.480, 287.460], ["M9", 143.480, 291.460], ["M9", 143.480, 295.460], ["M9", 132.680, 283.460], ["M9", 132.680, 287.460], ["M9", 132.680, 291.460], ["M9", 132.680, 295.460], ["M9", 186.680, 283.460], ["M9", 186.680, 287.460], ["M9", 186.680, 291.460], ["M9", 186.680, 295.460], ["M9", 240.680, 283.460], ["M9", 240.680, 287.460], ["M9", 240.680, 291.460], ["M9", 240.680, 295.460], ["M9", 294.680, 283.460], ["M9", 294.680, 287.460], ["M9", 294.680, 291.460], ["M9", 294.680, 295.460], ["M9", 283.880, 283.460], ["M9", 283.880, 287.460], ["M9", 283.880, 291.460], ["M9", 283.880, 295.460], ["M9", 337.880, 283.460], ["M9", 337.880, 287.460], ["M9", 337.880, 291.460], ["M9", 337.880, 295.460], ["M9", 391.880, 283.460], ["M9", 391.880, 287.460], ["M9", 391.880, 291.460], ["M9", 391.880, 295.460], ["M9", 46.280, 333.460], ["M9", 46.280, 337.460], ["M9", 46.280, 341.460], ["M9", 46.280, 345.460], ["M9", 35.480, 333.460], ["M9", 35.480, 337.460], ["M9", 35.480, 341.460], ["M9", 35.480, 345.460], ["M9", 89.480, 333.460], ["M9", 89.480, 337.460], ["M9", 89.480, 341.460], ["M9", 89.480, 345.460], ["M9", 143.480, 333.460], ["M9", 143.480, 337.460], ["M9", 143.480, 341.460], ["M9", 143.480, 345.460], ["M9", 132.680, 333.460], ["M9", 132.680, 337.460], ["M9", 132.680, 341.460], ["M9", 132.680, 345.460], ["M9", 186.680, 333.460], ["M9", 186.680, 337.460], ["M9", 186.680, 341.460], ["M9", 186.680, 345.460], ["M9", 240.680, 333.460], ["M9", 240.680, 337.460], ["M9", 240.680, 341.460], ["M9", 240.680, 345.460], ["M9", 294.680, 333.460], ["M9", 294.680, 337.460], ["M9", 294.680, 341.460], ["M9", 294.680, 345.460], ["M9", 283.880, 333.460], ["M9", 283.880, 337.460], ["M9", 283.880, 341.460], ["M9", 283.880, 345.460], ["M9", 337.880, 333.460], ["M9", 337.880, 337.460], ["M9", 337.880, 341.460], ["M9", 337.880, 345.460], ["M9", 391.880, 333.460], ["M9", 391.880, 337.460], ["M9", 391.880, 341.460], ["M9", 391.880, 345.460], ["M9", 46.280, 383.460], ["M9", 46.280, 387.460], ["M9", 46.280, 391.460], ["M9", 46.280, 395.460], ["M9", 35.480, 383.460], ["M9", 35.480, 387.460], ["M9", 35.480, 391.460], ["M9", 35.480, 395.460], ["M9", 89.480, 383.460], ["M9", 89.480, 387.460], ["M9", 89.480, 391.460], ["M9", 89.480, 395.460], ["M9", 143.480, 383.460], ["M9", 143.480, 387.460], ["M9", 143.480, 391.460], ["M9", 143.480, 395.460], ["M9", 132.680, 383.460], ["M9", 132.680, 387.460], ["M9", 132.680, 391.460], ["M9", 132.680, 395.460], ["M9", 186.680, 383.460], ["M9", 186.680, 387.460], ["M9", 186.680, 391.460], ["M9", 186.680, 395.460], ["M9", 240.680, 383.460], ["M9", 240.680, 387.460], ["M9", 240.680, 391.460], ["M9", 240.680, 395.460], ["M9", 294.680, 383.460], ["M9", 294.680, 387.460], ["M9", 294.680, 391.460], ["M9", 294.680, 395.460], ["M9", 283.880, 383.460], ["M9", 283.880, 387.460], ["M9", 283.880, 391.460], ["M9", 283.880, 395.460], ["M9", 337.880, 383.460], ["M9", 337.880, 387.460], ["M9", 337.880, 391.460], ["M9", 337.880, 395.460], ["M9", 391.880, 383.460], ["M9", 391.880, 387.460], ["M9", 391.880, 391.460], ["M9", 391.880, 395.460]]
