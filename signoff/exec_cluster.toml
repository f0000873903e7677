include = ["signoff/exec_cluster.limits.toml", "signoff/exec_cluster.bumps.toml"]
design = "designs/exec_cluster.json"
patience = 8

[files]
synth = "build/orfs/results/asap7/exec_cluster/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/exec_cluster/base/6_final.odb"
gds = "build/orfs/results/asap7/exec_cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/exec_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exec_cluster.shift.sdc"]

[[macro]]
name = "exec_partition"
lef = "build/orfs/results/asap7/exec_partition/base/exec_partition.lef"
gds = "build/orfs/results/asap7/exec_partition/base/6_final.gds"
lib = { slow = "build/orfs/results/asap7/exec_partition/base/exec_partition_slow.lib", typical = "build/orfs/results/asap7/exec_partition/base/exec_partition_typ.lib", fast = "build/orfs/results/asap7/exec_partition/base/exec_partition_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, each into two-flop synchronizers (u_reset_sync and u_csr.u_front_reset in their own domains, u_csr.u_handshake_reset for the clk side of the register port)"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan inputs carry data only in shift; in func scan_en is held at 0, so no scan flop selects them, and each reaches only SI pins and the partitions' scan inputs (make scan-ports)"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_q", "u_csr.ack_level_q"]
reason = "four-phase handshake of the register port: the request level into clk and the acknowledge level back into csr_clk, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_csr.write_q", "u_csr.address_q", "u_csr.wdata_q", "u_csr.read_hold_q"]
reason = "held stable from the request until the acknowledge falls, and used only once the synchronized request or acknowledge has arrived"

[[allow]]
what = "constant_output"
names = ["ls_tag[0]"]
reason = "bit 0 of the load/store tag is 0 in every beat by the tag format"

[[allow]]
what = "unread_input"
names = ["ld_tag[0]", "ld_tag[1]", "ld_tag[2]", "ld_tag[3]"]
reason = "the block reads a load-return tag in bits 15:4 only; bits 3:0 carry the store, data-beat and last-beat flags of the address beat, which a return does not use"
