include = "signoff/exec_partition.limits.toml"
design = "designs/exec_partition.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/exec_partition/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/exec_partition/base/6_final.odb"
gds = "build/orfs/results/asap7/exec_partition/base/6_final.gds"

# The partition's budget at its boundary, on each side of which the top and the partition register.
# mem_ready and rst_n come from spine registers with no logic after them and get 400 ps, every other input 550.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "op_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "act_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ret_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[mode]]
name = "func"
sdc = ["constraints/exec_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exec_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# the top's macros, for the bench that tests the partition where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and chains are stitched after placement"

[[allow]]
what = "constant_output"
names = ["mem_tag[0]"]
reason = "bit 0 of the east tag is 0 in every beat by the tag format"
