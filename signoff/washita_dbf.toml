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
sources.VDD = [["M9", 3.680, 12.480], ["M9", 3.680, 18.480], ["M9", 3.680, 24.480], ["M9", 6.320, 12.480], ["M9", 6.320, 18.480], ["M9", 6.320, 24.480], ["M9", 8.960, 12.480], ["M9", 8.960, 18.480], ["M9", 8.960, 24.480], ["M9", 11.600, 12.480], ["M9", 11.600, 18.480], ["M9", 11.600, 24.480], ["M9", 14.240, 12.480], ["M9", 14.240, 18.480], ["M9", 14.240, 24.480], ["M9", 3.680, 62.480], ["M9", 3.680, 68.480], ["M9", 3.680, 74.480], ["M9", 6.320, 62.480], ["M9", 6.320, 68.480], ["M9", 6.320, 74.480], ["M9", 8.960, 62.480], ["M9", 8.960, 68.480], ["M9", 8.960, 74.480], ["M9", 11.600, 62.480], ["M9", 11.600, 68.480], ["M9", 11.600, 74.480], ["M9", 14.240, 62.480], ["M9", 14.240, 68.480], ["M9", 14.240, 74.480], ["M9", 3.680, 112.480], ["M9", 3.680, 118.480], ["M9", 3.680, 124.480], ["M9", 6.320, 112.480], ["M9", 6.320, 118.480], ["M9", 6.320, 124.480], ["M9", 8.960, 112.480], ["M9", 8.960, 118.480], ["M9", 8.960, 124.480], ["M9", 11.600, 112.480], ["M9", 11.600, 118.480], ["M9", 11.600, 124.480], ["M9", 14.240, 112.480], ["M9", 14.240, 118.480], ["M9", 14.240, 124.480], ["M9", 3.680, 162.480], ["M9", 3.680, 168.480], ["M9", 3.680, 174.480], ["M9", 6.320, 162.480], ["M9", 6.320, 168.480], ["M9", 6.320, 174.480], ["M9", 8.960, 162.480], ["M9", 8.960, 168.480], ["M9", 8.960, 174.480], ["M9", 11.600, 162.480], ["M9", 11.600, 168.480], ["M9", 11.600, 174.480], ["M9", 14.240, 162.480], ["M9", 14.240, 168.480], ["M9", 14.240, 174.480], ["M9", 53.680, 12.480], ["M9", 53.680, 18.480], ["M9", 53.680, 24.480], ["M9", 56.320, 12.480], ["M9", 56.320, 18.480], ["M9", 56.320, 24.480], ["M9", 58.960, 12.480], ["M9", 58.960, 18.480], ["M9", 58.960, 24.480], ["M9", 61.600, 12.480], ["M9", 61.600, 18.480], ["M9", 61.600, 24.480], ["M9", 64.240, 12.480], ["M9", 64.240, 18.480], ["M9", 64.240, 24.480], ["M9", 53.680, 62.480], ["M9", 53.680, 68.480], ["M9", 53.680, 74.480], ["M9", 56.320, 62.480], ["M9", 56.320, 68.480], ["M9", 56.320, 74.480], ["M9", 58.960, 62.480], ["M9", 58.960, 68.480], ["M9", 58.960, 74.480], ["M9", 61.600, 62.480], ["M9", 61.600, 68.480], ["M9", 61.600, 74.480], ["M9", 64.240, 62.480], ["M9", 64.240, 68.480], ["M9", 64.240, 74.480], ["M9", 53.680, 112.480], ["M9", 53.680, 118.480], ["M9", 53.680, 124.480], ["M9", 56.320, 112.480], ["M9", 56.320, 118.480], ["M9", 56.320, 124.480], ["M9", 58.960, 112.480], ["M9", 58.960, 118.480], ["M9", 58.960, 124.480], ["M9", 61.600, 112.480], ["M9", 61.600, 118.480], ["M9", 61.600, 124.480], ["M9", 64.240, 112.480], ["M9", 64.240, 118.480], ["M9", 64.240, 124.480], ["M9", 53.680, 162.480], ["M9", 53.680, 168.480], ["M9", 53.680, 174.480], ["M9", 56.320, 162.480], ["M9", 56.320, 168.480], ["M9", 56.320, 174.480], ["M9", 58.960, 162.480], ["M9", 58.960, 168.480], ["M9", 58.960, 174.480], ["M9", 61.600, 162.480], ["M9", 61.600, 168.480], ["M9", 61.600, 174.480], ["M9", 64.240, 162.480], ["M9", 64.240, 168.480], ["M9", 64.240, 174.480], ["M9", 103.680, 12.480], ["M9", 103.680, 18.480], ["M9", 103.680, 24.480], ["M9", 106.320, 12.480], ["M9", 106.320, 18.480], ["M9", 106.320, 24.480], ["M9", 108.960, 12.480], ["M9", 108.960, 18.480], ["M9", 108.960, 24.480], ["M9", 111.600, 12.480], ["M9", 111.600, 18.480], ["M9", 111.600, 24.480], ["M9", 114.240, 12.480], ["M9", 114.240, 18.480], ["M9", 114.240, 24.480], ["M9", 103.680, 62.480], ["M9", 103.680, 68.480], ["M9", 103.680, 74.480], ["M9", 106.320, 62.480], ["M9", 106.320, 68.480], ["M9", 106.320, 74.480], ["M9", 108.960, 62.480], ["M9", 108.960, 68.480], ["M9", 108.960, 74.480], ["M9", 111.600, 62.480], ["M9", 111.600, 68.480], ["M9", 111.600, 74.480], ["M9", 114.240, 62.480], ["M9", 114.240, 68.480], ["M9", 114.240, 74.480], ["M9", 103.680, 112.480], ["M9", 103.680, 118.480], ["M9", 103.680, 124.480], ["M9", 106.320, 112.480], ["M9", 106.320, 118.480], ["M9", 106.320, 124.480], ["M9", 108.960, 112.480], ["M9", 108.960, 118.480], ["M9", 108.960, 124.480], ["M9", 111.600, 112.480], ["M9", 111.600, 118.480], ["M9", 111.600, 124.480], ["M9", 114.240, 112.480], ["M9", 114.240, 118.480], ["M9", 114.240, 124.480], ["M9", 103.680, 162.480], ["M9", 103.680, 168.480], ["M9", 103.680, 174.480], ["M9", 106.320, 162.480], ["M9", 106.320, 168.480], ["M9", 106.320, 174.480], ["M9", 108.960, 162.480], ["M9", 108.960, 168.480], ["M9", 108.960, 174.480], ["M9", 111.600, 162.480], ["M9", 111.600, 168.480], ["M9", 111.600, 174.480], ["M9", 114.240, 162.480], ["M9", 114.240, 168.480], ["M9", 114.240, 174.480], ["M9", 153.680, 12.480], ["M9", 153.680, 18.480], ["M9", 153.680, 24.480], ["M9", 156.320, 12.480], ["M9", 156.320, 18.480], ["M9", 156.320, 24.480], ["M9", 158.960, 12.480], ["M9", 158.960, 18.480], ["M9", 158.960, 24.480], ["M9", 161.600, 12.480], ["M9", 161.600, 18.480], ["M9", 161.600, 24.480], ["M9", 164.240, 12.480], ["M9", 164.240, 18.480], ["M9", 164.240, 24.480], ["M9", 153.680, 62.480], ["M9", 153.680, 68.480], ["M9", 153.680, 74.480], ["M9", 156.320, 62.480], ["M9", 156.320, 68.480], ["M9", 156.320, 74.480], ["M9", 158.960, 62.480], ["M9", 158.960, 68.480], ["M9", 158.960, 74.480], ["M9", 161.600, 62.480], ["M9", 161.600, 68.480], ["M9", 161.600, 74.480], ["M9", 164.240, 62.480], ["M9", 164.240, 68.480], ["M9", 164.240, 74.480], ["M9", 153.680, 112.480], ["M9", 153.680, 118.480], ["M9", 153.680, 124.480], ["M9", 156.320, 112.480], ["M9", 156.320, 118.480], ["M9", 156.320, 124.480], ["M9", 158.960, 112.480], ["M9", 158.960, 118.480], ["M9", 158.960, 124.480], ["M9", 161.600, 112.480], ["M9", 161.600, 118.480], ["M9", 161.600, 124.480], ["M9", 164.240, 112.480], ["M9", 164.240, 118.480], ["M9", 164.240, 124.480], ["M9", 153.680, 162.480], ["M9", 153.680, 168.480], ["M9", 153.680, 174.480], ["M9", 156.320, 162.480], ["M9", 156.320, 168.480], ["M9", 156.320, 174.480], ["M9", 158.960, 162.480], ["M9", 158.960, 168.480], ["M9", 158.960, 174.480], ["M9", 161.600, 162.480], ["M9", 161.600, 168.480], ["M9", 161.600, 174.480], ["M9", 164.240, 162.480], ["M9", 164.240, 168.480], ["M9", 164.240, 174.480], ["M9", 203.680, 12.480], ["M9", 203.680, 18.480], ["M9", 203.680, 24.480], ["M9", 206.320, 12.480], ["M9", 206.320, 18.480], ["M9", 206.320, 24.480], ["M9", 208.960, 12.480], ["M9", 208.960, 18.480], ["M9", 208.960, 24.480], ["M9", 211.600, 12.480], ["M9", 211.600, 18.480], ["M9", 211.600, 24.480], ["M9", 214.240, 12.480], ["M9", 214.240, 18.480], ["M9", 214.240, 24.480], ["M9", 203.680, 62.480], ["M9", 203.680, 68.480], ["M9", 203.680, 74.480], ["M9", 206.320, 62.480], ["M9", 206.320, 68.480], ["M9", 206.320, 74.480], ["M9", 208.960, 62.480], ["M9", 208.960, 68.480], ["M9", 208.960, 74.480], ["M9", 211.600, 62.480], ["M9", 211.600, 68.480], ["M9", 211.600, 74.480], ["M9", 214.240, 62.480], ["M9", 214.240, 68.480], ["M9", 214.240, 74.480], ["M9", 203.680, 112.480], ["M9", 203.680, 118.480], ["M9", 203.680, 124.480], ["M9", 206.320, 112.480], ["M9", 206.320, 118.480], ["M9", 206.320, 124.480], ["M9", 208.960, 112.480], ["M9", 208.960, 118.480], ["M9", 208.960, 124.480], ["M9", 211.600, 112.480], ["M9", 211.600, 118.480], ["M9", 211.600, 124.480], ["M9", 214.240, 112.480], ["M9", 214.240, 118.480], ["M9", 214.240, 124.480], ["M9", 203.680, 162.480], ["M9", 203.680, 168.480], ["M9", 203.680, 174.480], ["M9", 206.320, 162.480], ["M9", 206.320, 168.480], ["M9", 206.320, 174.480], ["M9", 208.960, 162.480], ["M9", 208.960, 168.480], ["M9", 208.960, 174.480], ["M9", 211.600, 162.480], ["M9", 211.600, 168.480], ["M9", 211.600, 174.480], ["M9", 214.240, 162.480], ["M9", 214.240, 168.480], ["M9", 214.240, 174.480], ["M9", 253.680, 12.480], ["M9", 253.680, 18.480], ["M9", 253.680, 24.480], ["M9", 256.320, 12.480], ["M9", 256.320, 18.480], ["M9", 256.320, 24.480], ["M9", 258.960, 12.480], ["M9", 258.960, 18.480], ["M9", 258.960, 24.480], ["M9", 261.600, 12.480], ["M9", 261.600, 18.480], ["M9", 261.600, 24.480], ["M9", 264.240, 12.480], ["M9", 264.240, 18.480], ["M9", 264.240, 24.480], ["M9", 253.680, 62.480], ["M9", 253.680, 68.480], ["M9", 253.680, 74.480], ["M9", 256.320, 62.480], ["M9", 256.320, 68.480], ["M9", 256.320, 74.480], ["M9", 258.960, 62.480], ["M9", 258.960, 68.480], ["M9", 258.960, 74.480], ["M9", 261.600, 62.480], ["M9", 261.600, 68.480], ["M9", 261.600, 74.480], ["M9", 264.240, 62.480], ["M9", 264.240, 68.480], ["M9", 264.240, 74.480], ["M9", 253.680, 112.480], ["M9", 253.680, 118.480], ["M9", 253.680, 124.480], ["M9", 256.320, 112.480], ["M9", 256.320, 118.480], ["M9", 256.320, 124.480], ["M9", 258.960, 112.480], ["M9", 258.960, 118.480], ["M9", 258.960, 124.480], ["M9", 261.600, 112.480], ["M9", 261.600, 118.480], ["M9", 261.600, 124.480], ["M9", 264.240, 112.480], ["M9", 264.240, 118.480], ["M9", 264.240, 124.480], ["M9", 253.680, 162.480], ["M9", 253.680, 168.480], ["M9", 253.680, 174.480], ["M9", 256.320, 162.480], ["M9", 256.320, 168.480], ["M9", 256.320, 174.480], ["M9", 258.960, 162.480], ["M9", 258.960, 168.480], ["M9", 258.960, 174.480], ["M9", 261.600, 162.480], ["M9", 261.600, 168.480], ["M9", 261.600, 174.480], ["M9", 264.240, 162.480], ["M9", 264.240, 168.480], ["M9", 264.240, 174.480], ["M9", 303.680, 12.480], ["M9", 303.680, 18.480], ["M9", 303.680, 24.480], ["M9", 306.320, 12.480], ["M9", 306.320, 18.480], ["M9", 306.320, 24.480], ["M9", 308.960, 12.480], ["M9", 308.960, 18.480], ["M9", 308.960, 24.480], ["M9", 311.600, 12.480], ["M9", 311.600, 18.480], ["M9", 311.600, 24.480], ["M9", 314.240, 12.480], ["M9", 314.240, 18.480], ["M9", 314.240, 24.480], ["M9", 303.680, 62.480], ["M9", 303.680, 68.480], ["M9", 303.680, 74.480], ["M9", 306.320, 62.480], ["M9", 306.320, 68.480], ["M9", 306.320, 74.480], ["M9", 308.960, 62.480], ["M9", 308.960, 68.480], ["M9", 308.960, 74.480], ["M9", 311.600, 62.480], ["M9", 311.600, 68.480], ["M9", 311.600, 74.480], ["M9", 314.240, 62.480], ["M9", 314.240, 68.480], ["M9", 314.240, 74.480], ["M9", 303.680, 112.480], ["M9", 303.680, 118.480], ["M9", 303.680, 124.480], ["M9", 306.320, 112.480], ["M9", 306.320, 118.480], ["M9", 306.320, 124.480], ["M9", 308.960, 112.480], ["M9", 308.960, 118.480], ["M9", 308.960, 124.480], ["M9", 311.600, 112.480], ["M9", 311.600, 118.480], ["M9", 311.600, 124.480], ["M9", 314.240, 112.480], ["M9", 314.240, 118.480], ["M9", 314.240, 124.480], ["M9", 303.680, 162.480], ["M9", 303.680, 168.480], ["M9", 303.680, 174.480], ["M9", 306.320, 162.480], ["M9", 306.320, 168.480], ["M9", 306.320, 174.480], ["M9", 308.960, 162.480], ["M9", 308.960, 168.480], ["M9", 308.960, 174.480], ["M9", 311.600, 162.480], ["M9", 311.600, 168.480], ["M9", 311.600, 174.480], ["M9", 314.240, 162.480], ["M9", 314.240, 168.480], ["M9", 314.240, 174.480]]
sources.VSS = [["M9", 28.680, 37.480], ["M9", 28.680, 43.480], ["M9", 28.680, 49.480], ["M9", 31.320, 37.480], ["M9", 31.320, 43.480], ["M9", 31.320, 49.480], ["M9", 33.960, 37.480], ["M9", 33.960, 43.480], ["M9", 33.960, 49.480], ["M9", 36.600, 37.480], ["M9", 36.600, 43.480], ["M9", 36.600, 49.480], ["M9", 39.240, 37.480], ["M9", 39.240, 43.480], ["M9", 39.240, 49.480], ["M9", 28.680, 87.480], ["M9", 28.680, 93.480], ["M9", 28.680, 99.480], ["M9", 31.320, 87.480], ["M9", 31.320, 93.480], ["M9", 31.320, 99.480], ["M9", 33.960, 87.480], ["M9", 33.960, 93.480], ["M9", 33.960, 99.480], ["M9", 36.600, 87.480], ["M9", 36.600, 93.480], ["M9", 36.600, 99.480], ["M9", 39.240, 87.480], ["M9", 39.240, 93.480], ["M9", 39.240, 99.480], ["M9", 28.680, 137.480], ["M9", 28.680, 143.480], ["M9", 28.680, 149.480], ["M9", 31.320, 137.480], ["M9", 31.320, 143.480], ["M9", 31.320, 149.480], ["M9", 33.960, 137.480], ["M9", 33.960, 143.480], ["M9", 33.960, 149.480], ["M9", 36.600, 137.480], ["M9", 36.600, 143.480], ["M9", 36.600, 149.480], ["M9", 39.240, 137.480], ["M9", 39.240, 143.480], ["M9", 39.240, 149.480], ["M9", 28.680, 187.480], ["M9", 28.680, 193.480], ["M9", 28.680, 199.480], ["M9", 31.320, 187.480], ["M9", 31.320, 193.480], ["M9", 31.320, 199.480], ["M9", 33.960, 187.480], ["M9", 33.960, 193.480], ["M9", 33.960, 199.480], ["M9", 36.600, 187.480], ["M9", 36.600, 193.480], ["M9", 36.600, 199.480], ["M9", 39.240, 187.480], ["M9", 39.240, 193.480], ["M9", 39.240, 199.480], ["M9", 78.680, 37.480], ["M9", 78.680, 43.480], ["M9", 78.680, 49.480], ["M9", 81.320, 37.480], ["M9", 81.320, 43.480], ["M9", 81.320, 49.480], ["M9", 83.960, 37.480], ["M9", 83.960, 43.480], ["M9", 83.960, 49.480], ["M9", 86.600, 37.480], ["M9", 86.600, 43.480], ["M9", 86.600, 49.480], ["M9", 89.240, 37.480], ["M9", 89.240, 43.480], ["M9", 89.240, 49.480], ["M9", 78.680, 87.480], ["M9", 78.680, 93.480], ["M9", 78.680, 99.480], ["M9", 81.320, 87.480], ["M9", 81.320, 93.480], ["M9", 81.320, 99.480], ["M9", 83.960, 87.480], ["M9", 83.960, 93.480], ["M9", 83.960, 99.480], ["M9", 86.600, 87.480], ["M9", 86.600, 93.480], ["M9", 86.600, 99.480], ["M9", 89.240, 87.480], ["M9", 89.240, 93.480], ["M9", 89.240, 99.480], ["M9", 78.680, 137.480], ["M9", 78.680, 143.480], ["M9", 78.680, 149.480], ["M9", 81.320, 137.480], ["M9", 81.320, 143.480], ["M9", 81.320, 149.480], ["M9", 83.960, 137.480], ["M9", 83.960, 143.480], ["M9", 83.960, 149.480], ["M9", 86.600, 137.480], ["M9", 86.600, 143.480], ["M9", 86.600, 149.480], ["M9", 89.240, 137.480], ["M9", 89.240, 143.480], ["M9", 89.240, 149.480], ["M9", 78.680, 187.480], ["M9", 78.680, 193.480], ["M9", 78.680, 199.480], ["M9", 81.320, 187.480], ["M9", 81.320, 193.480], ["M9", 81.320, 199.480], ["M9", 83.960, 187.480], ["M9", 83.960, 193.480], ["M9", 83.960, 199.480], ["M9", 86.600, 187.480], ["M9", 86.600, 193.480], ["M9", 86.600, 199.480], ["M9", 89.240, 187.480], ["M9", 89.240, 193.480], ["M9", 89.240, 199.480], ["M9", 128.680, 37.480], ["M9", 128.680, 43.480], ["M9", 128.680, 49.480], ["M9", 131.320, 37.480], ["M9", 131.320, 43.480], ["M9", 131.320, 49.480], ["M9", 133.960, 37.480], ["M9", 133.960, 43.480], ["M9", 133.960, 49.480], ["M9", 136.600, 37.480], ["M9", 136.600, 43.480], ["M9", 136.600, 49.480], ["M9", 139.240, 37.480], ["M9", 139.240, 43.480], ["M9", 139.240, 49.480], ["M9", 128.680, 87.480], ["M9", 128.680, 93.480], ["M9", 128.680, 99.480], ["M9", 131.320, 87.480], ["M9", 131.320, 93.480], ["M9", 131.320, 99.480], ["M9", 133.960, 87.480], ["M9", 133.960, 93.480], ["M9", 133.960, 99.480], ["M9", 136.600, 87.480], ["M9", 136.600, 93.480], ["M9", 136.600, 99.480], ["M9", 139.240, 87.480], ["M9", 139.240, 93.480], ["M9", 139.240, 99.480], ["M9", 128.680, 137.480], ["M9", 128.680, 143.480], ["M9", 128.680, 149.480], ["M9", 131.320, 137.480], ["M9", 131.320, 143.480], ["M9", 131.320, 149.480], ["M9", 133.960, 137.480], ["M9", 133.960, 143.480], ["M9", 133.960, 149.480], ["M9", 136.600, 137.480], ["M9", 136.600, 143.480], ["M9", 136.600, 149.480], ["M9", 139.240, 137.480], ["M9", 139.240, 143.480], ["M9", 139.240, 149.480], ["M9", 128.680, 187.480], ["M9", 128.680, 193.480], ["M9", 128.680, 199.480], ["M9", 131.320, 187.480], ["M9", 131.320, 193.480], ["M9", 131.320, 199.480], ["M9", 133.960, 187.480], ["M9", 133.960, 193.480], ["M9", 133.960, 199.480], ["M9", 136.600, 187.480], ["M9", 136.600, 193.480], ["M9", 136.600, 199.480], ["M9", 139.240, 187.480], ["M9", 139.240, 193.480], ["M9", 139.240, 199.480], ["M9", 178.680, 37.480], ["M9", 178.680, 43.480], ["M9", 178.680, 49.480], ["M9", 181.320, 37.480], ["M9", 181.320, 43.480], ["M9", 181.320, 49.480], ["M9", 183.960, 37.480], ["M9", 183.960, 43.480], ["M9", 183.960, 49.480], ["M9", 186.600, 37.480], ["M9", 186.600, 43.480], ["M9", 186.600, 49.480], ["M9", 189.240, 37.480], ["M9", 189.240, 43.480], ["M9", 189.240, 49.480], ["M9", 178.680, 87.480], ["M9", 178.680, 93.480], ["M9", 178.680, 99.480], ["M9", 181.320, 87.480], ["M9", 181.320, 93.480], ["M9", 181.320, 99.480], ["M9", 183.960, 87.480], ["M9", 183.960, 93.480], ["M9", 183.960, 99.480], ["M9", 186.600, 87.480], ["M9", 186.600, 93.480], ["M9", 186.600, 99.480], ["M9", 189.240, 87.480], ["M9", 189.240, 93.480], ["M9", 189.240, 99.480], ["M9", 178.680, 137.480], ["M9", 178.680, 143.480], ["M9", 178.680, 149.480], ["M9", 181.320, 137.480], ["M9", 181.320, 143.480], ["M9", 181.320, 149.480], ["M9", 183.960, 137.480], ["M9", 183.960, 143.480], ["M9", 183.960, 149.480], ["M9", 186.600, 137.480], ["M9", 186.600, 143.480], ["M9", 186.600, 149.480], ["M9", 189.240, 137.480], ["M9", 189.240, 143.480], ["M9", 189.240, 149.480], ["M9", 178.680, 187.480], ["M9", 178.680, 193.480], ["M9", 178.680, 199.480], ["M9", 181.320, 187.480], ["M9", 181.320, 193.480], ["M9", 181.320, 199.480], ["M9", 183.960, 187.480], ["M9", 183.960, 193.480], ["M9", 183.960, 199.480], ["M9", 186.600, 187.480], ["M9", 186.600, 193.480], ["M9", 186.600, 199.480], ["M9", 189.240, 187.480], ["M9", 189.240, 193.480], ["M9", 189.240, 199.480], ["M9", 228.680, 37.480], ["M9", 228.680, 43.480], ["M9", 228.680, 49.480], ["M9", 231.320, 37.480], ["M9", 231.320, 43.480], ["M9", 231.320, 49.480], ["M9", 233.960, 37.480], ["M9", 233.960, 43.480], ["M9", 233.960, 49.480], ["M9", 236.600, 37.480], ["M9", 236.600, 43.480], ["M9", 236.600, 49.480], ["M9", 239.240, 37.480], ["M9", 239.240, 43.480], ["M9", 239.240, 49.480], ["M9", 228.680, 87.480], ["M9", 228.680, 93.480], ["M9", 228.680, 99.480], ["M9", 231.320, 87.480], ["M9", 231.320, 93.480], ["M9", 231.320, 99.480], ["M9", 233.960, 87.480], ["M9", 233.960, 93.480], ["M9", 233.960, 99.480], ["M9", 236.600, 87.480], ["M9", 236.600, 93.480], ["M9", 236.600, 99.480], ["M9", 239.240, 87.480], ["M9", 239.240, 93.480], ["M9", 239.240, 99.480], ["M9", 228.680, 137.480], ["M9", 228.680, 143.480], ["M9", 228.680, 149.480], ["M9", 231.320, 137.480], ["M9", 231.320, 143.480], ["M9", 231.320, 149.480], ["M9", 233.960, 137.480], ["M9", 233.960, 143.480], ["M9", 233.960, 149.480], ["M9", 236.600, 137.480], ["M9", 236.600, 143.480], ["M9", 236.600, 149.480], ["M9", 239.240, 137.480], ["M9", 239.240, 143.480], ["M9", 239.240, 149.480], ["M9", 228.680, 187.480], ["M9", 228.680, 193.480], ["M9", 228.680, 199.480], ["M9", 231.320, 187.480], ["M9", 231.320, 193.480], ["M9", 231.320, 199.480], ["M9", 233.960, 187.480], ["M9", 233.960, 193.480], ["M9", 233.960, 199.480], ["M9", 236.600, 187.480], ["M9", 236.600, 193.480], ["M9", 236.600, 199.480], ["M9", 239.240, 187.480], ["M9", 239.240, 193.480], ["M9", 239.240, 199.480], ["M9", 278.680, 37.480], ["M9", 278.680, 43.480], ["M9", 278.680, 49.480], ["M9", 281.320, 37.480], ["M9", 281.320, 43.480], ["M9", 281.320, 49.480], ["M9", 283.960, 37.480], ["M9", 283.960, 43.480], ["M9", 283.960, 49.480], ["M9", 286.600, 37.480], ["M9", 286.600, 43.480], ["M9", 286.600, 49.480], ["M9", 289.240, 37.480], ["M9", 289.240, 43.480], ["M9", 289.240, 49.480], ["M9", 278.680, 87.480], ["M9", 278.680, 93.480], ["M9", 278.680, 99.480], ["M9", 281.320, 87.480], ["M9", 281.320, 93.480], ["M9", 281.320, 99.480], ["M9", 283.960, 87.480], ["M9", 283.960, 93.480], ["M9", 283.960, 99.480], ["M9", 286.600, 87.480], ["M9", 286.600, 93.480], ["M9", 286.600, 99.480], ["M9", 289.240, 87.480], ["M9", 289.240, 93.480], ["M9", 289.240, 99.480], ["M9", 278.680, 137.480], ["M9", 278.680, 143.480], ["M9", 278.680, 149.480], ["M9", 281.320, 137.480], ["M9", 281.320, 143.480], ["M9", 281.320, 149.480], ["M9", 283.960, 137.480], ["M9", 283.960, 143.480], ["M9", 283.960, 149.480], ["M9", 286.600, 137.480], ["M9", 286.600, 143.480], ["M9", 286.600, 149.480], ["M9", 289.240, 137.480], ["M9", 289.240, 143.480], ["M9", 289.240, 149.480], ["M9", 278.680, 187.480], ["M9", 278.680, 193.480], ["M9", 278.680, 199.480], ["M9", 281.320, 187.480], ["M9", 281.320, 193.480], ["M9", 281.320, 199.480], ["M9", 283.960, 187.480], ["M9", 283.960, 193.480], ["M9", 283.960, 199.480], ["M9", 286.600, 187.480], ["M9", 286.600, 193.480], ["M9", 286.600, 199.480], ["M9", 289.240, 187.480], ["M9", 289.240, 193.480], ["M9", 289.240, 199.480]]
