include = "signoff/washita_dbf.limits.toml"
design = "$design"

[vars]
design = "design.json"
top = "build/washita_dbf/results/asap7/washita_dbf/base"
final = "build/washita_dbf/results/asap7/washita_dbf/eco_test"
partition = "build/dbf_partition/views"

stage = "6_final"

# Layout of the closing ECO round (make top-eco)
[files]
synth = "$top/1_2_yosys.v"
odb = "$final/$stage.odb"
gds = "$final/6_final.gds"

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

# Reconstruction with unit weights, at TAPS 3 as built and at 4 and 5, against the
# specification's 37 dB. The design's bench is at its limit of twelve runs, so this
# run stands as a bench of its own.
[[extra_bench]]
top = "washita_dbf_tb"
files = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_64x64.sv",
         "tb/models/fakeregfile_32x46.sv", "tb/dbf_tb_ahb_master.sv", "tb/dbf_tb_tap_driver.sv",
         "tb/dbf_tb_beam_checker.sv", "tb/washita_dbf_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reconstruct"]

[[extra_bench]]
top = "washita_dbf_tb"
files = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_64x64.sv",
         "tb/models/fakeregfile_32x46.sv", "tb/dbf_tb_ahb_master.sv", "tb/dbf_tb_tap_driver.sv",
         "tb/dbf_tb_beam_checker.sv", "tb/washita_dbf_tb.sv"]
timescale = "1ns/1ps"
defines = { DBF_TAPS = 4 }
plusargs = ["+test=reconstruct"]

[[extra_bench]]
top = "washita_dbf_tb"
files = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_64x64.sv",
         "tb/models/fakeregfile_32x46.sv", "tb/dbf_tb_ahb_master.sv", "tb/dbf_tb_tap_driver.sv",
         "tb/dbf_tb_beam_checker.sv", "tb/washita_dbf_tb.sv"]
timescale = "1ns/1ps"
defines = { DBF_TAPS = 5 }
plusargs = ["+test=reconstruct"]

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave with no wait states answers BUSY as IDLE and SEQ as NONSEQ, so only htrans[1] tells a transfer"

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
# Full load with a band switch running: frames back to back while the switch
# broadcasts, from edge E to its last shadow write (figures of test=workload)
workload = "test=workload"
from_ns = "broadcast_start_ns"
to_ns = "broadcast_end_ns"
sources.VDD = [["M9", 3.920, 8.480], ["M9", 3.920, 14.480], ["M9", 3.920, 20.480], ["M9", 9.200, 8.480], ["M9", 9.200, 14.480], ["M9", 9.200, 20.480], ["M9", 14.480, 8.480], ["M9", 14.480, 14.480], ["M9", 14.480, 20.480], ["M9", 3.920, 58.480], ["M9", 3.920, 64.480], ["M9", 3.920, 70.480], ["M9", 9.200, 58.480], ["M9", 9.200, 64.480], ["M9", 9.200, 70.480], ["M9", 14.480, 58.480], ["M9", 14.480, 64.480], ["M9", 14.480, 70.480], ["M9", 3.920, 108.480], ["M9", 3.920, 114.480], ["M9", 3.920, 120.480], ["M9", 9.200, 108.480], ["M9", 9.200, 114.480], ["M9", 9.200, 120.480], ["M9", 14.480, 108.480], ["M9", 14.480, 114.480], ["M9", 14.480, 120.480], ["M9", 3.920, 158.480], ["M9", 3.920, 164.480], ["M9", 3.920, 170.480], ["M9", 9.200, 158.480], ["M9", 9.200, 164.480], ["M9", 9.200, 170.480], ["M9", 14.480, 158.480], ["M9", 14.480, 164.480], ["M9", 14.480, 170.480], ["M9", 3.920, 208.480], ["M9", 3.920, 214.480], ["M9", 3.920, 220.480], ["M9", 9.200, 208.480], ["M9", 9.200, 214.480], ["M9", 9.200, 220.480], ["M9", 14.480, 208.480], ["M9", 14.480, 214.480], ["M9", 14.480, 220.480], ["M9", 3.920, 258.480], ["M9", 3.920, 264.480], ["M9", 3.920, 270.480], ["M9", 9.200, 258.480], ["M9", 9.200, 264.480], ["M9", 9.200, 270.480], ["M9", 14.480, 258.480], ["M9", 14.480, 264.480], ["M9", 14.480, 270.480], ["M9", 53.920, 8.480], ["M9", 53.920, 14.480], ["M9", 53.920, 20.480], ["M9", 59.200, 8.480], ["M9", 59.200, 14.480], ["M9", 59.200, 20.480], ["M9", 64.480, 8.480], ["M9", 64.480, 14.480], ["M9", 64.480, 20.480], ["M9", 53.920, 58.480], ["M9", 53.920, 64.480], ["M9", 53.920, 70.480], ["M9", 59.200, 58.480], ["M9", 59.200, 64.480], ["M9", 59.200, 70.480], ["M9", 64.480, 58.480], ["M9", 64.480, 64.480], ["M9", 64.480, 70.480], ["M9", 53.920, 108.480], ["M9", 53.920, 114.480], ["M9", 53.920, 120.480], ["M9", 59.200, 108.480], ["M9", 59.200, 114.480], ["M9", 59.200, 120.480], ["M9", 64.480, 108.480], ["M9", 64.480, 114.480], ["M9", 64.480, 120.480], ["M9", 53.920, 158.480], ["M9", 53.920, 164.480], ["M9", 53.920, 170.480], ["M9", 59.200, 158.480], ["M9", 59.200, 164.480], ["M9", 59.200, 170.480], ["M9", 64.480, 158.480], ["M9", 64.480, 164.480], ["M9", 64.480, 170.480], ["M9", 53.920, 208.480], ["M9", 53.920, 214.480], ["M9", 53.920, 220.480], ["M9", 59.200, 208.480], ["M9", 59.200, 214.480], ["M9", 59.200, 220.480], ["M9", 64.480, 208.480], ["M9", 64.480, 214.480], ["M9", 64.480, 220.480], ["M9", 53.920, 258.480], ["M9", 53.920, 264.480], ["M9", 53.920, 270.480], ["M9", 59.200, 258.480], ["M9", 59.200, 264.480], ["M9", 59.200, 270.480], ["M9", 64.480, 258.480], ["M9", 64.480, 264.480], ["M9", 64.480, 270.480], ["M9", 103.920, 8.480], ["M9", 103.920, 14.480], ["M9", 103.920, 20.480], ["M9", 109.200, 8.480], ["M9", 109.200, 14.480], ["M9", 109.200, 20.480], ["M9", 114.480, 8.480], ["M9", 114.480, 14.480], ["M9", 114.480, 20.480], ["M9", 103.920, 58.480], ["M9", 103.920, 64.480], ["M9", 103.920, 70.480], ["M9", 109.200, 58.480], ["M9", 109.200, 64.480], ["M9", 109.200, 70.480], ["M9", 114.480, 58.480], ["M9", 114.480, 64.480], ["M9", 114.480, 70.480], ["M9", 103.920, 108.480], ["M9", 103.920, 114.480], ["M9", 103.920, 120.480], ["M9", 109.200, 108.480], ["M9", 109.200, 114.480], ["M9", 109.200, 120.480], ["M9", 114.480, 108.480], ["M9", 114.480, 114.480], ["M9", 114.480, 120.480], ["M9", 103.920, 158.480], ["M9", 103.920, 164.480], ["M9", 103.920, 170.480], ["M9", 109.200, 158.480], ["M9", 109.200, 164.480], ["M9", 109.200, 170.480], ["M9", 114.480, 158.480], ["M9", 114.480, 164.480], ["M9", 114.480, 170.480], ["M9", 103.920, 208.480], ["M9", 103.920, 214.480], ["M9", 103.920, 220.480], ["M9", 109.200, 208.480], ["M9", 109.200, 214.480], ["M9", 109.200, 220.480], ["M9", 114.480, 208.480], ["M9", 114.480, 214.480], ["M9", 114.480, 220.480], ["M9", 103.920, 258.480], ["M9", 103.920, 264.480], ["M9", 103.920, 270.480], ["M9", 109.200, 258.480], ["M9", 109.200, 264.480], ["M9", 109.200, 270.480], ["M9", 114.480, 258.480], ["M9", 114.480, 264.480], ["M9", 114.480, 270.480], ["M9", 153.920, 8.480], ["M9", 153.920, 14.480], ["M9", 153.920, 20.480], ["M9", 159.200, 8.480], ["M9", 159.200, 14.480], ["M9", 159.200, 20.480], ["M9", 164.480, 8.480], ["M9", 164.480, 14.480], ["M9", 164.480, 20.480], ["M9", 153.920, 58.480], ["M9", 153.920, 64.480], ["M9", 153.920, 70.480], ["M9", 159.200, 58.480], ["M9", 159.200, 64.480], ["M9", 159.200, 70.480], ["M9", 164.480, 58.480], ["M9", 164.480, 64.480], ["M9", 164.480, 70.480], ["M9", 153.920, 108.480], ["M9", 153.920, 114.480], ["M9", 153.920, 120.480], ["M9", 159.200, 108.480], ["M9", 159.200, 114.480], ["M9", 159.200, 120.480], ["M9", 164.480, 108.480], ["M9", 164.480, 114.480], ["M9", 164.480, 120.480], ["M9", 153.920, 158.480], ["M9", 153.920, 164.480], ["M9", 153.920, 170.480], ["M9", 159.200, 158.480], ["M9", 159.200, 164.480], ["M9", 159.200, 170.480], ["M9", 164.480, 158.480], ["M9", 164.480, 164.480], ["M9", 164.480, 170.480], ["M9", 153.920, 208.480], ["M9", 153.920, 214.480], ["M9", 153.920, 220.480], ["M9", 159.200, 208.480], ["M9", 159.200, 214.480], ["M9", 159.200, 220.480], ["M9", 164.480, 208.480], ["M9", 164.480, 214.480], ["M9", 164.480, 220.480], ["M9", 153.920, 258.480], ["M9", 153.920, 264.480], ["M9", 153.920, 270.480], ["M9", 159.200, 258.480], ["M9", 159.200, 264.480], ["M9", 159.200, 270.480], ["M9", 164.480, 258.480], ["M9", 164.480, 264.480], ["M9", 164.480, 270.480], ["M9", 203.920, 8.480], ["M9", 203.920, 14.480], ["M9", 203.920, 20.480], ["M9", 209.200, 8.480], ["M9", 209.200, 14.480], ["M9", 209.200, 20.480], ["M9", 214.480, 8.480], ["M9", 214.480, 14.480], ["M9", 214.480, 20.480], ["M9", 203.920, 58.480], ["M9", 203.920, 64.480], ["M9", 203.920, 70.480], ["M9", 209.200, 58.480], ["M9", 209.200, 64.480], ["M9", 209.200, 70.480], ["M9", 214.480, 58.480], ["M9", 214.480, 64.480], ["M9", 214.480, 70.480], ["M9", 203.920, 108.480], ["M9", 203.920, 114.480], ["M9", 203.920, 120.480], ["M9", 209.200, 108.480], ["M9", 209.200, 114.480], ["M9", 209.200, 120.480], ["M9", 214.480, 108.480], ["M9", 214.480, 114.480], ["M9", 214.480, 120.480], ["M9", 203.920, 158.480], ["M9", 203.920, 164.480], ["M9", 203.920, 170.480], ["M9", 209.200, 158.480], ["M9", 209.200, 164.480], ["M9", 209.200, 170.480], ["M9", 214.480, 158.480], ["M9", 214.480, 164.480], ["M9", 214.480, 170.480], ["M9", 203.920, 208.480], ["M9", 203.920, 214.480], ["M9", 203.920, 220.480], ["M9", 209.200, 208.480], ["M9", 209.200, 214.480], ["M9", 209.200, 220.480], ["M9", 214.480, 208.480], ["M9", 214.480, 214.480], ["M9", 214.480, 220.480], ["M9", 203.920, 258.480], ["M9", 203.920, 264.480], ["M9", 203.920, 270.480], ["M9", 209.200, 258.480], ["M9", 209.200, 264.480], ["M9", 209.200, 270.480], ["M9", 214.480, 258.480], ["M9", 214.480, 264.480], ["M9", 214.480, 270.480], ["M9", 253.920, 8.480], ["M9", 253.920, 14.480], ["M9", 253.920, 20.480], ["M9", 259.200, 8.480], ["M9", 259.200, 14.480], ["M9", 259.200, 20.480], ["M9", 264.480, 8.480], ["M9", 264.480, 14.480], ["M9", 264.480, 20.480], ["M9", 253.920, 58.480], ["M9", 253.920, 64.480], ["M9", 253.920, 70.480], ["M9", 259.200, 58.480], ["M9", 259.200, 64.480], ["M9", 259.200, 70.480], ["M9", 264.480, 58.480], ["M9", 264.480, 64.480], ["M9", 264.480, 70.480], ["M9", 253.920, 108.480], ["M9", 253.920, 114.480], ["M9", 253.920, 120.480], ["M9", 259.200, 108.480], ["M9", 259.200, 114.480], ["M9", 259.200, 120.480], ["M9", 264.480, 108.480], ["M9", 264.480, 114.480], ["M9", 264.480, 120.480], ["M9", 253.920, 158.480], ["M9", 253.920, 164.480], ["M9", 253.920, 170.480], ["M9", 259.200, 158.480], ["M9", 259.200, 164.480], ["M9", 259.200, 170.480], ["M9", 264.480, 158.480], ["M9", 264.480, 164.480], ["M9", 264.480, 170.480], ["M9", 253.920, 208.480], ["M9", 253.920, 214.480], ["M9", 253.920, 220.480], ["M9", 259.200, 208.480], ["M9", 259.200, 214.480], ["M9", 259.200, 220.480], ["M9", 264.480, 208.480], ["M9", 264.480, 214.480], ["M9", 264.480, 220.480], ["M9", 253.920, 258.480], ["M9", 253.920, 264.480], ["M9", 253.920, 270.480], ["M9", 259.200, 258.480], ["M9", 259.200, 264.480], ["M9", 259.200, 270.480], ["M9", 264.480, 258.480], ["M9", 264.480, 264.480], ["M9", 264.480, 270.480], ["M9", 303.920, 8.480], ["M9", 303.920, 14.480], ["M9", 303.920, 20.480], ["M9", 309.200, 8.480], ["M9", 309.200, 14.480], ["M9", 309.200, 20.480], ["M9", 314.480, 8.480], ["M9", 314.480, 14.480], ["M9", 314.480, 20.480], ["M9", 303.920, 58.480], ["M9", 303.920, 64.480], ["M9", 303.920, 70.480], ["M9", 309.200, 58.480], ["M9", 309.200, 64.480], ["M9", 309.200, 70.480], ["M9", 314.480, 58.480], ["M9", 314.480, 64.480], ["M9", 314.480, 70.480], ["M9", 303.920, 108.480], ["M9", 303.920, 114.480], ["M9", 303.920, 120.480], ["M9", 309.200, 108.480], ["M9", 309.200, 114.480], ["M9", 309.200, 120.480], ["M9", 314.480, 108.480], ["M9", 314.480, 114.480], ["M9", 314.480, 120.480], ["M9", 303.920, 158.480], ["M9", 303.920, 164.480], ["M9", 303.920, 170.480], ["M9", 309.200, 158.480], ["M9", 309.200, 164.480], ["M9", 309.200, 170.480], ["M9", 314.480, 158.480], ["M9", 314.480, 164.480], ["M9", 314.480, 170.480], ["M9", 303.920, 208.480], ["M9", 303.920, 214.480], ["M9", 303.920, 220.480], ["M9", 309.200, 208.480], ["M9", 309.200, 214.480], ["M9", 309.200, 220.480], ["M9", 314.480, 208.480], ["M9", 314.480, 214.480], ["M9", 314.480, 220.480], ["M9", 303.920, 258.480], ["M9", 303.920, 264.480], ["M9", 303.920, 270.480], ["M9", 309.200, 258.480], ["M9", 309.200, 264.480], ["M9", 309.200, 270.480], ["M9", 314.480, 258.480], ["M9", 314.480, 264.480], ["M9", 314.480, 270.480], ["M9", 353.920, 8.480], ["M9", 353.920, 14.480], ["M9", 353.920, 20.480], ["M9", 359.200, 8.480], ["M9", 359.200, 14.480], ["M9", 359.200, 20.480], ["M9", 364.480, 8.480], ["M9", 364.480, 14.480], ["M9", 364.480, 20.480], ["M9", 353.920, 58.480], ["M9", 353.920, 64.480], ["M9", 353.920, 70.480], ["M9", 359.200, 58.480], ["M9", 359.200, 64.480], ["M9", 359.200, 70.480], ["M9", 364.480, 58.480], ["M9", 364.480, 64.480], ["M9", 364.480, 70.480], ["M9", 353.920, 108.480], ["M9", 353.920, 114.480], ["M9", 353.920, 120.480], ["M9", 359.200, 108.480], ["M9", 359.200, 114.480], ["M9", 359.200, 120.480], ["M9", 364.480, 108.480], ["M9", 364.480, 114.480], ["M9", 364.480, 120.480], ["M9", 353.920, 158.480], ["M9", 353.920, 164.480], ["M9", 353.920, 170.480], ["M9", 359.200, 158.480], ["M9", 359.200, 164.480], ["M9", 359.200, 170.480], ["M9", 364.480, 158.480], ["M9", 364.480, 164.480], ["M9", 364.480, 170.480], ["M9", 353.920, 208.480], ["M9", 353.920, 214.480], ["M9", 353.920, 220.480], ["M9", 359.200, 208.480], ["M9", 359.200, 214.480], ["M9", 359.200, 220.480], ["M9", 364.480, 208.480], ["M9", 364.480, 214.480], ["M9", 364.480, 220.480], ["M9", 353.920, 258.480], ["M9", 353.920, 264.480], ["M9", 353.920, 270.480], ["M9", 359.200, 258.480], ["M9", 359.200, 264.480], ["M9", 359.200, 270.480], ["M9", 364.480, 258.480], ["M9", 364.480, 264.480], ["M9", 364.480, 270.480], ["M9", 403.920, 8.480], ["M9", 403.920, 14.480], ["M9", 403.920, 20.480], ["M9", 409.200, 8.480], ["M9", 409.200, 14.480], ["M9", 409.200, 20.480], ["M9", 414.480, 8.480], ["M9", 414.480, 14.480], ["M9", 414.480, 20.480], ["M9", 403.920, 58.480], ["M9", 403.920, 64.480], ["M9", 403.920, 70.480], ["M9", 409.200, 58.480], ["M9", 409.200, 64.480], ["M9", 409.200, 70.480], ["M9", 414.480, 58.480], ["M9", 414.480, 64.480], ["M9", 414.480, 70.480], ["M9", 403.920, 108.480], ["M9", 403.920, 114.480], ["M9", 403.920, 120.480], ["M9", 409.200, 108.480], ["M9", 409.200, 114.480], ["M9", 409.200, 120.480], ["M9", 414.480, 108.480], ["M9", 414.480, 114.480], ["M9", 414.480, 120.480], ["M9", 403.920, 158.480], ["M9", 403.920, 164.480], ["M9", 403.920, 170.480], ["M9", 409.200, 158.480], ["M9", 409.200, 164.480], ["M9", 409.200, 170.480], ["M9", 414.480, 158.480], ["M9", 414.480, 164.480], ["M9", 414.480, 170.480], ["M9", 403.920, 208.480], ["M9", 403.920, 214.480], ["M9", 403.920, 220.480], ["M9", 409.200, 208.480], ["M9", 409.200, 214.480], ["M9", 409.200, 220.480], ["M9", 414.480, 208.480], ["M9", 414.480, 214.480], ["M9", 414.480, 220.480], ["M9", 403.920, 258.480], ["M9", 403.920, 264.480], ["M9", 403.920, 270.480], ["M9", 409.200, 258.480], ["M9", 409.200, 264.480], ["M9", 409.200, 270.480], ["M9", 414.480, 258.480], ["M9", 414.480, 264.480], ["M9", 414.480, 270.480]]
sources.VSS = [["M9", 28.920, 33.480], ["M9", 28.920, 39.480], ["M9", 28.920, 45.480], ["M9", 34.200, 33.480], ["M9", 34.200, 39.480], ["M9", 34.200, 45.480], ["M9", 39.480, 33.480], ["M9", 39.480, 39.480], ["M9", 39.480, 45.480], ["M9", 28.920, 83.480], ["M9", 28.920, 89.480], ["M9", 28.920, 95.480], ["M9", 34.200, 83.480], ["M9", 34.200, 89.480], ["M9", 34.200, 95.480], ["M9", 39.480, 83.480], ["M9", 39.480, 89.480], ["M9", 39.480, 95.480], ["M9", 28.920, 133.480], ["M9", 28.920, 139.480], ["M9", 28.920, 145.480], ["M9", 34.200, 133.480], ["M9", 34.200, 139.480], ["M9", 34.200, 145.480], ["M9", 39.480, 133.480], ["M9", 39.480, 139.480], ["M9", 39.480, 145.480], ["M9", 28.920, 183.480], ["M9", 28.920, 189.480], ["M9", 28.920, 195.480], ["M9", 34.200, 183.480], ["M9", 34.200, 189.480], ["M9", 34.200, 195.480], ["M9", 39.480, 183.480], ["M9", 39.480, 189.480], ["M9", 39.480, 195.480], ["M9", 28.920, 233.480], ["M9", 28.920, 239.480], ["M9", 28.920, 245.480], ["M9", 34.200, 233.480], ["M9", 34.200, 239.480], ["M9", 34.200, 245.480], ["M9", 39.480, 233.480], ["M9", 39.480, 239.480], ["M9", 39.480, 245.480], ["M9", 78.920, 33.480], ["M9", 78.920, 39.480], ["M9", 78.920, 45.480], ["M9", 84.200, 33.480], ["M9", 84.200, 39.480], ["M9", 84.200, 45.480], ["M9", 89.480, 33.480], ["M9", 89.480, 39.480], ["M9", 89.480, 45.480], ["M9", 78.920, 83.480], ["M9", 78.920, 89.480], ["M9", 78.920, 95.480], ["M9", 84.200, 83.480], ["M9", 84.200, 89.480], ["M9", 84.200, 95.480], ["M9", 89.480, 83.480], ["M9", 89.480, 89.480], ["M9", 89.480, 95.480], ["M9", 78.920, 133.480], ["M9", 78.920, 139.480], ["M9", 78.920, 145.480], ["M9", 84.200, 133.480], ["M9", 84.200, 139.480], ["M9", 84.200, 145.480], ["M9", 89.480, 133.480], ["M9", 89.480, 139.480], ["M9", 89.480, 145.480], ["M9", 78.920, 183.480], ["M9", 78.920, 189.480], ["M9", 78.920, 195.480], ["M9", 84.200, 183.480], ["M9", 84.200, 189.480], ["M9", 84.200, 195.480], ["M9", 89.480, 183.480], ["M9", 89.480, 189.480], ["M9", 89.480, 195.480], ["M9", 78.920, 233.480], ["M9", 78.920, 239.480], ["M9", 78.920, 245.480], ["M9", 84.200, 233.480], ["M9", 84.200, 239.480], ["M9", 84.200, 245.480], ["M9", 89.480, 233.480], ["M9", 89.480, 239.480], ["M9", 89.480, 245.480], ["M9", 128.920, 33.480], ["M9", 128.920, 39.480], ["M9", 128.920, 45.480], ["M9", 134.200, 33.480], ["M9", 134.200, 39.480], ["M9", 134.200, 45.480], ["M9", 139.480, 33.480], ["M9", 139.480, 39.480], ["M9", 139.480, 45.480], ["M9", 128.920, 83.480], ["M9", 128.920, 89.480], ["M9", 128.920, 95.480], ["M9", 134.200, 83.480], ["M9", 134.200, 89.480], ["M9", 134.200, 95.480], ["M9", 139.480, 83.480], ["M9", 139.480, 89.480], ["M9", 139.480, 95.480], ["M9", 128.920, 133.480], ["M9", 128.920, 139.480], ["M9", 128.920, 145.480], ["M9", 134.200, 133.480], ["M9", 134.200, 139.480], ["M9", 134.200, 145.480], ["M9", 139.480, 133.480], ["M9", 139.480, 139.480], ["M9", 139.480, 145.480], ["M9", 128.920, 183.480], ["M9", 128.920, 189.480], ["M9", 128.920, 195.480], ["M9", 134.200, 183.480], ["M9", 134.200, 189.480], ["M9", 134.200, 195.480], ["M9", 139.480, 183.480], ["M9", 139.480, 189.480], ["M9", 139.480, 195.480], ["M9", 128.920, 233.480], ["M9", 128.920, 239.480], ["M9", 128.920, 245.480], ["M9", 134.200, 233.480], ["M9", 134.200, 239.480], ["M9", 134.200, 245.480], ["M9", 139.480, 233.480], ["M9", 139.480, 239.480], ["M9", 139.480, 245.480], ["M9", 178.920, 33.480], ["M9", 178.920, 39.480], ["M9", 178.920, 45.480], ["M9", 184.200, 33.480], ["M9", 184.200, 39.480], ["M9", 184.200, 45.480], ["M9", 189.480, 33.480], ["M9", 189.480, 39.480], ["M9", 189.480, 45.480], ["M9", 178.920, 83.480], ["M9", 178.920, 89.480], ["M9", 178.920, 95.480], ["M9", 184.200, 83.480], ["M9", 184.200, 89.480], ["M9", 184.200, 95.480], ["M9", 189.480, 83.480], ["M9", 189.480, 89.480], ["M9", 189.480, 95.480], ["M9", 178.920, 133.480], ["M9", 178.920, 139.480], ["M9", 178.920, 145.480], ["M9", 184.200, 133.480], ["M9", 184.200, 139.480], ["M9", 184.200, 145.480], ["M9", 189.480, 133.480], ["M9", 189.480, 139.480], ["M9", 189.480, 145.480], ["M9", 178.920, 183.480], ["M9", 178.920, 189.480], ["M9", 178.920, 195.480], ["M9", 184.200, 183.480], ["M9", 184.200, 189.480], ["M9", 184.200, 195.480], ["M9", 189.480, 183.480], ["M9", 189.480, 189.480], ["M9", 189.480, 195.480], ["M9", 178.920, 233.480], ["M9", 178.920, 239.480], ["M9", 178.920, 245.480], ["M9", 184.200, 233.480], ["M9", 184.200, 239.480], ["M9", 184.200, 245.480], ["M9", 189.480, 233.480], ["M9", 189.480, 239.480], ["M9", 189.480, 245.480], ["M9", 228.920, 33.480], ["M9", 228.920, 39.480], ["M9", 228.920, 45.480], ["M9", 234.200, 33.480], ["M9", 234.200, 39.480], ["M9", 234.200, 45.480], ["M9", 239.480, 33.480], ["M9", 239.480, 39.480], ["M9", 239.480, 45.480], ["M9", 228.920, 83.480], ["M9", 228.920, 89.480], ["M9", 228.920, 95.480], ["M9", 234.200, 83.480], ["M9", 234.200, 89.480], ["M9", 234.200, 95.480], ["M9", 239.480, 83.480], ["M9", 239.480, 89.480], ["M9", 239.480, 95.480], ["M9", 228.920, 133.480], ["M9", 228.920, 139.480], ["M9", 228.920, 145.480], ["M9", 234.200, 133.480], ["M9", 234.200, 139.480], ["M9", 234.200, 145.480], ["M9", 239.480, 133.480], ["M9", 239.480, 139.480], ["M9", 239.480, 145.480], ["M9", 228.920, 183.480], ["M9", 228.920, 189.480], ["M9", 228.920, 195.480], ["M9", 234.200, 183.480], ["M9", 234.200, 189.480], ["M9", 234.200, 195.480], ["M9", 239.480, 183.480], ["M9", 239.480, 189.480], ["M9", 239.480, 195.480], ["M9", 228.920, 233.480], ["M9", 228.920, 239.480], ["M9", 228.920, 245.480], ["M9", 234.200, 233.480], ["M9", 234.200, 239.480], ["M9", 234.200, 245.480], ["M9", 239.480, 233.480], ["M9", 239.480, 239.480], ["M9", 239.480, 245.480], ["M9", 278.920, 33.480], ["M9", 278.920, 39.480], ["M9", 278.920, 45.480], ["M9", 284.200, 33.480], ["M9", 284.200, 39.480], ["M9", 284.200, 45.480], ["M9", 289.480, 33.480], ["M9", 289.480, 39.480], ["M9", 289.480, 45.480], ["M9", 278.920, 83.480], ["M9", 278.920, 89.480], ["M9", 278.920, 95.480], ["M9", 284.200, 83.480], ["M9", 284.200, 89.480], ["M9", 284.200, 95.480], ["M9", 289.480, 83.480], ["M9", 289.480, 89.480], ["M9", 289.480, 95.480], ["M9", 278.920, 133.480], ["M9", 278.920, 139.480], ["M9", 278.920, 145.480], ["M9", 284.200, 133.480], ["M9", 284.200, 139.480], ["M9", 284.200, 145.480], ["M9", 289.480, 133.480], ["M9", 289.480, 139.480], ["M9", 289.480, 145.480], ["M9", 278.920, 183.480], ["M9", 278.920, 189.480], ["M9", 278.920, 195.480], ["M9", 284.200, 183.480], ["M9", 284.200, 189.480], ["M9", 284.200, 195.480], ["M9", 289.480, 183.480], ["M9", 289.480, 189.480], ["M9", 289.480, 195.480], ["M9", 278.920, 233.480], ["M9", 278.920, 239.480], ["M9", 278.920, 245.480], ["M9", 284.200, 233.480], ["M9", 284.200, 239.480], ["M9", 284.200, 245.480], ["M9", 289.480, 233.480], ["M9", 289.480, 239.480], ["M9", 289.480, 245.480], ["M9", 328.920, 33.480], ["M9", 328.920, 39.480], ["M9", 328.920, 45.480], ["M9", 334.200, 33.480], ["M9", 334.200, 39.480], ["M9", 334.200, 45.480], ["M9", 339.480, 33.480], ["M9", 339.480, 39.480], ["M9", 339.480, 45.480], ["M9", 328.920, 83.480], ["M9", 328.920, 89.480], ["M9", 328.920, 95.480], ["M9", 334.200, 83.480], ["M9", 334.200, 89.480], ["M9", 334.200, 95.480], ["M9", 339.480, 83.480], ["M9", 339.480, 89.480], ["M9", 339.480, 95.480], ["M9", 328.920, 133.480], ["M9", 328.920, 139.480], ["M9", 328.920, 145.480], ["M9", 334.200, 133.480], ["M9", 334.200, 139.480], ["M9", 334.200, 145.480], ["M9", 339.480, 133.480], ["M9", 339.480, 139.480], ["M9", 339.480, 145.480], ["M9", 328.920, 183.480], ["M9", 328.920, 189.480], ["M9", 328.920, 195.480], ["M9", 334.200, 183.480], ["M9", 334.200, 189.480], ["M9", 334.200, 195.480], ["M9", 339.480, 183.480], ["M9", 339.480, 189.480], ["M9", 339.480, 195.480], ["M9", 328.920, 233.480], ["M9", 328.920, 239.480], ["M9", 328.920, 245.480], ["M9", 334.200, 233.480], ["M9", 334.200, 239.480], ["M9", 334.200, 245.480], ["M9", 339.480, 233.480], ["M9", 339.480, 239.480], ["M9", 339.480, 245.480], ["M9", 378.920, 33.480], ["M9", 378.920, 39.480], ["M9", 378.920, 45.480], ["M9", 384.200, 33.480], ["M9", 384.200, 39.480], ["M9", 384.200, 45.480], ["M9", 389.480, 33.480], ["M9", 389.480, 39.480], ["M9", 389.480, 45.480], ["M9", 378.920, 83.480], ["M9", 378.920, 89.480], ["M9", 378.920, 95.480], ["M9", 384.200, 83.480], ["M9", 384.200, 89.480], ["M9", 384.200, 95.480], ["M9", 389.480, 83.480], ["M9", 389.480, 89.480], ["M9", 389.480, 95.480], ["M9", 378.920, 133.480], ["M9", 378.920, 139.480], ["M9", 378.920, 145.480], ["M9", 384.200, 133.480], ["M9", 384.200, 139.480], ["M9", 384.200, 145.480], ["M9", 389.480, 133.480], ["M9", 389.480, 139.480], ["M9", 389.480, 145.480], ["M9", 378.920, 183.480], ["M9", 378.920, 189.480], ["M9", 378.920, 195.480], ["M9", 384.200, 183.480], ["M9", 384.200, 189.480], ["M9", 384.200, 195.480], ["M9", 389.480, 183.480], ["M9", 389.480, 189.480], ["M9", 389.480, 195.480], ["M9", 378.920, 233.480], ["M9", 378.920, 239.480], ["M9", 378.920, 245.480], ["M9", 384.200, 233.480], ["M9", 384.200, 239.480], ["M9", 384.200, 245.480], ["M9", 389.480, 233.480], ["M9", 389.480, 239.480], ["M9", 389.480, 245.480]]
