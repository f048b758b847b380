{
  "top": "kiskadee_psb",
  "files": [
    "build/grade_1100_alloc/src/rtl/lib/psb_clock_gate.sv",
    "build/grade_1100_alloc/src/rtl/lib/psb_sram_128x64.sv",
    "build/grade_1100_alloc/src/rtl/lib/psb_clock_mux.sv",
    "build/grade_1100_alloc/src/rtl/lib/psb_reset_sync.sv",
    "build/grade_1100_alloc/src/rtl/lib/psb_sync_bit.sv",
    "build/grade_1100_alloc/src/rtl/lib/psb_sram_64x64.sv",
    "build/grade_1100_alloc/src/rtl/slice/psb_fp32_add.sv",
    "build/grade_1100_alloc/src/rtl/slice/psb_lane.sv",
    "build/grade_1100_alloc/src/rtl/slice/psb_slice_datapath.sv",
    "build/grade_1100_alloc/src/rtl/slice/psb_slice_memory.sv",
    "build/grade_1100_alloc/src/rtl/slice/psb_slice_bist.sv",
    "build/grade_1100_alloc/src/rtl/slice/psb_slice.sv",
    "build/grade_1100_alloc/src/rtl/top/psb_reset_ctrl.sv",
    "build/grade_1100_alloc/src/rtl/top/psb_fill_fifo.sv",
    "build/grade_1100_alloc/src/rtl/top/psb_drain_fifo.sv",
    "build/grade_1100_alloc/src/rtl/top/psb_noc_fill.sv",
    "build/grade_1100_alloc/src/rtl/top/psb_noc_drain.sv",
    "build/grade_1100_alloc/src/rtl/top/psb_bist_noc_agent.sv",
    "build/grade_1100_alloc/src/rtl/top/psb_top_bist.sv",
    "build/grade_1100_alloc/src/rtl/top/psb_fill_parser.sv",
    "build/grade_1100_alloc/src/rtl/top/psb_drain_engine.sv",
    "build/grade_1100_alloc/src/rtl/top/psb_slot_manager.sv",
    "build/grade_1100_alloc/src/rtl/top/psb_spine.sv",
    "build/grade_1100_alloc/src/rtl/top/kiskadee_psb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/grade_1100_alloc/src/tb/models/psb_sim_pkg.sv",
      "build/grade_1100_alloc/src/tb/models/icg_asap7.v",
      "build/grade_1100_alloc/src/tb/models/dffasr_asap7.v",
      "build/grade_1100_alloc/src/tb/models/fakeregfile_128x64.v",
      "build/grade_1100_alloc/src/tb/models/fakeregfile_64x64.v",
      "build/grade_1100_alloc/src/tb/psb_ref_model.sv",
      "build/grade_1100_alloc/src/tb/psb_stimulus.sv",
      "build/grade_1100_alloc/src/tb/psb_array_model.sv",
      "build/grade_1100_alloc/src/tb/psb_fill_router.sv",
      "build/grade_1100_alloc/src/tb/psb_drain_router.sv",
      "build/grade_1100_alloc/src/tb/psb_tb.sv"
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
      "+test=source +seed=3 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=allocation +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/grade_1100_alloc/src/tb/psb_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "psb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kiskadee_psb_1100_alloc.cfg.tcl",
    "sdc": [
      "constraints/kiskadee_psb_1100.func.sdc"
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
