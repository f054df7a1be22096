{
  "top": "acm_backend",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_bank.sv",
    "rtl/axi_slave.sv",
    "rtl/candidate_group.sv",
    "rtl/cos_table.sv",
    "rtl/frame_buffer.sv",
    "rtl/frame_control.sv",
    "rtl/group_distance.sv",
    "rtl/group_select.sv",
    "rtl/hadamard_stage.sv",
    "rtl/header_decoder.sv",
    "rtl/llr_bit.sv",
    "rtl/magnitude_cordic.sv",
    "rtl/pilot_estimator.sv",
    "rtl/polar_cordic.sv",
    "rtl/ring_table.sv",
    "rtl/ring_tracker.sv",
    "rtl/soft_demapper.sv",
    "rtl/status_registers.sv",
    "rtl/symbol_input.sv",
    "rtl/acm_backend.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "axi_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acm_backend_tb",
    "files": [
      "tb/acm_backend_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +verilator+error+limit+1000",
      "+test=tracker +verilator+error+limit+1000",
      "+test=noise +verilator+error+limit+1000",
      "+test=table +axi_phase=0 +verilator+error+limit+1000",
      "+test=table +axi_phase=1 +verilator+error+limit+1000",
      "+test=resets +axi_phase=0 +verilator+rand+reset+2 +verilator+seed+101 +verilator+error+limit+1000",
      "+test=resets +axi_phase=1 +verilator+rand+reset+2 +verilator+seed+202 +verilator+error+limit+1000",
      "+test=aborts +verilator+error+limit+1000",
      "+test=gaps +verilator+error+limit+1000",
      "+test=axi +axi_phase=1 +verilator+error+limit+1000",
      "+test=counters +axi_phase=0 +verilator+error+limit+1000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acm_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/acm_backend_func.sdc"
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
