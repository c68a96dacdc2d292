{
  "top": "sarp_slice",
  "files": [
    "rtl/sarp_pkg.sv",
    "rtl/sarp_sync.sv",
    "rtl/sarp_reset_sync.sv",
    "rtl/sarp_clock_gate.sv",
    "rtl/sarp_sram_512x64.sv",
    "rtl/sarp_bank_port.sv",
    "rtl/sarp_bank_xbar.sv",
    "rtl/sarp_twiddle_rom.sv",
    "rtl/sarp_twiddle_mult.sv",
    "rtl/sarp_butterfly.sv",
    "rtl/sarp_bfp.sv",
    "rtl/sarp_ref_store.sv",
    "rtl/sarp_address_gen.sv",
    "rtl/sarp_sequencer.sv",
    "rtl/sarp_engine.sv",
    "rtl/sarp_sample_writer.sv",
    "rtl/sarp_image_reader.sv",
    "rtl/sarp_ring_node.sv",
    "rtl/sarp_ring_bridge.sv",
    "rtl/sarp_passthrough.sv",
    "rtl/sarp_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_fabric",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sarp_tb",
    "files": [
      "rtl/sarp_pkg.sv",
      "tb/sarp_tb_case.sv",
      "tb/sarp_tb_samples.sv",
      "tb/sarp_tb_sink.sv",
      "tb/sarp_tb_ring.sv",
      "tb/sarp_tb_passthrough.sv",
      "tb/sarp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=limit",
      "+test=stalls",
      "+test=references",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=ring",
      "+test=idle_limit",
      "+test=gap",
      "+test=switch",
      "+test=drops"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sarp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sarp_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "range_budget_used",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Jones, Lecture 14 notes, sections 1, 2 and 4"
    ]
  }
}
