{
  "top": "inbound_tx",
  "files": [
    "build/iq_swap/src/rtl/inbound_tx_pkg.sv",
    "build/iq_swap/src/rtl/sync_cell.sv",
    "build/iq_swap/src/rtl/reset_sync.sv",
    "build/iq_swap/src/rtl/clock_gate.sv",
    "build/iq_swap/src/rtl/sram_256x32.sv",
    "build/iq_swap/src/rtl/sram_512x32.sv",
    "build/iq_swap/src/rtl/sram_512x64.sv",
    "build/iq_swap/src/rtl/bb_rx.sv",
    "build/iq_swap/src/rtl/reg_port.sv",
    "build/iq_swap/src/rtl/adc_port.sv",
    "build/iq_swap/src/rtl/csr.sv",
    "build/iq_swap/src/rtl/servo.sv",
    "build/iq_swap/src/rtl/framer.sv",
    "build/iq_swap/src/rtl/interp.sv",
    "build/iq_swap/src/rtl/pd_mul.sv",
    "build/iq_swap/src/rtl/pd_tap.sv",
    "build/iq_swap/src/rtl/pd.sv",
    "build/iq_swap/src/rtl/dac_port.sv",
    "build/iq_swap/src/rtl/capture.sv",
    "build/iq_swap/src/rtl/adapt.sv",
    "build/iq_swap/src/rtl/inbound_tx.sv"
  ],
  "inc": [],
  "defines": {
    "INBOUND_TX_PD_TAPS": "3"
  },
  "clocks": [
    {
      "port": "clk_dac",
      "period_ns": 8.169,
      "target_ns": 8.169
    },
    {
      "port": "clk_adc",
      "period_ns": 8.169,
      "target_ns": 8.169
    },
    {
      "port": "clk_bb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_dac_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_bb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "inbound_tx_tb",
    "files": [
      "build/iq_swap/src/tb/inbound_tx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=timing",
      "+test=messages",
      "+test=epochs",
      "+test=registers",
      "+test=adapt",
      "+test=feedback",
      "+test=reset_dac",
      "+test=reset_bb",
      "+test=reset_adc",
      "+test=iq_swap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/iq_swap/src/model/inbound_tx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
