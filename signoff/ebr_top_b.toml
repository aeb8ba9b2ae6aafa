include = ["signoff/ebr_top.limits.toml", "signoff/ebr_top.power.toml"]
design = "build/revision_b/designs/ebr_top.json"
patience = 6

[vars]
partition_views = "build/ebr_partition_b/results/asap7/ebr_partition/base"

# Revision A's routed top, whose GDS is merged again with Revision B's partition
[files]
synth = "build/ebr_top_b/results/asap7/ebr_top/base/1_synth.v"
odb = "build/ebr_top_b/results/asap7/ebr_top/base/6_final.odb"
gds = "build/ebr_top_b/results/asap7/ebr_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ebr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebr_top_shift.sdc"]

# Revision B's partition, by the views of the ECO's database and its own sign-off
[[macro]]
name = "ebr_partition"
lef = "$partition_views/ebr_partition.lef"
gds = "$partition_views/6_final.gds"
report = "build/signoff_partition_b/report.json"
lib = { slow = "$partition_views/ebr_partition_slow.lib", fast = "$partition_views/ebr_partition_fast.lib", typical = "$partition_views/ebr_partition_typical.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, "ebr_partition/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en low, and the partitions' chain inputs, tied low in the RTL, are fed from the top's chains"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]",
  "lane0_region[1]", "lane0_region[2]", "lane1_region[1]", "lane1_region[2]",
  "lane2_region[1]", "lane2_region[2]", "lane3_region[1]", "lane3_region[2]"]
reason = "no register is wider than bits 25:0, so reads return 0 above; a lane group's global region carries its partition index in bits 2:1"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]",
  "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the bound registers take their two 10-bit fields from bits 9:0 and 25:16, and no other register is wider"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches where a scan chain enters or leaves a partition's clock branch"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own clock"

# the shift mode no longer holds scan_en, so the resets reach their synchronizers there too
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
to = ["u_reset_ctrl.u_core_sync.stage1", "u_reset_ctrl.u_cfg_sync.stage1"]
modes = ["shift"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own clock, in the shift mode as in the functional one"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request", "u_reg_block.acknowledge", "u_reg_block.core_ready"]
to = ["u_reg_block.u_request_sync.stage1", "u_cfg_port.u_acknowledge_sync.stage1", "u_cfg_port.u_ready_sync.stage1"]
reason = "four-phase register port handshake and the core ready flag"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_write", "u_cfg_port.request_address", "u_cfg_port.request_low", "u_cfg_port.request_high", "u_reg_block.response_error", "u_reg_block.response_data"]
gated_by = ["u_reg_block.u_request_sync", "u_cfg_port.u_acknowledge_sync"]
reason = "access and response words are held stable by their own side while the synchronized request or acknowledge is high"
