{
  "top": "magdalena",
  "files": [
    "rtl/magdalena.v",
    "rtl/magdalena_core.v",
    "rtl/async_fifo.v",
    "rtl/booth_multiplier.v",
    "rtl/butterfly.v",
    "rtl/capture.v",
    "rtl/clock_control.v",
    "rtl/clock_gate.v",
    "rtl/command_decoder.v",
    "rtl/config_registers.v",
    "rtl/cut_distance.v",
    "rtl/decimator.v",
    "rtl/float_accumulate.v",
    "rtl/float_cut.v",
    "rtl/float_reduce_floor.v",
    "rtl/float_reduce_shift.v",
    "rtl/frame_unit.v",
    "rtl/hann_rom.v",
    "rtl/host_link.v",
    "rtl/jtag_tap.v",
    "rtl/mac_lane.v",
    "rtl/map_unit.v",
    "rtl/mbist.v",
    "rtl/output_framer.v",
    "rtl/pair_engine.v",
    "rtl/phase_rotation.v",
    "rtl/reset_synchronizer.v",
    "rtl/sine_rom.v",
    "rtl/spectral_crossbar.v",
    "rtl/sram_wrapper.v",
    "rtl/steering_phase.v",
    "rtl/synchronizer.v",
    "rtl/twiddle_rom.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.6806,
      "target_ns": 8.6806
    },
    {
      "port": "host_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "magdalena_tb",
    "files": [
      "tb/magdalena_tb_pkg.sv",
      "tb/host_link_agent.sv",
      "tb/jtag_agent.sv",
      "tb/pdm_microphones.sv",
      "tb/magdalena_pin_checker.sv",
      "tb/magdalena_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=levels",
      "+test=host",
      "+test=tap",
      "+test=bist_idle",
      "+test=bist_busy",
      "+test=resets",
      "+test=carry",
      "+test=view_write",
      "+test=bist_test_mode",
      "+test=bist_tck_stopped",
      "+test=bist_result_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/magdalena_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}