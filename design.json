{
  "top": "inbound_tx",
  "files": [
    "rtl/inbound_tx_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/bb_rx.sv",
    "rtl/reg_port.sv",
    "rtl/adc_port.sv",
    "rtl/csr.sv",
    "rtl/servo.sv",
    "rtl/framer.sv",
    "rtl/interp.sv",
    "rtl/pd_mul.sv",
    "rtl/pd_tap.sv",
    "rtl/pd.sv",
    "rtl/dac_port.sv",
    "rtl/capture.sv",
    "rtl/adapt.sv",
    "rtl/inbound_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_dac", "period_ns": 8.169, "target_ns": 8.169},
    {"port": "clk_adc", "period_ns": 8.169, "target_ns": 8.169},
    {"port": "clk_bb", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_dac_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_adc_n", "active": "low", "sync": false},
    {"port": "rst_bb_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "inbound_tx_tb",
    "files": ["tb/inbound_tx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "model": "model/inbound_tx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
