{
  "top": "ebr_top",
  "files": [
    "rtl/ebr_pkg.sv",
    "rtl/ebr_clock_gate.sv",
    "rtl/ebr_bank_ram.sv",
    "rtl/ebr_drop_counter.sv",
    "rtl/ebr_sector_fifo.sv",
    "rtl/ebr_bank_arbiter.sv",
    "rtl/ebr_bank.sv",
    "rtl/ebr_merge.sv",
    "rtl/ebr_readout.sv",
    "rtl/ebr_part_regs.sv",
    "rtl/ebr_partition.sv",
    "rtl/ebr_sync.sv",
    "rtl/ebr_muon_ram.sv",
    "rtl/ebr_reset_ctrl.sv",
    "rtl/ebr_sector_input.sv",
    "rtl/ebr_region_match.sv",
    "rtl/ebr_region_assign.sv",
    "rtl/ebr_bounds.sv",
    "rtl/ebr_event_ctrl.sv",
    "rtl/ebr_top_counters.sv",
    "rtl/ebr_broadcast.sv",
    "rtl/ebr_muon_list.sv",
    "rtl/ebr_muon_store.sv",
    "rtl/ebr_cfg_port.sv",
    "rtl/ebr_reg_block.sv",
    "rtl/ebr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ebr_tb",
    "files": [
      "tb/ebr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=r1_muon_overlap",
      "+test=r2_commit",
      "+test=r3_core_reset",
      "+test=r4_drain",
      "+test=r5_snapshot",
      "+test=resets_dropped",
      "+test=reset_cfg_transfer",
      "+test=markers",
      "+test=full_fifo",
      "+test=full_half",
      "+test=full_refusal"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ebr_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "ebr_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ebr_top/config.mk",
    "sdc": [
      "constraints/ebr_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
