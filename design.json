{
  "top": "ppmrx_chip",
  "files": [
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/sram_1p_512x64.v",
    "rtl/sram_1p_512x32.v",
    "rtl/sram_1p_256x32.v",
    "rtl/sram_2p_512x32.v",
    "rtl/sram_2p_256x32.v",
    "rtl/evt_intake.v",
    "rtl/slot_binner.v",
    "rtl/phase_histogram.v",
    "rtl/mode_control.v",
    "rtl/slot_metric.v",
    "rtl/interleaver.v",
    "rtl/inner_app.v",
    "rtl/outer_bcjr.v",
    "rtl/decoder_ctrl.v",
    "rtl/decoder_core.v",
    "rtl/output_port.v",
    "rtl/spi_slave.v",
    "rtl/reg_file.v",
    "rtl/mbist_collar.v",
    "rtl/mbist.v",
    "rtl/ppmrx_core.v",
    "rtl/ppmrx_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "evt_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ppmrx_tb",
    "files": [
      "build/bench/tb/ppmrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bench/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modestep +then=armed_drop",
      "+test=resets",
      "+test=reset_min",
      "+test=late_clk",
      "+test=spi",
      "+test=output",
      "+test=bist +sram_fault_b1=37:16:1:read_b +sram_fault_b0=300:8:1:write_a",
      "+test=softreset",
      "+test=sync",
      "+test=lowlight +then=fifo_dense",
      "+test=estimates +then=outer_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ppmrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
