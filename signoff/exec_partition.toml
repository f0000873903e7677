include = "signoff/exec_partition.limits.toml"
design = "designs/exec_partition.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/exec_partition/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/exec_partition/base/6_final.odb"
gds = "build/orfs/results/asap7/exec_partition/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/exec_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exec_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and chains are stitched after placement"
