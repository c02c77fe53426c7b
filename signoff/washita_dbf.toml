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
sources.VDD = [["M9", 3.200, 8.480], ["M9", 3.200, 14.480], ["M9", 3.200, 20.480], ["M9", 6.200, 8.480], ["M9", 6.200, 14.480], ["M9", 6.200, 20.480], ["M9", 9.200, 8.480], ["M9", 9.200, 14.480], ["M9", 9.200, 20.480], ["M9", 12.200, 8.480], ["M9", 12.200, 14.480], ["M9", 12.200, 20.480], ["M9", 15.200, 8.480], ["M9", 15.200, 14.480], ["M9", 15.200, 20.480], ["M9", 3.200, 58.480], ["M9", 3.200, 64.480], ["M9", 3.200, 70.480], ["M9", 6.200, 58.480], ["M9", 6.200, 64.480], ["M9", 6.200, 70.480], ["M9", 9.200, 58.480], ["M9", 9.200, 64.480], ["M9", 9.200, 70.480], ["M9", 12.200, 58.480], ["M9", 12.200, 64.480], ["M9", 12.200, 70.480], ["M9", 15.200, 58.480], ["M9", 15.200, 64.480], ["M9", 15.200, 70.480], ["M9", 3.200, 108.480], ["M9", 3.200, 114.480], ["M9", 3.200, 120.480], ["M9", 6.200, 108.480], ["M9", 6.200, 114.480], ["M9", 6.200, 120.480], ["M9", 9.200, 108.480], ["M9", 9.200, 114.480], ["M9", 9.200, 120.480], ["M9", 12.200, 108.480], ["M9", 12.200, 114.480], ["M9", 12.200, 120.480], ["M9", 15.200, 108.480], ["M9", 15.200, 114.480], ["M9", 15.200, 120.480], ["M9", 3.200, 158.480], ["M9", 3.200, 164.480], ["M9", 3.200, 170.480], ["M9", 6.200, 158.480], ["M9", 6.200, 164.480], ["M9", 6.200, 170.480], ["M9", 9.200, 158.480], ["M9", 9.200, 164.480], ["M9", 9.200, 170.480], ["M9", 12.200, 158.480], ["M9", 12.200, 164.480], ["M9", 12.200, 170.480], ["M9", 15.200, 158.480], ["M9", 15.200, 164.480], ["M9", 15.200, 170.480], ["M9", 3.200, 208.480], ["M9", 3.200, 214.480], ["M9", 3.200, 220.480], ["M9", 6.200, 208.480], ["M9", 6.200, 214.480], ["M9", 6.200, 220.480], ["M9", 9.200, 208.480], ["M9", 9.200, 214.480], ["M9", 9.200, 220.480], ["M9", 12.200, 208.480], ["M9", 12.200, 214.480], ["M9", 12.200, 220.480], ["M9", 15.200, 208.480], ["M9", 15.200, 214.480], ["M9", 15.200, 220.480], ["M9", 3.200, 258.480], ["M9", 3.200, 264.480], ["M9", 3.200, 270.480], ["M9", 6.200, 258.480], ["M9", 6.200, 264.480], ["M9", 6.200, 270.480], ["M9", 9.200, 258.480], ["M9", 9.200, 264.480], ["M9", 9.200, 270.480], ["M9", 12.200, 258.480], ["M9", 12.200, 264.480], ["M9", 12.200, 270.480], ["M9", 15.200, 258.480], ["M9", 15.200, 264.480], ["M9", 15.200, 270.480], ["M9", 53.200, 8.480], ["M9", 53.200, 14.480], ["M9", 53.200, 20.480], ["M9", 56.200, 8.480], ["M9", 56.200, 14.480], ["M9", 56.200, 20.480], ["M9", 59.200, 8.480], ["M9", 59.200, 14.480], ["M9", 59.200, 20.480], ["M9", 62.200, 8.480], ["M9", 62.200, 14.480], ["M9", 62.200, 20.480], ["M9", 65.200, 8.480], ["M9", 65.200, 14.480], ["M9", 65.200, 20.480], ["M9", 53.200, 58.480], ["M9", 53.200, 64.480], ["M9", 53.200, 70.480], ["M9", 56.200, 58.480], ["M9", 56.200, 64.480], ["M9", 56.200, 70.480], ["M9", 59.200, 58.480], ["M9", 59.200, 64.480], ["M9", 59.200, 70.480], ["M9", 62.200, 58.480], ["M9", 62.200, 64.480], ["M9", 62.200, 70.480], ["M9", 65.200, 58.480], ["M9", 65.200, 64.480], ["M9", 65.200, 70.480], ["M9", 53.200, 108.480], ["M9", 53.200, 114.480], ["M9", 53.200, 120.480], ["M9", 56.200, 108.480], ["M9", 56.200, 114.480], ["M9", 56.200, 120.480], ["M9", 59.200, 108.480], ["M9", 59.200, 114.480], ["M9", 59.200, 120.480], ["M9", 62.200, 108.480], ["M9", 62.200, 114.480], ["M9", 62.200, 120.480], ["M9", 65.200, 108.480], ["M9", 65.200, 114.480], ["M9", 65.200, 120.480], ["M9", 53.200, 158.480], ["M9", 53.200, 164.480], ["M9", 53.200, 170.480], ["M9", 56.200, 158.480], ["M9", 56.200, 164.480], ["M9", 56.200, 170.480], ["M9", 59.200, 158.480], ["M9", 59.200, 164.480], ["M9", 59.200, 170.480], ["M9", 62.200, 158.480], ["M9", 62.200, 164.480], ["M9", 62.200, 170.480], ["M9", 65.200, 158.480], ["M9", 65.200, 164.480], ["M9", 65.200, 170.480], ["M9", 53.200, 208.480], ["M9", 53.200, 214.480], ["M9", 53.200, 220.480], ["M9", 56.200, 208.480], ["M9", 56.200, 214.480], ["M9", 56.200, 220.480], ["M9", 59.200, 208.480], ["M9", 59.200, 214.480], ["M9", 59.200, 220.480], ["M9", 62.200, 208.480], ["M9", 62.200, 214.480], ["M9", 62.200, 220.480], ["M9", 65.200, 208.480], ["M9", 65.200, 214.480], ["M9", 65.200, 220.480], ["M9", 53.200, 258.480], ["M9", 53.200, 264.480], ["M9", 53.200, 270.480], ["M9", 56.200, 258.480], ["M9", 56.200, 264.480], ["M9", 56.200, 270.480], ["M9", 59.200, 258.480], ["M9", 59.200, 264.480], ["M9", 59.200, 270.480], ["M9", 62.200, 258.480], ["M9", 62.200, 264.480], ["M9", 62.200, 270.480], ["M9", 65.200, 258.480], ["M9", 65.200, 264.480], ["M9", 65.200, 270.480], ["M9", 103.200, 8.480], ["M9", 103.200, 14.480], ["M9", 103.200, 20.480], ["M9", 106.200, 8.480], ["M9", 106.200, 14.480], ["M9", 106.200, 20.480], ["M9", 109.200, 8.480], ["M9", 109.200, 14.480], ["M9", 109.200, 20.480], ["M9", 112.200, 8.480], ["M9", 112.200, 14.480], ["M9", 112.200, 20.480], ["M9", 115.200, 8.480], ["M9", 115.200, 14.480], ["M9", 115.200, 20.480], ["M9", 103.200, 58.480], ["M9", 103.200, 64.480], ["M9", 103.200, 70.480], ["M9", 106.200, 58.480], ["M9", 106.200, 64.480], ["M9", 106.200, 70.480], ["M9", 109.200, 58.480], ["M9", 109.200, 64.480], ["M9", 109.200, 70.480], ["M9", 112.200, 58.480], ["M9", 112.200, 64.480], ["M9", 112.200, 70.480], ["M9", 115.200, 58.480], ["M9", 115.200, 64.480], ["M9", 115.200, 70.480], ["M9", 103.200, 108.480], ["M9", 103.200, 114.480], ["M9", 103.200, 120.480], ["M9", 106.200, 108.480], ["M9", 106.200, 114.480], ["M9", 106.200, 120.480], ["M9", 109.200, 108.480], ["M9", 109.200, 114.480], ["M9", 109.200, 120.480], ["M9", 112.200, 108.480], ["M9", 112.200, 114.480], ["M9", 112.200, 120.480], ["M9", 115.200, 108.480], ["M9", 115.200, 114.480], ["M9", 115.200, 120.480], ["M9", 103.200, 158.480], ["M9", 103.200, 164.480], ["M9", 103.200, 170.480], ["M9", 106.200, 158.480], ["M9", 106.200, 164.480], ["M9", 106.200, 170.480], ["M9", 109.200, 158.480], ["M9", 109.200, 164.480], ["M9", 109.200, 170.480], ["M9", 112.200, 158.480], ["M9", 112.200, 164.480], ["M9", 112.200, 170.480], ["M9", 115.200, 158.480], ["M9", 115.200, 164.480], ["M9", 115.200, 170.480], ["M9", 103.200, 208.480], ["M9", 103.200, 214.480], ["M9", 103.200, 220.480], ["M9", 106.200, 208.480], ["M9", 106.200, 214.480], ["M9", 106.200, 220.480], ["M9", 109.200, 208.480], ["M9", 109.200, 214.480], ["M9", 109.200, 220.480], ["M9", 112.200, 208.480], ["M9", 112.200, 214.480], ["M9", 112.200, 220.480], ["M9", 115.200, 208.480], ["M9", 115.200, 214.480], ["M9", 115.200, 220.480], ["M9", 103.200, 258.480], ["M9", 103.200, 264.480], ["M9", 103.200, 270.480], ["M9", 106.200, 258.480], ["M9", 106.200, 264.480], ["M9", 106.200, 270.480], ["M9", 109.200, 258.480], ["M9", 109.200, 264.480], ["M9", 109.200, 270.480], ["M9", 112.200, 258.480], ["M9", 112.200, 264.480], ["M9", 112.200, 270.480], ["M9", 115.200, 258.480], ["M9", 115.200, 264.480], ["M9", 115.200, 270.480], ["M9", 153.200, 8.480], ["M9", 153.200, 14.480], ["M9", 153.200, 20.480], ["M9", 156.200, 8.480], ["M9", 156.200, 14.480], ["M9", 156.200, 20.480], ["M9", 159.200, 8.480], ["M9", 159.200, 14.480], ["M9", 159.200, 20.480], ["M9", 162.200, 8.480], ["M9", 162.200, 14.480], ["M9", 162.200, 20.480], ["M9", 165.200, 8.480], ["M9", 165.200, 14.480], ["M9", 165.200, 20.480], ["M9", 153.200, 58.480], ["M9", 153.200, 64.480], ["M9", 153.200, 70.480], ["M9", 156.200, 58.480], ["M9", 156.200, 64.480], ["M9", 156.200, 70.480], ["M9", 159.200, 58.480], ["M9", 159.200, 64.480], ["M9", 159.200, 70.480], ["M9", 162.200, 58.480], ["M9", 162.200, 64.480], ["M9", 162.200, 70.480], ["M9", 165.200, 58.480], ["M9", 165.200, 64.480], ["M9", 165.200, 70.480], ["M9", 153.200, 108.480], ["M9", 153.200, 114.480], ["M9", 153.200, 120.480], ["M9", 156.200, 108.480], ["M9", 156.200, 114.480], ["M9", 156.200, 120.480], ["M9", 159.200, 108.480], ["M9", 159.200, 114.480], ["M9", 159.200, 120.480], ["M9", 162.200, 108.480], ["M9", 162.200, 114.480], ["M9", 162.200, 120.480], ["M9", 165.200, 108.480], ["M9", 165.200, 114.480], ["M9", 165.200, 120.480], ["M9", 153.200, 158.480], ["M9", 153.200, 164.480], ["M9", 153.200, 170.480], ["M9", 156.200, 158.480], ["M9", 156.200, 164.480], ["M9", 156.200, 170.480], ["M9", 159.200, 158.480], ["M9", 159.200, 164.480], ["M9", 159.200, 170.480], ["M9", 162.200, 158.480], ["M9", 162.200, 164.480], ["M9", 162.200, 170.480], ["M9", 165.200, 158.480], ["M9", 165.200, 164.480], ["M9", 165.200, 170.480], ["M9", 153.200, 208.480], ["M9", 153.200, 214.480], ["M9", 153.200, 220.480], ["M9", 156.200, 208.480], ["M9", 156.200, 214.480], ["M9", 156.200, 220.480], ["M9", 159.200, 208.480], ["M9", 159.200, 214.480], ["M9", 159.200, 220.480], ["M9", 162.200, 208.480], ["M9", 162.200, 214.480], ["M9", 162.200, 220.480], ["M9", 165.200, 208.480], ["M9", 165.200, 214.480], ["M9", 165.200, 220.480], ["M9", 153.200, 258.480], ["M9", 153.200, 264.480], ["M9", 153.200, 270.480], ["M9", 156.200, 258.480], ["M9", 156.200, 264.480], ["M9", 156.200, 270.480], ["M9", 159.200, 258.480], ["M9", 159.200, 264.480], ["M9", 159.200, 270.480], ["M9", 162.200, 258.480], ["M9", 162.200, 264.480], ["M9", 162.200, 270.480], ["M9", 165.200, 258.480], ["M9", 165.200, 264.480], ["M9", 165.200, 270.480], ["M9", 203.200, 8.480], ["M9", 203.200, 14.480], ["M9", 203.200, 20.480], ["M9", 206.200, 8.480], ["M9", 206.200, 14.480], ["M9", 206.200, 20.480], ["M9", 209.200, 8.480], ["M9", 209.200, 14.480], ["M9", 209.200, 20.480], ["M9", 212.200, 8.480], ["M9", 212.200, 14.480], ["M9", 212.200, 20.480], ["M9", 215.200, 8.480], ["M9", 215.200, 14.480], ["M9", 215.200, 20.480], ["M9", 203.200, 58.480], ["M9", 203.200, 64.480], ["M9", 203.200, 70.480], ["M9", 206.200, 58.480], ["M9", 206.200, 64.480], ["M9", 206.200, 70.480], ["M9", 209.200, 58.480], ["M9", 209.200, 64.480], ["M9", 209.200, 70.480], ["M9", 212.200, 58.480], ["M9", 212.200, 64.480], ["M9", 212.200, 70.480], ["M9", 215.200, 58.480], ["M9", 215.200, 64.480], ["M9", 215.200, 70.480], ["M9", 203.200, 108.480], ["M9", 203.200, 114.480], ["M9", 203.200, 120.480], ["M9", 206.200, 108.480], ["M9", 206.200, 114.480], ["M9", 206.200, 120.480], ["M9", 209.200, 108.480], ["M9", 209.200, 114.480], ["M9", 209.200, 120.480], ["M9", 212.200, 108.480], ["M9", 212.200, 114.480], ["M9", 212.200, 120.480], ["M9", 215.200, 108.480], ["M9", 215.200, 114.480], ["M9", 215.200, 120.480], ["M9", 203.200, 158.480], ["M9", 203.200, 164.480], ["M9", 203.200, 170.480], ["M9", 206.200, 158.480], ["M9", 206.200, 164.480], ["M9", 206.200, 170.480], ["M9", 209.200, 158.480], ["M9", 209.200, 164.480], ["M9", 209.200, 170.480], ["M9", 212.200, 158.480], ["M9", 212.200, 164.480], ["M9", 212.200, 170.480], ["M9", 215.200, 158.480], ["M9", 215.200, 164.480], ["M9", 215.200, 170.480], ["M9", 203.200, 208.480], ["M9", 203.200, 214.480], ["M9", 203.200, 220.480], ["M9", 206.200, 208.480], ["M9", 206.200, 214.480], ["M9", 206.200, 220.480], ["M9", 209.200, 208.480], ["M9", 209.200, 214.480], ["M9", 209.200, 220.480], ["M9", 212.200, 208.480], ["M9", 212.200, 214.480], ["M9", 212.200, 220.480], ["M9", 215.200, 208.480], ["M9", 215.200, 214.480], ["M9", 215.200, 220.480], ["M9", 203.200, 258.480], ["M9", 203.200, 264.480], ["M9", 203.200, 270.480], ["M9", 206.200, 258.480], ["M9", 206.200, 264.480], ["M9", 206.200, 270.480], ["M9", 209.200, 258.480], ["M9", 209.200, 264.480], ["M9", 209.200, 270.480], ["M9", 212.200, 258.480], ["M9", 212.200, 264.480], ["M9", 212.200, 270.480], ["M9", 215.200, 258.480], ["M9", 215.200, 264.480], ["M9", 215.200, 270.480], ["M9", 253.200, 8.480], ["M9", 253.200, 14.480], ["M9", 253.200, 20.480], ["M9", 256.200, 8.480], ["M9", 256.200, 14.480], ["M9", 256.200, 20.480], ["M9", 259.200, 8.480], ["M9", 259.200, 14.480], ["M9", 259.200, 20.480], ["M9", 262.200, 8.480], ["M9", 262.200, 14.480], ["M9", 262.200, 20.480], ["M9", 265.200, 8.480], ["M9", 265.200, 14.480], ["M9", 265.200, 20.480], ["M9", 253.200, 58.480], ["M9", 253.200, 64.480], ["M9", 253.200, 70.480], ["M9", 256.200, 58.480], ["M9", 256.200, 64.480], ["M9", 256.200, 70.480], ["M9", 259.200, 58.480], ["M9", 259.200, 64.480], ["M9", 259.200, 70.480], ["M9", 262.200, 58.480], ["M9", 262.200, 64.480], ["M9", 262.200, 70.480], ["M9", 265.200, 58.480], ["M9", 265.200, 64.480], ["M9", 265.200, 70.480], ["M9", 253.200, 108.480], ["M9", 253.200, 114.480], ["M9", 253.200, 120.480], ["M9", 256.200, 108.480], ["M9", 256.200, 114.480], ["M9", 256.200, 120.480], ["M9", 259.200, 108.480], ["M9", 259.200, 114.480], ["M9", 259.200, 120.480], ["M9", 262.200, 108.480], ["M9", 262.200, 114.480], ["M9", 262.200, 120.480], ["M9", 265.200, 108.480], ["M9", 265.200, 114.480], ["M9", 265.200, 120.480], ["M9", 253.200, 158.480], ["M9", 253.200, 164.480], ["M9", 253.200, 170.480], ["M9", 256.200, 158.480], ["M9", 256.200, 164.480], ["M9", 256.200, 170.480], ["M9", 259.200, 158.480], ["M9", 259.200, 164.480], ["M9", 259.200, 170.480], ["M9", 262.200, 158.480], ["M9", 262.200, 164.480], ["M9", 262.200, 170.480], ["M9", 265.200, 158.480], ["M9", 265.200, 164.480], ["M9", 265.200, 170.480], ["M9", 253.200, 208.480], ["M9", 253.200, 214.480], ["M9", 253.200, 220.480], ["M9", 256.200, 208.480], ["M9", 256.200, 214.480], ["M9", 256.200, 220.480], ["M9", 259.200, 208.480], ["M9", 259.200, 214.480], ["M9", 259.200, 220.480], ["M9", 262.200, 208.480], ["M9", 262.200, 214.480], ["M9", 262.200, 220.480], ["M9", 265.200, 208.480], ["M9", 265.200, 214.480], ["M9", 265.200, 220.480], ["M9", 253.200, 258.480], ["M9", 253.200, 264.480], ["M9", 253.200, 270.480], ["M9", 256.200, 258.480], ["M9", 256.200, 264.480], ["M9", 256.200, 270.480], ["M9", 259.200, 258.480], ["M9", 259.200, 264.480], ["M9", 259.200, 270.480], ["M9", 262.200, 258.480], ["M9", 262.200, 264.480], ["M9", 262.200, 270.480], ["M9", 265.200, 258.480], ["M9", 265.200, 264.480], ["M9", 265.200, 270.480], ["M9", 303.200, 8.480], ["M9", 303.200, 14.480], ["M9", 303.200, 20.480], ["M9", 306.200, 8.480], ["M9", 306.200, 14.480], ["M9", 306.200, 20.480], ["M9", 309.200, 8.480], ["M9", 309.200, 14.480], ["M9", 309.200, 20.480], ["M9", 312.200, 8.480], ["M9", 312.200, 14.480], ["M9", 312.200, 20.480], ["M9", 315.200, 8.480], ["M9", 315.200, 14.480], ["M9", 315.200, 20.480], ["M9", 303.200, 58.480], ["M9", 303.200, 64.480], ["M9", 303.200, 70.480], ["M9", 306.200, 58.480], ["M9", 306.200, 64.480], ["M9", 306.200, 70.480], ["M9", 309.200, 58.480], ["M9", 309.200, 64.480], ["M9", 309.200, 70.480], ["M9", 312.200, 58.480], ["M9", 312.200, 64.480], ["M9", 312.200, 70.480], ["M9", 315.200, 58.480], ["M9", 315.200, 64.480], ["M9", 315.200, 70.480], ["M9", 303.200, 108.480], ["M9", 303.200, 114.480], ["M9", 303.200, 120.480], ["M9", 306.200, 108.480], ["M9", 306.200, 114.480], ["M9", 306.200, 120.480], ["M9", 309.200, 108.480], ["M9", 309.200, 114.480], ["M9", 309.200, 120.480], ["M9", 312.200, 108.480], ["M9", 312.200, 114.480], ["M9", 312.200, 120.480], ["M9", 315.200, 108.480], ["M9", 315.200, 114.480], ["M9", 315.200, 120.480], ["M9", 303.200, 158.480], ["M9", 303.200, 164.480], ["M9", 303.200, 170.480], ["M9", 306.200, 158.480], ["M9", 306.200, 164.480], ["M9", 306.200, 170.480], ["M9", 309.200, 158.480], ["M9", 309.200, 164.480], ["M9", 309.200, 170.480], ["M9", 312.200, 158.480], ["M9", 312.200, 164.480], ["M9", 312.200, 170.480], ["M9", 315.200, 158.480], ["M9", 315.200, 164.480], ["M9", 315.200, 170.480], ["M9", 303.200, 208.480], ["M9", 303.200, 214.480], ["M9", 303.200, 220.480], ["M9", 306.200, 208.480], ["M9", 306.200, 214.480], ["M9", 306.200, 220.480], ["M9", 309.200, 208.480], ["M9", 309.200, 214.480], ["M9", 309.200, 220.480], ["M9", 312.200, 208.480], ["M9", 312.200, 214.480], ["M9", 312.200, 220.480], ["M9", 315.200, 208.480], ["M9", 315.200, 214.480], ["M9", 315.200, 220.480], ["M9", 303.200, 258.480], ["M9", 303.200, 264.480], ["M9", 303.200, 270.480], ["M9", 306.200, 258.480], ["M9", 306.200, 264.480], ["M9", 306.200, 270.480], ["M9", 309.200, 258.480], ["M9", 309.200, 264.480], ["M9", 309.200, 270.480], ["M9", 312.200, 258.480], ["M9", 312.200, 264.480], ["M9", 312.200, 270.480], ["M9", 315.200, 258.480], ["M9", 315.200, 264.480], ["M9", 315.200, 270.480], ["M9", 353.200, 8.480], ["M9", 353.200, 14.480], ["M9", 353.200, 20.480], ["M9", 356.200, 8.480], ["M9", 356.200, 14.480], ["M9", 356.200, 20.480], ["M9", 359.200, 8.480], ["M9", 359.200, 14.480], ["M9", 359.200, 20.480], ["M9", 362.200, 8.480], ["M9", 362.200, 14.480], ["M9", 362.200, 20.480], ["M9", 365.200, 8.480], ["M9", 365.200, 14.480], ["M9", 365.200, 20.480], ["M9", 353.200, 58.480], ["M9", 353.200, 64.480], ["M9", 353.200, 70.480], ["M9", 356.200, 58.480], ["M9", 356.200, 64.480], ["M9", 356.200, 70.480], ["M9", 359.200, 58.480], ["M9", 359.200, 64.480], ["M9", 359.200, 70.480], ["M9", 362.200, 58.480], ["M9", 362.200, 64.480], ["M9", 362.200, 70.480], ["M9", 365.200, 58.480], ["M9", 365.200, 64.480], ["M9", 365.200, 70.480], ["M9", 353.200, 108.480], ["M9", 353.200, 114.480], ["M9", 353.200, 120.480], ["M9", 356.200, 108.480], ["M9", 356.200, 114.480], ["M9", 356.200, 120.480], ["M9", 359.200, 108.480], ["M9", 359.200, 114.480], ["M9", 359.200, 120.480], ["M9", 362.200, 108.480], ["M9", 362.200, 114.480], ["M9", 362.200, 120.480], ["M9", 365.200, 108.480], ["M9", 365.200, 114.480], ["M9", 365.200, 120.480], ["M9", 353.200, 158.480], ["M9", 353.200, 164.480], ["M9", 353.200, 170.480], ["M9", 356.200, 158.480], ["M9", 356.200, 164.480], ["M9", 356.200, 170.480], ["M9", 359.200, 158.480], ["M9", 359.200, 164.480], ["M9", 359.200, 170.480], ["M9", 362.200, 158.480], ["M9", 362.200, 164.480], ["M9", 362.200, 170.480], ["M9", 365.200, 158.480], ["M9", 365.200, 164.480], ["M9", 365.200, 170.480], ["M9", 353.200, 208.480], ["M9", 353.200, 214.480], ["M9", 353.200, 220.480], ["M9", 356.200, 208.480], ["M9", 356.200, 214.480], ["M9", 356.200, 220.480], ["M9", 359.200, 208.480], ["M9", 359.200, 214.480], ["M9", 359.200, 220.480], ["M9", 362.200, 208.480], ["M9", 362.200, 214.480], ["M9", 362.200, 220.480], ["M9", 365.200, 208.480], ["M9", 365.200, 214.480], ["M9", 365.200, 220.480], ["M9", 353.200, 258.480], ["M9", 353.200, 264.480], ["M9", 353.200, 270.480], ["M9", 356.200, 258.480], ["M9", 356.200, 264.480], ["M9", 356.200, 270.480], ["M9", 359.200, 258.480], ["M9", 359.200, 264.480], ["M9", 359.200, 270.480], ["M9", 362.200, 258.480], ["M9", 362.200, 264.480], ["M9", 362.200, 270.480], ["M9", 365.200, 258.480], ["M9", 365.200, 264.480], ["M9", 365.200, 270.480], ["M9", 403.200, 8.480], ["M9", 403.200, 14.480], ["M9", 403.200, 20.480], ["M9", 406.200, 8.480], ["M9", 406.200, 14.480], ["M9", 406.200, 20.480], ["M9", 409.200, 8.480], ["M9", 409.200, 14.480], ["M9", 409.200, 20.480], ["M9", 412.200, 8.480], ["M9", 412.200, 14.480], ["M9", 412.200, 20.480], ["M9", 415.200, 8.480], ["M9", 415.200, 14.480], ["M9", 415.200, 20.480], ["M9", 403.200, 58.480], ["M9", 403.200, 64.480], ["M9", 403.200, 70.480], ["M9", 406.200, 58.480], ["M9", 406.200, 64.480], ["M9", 406.200, 70.480], ["M9", 409.200, 58.480], ["M9", 409.200, 64.480], ["M9", 409.200, 70.480], ["M9", 412.200, 58.480], ["M9", 412.200, 64.480], ["M9", 412.200, 70.480], ["M9", 415.200, 58.480], ["M9", 415.200, 64.480], ["M9", 415.200, 70.480], ["M9", 403.200, 108.480], ["M9", 403.200, 114.480], ["M9", 403.200, 120.480], ["M9", 406.200, 108.480], ["M9", 406.200, 114.480], ["M9", 406.200, 120.480], ["M9", 409.200, 108.480], ["M9", 409.200, 114.480], ["M9", 409.200, 120.480], ["M9", 412.200, 108.480], ["M9", 412.200, 114.480], ["M9", 412.200, 120.480], ["M9", 415.200, 108.480], ["M9", 415.200, 114.480], ["M9", 415.200, 120.480], ["M9", 403.200, 158.480], ["M9", 403.200, 164.480], ["M9", 403.200, 170.480], ["M9", 406.200, 158.480], ["M9", 406.200, 164.480], ["M9", 406.200, 170.480], ["M9", 409.200, 158.480], ["M9", 409.200, 164.480], ["M9", 409.200, 170.480], ["M9", 412.200, 158.480], ["M9", 412.200, 164.480], ["M9", 412.200, 170.480], ["M9", 415.200, 158.480], ["M9", 415.200, 164.480], ["M9", 415.200, 170.480], ["M9", 403.200, 208.480], ["M9", 403.200, 214.480], ["M9", 403.200, 220.480], ["M9", 406.200, 208.480], ["M9", 406.200, 214.480], ["M9", 406.200, 220.480], ["M9", 409.200, 208.480], ["M9", 409.200, 214.480], ["M9", 409.200, 220.480], ["M9", 412.200, 208.480], ["M9", 412.200, 214.480], ["M9", 412.200, 220.480], ["M9", 415.200, 208.480], ["M9", 415.200, 214.480], ["M9", 415.200, 220.480], ["M9", 403.200, 258.480], ["M9", 403.200, 264.480], ["M9", 403.200, 270.480], ["M9", 406.200, 258.480], ["M9", 406.200, 264.480], ["M9", 406.200, 270.480], ["M9", 409.200, 258.480], ["M9", 409.200, 264.480], ["M9", 409.200, 270.480], ["M9", 412.200, 258.480], ["M9", 412.200, 264.480], ["M9", 412.200, 270.480], ["M9", 415.200, 258.480], ["M9", 415.200, 264.480], ["M9", 415.200, 270.480]]
sources.VSS = [["M9", 28.200, 33.480], ["M9", 28.200, 39.480], ["M9", 28.200, 45.480], ["M9", 31.200, 33.480], ["M9", 31.200, 39.480], ["M9", 31.200, 45.480], ["M9", 34.200, 33.480], ["M9", 34.200, 39.480], ["M9", 34.200, 45.480], ["M9", 37.200, 33.480], ["M9", 37.200, 39.480], ["M9", 37.200, 45.480], ["M9", 40.200, 33.480], ["M9", 40.200, 39.480], ["M9", 40.200, 45.480], ["M9", 28.200, 83.480], ["M9", 28.200, 89.480], ["M9", 28.200, 95.480], ["M9", 31.200, 83.480], ["M9", 31.200, 89.480], ["M9", 31.200, 95.480], ["M9", 34.200, 83.480], ["M9", 34.200, 89.480], ["M9", 34.200, 95.480], ["M9", 37.200, 83.480], ["M9", 37.200, 89.480], ["M9", 37.200, 95.480], ["M9", 40.200, 83.480], ["M9", 40.200, 89.480], ["M9", 40.200, 95.480], ["M9", 28.200, 133.480], ["M9", 28.200, 139.480], ["M9", 28.200, 145.480], ["M9", 31.200, 133.480], ["M9", 31.200, 139.480], ["M9", 31.200, 145.480], ["M9", 34.200, 133.480], ["M9", 34.200, 139.480], ["M9", 34.200, 145.480], ["M9", 37.200, 133.480], ["M9", 37.200, 139.480], ["M9", 37.200, 145.480], ["M9", 40.200, 133.480], ["M9", 40.200, 139.480], ["M9", 40.200, 145.480], ["M9", 28.200, 183.480], ["M9", 28.200, 189.480], ["M9", 28.200, 195.480], ["M9", 31.200, 183.480], ["M9", 31.200, 189.480], ["M9", 31.200, 195.480], ["M9", 34.200, 183.480], ["M9", 34.200, 189.480], ["M9", 34.200, 195.480], ["M9", 37.200, 183.480], ["M9", 37.200, 189.480], ["M9", 37.200, 195.480], ["M9", 40.200, 183.480], ["M9", 40.200, 189.480], ["M9", 40.200, 195.480], ["M9", 28.200, 233.480], ["M9", 28.200, 239.480], ["M9", 28.200, 245.480], ["M9", 31.200, 233.480], ["M9", 31.200, 239.480], ["M9", 31.200, 245.480], ["M9", 34.200, 233.480], ["M9", 34.200, 239.480], ["M9", 34.200, 245.480], ["M9", 37.200, 233.480], ["M9", 37.200, 239.480], ["M9", 37.200, 245.480], ["M9", 40.200, 233.480], ["M9", 40.200, 239.480], ["M9", 40.200, 245.480], ["M9", 78.200, 33.480], ["M9", 78.200, 39.480], ["M9", 78.200, 45.480], ["M9", 81.200, 33.480], ["M9", 81.200, 39.480], ["M9", 81.200, 45.480], ["M9", 84.200, 33.480], ["M9", 84.200, 39.480], ["M9", 84.200, 45.480], ["M9", 87.200, 33.480], ["M9", 87.200, 39.480], ["M9", 87.200, 45.480], ["M9", 90.200, 33.480], ["M9", 90.200, 39.480], ["M9", 90.200, 45.480], ["M9", 78.200, 83.480], ["M9", 78.200, 89.480], ["M9", 78.200, 95.480], ["M9", 81.200, 83.480], ["M9", 81.200, 89.480], ["M9", 81.200, 95.480], ["M9", 84.200, 83.480], ["M9", 84.200, 89.480], ["M9", 84.200, 95.480], ["M9", 87.200, 83.480], ["M9", 87.200, 89.480], ["M9", 87.200, 95.480], ["M9", 90.200, 83.480], ["M9", 90.200, 89.480], ["M9", 90.200, 95.480], ["M9", 78.200, 133.480], ["M9", 78.200, 139.480], ["M9", 78.200, 145.480], ["M9", 81.200, 133.480], ["M9", 81.200, 139.480], ["M9", 81.200, 145.480], ["M9", 84.200, 133.480], ["M9", 84.200, 139.480], ["M9", 84.200, 145.480], ["M9", 87.200, 133.480], ["M9", 87.200, 139.480], ["M9", 87.200, 145.480], ["M9", 90.200, 133.480], ["M9", 90.200, 139.480], ["M9", 90.200, 145.480], ["M9", 78.200, 183.480], ["M9", 78.200, 189.480], ["M9", 78.200, 195.480], ["M9", 81.200, 183.480], ["M9", 81.200, 189.480], ["M9", 81.200, 195.480], ["M9", 84.200, 183.480], ["M9", 84.200, 189.480], ["M9", 84.200, 195.480], ["M9", 87.200, 183.480], ["M9", 87.200, 189.480], ["M9", 87.200, 195.480], ["M9", 90.200, 183.480], ["M9", 90.200, 189.480], ["M9", 90.200, 195.480], ["M9", 78.200, 233.480], ["M9", 78.200, 239.480], ["M9", 78.200, 245.480], ["M9", 81.200, 233.480], ["M9", 81.200, 239.480], ["M9", 81.200, 245.480], ["M9", 84.200, 233.480], ["M9", 84.200, 239.480], ["M9", 84.200, 245.480], ["M9", 87.200, 233.480], ["M9", 87.200, 239.480], ["M9", 87.200, 245.480], ["M9", 90.200, 233.480], ["M9", 90.200, 239.480], ["M9", 90.200, 245.480], ["M9", 128.200, 33.480], ["M9", 128.200, 39.480], ["M9", 128.200, 45.480], ["M9", 131.200, 33.480], ["M9", 131.200, 39.480], ["M9", 131.200, 45.480], ["M9", 134.200, 33.480], ["M9", 134.200, 39.480], ["M9", 134.200, 45.480], ["M9", 137.200, 33.480], ["M9", 137.200, 39.480], ["M9", 137.200, 45.480], ["M9", 140.200, 33.480], ["M9", 140.200, 39.480], ["M9", 140.200, 45.480], ["M9", 128.200, 83.480], ["M9", 128.200, 89.480], ["M9", 128.200, 95.480], ["M9", 131.200, 83.480], ["M9", 131.200, 89.480], ["M9", 131.200, 95.480], ["M9", 134.200, 83.480], ["M9", 134.200, 89.480], ["M9", 134.200, 95.480], ["M9", 137.200, 83.480], ["M9", 137.200, 89.480], ["M9", 137.200, 95.480], ["M9", 140.200, 83.480], ["M9", 140.200, 89.480], ["M9", 140.200, 95.480], ["M9", 128.200, 133.480], ["M9", 128.200, 139.480], ["M9", 128.200, 145.480], ["M9", 131.200, 133.480], ["M9", 131.200, 139.480], ["M9", 131.200, 145.480], ["M9", 134.200, 133.480], ["M9", 134.200, 139.480], ["M9", 134.200, 145.480], ["M9", 137.200, 133.480], ["M9", 137.200, 139.480], ["M9", 137.200, 145.480], ["M9", 140.200, 133.480], ["M9", 140.200, 139.480], ["M9", 140.200, 145.480], ["M9", 128.200, 183.480], ["M9", 128.200, 189.480], ["M9", 128.200, 195.480], ["M9", 131.200, 183.480], ["M9", 131.200, 189.480], ["M9", 131.200, 195.480], ["M9", 134.200, 183.480], ["M9", 134.200, 189.480], ["M9", 134.200, 195.480], ["M9", 137.200, 183.480], ["M9", 137.200, 189.480], ["M9", 137.200, 195.480], ["M9", 140.200, 183.480], ["M9", 140.200, 189.480], ["M9", 140.200, 195.480], ["M9", 128.200, 233.480], ["M9", 128.200, 239.480], ["M9", 128.200, 245.480], ["M9", 131.200, 233.480], ["M9", 131.200, 239.480], ["M9", 131.200, 245.480], ["M9", 134.200, 233.480], ["M9", 134.200, 239.480], ["M9", 134.200, 245.480], ["M9", 137.200, 233.480], ["M9", 137.200, 239.480], ["M9", 137.200, 245.480], ["M9", 140.200, 233.480], ["M9", 140.200, 239.480], ["M9", 140.200, 245.480], ["M9", 178.200, 33.480], ["M9", 178.200, 39.480], ["M9", 178.200, 45.480], ["M9", 181.200, 33.480], ["M9", 181.200, 39.480], ["M9", 181.200, 45.480], ["M9", 184.200, 33.480], ["M9", 184.200, 39.480], ["M9", 184.200, 45.480], ["M9", 187.200, 33.480], ["M9", 187.200, 39.480], ["M9", 187.200, 45.480], ["M9", 190.200, 33.480], ["M9", 190.200, 39.480], ["M9", 190.200, 45.480], ["M9", 178.200, 83.480], ["M9", 178.200, 89.480], ["M9", 178.200, 95.480], ["M9", 181.200, 83.480], ["M9", 181.200, 89.480], ["M9", 181.200, 95.480], ["M9", 184.200, 83.480], ["M9", 184.200, 89.480], ["M9", 184.200, 95.480], ["M9", 187.200, 83.480], ["M9", 187.200, 89.480], ["M9", 187.200, 95.480], ["M9", 190.200, 83.480], ["M9", 190.200, 89.480], ["M9", 190.200, 95.480], ["M9", 178.200, 133.480], ["M9", 178.200, 139.480], ["M9", 178.200, 145.480], ["M9", 181.200, 133.480], ["M9", 181.200, 139.480], ["M9", 181.200, 145.480], ["M9", 184.200, 133.480], ["M9", 184.200, 139.480], ["M9", 184.200, 145.480], ["M9", 187.200, 133.480], ["M9", 187.200, 139.480], ["M9", 187.200, 145.480], ["M9", 190.200, 133.480], ["M9", 190.200, 139.480], ["M9", 190.200, 145.480], ["M9", 178.200, 183.480], ["M9", 178.200, 189.480], ["M9", 178.200, 195.480], ["M9", 181.200, 183.480], ["M9", 181.200, 189.480], ["M9", 181.200, 195.480], ["M9", 184.200, 183.480], ["M9", 184.200, 189.480], ["M9", 184.200, 195.480], ["M9", 187.200, 183.480], ["M9", 187.200, 189.480], ["M9", 187.200, 195.480], ["M9", 190.200, 183.480], ["M9", 190.200, 189.480], ["M9", 190.200, 195.480], ["M9", 178.200, 233.480], ["M9", 178.200, 239.480], ["M9", 178.200, 245.480], ["M9", 181.200, 233.480], ["M9", 181.200, 239.480], ["M9", 181.200, 245.480], ["M9", 184.200, 233.480], ["M9", 184.200, 239.480], ["M9", 184.200, 245.480], ["M9", 187.200, 233.480], ["M9", 187.200, 239.480], ["M9", 187.200, 245.480], ["M9", 190.200, 233.480], ["M9", 190.200, 239.480], ["M9", 190.200, 245.480], ["M9", 228.200, 33.480], ["M9", 228.200, 39.480], ["M9", 228.200, 45.480], ["M9", 231.200, 33.480], ["M9", 231.200, 39.480], ["M9", 231.200, 45.480], ["M9", 234.200, 33.480], ["M9", 234.200, 39.480], ["M9", 234.200, 45.480], ["M9", 237.200, 33.480], ["M9", 237.200, 39.480], ["M9", 237.200, 45.480], ["M9", 240.200, 33.480], ["M9", 240.200, 39.480], ["M9", 240.200, 45.480], ["M9", 228.200, 83.480], ["M9", 228.200, 89.480], ["M9", 228.200, 95.480], ["M9", 231.200, 83.480], ["M9", 231.200, 89.480], ["M9", 231.200, 95.480], ["M9", 234.200, 83.480], ["M9", 234.200, 89.480], ["M9", 234.200, 95.480], ["M9", 237.200, 83.480], ["M9", 237.200, 89.480], ["M9", 237.200, 95.480], ["M9", 240.200, 83.480], ["M9", 240.200, 89.480], ["M9", 240.200, 95.480], ["M9", 228.200, 133.480], ["M9", 228.200, 139.480], ["M9", 228.200, 145.480], ["M9", 231.200, 133.480], ["M9", 231.200, 139.480], ["M9", 231.200, 145.480], ["M9", 234.200, 133.480], ["M9", 234.200, 139.480], ["M9", 234.200, 145.480], ["M9", 237.200, 133.480], ["M9", 237.200, 139.480], ["M9", 237.200, 145.480], ["M9", 240.200, 133.480], ["M9", 240.200, 139.480], ["M9", 240.200, 145.480], ["M9", 228.200, 183.480], ["M9", 228.200, 189.480], ["M9", 228.200, 195.480], ["M9", 231.200, 183.480], ["M9", 231.200, 189.480], ["M9", 231.200, 195.480], ["M9", 234.200, 183.480], ["M9", 234.200, 189.480], ["M9", 234.200, 195.480], ["M9", 237.200, 183.480], ["M9", 237.200, 189.480], ["M9", 237.200, 195.480], ["M9", 240.200, 183.480], ["M9", 240.200, 189.480], ["M9", 240.200, 195.480], ["M9", 228.200, 233.480], ["M9", 228.200, 239.480], ["M9", 228.200, 245.480], ["M9", 231.200, 233.480], ["M9", 231.200, 239.480], ["M9", 231.200, 245.480], ["M9", 234.200, 233.480], ["M9", 234.200, 239.480], ["M9", 234.200, 245.480], ["M9", 237.200, 233.480], ["M9", 237.200, 239.480], ["M9", 237.200, 245.480], ["M9", 240.200, 233.480], ["M9", 240.200, 239.480], ["M9", 240.200, 245.480], ["M9", 278.200, 33.480], ["M9", 278.200, 39.480], ["M9", 278.200, 45.480], ["M9", 281.200, 33.480], ["M9", 281.200, 39.480], ["M9", 281.200, 45.480], ["M9", 284.200, 33.480], ["M9", 284.200, 39.480], ["M9", 284.200, 45.480], ["M9", 287.200, 33.480], ["M9", 287.200, 39.480], ["M9", 287.200, 45.480], ["M9", 290.200, 33.480], ["M9", 290.200, 39.480], ["M9", 290.200, 45.480], ["M9", 278.200, 83.480], ["M9", 278.200, 89.480], ["M9", 278.200, 95.480], ["M9", 281.200, 83.480], ["M9", 281.200, 89.480], ["M9", 281.200, 95.480], ["M9", 284.200, 83.480], ["M9", 284.200, 89.480], ["M9", 284.200, 95.480], ["M9", 287.200, 83.480], ["M9", 287.200, 89.480], ["M9", 287.200, 95.480], ["M9", 290.200, 83.480], ["M9", 290.200, 89.480], ["M9", 290.200, 95.480], ["M9", 278.200, 133.480], ["M9", 278.200, 139.480], ["M9", 278.200, 145.480], ["M9", 281.200, 133.480], ["M9", 281.200, 139.480], ["M9", 281.200, 145.480], ["M9", 284.200, 133.480], ["M9", 284.200, 139.480], ["M9", 284.200, 145.480], ["M9", 287.200, 133.480], ["M9", 287.200, 139.480], ["M9", 287.200, 145.480], ["M9", 290.200, 133.480], ["M9", 290.200, 139.480], ["M9", 290.200, 145.480], ["M9", 278.200, 183.480], ["M9", 278.200, 189.480], ["M9", 278.200, 195.480], ["M9", 281.200, 183.480], ["M9", 281.200, 189.480], ["M9", 281.200, 195.480], ["M9", 284.200, 183.480], ["M9", 284.200, 189.480], ["M9", 284.200, 195.480], ["M9", 287.200, 183.480], ["M9", 287.200, 189.480], ["M9", 287.200, 195.480], ["M9", 290.200, 183.480], ["M9", 290.200, 189.480], ["M9", 290.200, 195.480], ["M9", 278.200, 233.480], ["M9", 278.200, 239.480], ["M9", 278.200, 245.480], ["M9", 281.200, 233.480], ["M9", 281.200, 239.480], ["M9", 281.200, 245.480], ["M9", 284.200, 233.480], ["M9", 284.200, 239.480], ["M9", 284.200, 245.480], ["M9", 287.200, 233.480], ["M9", 287.200, 239.480], ["M9", 287.200, 245.480], ["M9", 290.200, 233.480], ["M9", 290.200, 239.480], ["M9", 290.200, 245.480], ["M9", 328.200, 33.480], ["M9", 328.200, 39.480], ["M9", 328.200, 45.480], ["M9", 331.200, 33.480], ["M9", 331.200, 39.480], ["M9", 331.200, 45.480], ["M9", 334.200, 33.480], ["M9", 334.200, 39.480], ["M9", 334.200, 45.480], ["M9", 337.200, 33.480], ["M9", 337.200, 39.480], ["M9", 337.200, 45.480], ["M9", 340.200, 33.480], ["M9", 340.200, 39.480], ["M9", 340.200, 45.480], ["M9", 328.200, 83.480], ["M9", 328.200, 89.480], ["M9", 328.200, 95.480], ["M9", 331.200, 83.480], ["M9", 331.200, 89.480], ["M9", 331.200, 95.480], ["M9", 334.200, 83.480], ["M9", 334.200, 89.480], ["M9", 334.200, 95.480], ["M9", 337.200, 83.480], ["M9", 337.200, 89.480], ["M9", 337.200, 95.480], ["M9", 340.200, 83.480], ["M9", 340.200, 89.480], ["M9", 340.200, 95.480], ["M9", 328.200, 133.480], ["M9", 328.200, 139.480], ["M9", 328.200, 145.480], ["M9", 331.200, 133.480], ["M9", 331.200, 139.480], ["M9", 331.200, 145.480], ["M9", 334.200, 133.480], ["M9", 334.200, 139.480], ["M9", 334.200, 145.480], ["M9", 337.200, 133.480], ["M9", 337.200, 139.480], ["M9", 337.200, 145.480], ["M9", 340.200, 133.480], ["M9", 340.200, 139.480], ["M9", 340.200, 145.480], ["M9", 328.200, 183.480], ["M9", 328.200, 189.480], ["M9", 328.200, 195.480], ["M9", 331.200, 183.480], ["M9", 331.200, 189.480], ["M9", 331.200, 195.480], ["M9", 334.200, 183.480], ["M9", 334.200, 189.480], ["M9", 334.200, 195.480], ["M9", 337.200, 183.480], ["M9", 337.200, 189.480], ["M9", 337.200, 195.480], ["M9", 340.200, 183.480], ["M9", 340.200, 189.480], ["M9", 340.200, 195.480], ["M9", 328.200, 233.480], ["M9", 328.200, 239.480], ["M9", 328.200, 245.480], ["M9", 331.200, 233.480], ["M9", 331.200, 239.480], ["M9", 331.200, 245.480], ["M9", 334.200, 233.480], ["M9", 334.200, 239.480], ["M9", 334.200, 245.480], ["M9", 337.200, 233.480], ["M9", 337.200, 239.480], ["M9", 337.200, 245.480], ["M9", 340.200, 233.480], ["M9", 340.200, 239.480], ["M9", 340.200, 245.480], ["M9", 378.200, 33.480], ["M9", 378.200, 39.480], ["M9", 378.200, 45.480], ["M9", 381.200, 33.480], ["M9", 381.200, 39.480], ["M9", 381.200, 45.480], ["M9", 384.200, 33.480], ["M9", 384.200, 39.480], ["M9", 384.200, 45.480], ["M9", 387.200, 33.480], ["M9", 387.200, 39.480], ["M9", 387.200, 45.480], ["M9", 390.200, 33.480], ["M9", 390.200, 39.480], ["M9", 390.200, 45.480], ["M9", 378.200, 83.480], ["M9", 378.200, 89.480], ["M9", 378.200, 95.480], ["M9", 381.200, 83.480], ["M9", 381.200, 89.480], ["M9", 381.200, 95.480], ["M9", 384.200, 83.480], ["M9", 384.200, 89.480], ["M9", 384.200, 95.480], ["M9", 387.200, 83.480], ["M9", 387.200, 89.480], ["M9", 387.200, 95.480], ["M9", 390.200, 83.480], ["M9", 390.200, 89.480], ["M9", 390.200, 95.480], ["M9", 378.200, 133.480], ["M9", 378.200, 139.480], ["M9", 378.200, 145.480], ["M9", 381.200, 133.480], ["M9", 381.200, 139.480], ["M9", 381.200, 145.480], ["M9", 384.200, 133.480], ["M9", 384.200, 139.480], ["M9", 384.200, 145.480], ["M9", 387.200, 133.480], ["M9", 387.200, 139.480], ["M9", 387.200, 145.480], ["M9", 390.200, 133.480], ["M9", 390.200, 139.480], ["M9", 390.200, 145.480], ["M9", 378.200, 183.480], ["M9", 378.200, 189.480], ["M9", 378.200, 195.480], ["M9", 381.200, 183.480], ["M9", 381.200, 189.480], ["M9", 381.200, 195.480], ["M9", 384.200, 183.480], ["M9", 384.200, 189.480], ["M9", 384.200, 195.480], ["M9", 387.200, 183.480], ["M9", 387.200, 189.480], ["M9", 387.200, 195.480], ["M9", 390.200, 183.480], ["M9", 390.200, 189.480], ["M9", 390.200, 195.480], ["M9", 378.200, 233.480], ["M9", 378.200, 239.480], ["M9", 378.200, 245.480], ["M9", 381.200, 233.480], ["M9", 381.200, 239.480], ["M9", 381.200, 245.480], ["M9", 384.200, 233.480], ["M9", 384.200, 239.480], ["M9", 384.200, 245.480], ["M9", 387.200, 233.480], ["M9", 387.200, 239.480], ["M9", 387.200, 245.480], ["M9", 390.200, 233.480], ["M9", 390.200, 239.480], ["M9", 390.200, 245.480]]
