# Lyttelton-EBR hand-off

Lyttelton-EBR is an event-buffer router in ASAP7 for 1.06 GHz (`clk_core` at 943 ps).
The top level `ebr_top` holds four instances (`u_part0` to `u_part3`) of the hardened partition `ebr_partition` and four `fakeregfile_64x64` muon memories.
The partition is routed on M1 to M6 and the top on M1 to M7.

Two revisions are handed off, each in its own folder, and every file name carries its revision (`_reva`, `_revb`).
Revision A is the frozen design.
Revision B changes the bank arbitration inside the partition, made as an ECO on Revision A's routed partition.
The partition keeps its pins, outline and abstract, so Revision B's top is Revision A's routed top with Revision B's partition merged into its GDS.
The cell and module names are the same in both revisions (`ebr_partition`, `ebr_top`), which is why files of the two revisions must never be read together.

## Files

Each revision folder has one folder a level, `ebr_partition` and `ebr_top`, with these files (shown for the partition of Revision B).

| file | content |
|---|---|
| `ebr_partition_revb.odb` | routed OpenROAD database |
| `ebr_partition_revb.gds` | layout; the top's GDS contains the partition's layout |
| `ebr_partition_revb.lef` | abstract, with every routing layer that the level uses blocked over its outline |
| `ebr_partition_revb_slow.lib`, `_fast.lib`, `_typical.lib` | timing model for each corner |
| `ebr_partition_revb_slow_insertion.txt`, `_fast_`, `_typical_` | late clock arrival from the clock pin at the registers behind each port bus (minimum, mean, maximum) at clock pin edges of 10, 45 and 80 ps, for each corner: the level above aims its clock pin with these |
| `ebr_partition_revb.v` | final netlist |
| `ebr_partition_revb_ss.spef`, `_ff.spef`, `_tt.spef` | parasitics for each corner (see below) |
| `ebr_partition_revb_func.sdc`, `_shift.sdc` | constraints of the functional and the scan shift mode |

`manifest.sha256` gives the SHA-256 of every file and can be checked with `sha256sum -c manifest.sha256` from this folder.

## Corners

| corner | Liberty | cells | SPEF |
|---|---|---|---|
| SS | `_slow.lib` | 0.63 V, 100 C | `_ss.spef` |
| FF | `_fast.lib` | 0.77 V, 0 C | `_ff.spef` |
| TT | `_typical.lib` | 0.70 V, 25 C | `_tt.spef` |

Timing is signed off at SS with 5% on-chip variation, and hold at FF as well.

The three SPEF files of a level are the same extraction under three names, and their checksums in the manifest are equal.
ASAP7 ships one OpenRCX rule file (`rcx_patterns.rules`), which holds a single model (density model 0) and no process corners, so the kit allows one extraction at nominal interconnect.
The parasitics were extracted once by the flow's final step and are not varied between corners.
Interconnect spread is therefore covered only by the derates of the constraints, not by the SPEF.

## Revision differences

| file | Revision A against Revision B |
|---|---|
| partition database, GDS, netlist, SPEF, Liberty | differ |
| partition LEF | equal |
| top database, netlist, SPEF, LEF | equal, since the top is not routed again |
| top GDS | differs in the partition's layout |
| top Liberty | differs, since its arcs pass through the partition's |
| constraints | equal |

## Notes

The constraints read `/opt/signoff/sdc.tcl`, whose `at_mean_arrival` sets the port budgets from the mean clock arrival at the registers, so that file must be readable wherever they are used.

The timing models are written one corner a session by `write_timing_model` from the routed database and its SPEF, with the constraints read without their driving cells.
The setup and hold arcs of both levels are measured again on the derated paths, each data input on the clock of its own input delay, and written over the model's.
The arcs of `rst_core_n` and `rst_cfg_n`, which `set_max_delay` bounds, and the top's arcs from `scan_en` into its `clk_cfg` registers keep the model's values without the 5% derate.
The clock-to-output delays of the models carry no derate (partition `lane_select` at SS: 325.8 ps in the view, 342.6 ps in derated timing of the routed layout).

The muon memories (`fakeregfile_64x64`) are abstracts of the kit and have no layout in the top's GDS.
