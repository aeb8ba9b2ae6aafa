include = "signoff/ebr_partition.limits.toml"
design = "build/revision_b/designs/ebr_partition.json"
patience = 4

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
