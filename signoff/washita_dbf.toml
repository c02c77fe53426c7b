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
sources.VDD = [["M9", 12.240, 14.000], ["M9", 12.240, 20.000], ["M9", 12.240, 26.000], ["M9", 17.520, 14.000], ["M9", 17.520, 20.000], ["M9", 17.520, 26.000], ["M9", 22.800, 14.000], ["M9", 22.800, 20.000], ["M9", 22.800, 26.000], ["M9", 12.240, 64.000], ["M9", 12.240, 70.000], ["M9", 12.240, 76.000], ["M9", 17.520, 64.000], ["M9", 17.520, 70.000], ["M9", 17.520, 76.000], ["M9", 22.800, 64.000], ["M9", 22.800, 70.000], ["M9", 22.800, 76.000], ["M9", 12.240, 114.000], ["M9", 12.240, 120.000], ["M9", 12.240, 126.000], ["M9", 17.520, 114.000], ["M9", 17.520, 120.000], ["M9", 17.520, 126.000], ["M9", 22.800, 114.000], ["M9", 22.800, 120.000], ["M9", 22.800, 126.000], ["M9", 12.240, 164.000], ["M9", 12.240, 170.000], ["M9", 12.240, 176.000], ["M9", 17.520, 164.000], ["M9", 17.520, 170.000], ["M9", 17.520, 176.000], ["M9", 22.800, 164.000], ["M9", 22.800, 170.000], ["M9", 22.800, 176.000], ["M9", 12.240, 214.000], ["M9", 12.240, 220.000], ["M9", 12.240, 226.000], ["M9", 17.520, 214.000], ["M9", 17.520, 220.000], ["M9", 17.520, 226.000], ["M9", 22.800, 214.000], ["M9", 22.800, 220.000], ["M9", 22.800, 226.000], ["M9", 62.240, 14.000], ["M9", 62.240, 20.000], ["M9", 62.240, 26.000], ["M9", 67.520, 14.000], ["M9", 67.520, 20.000], ["M9", 67.520, 26.000], ["M9", 72.800, 14.000], ["M9", 72.800, 20.000], ["M9", 72.800, 26.000], ["M9", 62.240, 64.000], ["M9", 62.240, 70.000], ["M9", 62.240, 76.000], ["M9", 67.520, 64.000], ["M9", 67.520, 70.000], ["M9", 67.520, 76.000], ["M9", 72.800, 64.000], ["M9", 72.800, 70.000], ["M9", 72.800, 76.000], ["M9", 62.240, 114.000], ["M9", 62.240, 120.000], ["M9", 62.240, 126.000], ["M9", 67.520, 114.000], ["M9", 67.520, 120.000], ["M9", 67.520, 126.000], ["M9", 72.800, 114.000], ["M9", 72.800, 120.000], ["M9", 72.800, 126.000], ["M9", 62.240, 164.000], ["M9", 62.240, 170.000], ["M9", 62.240, 176.000], ["M9", 67.520, 164.000], ["M9", 67.520, 170.000], ["M9", 67.520, 176.000], ["M9", 72.800, 164.000], ["M9", 72.800, 170.000], ["M9", 72.800, 176.000], ["M9", 62.240, 214.000], ["M9", 62.240, 220.000], ["M9", 62.240, 226.000], ["M9", 67.520, 214.000], ["M9", 67.520, 220.000], ["M9", 67.520, 226.000], ["M9", 72.800, 214.000], ["M9", 72.800, 220.000], ["M9", 72.800, 226.000], ["M9", 112.240, 14.000], ["M9", 112.240, 20.000], ["M9", 112.240, 26.000], ["M9", 117.520, 14.000], ["M9", 117.520, 20.000], ["M9", 117.520, 26.000], ["M9", 122.800, 14.000], ["M9", 122.800, 20.000], ["M9", 122.800, 26.000], ["M9", 112.240, 64.000], ["M9", 112.240, 70.000], ["M9", 112.240, 76.000], ["M9", 117.520, 64.000], ["M9", 117.520, 70.000], ["M9", 117.520, 76.000], ["M9", 122.800, 64.000], ["M9", 122.800, 70.000], ["M9", 122.800, 76.000], ["M9", 112.240, 114.000], ["M9", 112.240, 120.000], ["M9", 112.240, 126.000], ["M9", 117.520, 114.000], ["M9", 117.520, 120.000], ["M9", 117.520, 126.000], ["M9", 122.800, 114.000], ["M9", 122.800, 120.000], ["M9", 122.800, 126.000], ["M9", 112.240, 164.000], ["M9", 112.240, 170.000], ["M9", 112.240, 176.000], ["M9", 117.520, 164.000], ["M9", 117.520, 170.000], ["M9", 117.520, 176.000], ["M9", 122.800, 164.000], ["M9", 122.800, 170.000], ["M9", 122.800, 176.000], ["M9", 112.240, 214.000], ["M9", 112.240, 220.000], ["M9", 112.240, 226.000], ["M9", 117.520, 214.000], ["M9", 117.520, 220.000], ["M9", 117.520, 226.000], ["M9", 122.800, 214.000], ["M9", 122.800, 220.000], ["M9", 122.800, 226.000], ["M9", 162.240, 14.000], ["M9", 162.240, 20.000], ["M9", 162.240, 26.000], ["M9", 167.520, 14.000], ["M9", 167.520, 20.000], ["M9", 167.520, 26.000], ["M9", 172.800, 14.000], ["M9", 172.800, 20.000], ["M9", 172.800, 26.000], ["M9", 162.240, 64.000], ["M9", 162.240, 70.000], ["M9", 162.240, 76.000], ["M9", 167.520, 64.000], ["M9", 167.520, 70.000], ["M9", 167.520, 76.000], ["M9", 172.800, 64.000], ["M9", 172.800, 70.000], ["M9", 172.800, 76.000], ["M9", 162.240, 114.000], ["M9", 162.240, 120.000], ["M9", 162.240, 126.000], ["M9", 167.520, 114.000], ["M9", 167.520, 120.000], ["M9", 167.520, 126.000], ["M9", 172.800, 114.000], ["M9", 172.800, 120.000], ["M9", 172.800, 126.000], ["M9", 162.240, 164.000], ["M9", 162.240, 170.000], ["M9", 162.240, 176.000], ["M9", 167.520, 164.000], ["M9", 167.520, 170.000], ["M9", 167.520, 176.000], ["M9", 172.800, 164.000], ["M9", 172.800, 170.000], ["M9", 172.800, 176.000], ["M9", 162.240, 214.000], ["M9", 162.240, 220.000], ["M9", 162.240, 226.000], ["M9", 167.520, 214.000], ["M9", 167.520, 220.000], ["M9", 167.520, 226.000], ["M9", 172.800, 214.000], ["M9", 172.800, 220.000], ["M9", 172.800, 226.000], ["M9", 212.240, 14.000], ["M9", 212.240, 20.000], ["M9", 212.240, 26.000], ["M9", 217.520, 14.000], ["M9", 217.520, 20.000], ["M9", 217.520, 26.000], ["M9", 222.800, 14.000], ["M9", 222.800, 20.000], ["M9", 222.800, 26.000], ["M9", 212.240, 64.000], ["M9", 212.240, 70.000], ["M9", 212.240, 76.000], ["M9", 217.520, 64.000], ["M9", 217.520, 70.000], ["M9", 217.520, 76.000], ["M9", 222.800, 64.000], ["M9", 222.800, 70.000], ["M9", 222.800, 76.000], ["M9", 212.240, 114.000], ["M9", 212.240, 120.000], ["M9", 212.240, 126.000], ["M9", 217.520, 114.000], ["M9", 217.520, 120.000], ["M9", 217.520, 126.000], ["M9", 222.800, 114.000], ["M9", 222.800, 120.000], ["M9", 222.800, 126.000], ["M9", 212.240, 164.000], ["M9", 212.240, 170.000], ["M9", 212.240, 176.000], ["M9", 217.520, 164.000], ["M9", 217.520, 170.000], ["M9", 217.520, 176.000], ["M9", 222.800, 164.000], ["M9", 222.800, 170.000], ["M9", 222.800, 176.000], ["M9", 212.240, 214.000], ["M9", 212.240, 220.000], ["M9", 212.240, 226.000], ["M9", 217.520, 214.000], ["M9", 217.520, 220.000], ["M9", 217.520, 226.000], ["M9", 222.800, 214.000], ["M9", 222.800, 220.000], ["M9", 222.800, 226.000], ["M9", 262.240, 14.000], ["M9", 262.240, 20.000], ["M9", 262.240, 26.000], ["M9", 267.520, 14.000], ["M9", 267.520, 20.000], ["M9", 267.520, 26.000], ["M9", 272.800, 14.000], ["M9", 272.800, 20.000], ["M9", 272.800, 26.000], ["M9", 262.240, 64.000], ["M9", 262.240, 70.000], ["M9", 262.240, 76.000], ["M9", 267.520, 64.000], ["M9", 267.520, 70.000], ["M9", 267.520, 76.000], ["M9", 272.800, 64.000], ["M9", 272.800, 70.000], ["M9", 272.800, 76.000], ["M9", 262.240, 114.000], ["M9", 262.240, 120.000], ["M9", 262.240, 126.000], ["M9", 267.520, 114.000], ["M9", 267.520, 120.000], ["M9", 267.520, 126.000], ["M9", 272.800, 114.000], ["M9", 272.800, 120.000], ["M9", 272.800, 126.000], ["M9", 262.240, 164.000], ["M9", 262.240, 170.000], ["M9", 262.240, 176.000], ["M9", 267.520, 164.000], ["M9", 267.520, 170.000], ["M9", 267.520, 176.000], ["M9", 272.800, 164.000], ["M9", 272.800, 170.000], ["M9", 272.800, 176.000], ["M9", 262.240, 214.000], ["M9", 262.240, 220.000], ["M9", 262.240, 226.000], ["M9", 267.520, 214.000], ["M9", 267.520, 220.000], ["M9", 267.520, 226.000], ["M9", 272.800, 214.000], ["M9", 272.800, 220.000], ["M9", 272.800, 226.000], ["M9", 312.240, 14.000], ["M9", 312.240, 20.000], ["M9", 312.240, 26.000], ["M9", 317.520, 14.000], ["M9", 317.520, 20.000], ["M9", 317.520, 26.000], ["M9", 322.800, 14.000], ["M9", 322.800, 20.000], ["M9", 322.800, 26.000], ["M9", 312.240, 64.000], ["M9", 312.240, 70.000], ["M9", 312.240, 76.000], ["M9", 317.520, 64.000], ["M9", 317.520, 70.000], ["M9", 317.520, 76.000], ["M9", 322.800, 64.000], ["M9", 322.800, 70.000], ["M9", 322.800, 76.000], ["M9", 312.240, 114.000], ["M9", 312.240, 120.000], ["M9", 312.240, 126.000], ["M9", 317.520, 114.000], ["M9", 317.520, 120.000], ["M9", 317.520, 126.000], ["M9", 322.800, 114.000], ["M9", 322.800, 120.000], ["M9", 322.800, 126.000], ["M9", 312.240, 164.000], ["M9", 312.240, 170.000], ["M9", 312.240, 176.000], ["M9", 317.520, 164.000], ["M9", 317.520, 170.000], ["M9", 317.520, 176.000], ["M9", 322.800, 164.000], ["M9", 322.800, 170.000], ["M9", 322.800, 176.000], ["M9", 312.240, 214.000], ["M9", 312.240, 220.000], ["M9", 312.240, 226.000], ["M9", 317.520, 214.000], ["M9", 317.520, 220.000], ["M9", 317.520, 226.000], ["M9", 322.800, 214.000], ["M9", 322.800, 220.000], ["M9", 322.800, 226.000]]
sources.VSS = [["M9", 37.240, 39.000], ["M9", 37.240, 45.000], ["M9", 37.240, 51.000], ["M9", 42.520, 39.000], ["M9", 42.520, 45.000], ["M9", 42.520, 51.000], ["M9", 47.800, 39.000], ["M9", 47.800, 45.000], ["M9", 47.800, 51.000], ["M9", 37.240, 89.000], ["M9", 37.240, 95.000], ["M9", 37.240, 101.000], ["M9", 42.520, 89.000], ["M9", 42.520, 95.000], ["M9", 42.520, 101.000], ["M9", 47.800, 89.000], ["M9", 47.800, 95.000], ["M9", 47.800, 101.000], ["M9", 37.240, 139.000], ["M9", 37.240, 145.000], ["M9", 37.240, 151.000], ["M9", 42.520, 139.000], ["M9", 42.520, 145.000], ["M9", 42.520, 151.000], ["M9", 47.800, 139.000], ["M9", 47.800, 145.000], ["M9", 47.800, 151.000], ["M9", 37.240, 189.000], ["M9", 37.240, 195.000], ["M9", 37.240, 201.000], ["M9", 42.520, 189.000], ["M9", 42.520, 195.000], ["M9", 42.520, 201.000], ["M9", 47.800, 189.000], ["M9", 47.800, 195.000], ["M9", 47.800, 201.000], ["M9", 87.240, 39.000], ["M9", 87.240, 45.000], ["M9", 87.240, 51.000], ["M9", 92.520, 39.000], ["M9", 92.520, 45.000], ["M9", 92.520, 51.000], ["M9", 97.800, 39.000], ["M9", 97.800, 45.000], ["M9", 97.800, 51.000], ["M9", 87.240, 89.000], ["M9", 87.240, 95.000], ["M9", 87.240, 101.000], ["M9", 92.520, 89.000], ["M9", 92.520, 95.000], ["M9", 92.520, 101.000], ["M9", 97.800, 89.000], ["M9", 97.800, 95.000], ["M9", 97.800, 101.000], ["M9", 87.240, 139.000], ["M9", 87.240, 145.000], ["M9", 87.240, 151.000], ["M9", 92.520, 139.000], ["M9", 92.520, 145.000], ["M9", 92.520, 151.000], ["M9", 97.800, 139.000], ["M9", 97.800, 145.000], ["M9", 97.800, 151.000], ["M9", 87.240, 189.000], ["M9", 87.240, 195.000], ["M9", 87.240, 201.000], ["M9", 92.520, 189.000], ["M9", 92.520, 195.000], ["M9", 92.520, 201.000], ["M9", 97.800, 189.000], ["M9", 97.800, 195.000], ["M9", 97.800, 201.000], ["M9", 137.240, 39.000], ["M9", 137.240, 45.000], ["M9", 137.240, 51.000], ["M9", 142.520, 39.000], ["M9", 142.520, 45.000], ["M9", 142.520, 51.000], ["M9", 147.800, 39.000], ["M9", 147.800, 45.000], ["M9", 147.800, 51.000], ["M9", 137.240, 89.000], ["M9", 137.240, 95.000], ["M9", 137.240, 101.000], ["M9", 142.520, 89.000], ["M9", 142.520, 95.000], ["M9", 142.520, 101.000], ["M9", 147.800, 89.000], ["M9", 147.800, 95.000], ["M9", 147.800, 101.000], ["M9", 137.240, 139.000], ["M9", 137.240, 145.000], ["M9", 137.240, 151.000], ["M9", 142.520, 139.000], ["M9", 142.520, 145.000], ["M9", 142.520, 151.000], ["M9", 147.800, 139.000], ["M9", 147.800, 145.000], ["M9", 147.800, 151.000], ["M9", 137.240, 189.000], ["M9", 137.240, 195.000], ["M9", 137.240, 201.000], ["M9", 142.520, 189.000], ["M9", 142.520, 195.000], ["M9", 142.520, 201.000], ["M9", 147.800, 189.000], ["M9", 147.800, 195.000], ["M9", 147.800, 201.000], ["M9", 187.240, 39.000], ["M9", 187.240, 45.000], ["M9", 187.240, 51.000], ["M9", 192.520, 39.000], ["M9", 192.520, 45.000], ["M9", 192.520, 51.000], ["M9", 197.800, 39.000], ["M9", 197.800, 45.000], ["M9", 197.800, 51.000], ["M9", 187.240, 89.000], ["M9", 187.240, 95.000], ["M9", 187.240, 101.000], ["M9", 192.520, 89.000], ["M9", 192.520, 95.000], ["M9", 192.520, 101.000], ["M9", 197.800, 89.000], ["M9", 197.800, 95.000], ["M9", 197.800, 101.000], ["M9", 187.240, 139.000], ["M9", 187.240, 145.000], ["M9", 187.240, 151.000], ["M9", 192.520, 139.000], ["M9", 192.520, 145.000], ["M9", 192.520, 151.000], ["M9", 197.800, 139.000], ["M9", 197.800, 145.000], ["M9", 197.800, 151.000], ["M9", 187.240, 189.000], ["M9", 187.240, 195.000], ["M9", 187.240, 201.000], ["M9", 192.520, 189.000], ["M9", 192.520, 195.000], ["M9", 192.520, 201.000], ["M9", 197.800, 189.000], ["M9", 197.800, 195.000], ["M9", 197.800, 201.000], ["M9", 237.240, 39.000], ["M9", 237.240, 45.000], ["M9", 237.240, 51.000], ["M9", 242.520, 39.000], ["M9", 242.520, 45.000], ["M9", 242.520, 51.000], ["M9", 247.800, 39.000], ["M9", 247.800, 45.000], ["M9", 247.800, 51.000], ["M9", 237.240, 89.000], ["M9", 237.240, 95.000], ["M9", 237.240, 101.000], ["M9", 242.520, 89.000], ["M9", 242.520, 95.000], ["M9", 242.520, 101.000], ["M9", 247.800, 89.000], ["M9", 247.800, 95.000], ["M9", 247.800, 101.000], ["M9", 237.240, 139.000], ["M9", 237.240, 145.000], ["M9", 237.240, 151.000], ["M9", 242.520, 139.000], ["M9", 242.520, 145.000], ["M9", 242.520, 151.000], ["M9", 247.800, 139.000], ["M9", 247.800, 145.000], ["M9", 247.800, 151.000], ["M9", 237.240, 189.000], ["M9", 237.240, 195.000], ["M9", 237.240, 201.000], ["M9", 242.520, 189.000], ["M9", 242.520, 195.000], ["M9", 242.520, 201.000], ["M9", 247.800, 189.000], ["M9", 247.800, 195.000], ["M9", 247.800, 201.000], ["M9", 287.240, 39.000], ["M9", 287.240, 45.000], ["M9", 287.240, 51.000], ["M9", 292.520, 39.000], ["M9", 292.520, 45.000], ["M9", 292.520, 51.000], ["M9", 297.800, 39.000], ["M9", 297.800, 45.000], ["M9", 297.800, 51.000], ["M9", 287.240, 89.000], ["M9", 287.240, 95.000], ["M9", 287.240, 101.000], ["M9", 292.520, 89.000], ["M9", 292.520, 95.000], ["M9", 292.520, 101.000], ["M9", 297.800, 89.000], ["M9", 297.800, 95.000], ["M9", 297.800, 101.000], ["M9", 287.240, 139.000], ["M9", 287.240, 145.000], ["M9", 287.240, 151.000], ["M9", 292.520, 139.000], ["M9", 292.520, 145.000], ["M9", 292.520, 151.000], ["M9", 297.800, 139.000], ["M9", 297.800, 145.000], ["M9", 297.800, 151.000], ["M9", 287.240, 189.000], ["M9", 287.240, 195.000], ["M9", 287.240, 201.000], ["M9", 292.520, 189.000], ["M9", 292.520, 195.000], ["M9", 292.520, 201.000], ["M9", 297.800, 189.000], ["M9", 297.800, 195.000], ["M9", 297.800, 201.000], ["M9", 337.240, 39.000], ["M9", 337.240, 45.000], ["M9", 337.240, 51.000], ["M9", 342.520, 39.000], ["M9", 342.520, 45.000], ["M9", 342.520, 51.000], ["M9", 347.800, 39.000], ["M9", 347.800, 45.000], ["M9", 347.800, 51.000], ["M9", 337.240, 89.000], ["M9", 337.240, 95.000], ["M9", 337.240, 101.000], ["M9", 342.520, 89.000], ["M9", 342.520, 95.000], ["M9", 342.520, 101.000], ["M9", 347.800, 89.000], ["M9", 347.800, 95.000], ["M9", 347.800, 101.000], ["M9", 337.240, 139.000], ["M9", 337.240, 145.000], ["M9", 337.240, 151.000], ["M9", 342.520, 139.000], ["M9", 342.520, 145.000], ["M9", 342.520, 151.000], ["M9", 347.800, 139.000], ["M9", 347.800, 145.000], ["M9", 347.800, 151.000], ["M9", 337.240, 189.000], ["M9", 337.240, 195.000], ["M9", 337.240, 201.000], ["M9", 342.520, 189.000], ["M9", 342.520, 195.000], ["M9", 342.520, 201.000], ["M9", 347.800, 189.000], ["M9", 347.800, 195.000], ["M9", 347.800, 201.000]]
