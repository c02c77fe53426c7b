include = "signoff/washita_dbf.limits.toml"
design = "$design"

[vars]
design = "design.json"
top = "build/washita_dbf/results/asap7/washita_dbf/base"
partition = "build/dbf_partition/views"

stage = "6_final"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/$stage.odb"
gds = "$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/washita_dbf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/washita_dbf/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/washita_dbf/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/washita_dbf/bist.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Memories inside the partition, which the top's bench simulates as RTL
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "dbf_partition"
lef = "$partition/dbf_partition.lef"
gds = "$partition/dbf_partition.gds"
lib = { slow = "$partition/dbf_partition_slow.lib", typical = "$partition/dbf_partition_typ.lib", fast = "$partition/dbf_partition_fast.lib" }

# Clock-domain crossings

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches of the scan chains, at each change of clock branch in the top's own chains"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the core reset enters a two-stage synchronizer and is used as a synchronous reset"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TRST clears the TAP at once, as IEEE 1149.1 requires; tms is high while trst_n rises, which holds Test-Logic-Reset, so the release needs no synchronizer (specification, Clocks and resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge/request$*", "u_ahb_bridge/reset_ack$*"]
reason = "request and core-reset acknowledge of the four-phase bridge into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge/request_address*", "u_ahb_bridge/request_write*", "u_ahb_bridge/request_wdata*"]
reason = "held while the request is high; the core copies them when it accepts the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core/ack$*", "u_bridge_core/busy$*", "u_bridge_core/reset_pending$*"]
reason = "acknowledge, busy and core-reset levels of the bridge into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core/error$*", "u_bridge_core/rdata*"]
reason = "held until the request falls; the AHB half takes them with the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap/bist_ctrl[0]$*", "u_tap/bist_ctrl[1]$*"]
reason = "BIST enable and start from BIST_CTRL into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_tap/bist_ctrl*"]
reason = "the macro select is written in Update-DR before start rises and is taken in the core with the synchronized start"

[[crossing]]
scheme = "synchroniser"
to = ["u_tap/u_status_sync/*"]
from = ["u_part*", "u_band_library/u_bist_*", "u_beam_synth/u_history/*u_march*"]
reason = "done and fail of every BIST engine into tck"

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched in placement order"

# Power, from the bumps: points on the M9 straps under each pad
# (written by flow/washita_dbf/bump_sources.tcl)

[power]
sources.VDD = [["M9", 11.440, 13.440], ["M9", 11.440, 19.440], ["M9", 11.440, 25.440], ["M9", 14.080, 13.440], ["M9", 14.080, 19.440], ["M9", 14.080, 25.440], ["M9", 16.720, 13.440], ["M9", 16.720, 19.440], ["M9", 16.720, 25.440], ["M9", 19.360, 13.440], ["M9", 19.360, 19.440], ["M9", 19.360, 25.440], ["M9", 22.000, 13.440], ["M9", 22.000, 19.440], ["M9", 22.000, 25.440], ["M9", 11.440, 63.440], ["M9", 11.440, 69.440], ["M9", 11.440, 75.440], ["M9", 14.080, 63.440], ["M9", 14.080, 69.440], ["M9", 14.080, 75.440], ["M9", 16.720, 63.440], ["M9", 16.720, 69.440], ["M9", 16.720, 75.440], ["M9", 19.360, 63.440], ["M9", 19.360, 69.440], ["M9", 19.360, 75.440], ["M9", 22.000, 63.440], ["M9", 22.000, 69.440], ["M9", 22.000, 75.440], ["M9", 11.440, 113.440], ["M9", 11.440, 119.440], ["M9", 11.440, 125.440], ["M9", 14.080, 113.440], ["M9", 14.080, 119.440], ["M9", 14.080, 125.440], ["M9", 16.720, 113.440], ["M9", 16.720, 119.440], ["M9", 16.720, 125.440], ["M9", 19.360, 113.440], ["M9", 19.360, 119.440], ["M9", 19.360, 125.440], ["M9", 22.000, 113.440], ["M9", 22.000, 119.440], ["M9", 22.000, 125.440], ["M9", 11.440, 163.440], ["M9", 11.440, 169.440], ["M9", 11.440, 175.440], ["M9", 14.080, 163.440], ["M9", 14.080, 169.440], ["M9", 14.080, 175.440], ["M9", 16.720, 163.440], ["M9", 16.720, 169.440], ["M9", 16.720, 175.440], ["M9", 19.360, 163.440], ["M9", 19.360, 169.440], ["M9", 19.360, 175.440], ["M9", 22.000, 163.440], ["M9", 22.000, 169.440], ["M9", 22.000, 175.440], ["M9", 11.440, 213.440], ["M9", 11.440, 219.440], ["M9", 11.440, 225.440], ["M9", 14.080, 213.440], ["M9", 14.080, 219.440], ["M9", 14.080, 225.440], ["M9", 16.720, 213.440], ["M9", 16.720, 219.440], ["M9", 16.720, 225.440], ["M9", 19.360, 213.440], ["M9", 19.360, 219.440], ["M9", 19.360, 225.440], ["M9", 22.000, 213.440], ["M9", 22.000, 219.440], ["M9", 22.000, 225.440], ["M9", 61.440, 13.440], ["M9", 61.440, 19.440], ["M9", 61.440, 25.440], ["M9", 64.080, 13.440], ["M9", 64.080, 19.440], ["M9", 64.080, 25.440], ["M9", 66.720, 13.440], ["M9", 66.720, 19.440], ["M9", 66.720, 25.440], ["M9", 69.360, 13.440], ["M9", 69.360, 19.440], ["M9", 69.360, 25.440], ["M9", 72.000, 13.440], ["M9", 72.000, 19.440], ["M9", 72.000, 25.440], ["M9", 61.440, 63.440], ["M9", 61.440, 69.440], ["M9", 61.440, 75.440], ["M9", 64.080, 63.440], ["M9", 64.080, 69.440], ["M9", 64.080, 75.440], ["M9", 66.720, 63.440], ["M9", 66.720, 69.440], ["M9", 66.720, 75.440], ["M9", 69.360, 63.440], ["M9", 69.360, 69.440], ["M9", 69.360, 75.440], ["M9", 72.000, 63.440], ["M9", 72.000, 69.440], ["M9", 72.000, 75.440], ["M9", 61.440, 113.440], ["M9", 61.440, 119.440], ["M9", 61.440, 125.440], ["M9", 64.080, 113.440], ["M9", 64.080, 119.440], ["M9", 64.080, 125.440], ["M9", 66.720, 113.440], ["M9", 66.720, 119.440], ["M9", 66.720, 125.440], ["M9", 69.360, 113.440], ["M9", 69.360, 119.440], ["M9", 69.360, 125.440], ["M9", 72.000, 113.440], ["M9", 72.000, 119.440], ["M9", 72.000, 125.440], ["M9", 61.440, 163.440], ["M9", 61.440, 169.440], ["M9", 61.440, 175.440], ["M9", 64.080, 163.440], ["M9", 64.080, 169.440], ["M9", 64.080, 175.440], ["M9", 66.720, 163.440], ["M9", 66.720, 169.440], ["M9", 66.720, 175.440], ["M9", 69.360, 163.440], ["M9", 69.360, 169.440], ["M9", 69.360, 175.440], ["M9", 72.000, 163.440], ["M9", 72.000, 169.440], ["M9", 72.000, 175.440], ["M9", 61.440, 213.440], ["M9", 61.440, 219.440], ["M9", 61.440, 225.440], ["M9", 64.080, 213.440], ["M9", 64.080, 219.440], ["M9", 64.080, 225.440], ["M9", 66.720, 213.440], ["M9", 66.720, 219.440], ["M9", 66.720, 225.440], ["M9", 69.360, 213.440], ["M9", 69.360, 219.440], ["M9", 69.360, 225.440], ["M9", 72.000, 213.440], ["M9", 72.000, 219.440], ["M9", 72.000, 225.440], ["M9", 111.440, 13.440], ["M9", 111.440, 19.440], ["M9", 111.440, 25.440], ["M9", 114.080, 13.440], ["M9", 114.080, 19.440], ["M9", 114.080, 25.440], ["M9", 116.720, 13.440], ["M9", 116.720, 19.440], ["M9", 116.720, 25.440], ["M9", 119.360, 13.440], ["M9", 119.360, 19.440], ["M9", 119.360, 25.440], ["M9", 122.000, 13.440], ["M9", 122.000, 19.440], ["M9", 122.000, 25.440], ["M9", 111.440, 63.440], ["M9", 111.440, 69.440], ["M9", 111.440, 75.440], ["M9", 114.080, 63.440], ["M9", 114.080, 69.440], ["M9", 114.080, 75.440], ["M9", 116.720, 63.440], ["M9", 116.720, 69.440], ["M9", 116.720, 75.440], ["M9", 119.360, 63.440], ["M9", 119.360, 69.440], ["M9", 119.360, 75.440], ["M9", 122.000, 63.440], ["M9", 122.000, 69.440], ["M9", 122.000, 75.440], ["M9", 111.440, 113.440], ["M9", 111.440, 119.440], ["M9", 111.440, 125.440], ["M9", 114.080, 113.440], ["M9", 114.080, 119.440], ["M9", 114.080, 125.440], ["M9", 116.720, 113.440], ["M9", 116.720, 119.440], ["M9", 116.720, 125.440], ["M9", 119.360, 113.440], ["M9", 119.360, 119.440], ["M9", 119.360, 125.440], ["M9", 122.000, 113.440], ["M9", 122.000, 119.440], ["M9", 122.000, 125.440], ["M9", 111.440, 163.440], ["M9", 111.440, 169.440], ["M9", 111.440, 175.440], ["M9", 114.080, 163.440], ["M9", 114.080, 169.440], ["M9", 114.080, 175.440], ["M9", 116.720, 163.440], ["M9", 116.720, 169.440], ["M9", 116.720, 175.440], ["M9", 119.360, 163.440], ["M9", 119.360, 169.440], ["M9", 119.360, 175.440], ["M9", 122.000, 163.440], ["M9", 122.000, 169.440], ["M9", 122.000, 175.440], ["M9", 111.440, 213.440], ["M9", 111.440, 219.440], ["M9", 111.440, 225.440], ["M9", 114.080, 213.440], ["M9", 114.080, 219.440], ["M9", 114.080, 225.440], ["M9", 116.720, 213.440], ["M9", 116.720, 219.440], ["M9", 116.720, 225.440], ["M9", 119.360, 213.440], ["M9", 119.360, 219.440], ["M9", 119.360, 225.440], ["M9", 122.000, 213.440], ["M9", 122.000, 219.440], ["M9", 122.000, 225.440], ["M9", 161.440, 13.440], ["M9", 161.440, 19.440], ["M9", 161.440, 25.440], ["M9", 164.080, 13.440], ["M9", 164.080, 19.440], ["M9", 164.080, 25.440], ["M9", 166.720, 13.440], ["M9", 166.720, 19.440], ["M9", 166.720, 25.440], ["M9", 169.360, 13.440], ["M9", 169.360, 19.440], ["M9", 169.360, 25.440], ["M9", 172.000, 13.440], ["M9", 172.000, 19.440], ["M9", 172.000, 25.440], ["M9", 161.440, 63.440], ["M9", 161.440, 69.440], ["M9", 161.440, 75.440], ["M9", 164.080, 63.440], ["M9", 164.080, 69.440], ["M9", 164.080, 75.440], ["M9", 166.720, 63.440], ["M9", 166.720, 69.440], ["M9", 166.720, 75.440], ["M9", 169.360, 63.440], ["M9", 169.360, 69.440], ["M9", 169.360, 75.440], ["M9", 172.000, 63.440], ["M9", 172.000, 69.440], ["M9", 172.000, 75.440], ["M9", 161.440, 113.440], ["M9", 161.440, 119.440], ["M9", 161.440, 125.440], ["M9", 164.080, 113.440], ["M9", 164.080, 119.440], ["M9", 164.080, 125.440], ["M9", 166.720, 113.440], ["M9", 166.720, 119.440], ["M9", 166.720, 125.440], ["M9", 169.360, 113.440], ["M9", 169.360, 119.440], ["M9", 169.360, 125.440], ["M9", 172.000, 113.440], ["M9", 172.000, 119.440], ["M9", 172.000, 125.440], ["M9", 161.440, 163.440], ["M9", 161.440, 169.440], ["M9", 161.440, 175.440], ["M9", 164.080, 163.440], ["M9", 164.080, 169.440], ["M9", 164.080, 175.440], ["M9", 166.720, 163.440], ["M9", 166.720, 169.440], ["M9", 166.720, 175.440], ["M9", 169.360, 163.440], ["M9", 169.360, 169.440], ["M9", 169.360, 175.440], ["M9", 172.000, 163.440], ["M9", 172.000, 169.440], ["M9", 172.000, 175.440], ["M9", 161.440, 213.440], ["M9", 161.440, 219.440], ["M9", 161.440, 225.440], ["M9", 164.080, 213.440], ["M9", 164.080, 219.440], ["M9", 164.080, 225.440], ["M9", 166.720, 213.440], ["M9", 166.720, 219.440], ["M9", 166.720, 225.440], ["M9", 169.360, 213.440], ["M9", 169.360, 219.440], ["M9", 169.360, 225.440], ["M9", 172.000, 213.440], ["M9", 172.000, 219.440], ["M9", 172.000, 225.440], ["M9", 211.440, 13.440], ["M9", 211.440, 19.440], ["M9", 211.440, 25.440], ["M9", 214.080, 13.440], ["M9", 214.080, 19.440], ["M9", 214.080, 25.440], ["M9", 216.720, 13.440], ["M9", 216.720, 19.440], ["M9", 216.720, 25.440], ["M9", 219.360, 13.440], ["M9", 219.360, 19.440], ["M9", 219.360, 25.440], ["M9", 222.000, 13.440], ["M9", 222.000, 19.440], ["M9", 222.000, 25.440], ["M9", 211.440, 63.440], ["M9", 211.440, 69.440], ["M9", 211.440, 75.440], ["M9", 214.080, 63.440], ["M9", 214.080, 69.440], ["M9", 214.080, 75.440], ["M9", 216.720, 63.440], ["M9", 216.720, 69.440], ["M9", 216.720, 75.440], ["M9", 219.360, 63.440], ["M9", 219.360, 69.440], ["M9", 219.360, 75.440], ["M9", 222.000, 63.440], ["M9", 222.000, 69.440], ["M9", 222.000, 75.440], ["M9", 211.440, 113.440], ["M9", 211.440, 119.440], ["M9", 211.440, 125.440], ["M9", 214.080, 113.440], ["M9", 214.080, 119.440], ["M9", 214.080, 125.440], ["M9", 216.720, 113.440], ["M9", 216.720, 119.440], ["M9", 216.720, 125.440], ["M9", 219.360, 113.440], ["M9", 219.360, 119.440], ["M9", 219.360, 125.440], ["M9", 222.000, 113.440], ["M9", 222.000, 119.440], ["M9", 222.000, 125.440], ["M9", 211.440, 163.440], ["M9", 211.440, 169.440], ["M9", 211.440, 175.440], ["M9", 214.080, 163.440], ["M9", 214.080, 169.440], ["M9", 214.080, 175.440], ["M9", 216.720, 163.440], ["M9", 216.720, 169.440], ["M9", 216.720, 175.440], ["M9", 219.360, 163.440], ["M9", 219.360, 169.440], ["M9", 219.360, 175.440], ["M9", 222.000, 163.440], ["M9", 222.000, 169.440], ["M9", 222.000, 175.440], ["M9", 211.440, 213.440], ["M9", 211.440, 219.440], ["M9", 211.440, 225.440], ["M9", 214.080, 213.440], ["M9", 214.080, 219.440], ["M9", 214.080, 225.440], ["M9", 216.720, 213.440], ["M9", 216.720, 219.440], ["M9", 216.720, 225.440], ["M9", 219.360, 213.440], ["M9", 219.360, 219.440], ["M9", 219.360, 225.440], ["M9", 222.000, 213.440], ["M9", 222.000, 219.440], ["M9", 222.000, 225.440], ["M9", 261.440, 13.440], ["M9", 261.440, 19.440], ["M9", 261.440, 25.440], ["M9", 264.080, 13.440], ["M9", 264.080, 19.440], ["M9", 264.080, 25.440], ["M9", 266.720, 13.440], ["M9", 266.720, 19.440], ["M9", 266.720, 25.440], ["M9", 269.360, 13.440], ["M9", 269.360, 19.440], ["M9", 269.360, 25.440], ["M9", 272.000, 13.440], ["M9", 272.000, 19.440], ["M9", 272.000, 25.440], ["M9", 261.440, 63.440], ["M9", 261.440, 69.440], ["M9", 261.440, 75.440], ["M9", 264.080, 63.440], ["M9", 264.080, 69.440], ["M9", 264.080, 75.440], ["M9", 266.720, 63.440], ["M9", 266.720, 69.440], ["M9", 266.720, 75.440], ["M9", 269.360, 63.440], ["M9", 269.360, 69.440], ["M9", 269.360, 75.440], ["M9", 272.000, 63.440], ["M9", 272.000, 69.440], ["M9", 272.000, 75.440], ["M9", 261.440, 113.440], ["M9", 261.440, 119.440], ["M9", 261.440, 125.440], ["M9", 264.080, 113.440], ["M9", 264.080, 119.440], ["M9", 264.080, 125.440], ["M9", 266.720, 113.440], ["M9", 266.720, 119.440], ["M9", 266.720, 125.440], ["M9", 269.360, 113.440], ["M9", 269.360, 119.440], ["M9", 269.360, 125.440], ["M9", 272.000, 113.440], ["M9", 272.000, 119.440], ["M9", 272.000, 125.440], ["M9", 261.440, 163.440], ["M9", 261.440, 169.440], ["M9", 261.440, 175.440], ["M9", 264.080, 163.440], ["M9", 264.080, 169.440], ["M9", 264.080, 175.440], ["M9", 266.720, 163.440], ["M9", 266.720, 169.440], ["M9", 266.720, 175.440], ["M9", 269.360, 163.440], ["M9", 269.360, 169.440], ["M9", 269.360, 175.440], ["M9", 272.000, 163.440], ["M9", 272.000, 169.440], ["M9", 272.000, 175.440], ["M9", 261.440, 213.440], ["M9", 261.440, 219.440], ["M9", 261.440, 225.440], ["M9", 264.080, 213.440], ["M9", 264.080, 219.440], ["M9", 264.080, 225.440], ["M9", 266.720, 213.440], ["M9", 266.720, 219.440], ["M9", 266.720, 225.440], ["M9", 269.360, 213.440], ["M9", 269.360, 219.440], ["M9", 269.360, 225.440], ["M9", 272.000, 213.440], ["M9", 272.000, 219.440], ["M9", 272.000, 225.440], ["M9", 311.440, 13.440], ["M9", 311.440, 19.440], ["M9", 311.440, 25.440], ["M9", 314.080, 13.440], ["M9", 314.080, 19.440], ["M9", 314.080, 25.440], ["M9", 316.720, 13.440], ["M9", 316.720, 19.440], ["M9", 316.720, 25.440], ["M9", 319.360, 13.440], ["M9", 319.360, 19.440], ["M9", 319.360, 25.440], ["M9", 322.000, 13.440], ["M9", 322.000, 19.440], ["M9", 322.000, 25.440], ["M9", 311.440, 63.440], ["M9", 311.440, 69.440], ["M9", 311.440, 75.440], ["M9", 314.080, 63.440], ["M9", 314.080, 69.440], ["M9", 314.080, 75.440], ["M9", 316.720, 63.440], ["M9", 316.720, 69.440], ["M9", 316.720, 75.440], ["M9", 319.360, 63.440], ["M9", 319.360, 69.440], ["M9", 319.360, 75.440], ["M9", 322.000, 63.440], ["M9", 322.000, 69.440], ["M9", 322.000, 75.440], ["M9", 311.440, 113.440], ["M9", 311.440, 119.440], ["M9", 311.440, 125.440], ["M9", 314.080, 113.440], ["M9", 314.080, 119.440], ["M9", 314.080, 125.440], ["M9", 316.720, 113.440], ["M9", 316.720, 119.440], ["M9", 316.720, 125.440], ["M9", 319.360, 113.440], ["M9", 319.360, 119.440], ["M9", 319.360, 125.440], ["M9", 322.000, 113.440], ["M9", 322.000, 119.440], ["M9", 322.000, 125.440], ["M9", 311.440, 163.440], ["M9", 311.440, 169.440], ["M9", 311.440, 175.440], ["M9", 314.080, 163.440], ["M9", 314.080, 169.440], ["M9", 314.080, 175.440], ["M9", 316.720, 163.440], ["M9", 316.720, 169.440], ["M9", 316.720, 175.440], ["M9", 319.360, 163.440], ["M9", 319.360, 169.440], ["M9", 319.360, 175.440], ["M9", 322.000, 163.440], ["M9", 322.000, 169.440], ["M9", 322.000, 175.440], ["M9", 311.440, 213.440], ["M9", 311.440, 219.440], ["M9", 311.440, 225.440], ["M9", 314.080, 213.440], ["M9", 314.080, 219.440], ["M9", 314.080, 225.440], ["M9", 316.720, 213.440], ["M9", 316.720, 219.440], ["M9", 316.720, 225.440], ["M9", 319.360, 213.440], ["M9", 319.360, 219.440], ["M9", 319.360, 225.440], ["M9", 322.000, 213.440], ["M9", 322.000, 219.440], ["M9", 322.000, 225.440]]
sources.VSS = [["M9", 36.440, 38.440], ["M9", 36.440, 44.440], ["M9", 36.440, 50.440], ["M9", 39.080, 38.440], ["M9", 39.080, 44.440], ["M9", 39.080, 50.440], ["M9", 41.720, 38.440], ["M9", 41.720, 44.440], ["M9", 41.720, 50.440], ["M9", 44.360, 38.440], ["M9", 44.360, 44.440], ["M9", 44.360, 50.440], ["M9", 47.000, 38.440], ["M9", 47.000, 44.440], ["M9", 47.000, 50.440], ["M9", 36.440, 88.440], ["M9", 36.440, 94.440], ["M9", 36.440, 100.440], ["M9", 39.080, 88.440], ["M9", 39.080, 94.440], ["M9", 39.080, 100.440], ["M9", 41.720, 88.440], ["M9", 41.720, 94.440], ["M9", 41.720, 100.440], ["M9", 44.360, 88.440], ["M9", 44.360, 94.440], ["M9", 44.360, 100.440], ["M9", 47.000, 88.440], ["M9", 47.000, 94.440], ["M9", 47.000, 100.440], ["M9", 36.440, 138.440], ["M9", 36.440, 144.440], ["M9", 36.440, 150.440], ["M9", 39.080, 138.440], ["M9", 39.080, 144.440], ["M9", 39.080, 150.440], ["M9", 41.720, 138.440], ["M9", 41.720, 144.440], ["M9", 41.720, 150.440], ["M9", 44.360, 138.440], ["M9", 44.360, 144.440], ["M9", 44.360, 150.440], ["M9", 47.000, 138.440], ["M9", 47.000, 144.440], ["M9", 47.000, 150.440], ["M9", 36.440, 188.440], ["M9", 36.440, 194.440], ["M9", 36.440, 200.440], ["M9", 39.080, 188.440], ["M9", 39.080, 194.440], ["M9", 39.080, 200.440], ["M9", 41.720, 188.440], ["M9", 41.720, 194.440], ["M9", 41.720, 200.440], ["M9", 44.360, 188.440], ["M9", 44.360, 194.440], ["M9", 44.360, 200.440], ["M9", 47.000, 188.440], ["M9", 47.000, 194.440], ["M9", 47.000, 200.440], ["M9", 86.440, 38.440], ["M9", 86.440, 44.440], ["M9", 86.440, 50.440], ["M9", 89.080, 38.440], ["M9", 89.080, 44.440], ["M9", 89.080, 50.440], ["M9", 91.720, 38.440], ["M9", 91.720, 44.440], ["M9", 91.720, 50.440], ["M9", 94.360, 38.440], ["M9", 94.360, 44.440], ["M9", 94.360, 50.440], ["M9", 97.000, 38.440], ["M9", 97.000, 44.440], ["M9", 97.000, 50.440], ["M9", 86.440, 88.440], ["M9", 86.440, 94.440], ["M9", 86.440, 100.440], ["M9", 89.080, 88.440], ["M9", 89.080, 94.440], ["M9", 89.080, 100.440], ["M9", 91.720, 88.440], ["M9", 91.720, 94.440], ["M9", 91.720, 100.440], ["M9", 94.360, 88.440], ["M9", 94.360, 94.440], ["M9", 94.360, 100.440], ["M9", 97.000, 88.440], ["M9", 97.000, 94.440], ["M9", 97.000, 100.440], ["M9", 86.440, 138.440], ["M9", 86.440, 144.440], ["M9", 86.440, 150.440], ["M9", 89.080, 138.440], ["M9", 89.080, 144.440], ["M9", 89.080, 150.440], ["M9", 91.720, 138.440], ["M9", 91.720, 144.440], ["M9", 91.720, 150.440], ["M9", 94.360, 138.440], ["M9", 94.360, 144.440], ["M9", 94.360, 150.440], ["M9", 97.000, 138.440], ["M9", 97.000, 144.440], ["M9", 97.000, 150.440], ["M9", 86.440, 188.440], ["M9", 86.440, 194.440], ["M9", 86.440, 200.440], ["M9", 89.080, 188.440], ["M9", 89.080, 194.440], ["M9", 89.080, 200.440], ["M9", 91.720, 188.440], ["M9", 91.720, 194.440], ["M9", 91.720, 200.440], ["M9", 94.360, 188.440], ["M9", 94.360, 194.440], ["M9", 94.360, 200.440], ["M9", 97.000, 188.440], ["M9", 97.000, 194.440], ["M9", 97.000, 200.440], ["M9", 136.440, 38.440], ["M9", 136.440, 44.440], ["M9", 136.440, 50.440], ["M9", 139.080, 38.440], ["M9", 139.080, 44.440], ["M9", 139.080, 50.440], ["M9", 141.720, 38.440], ["M9", 141.720, 44.440], ["M9", 141.720, 50.440], ["M9", 144.360, 38.440], ["M9", 144.360, 44.440], ["M9", 144.360, 50.440], ["M9", 147.000, 38.440], ["M9", 147.000, 44.440], ["M9", 147.000, 50.440], ["M9", 136.440, 88.440], ["M9", 136.440, 94.440], ["M9", 136.440, 100.440], ["M9", 139.080, 88.440], ["M9", 139.080, 94.440], ["M9", 139.080, 100.440], ["M9", 141.720, 88.440], ["M9", 141.720, 94.440], ["M9", 141.720, 100.440], ["M9", 144.360, 88.440], ["M9", 144.360, 94.440], ["M9", 144.360, 100.440], ["M9", 147.000, 88.440], ["M9", 147.000, 94.440], ["M9", 147.000, 100.440], ["M9", 136.440, 138.440], ["M9", 136.440, 144.440], ["M9", 136.440, 150.440], ["M9", 139.080, 138.440], ["M9", 139.080, 144.440], ["M9", 139.080, 150.440], ["M9", 141.720, 138.440], ["M9", 141.720, 144.440], ["M9", 141.720, 150.440], ["M9", 144.360, 138.440], ["M9", 144.360, 144.440], ["M9", 144.360, 150.440], ["M9", 147.000, 138.440], ["M9", 147.000, 144.440], ["M9", 147.000, 150.440], ["M9", 136.440, 188.440], ["M9", 136.440, 194.440], ["M9", 136.440, 200.440], ["M9", 139.080, 188.440], ["M9", 139.080, 194.440], ["M9", 139.080, 200.440], ["M9", 141.720, 188.440], ["M9", 141.720, 194.440], ["M9", 141.720, 200.440], ["M9", 144.360, 188.440], ["M9", 144.360, 194.440], ["M9", 144.360, 200.440], ["M9", 147.000, 188.440], ["M9", 147.000, 194.440], ["M9", 147.000, 200.440], ["M9", 186.440, 38.440], ["M9", 186.440, 44.440], ["M9", 186.440, 50.440], ["M9", 189.080, 38.440], ["M9", 189.080, 44.440], ["M9", 189.080, 50.440], ["M9", 191.720, 38.440], ["M9", 191.720, 44.440], ["M9", 191.720, 50.440], ["M9", 194.360, 38.440], ["M9", 194.360, 44.440], ["M9", 194.360, 50.440], ["M9", 197.000, 38.440], ["M9", 197.000, 44.440], ["M9", 197.000, 50.440], ["M9", 186.440, 88.440], ["M9", 186.440, 94.440], ["M9", 186.440, 100.440], ["M9", 189.080, 88.440], ["M9", 189.080, 94.440], ["M9", 189.080, 100.440], ["M9", 191.720, 88.440], ["M9", 191.720, 94.440], ["M9", 191.720, 100.440], ["M9", 194.360, 88.440], ["M9", 194.360, 94.440], ["M9", 194.360, 100.440], ["M9", 197.000, 88.440], ["M9", 197.000, 94.440], ["M9", 197.000, 100.440], ["M9", 186.440, 138.440], ["M9", 186.440, 144.440], ["M9", 186.440, 150.440], ["M9", 189.080, 138.440], ["M9", 189.080, 144.440], ["M9", 189.080, 150.440], ["M9", 191.720, 138.440], ["M9", 191.720, 144.440], ["M9", 191.720, 150.440], ["M9", 194.360, 138.440], ["M9", 194.360, 144.440], ["M9", 194.360, 150.440], ["M9", 197.000, 138.440], ["M9", 197.000, 144.440], ["M9", 197.000, 150.440], ["M9", 186.440, 188.440], ["M9", 186.440, 194.440], ["M9", 186.440, 200.440], ["M9", 189.080, 188.440], ["M9", 189.080, 194.440], ["M9", 189.080, 200.440], ["M9", 191.720, 188.440], ["M9", 191.720, 194.440], ["M9", 191.720, 200.440], ["M9", 194.360, 188.440], ["M9", 194.360, 194.440], ["M9", 194.360, 200.440], ["M9", 197.000, 188.440], ["M9", 197.000, 194.440], ["M9", 197.000, 200.440], ["M9", 236.440, 38.440], ["M9", 236.440, 44.440], ["M9", 236.440, 50.440], ["M9", 239.080, 38.440], ["M9", 239.080, 44.440], ["M9", 239.080, 50.440], ["M9", 241.720, 38.440], ["M9", 241.720, 44.440], ["M9", 241.720, 50.440], ["M9", 244.360, 38.440], ["M9", 244.360, 44.440], ["M9", 244.360, 50.440], ["M9", 247.000, 38.440], ["M9", 247.000, 44.440], ["M9", 247.000, 50.440], ["M9", 236.440, 88.440], ["M9", 236.440, 94.440], ["M9", 236.440, 100.440], ["M9", 239.080, 88.440], ["M9", 239.080, 94.440], ["M9", 239.080, 100.440], ["M9", 241.720, 88.440], ["M9", 241.720, 94.440], ["M9", 241.720, 100.440], ["M9", 244.360, 88.440], ["M9", 244.360, 94.440], ["M9", 244.360, 100.440], ["M9", 247.000, 88.440], ["M9", 247.000, 94.440], ["M9", 247.000, 100.440], ["M9", 236.440, 138.440], ["M9", 236.440, 144.440], ["M9", 236.440, 150.440], ["M9", 239.080, 138.440], ["M9", 239.080, 144.440], ["M9", 239.080, 150.440], ["M9", 241.720, 138.440], ["M9", 241.720, 144.440], ["M9", 241.720, 150.440], ["M9", 244.360, 138.440], ["M9", 244.360, 144.440], ["M9", 244.360, 150.440], ["M9", 247.000, 138.440], ["M9", 247.000, 144.440], ["M9", 247.000, 150.440], ["M9", 236.440, 188.440], ["M9", 236.440, 194.440], ["M9", 236.440, 200.440], ["M9", 239.080, 188.440], ["M9", 239.080, 194.440], ["M9", 239.080, 200.440], ["M9", 241.720, 188.440], ["M9", 241.720, 194.440], ["M9", 241.720, 200.440], ["M9", 244.360, 188.440], ["M9", 244.360, 194.440], ["M9", 244.360, 200.440], ["M9", 247.000, 188.440], ["M9", 247.000, 194.440], ["M9", 247.000, 200.440], ["M9", 286.440, 38.440], ["M9", 286.440, 44.440], ["M9", 286.440, 50.440], ["M9", 289.080, 38.440], ["M9", 289.080, 44.440], ["M9", 289.080, 50.440], ["M9", 291.720, 38.440], ["M9", 291.720, 44.440], ["M9", 291.720, 50.440], ["M9", 294.360, 38.440], ["M9", 294.360, 44.440], ["M9", 294.360, 50.440], ["M9", 297.000, 38.440], ["M9", 297.000, 44.440], ["M9", 297.000, 50.440], ["M9", 286.440, 88.440], ["M9", 286.440, 94.440], ["M9", 286.440, 100.440], ["M9", 289.080, 88.440], ["M9", 289.080, 94.440], ["M9", 289.080, 100.440], ["M9", 291.720, 88.440], ["M9", 291.720, 94.440], ["M9", 291.720, 100.440], ["M9", 294.360, 88.440], ["M9", 294.360, 94.440], ["M9", 294.360, 100.440], ["M9", 297.000, 88.440], ["M9", 297.000, 94.440], ["M9", 297.000, 100.440], ["M9", 286.440, 138.440], ["M9", 286.440, 144.440], ["M9", 286.440, 150.440], ["M9", 289.080, 138.440], ["M9", 289.080, 144.440], ["M9", 289.080, 150.440], ["M9", 291.720, 138.440], ["M9", 291.720, 144.440], ["M9", 291.720, 150.440], ["M9", 294.360, 138.440], ["M9", 294.360, 144.440], ["M9", 294.360, 150.440], ["M9", 297.000, 138.440], ["M9", 297.000, 144.440], ["M9", 297.000, 150.440], ["M9", 286.440, 188.440], ["M9", 286.440, 194.440], ["M9", 286.440, 200.440], ["M9", 289.080, 188.440], ["M9", 289.080, 194.440], ["M9", 289.080, 200.440], ["M9", 291.720, 188.440], ["M9", 291.720, 194.440], ["M9", 291.720, 200.440], ["M9", 294.360, 188.440], ["M9", 294.360, 194.440], ["M9", 294.360, 200.440], ["M9", 297.000, 188.440], ["M9", 297.000, 194.440], ["M9", 297.000, 200.440], ["M9", 336.440, 38.440], ["M9", 336.440, 44.440], ["M9", 336.440, 50.440], ["M9", 339.080, 38.440], ["M9", 339.080, 44.440], ["M9", 339.080, 50.440], ["M9", 341.720, 38.440], ["M9", 341.720, 44.440], ["M9", 341.720, 50.440], ["M9", 344.360, 38.440], ["M9", 344.360, 44.440], ["M9", 344.360, 50.440], ["M9", 347.000, 38.440], ["M9", 347.000, 44.440], ["M9", 347.000, 50.440], ["M9", 336.440, 88.440], ["M9", 336.440, 94.440], ["M9", 336.440, 100.440], ["M9", 339.080, 88.440], ["M9", 339.080, 94.440], ["M9", 339.080, 100.440], ["M9", 341.720, 88.440], ["M9", 341.720, 94.440], ["M9", 341.720, 100.440], ["M9", 344.360, 88.440], ["M9", 344.360, 94.440], ["M9", 344.360, 100.440], ["M9", 347.000, 88.440], ["M9", 347.000, 94.440], ["M9", 347.000, 100.440], ["M9", 336.440, 138.440], ["M9", 336.440, 144.440], ["M9", 336.440, 150.440], ["M9", 339.080, 138.440], ["M9", 339.080, 144.440], ["M9", 339.080, 150.440], ["M9", 341.720, 138.440], ["M9", 341.720, 144.440], ["M9", 341.720, 150.440], ["M9", 344.360, 138.440], ["M9", 344.360, 144.440], ["M9", 344.360, 150.440], ["M9", 347.000, 138.440], ["M9", 347.000, 144.440], ["M9", 347.000, 150.440], ["M9", 336.440, 188.440], ["M9", 336.440, 194.440], ["M9", 336.440, 200.440], ["M9", 339.080, 188.440], ["M9", 339.080, 194.440], ["M9", 339.080, 200.440], ["M9", 341.720, 188.440], ["M9", 341.720, 194.440], ["M9", 341.720, 200.440], ["M9", 344.360, 188.440], ["M9", 344.360, 194.440], ["M9", 344.360, 200.440], ["M9", 347.000, 188.440], ["M9", 347.000, 194.440], ["M9", 347.000, 200.440]]
