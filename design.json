{
  "top": "az_focuser",
  "files": [
    "rtl/az_clock_gate.sv",
    "rtl/az_reset_sync.sv",
    "rtl/az_sram_1p_256x48.sv",
    "rtl/az_sram_1p_64x64.sv",
    "rtl/az_sram_2p_256x32.sv",
    "rtl/az_cmul.sv",
    "rtl/az_cordic.sv",
    "rtl/az_input_stage.sv",
    "rtl/az_ct_writer.sv",
    "rtl/az_sequencer.sv",
    "rtl/az_bank_mux.sv",
    "rtl/az_deramp.sv",
    "rtl/az_exponent.sv",
    "rtl/az_front.sv",
    "rtl/az_twiddle_rom.sv",
    "rtl/az_fft_bf2i.sv",
    "rtl/az_fft_bf2ii.sv",
    "rtl/az_fft_delay_reg.sv",
    "rtl/az_fft_delay_sram.sv",
    "rtl/az_fft_twiddle.sv",
    "rtl/az_fft_stage.sv",
    "rtl/az_fft.sv",
    "rtl/az_reorder.sv",
    "rtl/az_reramp.sv",
    "rtl/az_stream_out.sv",
    "rtl/az_back.sv",
    "rtl/az_strip_ctrl.sv",
    "rtl/az_axil_regs.sv",
    "rtl/az_focuser.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.67, "target_ns": 6.67},
    {"port": "cfg_clk", "period_ns": 13.34, "target_ns": 13.34}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "az_focuser_tb",
    "files": ["tb/az_focuser_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ready_after_valid",
      "+test=overrun",
      "+test=strips",
      "+test=slow_input",
      "+test=fullscale",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=events",
      "+test=registers",
      "+test=long_stalls",
      "+test=short_strips"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/az_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/az_focuser/setup.tcl", "sdc": ["constraints/az_focuser.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_bin", "claimed": 256},
  "lineage": {"kind": "own", "documents": []}
}
