{
  "top": "kiskadee_psb",
  "files": [
    "rtl/lib/psb_clock_gate.sv",
    "rtl/lib/psb_sram_128x64.sv",
    "rtl/lib/psb_clock_mux.sv",
    "rtl/lib/psb_reset_sync.sv",
    "rtl/lib/psb_sync_bit.sv",
    "rtl/lib/psb_sram_64x64.sv",
    "rtl/slice/psb_fp32_add.sv",
    "rtl/slice/psb_lane.sv",
    "rtl/slice/psb_slice_datapath.sv",
    "rtl/slice/psb_slice_memory.sv",
    "rtl/slice/psb_slice_bist.sv",
    "rtl/slice/psb_slice.sv",
    "rtl/top/psb_reset_ctrl.sv",
    "rtl/top/psb_fill_fifo.sv",
    "rtl/top/psb_drain_fifo.sv",
    "rtl/top/psb_noc_fill.sv",
    "rtl/top/psb_noc_drain.sv",
    "rtl/top/psb_bist_noc_agent.sv",
    "rtl/top/psb_top_bist.sv",
    "rtl/top/psb_fill_parser.sv",
    "rtl/top/psb_drain_engine.sv",
    "rtl/top/psb_slot_manager.sv",
    "rtl/top/psb_spine.sv",
    "rtl/top/kiskadee_psb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "noc_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psb_tb",
    "files": [
      "tb/models/psb_sim_pkg.sv",
      "tb/models/icg_asap7.v",
      "tb/models/dffasr_asap7.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/models/fakeregfile_64x64.v",
      "tb/psb_ref_model.sv",
      "tb/psb_stimulus.sv",
      "tb/psb_array_model.sv",
      "tb/psb_fill_router.sv",
      "tb/psb_drain_router.sv",
      "tb/psb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hazards +seed=1",
      "+test=hazards +seed=2 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=config +seed=1",
      "+test=config +seed=2",
      "+test=credits +seed=1",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=bist +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/psb_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "psb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kiskadee_psb.cfg.tcl",
    "sdc": [
      "constraints/kiskadee_psb.func.sdc"
    ]
  },
  "goal": {
    "figure": "row_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
