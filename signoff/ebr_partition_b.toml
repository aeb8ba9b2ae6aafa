include = "signoff/ebr_partition.limits.toml"
design = "build/revision_b/designs/ebr_partition.json"
patience = 4

# Revision A's routed partition, the ECO's start (-D revision_a=PATH names another copy)
[vars]
revision_a = "build/ebr_partition/results/asap7/ebr_partition/base/6_final.odb"

[files]
synth = "build/ebr_partition_b/results/asap7/ebr_partition/base/1_synth.v"
odb = "build/ebr_partition_b/results/asap7/ebr_partition/base/6_final.odb"
gds = "build/ebr_partition_b/results/asap7/ebr_partition/base/6_final.gds"

[frozen]
start = "$revision_a"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["*u_arbiter/_15_", "*u_arbiter/_16_", "*u_arbiter/_17_", "*u_arbiter/owed$_SDFFE_PN0P_"]
reason = "the ECO removes each arbiter's frozen rr_next logic and adds its owed flop on the rr_next flop's clock leaf"

[[mode]]
name = "func"
sdc = ["constraints/ebr_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebr_partition_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# the top's muon memories, met by the bench that tests the partition where it stands
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en low"

# partition port budgets: registers stand beside every pin, so each side keeps most of the cycle
[[timing.port]]
name = "*"
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
