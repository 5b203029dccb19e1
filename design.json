{
  "top": "lualaba_chip",
  "files": [
    "rtl/lualaba_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/fe_capture.sv",
    "rtl/sample_reader.sv",
    "rtl/code_store.sv",
    "rtl/carrier_nco.sv",
    "rtl/code_nco.sv",
    "rtl/ca_gen.sv",
    "rtl/code_window.sv",
    "rtl/correlator.sv",
    "rtl/context_io.sv",
    "rtl/lane_ctrl.sv",
    "rtl/lane.sv",
    "rtl/loop_filter.sv",
    "rtl/disc_power.sv",
    "rtl/disc_multiplier.sv",
    "rtl/disc_scale.sv",
    "rtl/disc_queue.sv",
    "rtl/discriminator.sv",
    "rtl/timebase.sv",
    "rtl/spi_slave.sv",
    "rtl/host_cdc.sv",
    "rtl/reg_file.sv",
    "rtl/host_if.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mbist.sv",
    "rtl/lualaba_core.sv",
    "rtl/lualaba_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "fe_clk",
      "period_ns": 30.547,
      "target_ns": 30.547
    },
    {
      "port": "spi_sck",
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
    "top": "lualaba_tb",
    "files": ["tb/spi_master.sv", "tb/fe_driver.sv", "tb/program_runner.sv", "tb/lualaba_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_live",
      "+test=resets +seed=7",
      "+test=spi",
      "+test=bumpjump",
      "+test=passend",
      "+test=startphase",
      "+test=timemark +fe_phase_ns=11.9",
      "+test=meassets",
      "+test=capture",
      "+test=overrun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lualaba_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lualaba_func.sdc"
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
