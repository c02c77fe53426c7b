include = "signoff/dbf_partition.limits.toml"
design = "designs/dbf_partition.json"

[vars]
results = "build/dbf_partition/results/asap7/dbf_partition/base"
final = "build/dbf_partition/results/asap7/dbf_partition/eco"

# Layout of the closing ECO round (make partition-eco)
[files]
synth = "$results/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbf_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dbf_partition/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dbf_partition/bist.sdc"]

# The kit's fakeregfile models have other ports than their LEF, so every
# macro is simulated by the project's own model.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# The partition's own bench, driving dbf_partition at its ports
[[extra_bench]]
top = "dbf_partition_tb"
files = ["tb/dbf_partition_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stream", "+test=switch", "+test=dropped", "+test=bist", "+test=cut", "+test=bist_stop"]

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches of the scan chains, at each change of clock branch and at the end of every chain, so that the next stage, inside the top, samples on the same edge"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is in the partition's port list with the other test pins; the partition has no test clock mux or reset bypass and its clock gates are enabled by scan_en, so nothing inside reads it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and stitched after placement"

# Port budgets, shared with the top
#
# Every sum and weight bit is one register-to-register wire between the
# partition and the top's adder-tree or broadcast registers, at most about
# 200 um long. At SS with 5% derates the top's part of such a path is about
# 50 ps of clock-to-output, 110 ps for the wire and its two repeaters, 25 ps
# of setup and 30 ps of mean arrival between the levels, about 215 ps; the
# partition's part (a register beside the pin) is about 70 ps. Of the 913 ps
# left after uncertainty, the top gets 550 ps and the partition 363 ps, each
# side more than twice what it needs. The element inputs come from the top's
# input registers at the die's west edge, which a mirrored copy sees up to
# 300 um away, so the top gets 600 ps there. Minimum delays are zero, so
# hold holds at the pins without any delay on the other side. In the scan
# modes, and on the south edge always, ports take 40% of the period as at the
# top's test pins.
#
# The reset comes from the last flop of the top's reset synchronizer, near
# core_clk at the south edge of the centre column, and one buffered net takes
# it to all four partitions and the top's own flops. At SS with 5% derates it
# reaches the partition pins about 300 to 350 ps after the top's clock (50 ps
# of clock-to-output, the rest wire and buffers over 100 to 150 um). With 30
# ps between the levels' mean arrivals that is at most 380 ps, so the top gets
# 400 ps and the partition 513 ps, enough for its reset tree to all its flops
# (about 4,000, the farthest 110 um from the pin). The 550 ps of the data
# ports left the partition 363 ps, 38 ps short at placement. 400 ps is also
# above the 40% (376 ps) that every port takes at least.
[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["elem_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["wt_*", "sum_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Full load with a band switch running, the same window as the top's
[power]
workload = "test=workload"
from_ns = "broadcast_start_ns"
to_ns = "broadcast_end_ns"
