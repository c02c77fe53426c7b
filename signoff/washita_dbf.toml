include = "signoff/washita_dbf.limits.toml"
design = "$design"

[vars]
design = "design.json"
top = "build/washita_dbf/results/asap7/washita_dbf/base"
partition = "build/dbf_partition/views"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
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
