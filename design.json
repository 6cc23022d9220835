{
  "top": "mallow_rtx",
  "files": [
    "rtl/mrtx_clock_gate.sv",
    "rtl/mrtx_synchronizer.sv",
    "rtl/mrtx_reset_sync.sv",
    "rtl/mrtx_sram.sv",
    "rtl/mrtx_gf_multiplier.sv",
    "rtl/mrtx_gf_inverse.sv",
    "rtl/mrtx_rs_encoder.sv",
    "rtl/mrtx_golay_encoder.sv",
    "rtl/mrtx_golay_decoder.sv",
    "rtl/mrtx_rs_syndrome.sv",
    "rtl/mrtx_rs_berlekamp.sv",
    "rtl/mrtx_rs_chien.sv",
    "rtl/mrtx_rs_forney.sv",
    "rtl/mrtx_tx_pick.sv",
    "rtl/mrtx_tx_window.sv",
    "rtl/mrtx_tx_framer.sv",
    "rtl/mrtx_tx_queue.sv",
    "rtl/mrtx_tx_output.sv",
    "rtl/mrtx_rx_input.sv",
    "rtl/mrtx_rs_correct.sv",
    "rtl/mrtx_rx_buffer.sv",
    "rtl/mrtx_rx_release.sv",
    "rtl/mrtx_rx_output.sv",
    "rtl/mrtx_reg_bridge.sv",
    "rtl/mrtx_registers.sv",
    "rtl/mallow_rtx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.16,
      "target_ns": 13.16
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mallow_rtx_tb",
    "files": [
      "tb/mallow_rtx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/rs_cases.hex",
      "tests/cases/golay_cases.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rs_errors +seed=2",
      "+test=golay +seed=3",
      "+test=retransmit +seed=4",
      "+test=reorder +seed=5",
      "+test=packets +seed=6",
      "+test=registers +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_reg +seed=9",
      "+test=reset_both +seed=10",
      "+test=restart +seed=11",
      "+test=resize +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mrtx_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mallow_rtx.sdc"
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
