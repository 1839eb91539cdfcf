{
  "top": "edc_tile",
  "files": [
    "rtl/edc_clock_gate.sv",
    "rtl/edc_tile_adder_tree.sv",
    "rtl/edc_tile_booth_recoder.sv",
    "rtl/edc_tile_fir_phase.sv",
    "rtl/edc_tile_kernel.sv",
    "rtl/edc_tile_multiplier.sv",
    "rtl/edc_tile_square_root.sv",
    "rtl/edc_tile_volterra_phase.sv",
    "rtl/edc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "edc_tb",
    "files": [
      "rtl/edc_reset_sync.sv",
      "rtl/edc_sram_128x64.sv",
      "rtl/edc_sram_64x256.sv",
      "rtl/edc_kernel_store.sv",
      "rtl/edc_swap_ctrl.sv",
      "rtl/edc_capture.sv",
      "rtl/edc_trainer.sv",
      "rtl/edc_regs.sv",
      "rtl/edc_packet_unit.sv",
      "rtl/vandalia_edc.sv",
      "macros/fakeram7_128x64.sv",
      "macros/fakeram7_64x256.sv",
      "tb/edc_tb_pkg.sv",
      "tb/edc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_stim.hex",
      "tests/cases/model_expect.hex",
      "tests/cases/model_info.txt"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[7].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=gaps",
      "+test=swaps",
      "+test=contention",
      "+test=capture_lms",
      "+test=packets",
      "+test=collisions",
      "+test=saturation",
      "+test=model",
      "+test=kernels",
      "+test=training"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/edc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/edc_tile.settings.tcl",
    "sdc": [
      "constraints/edc_tile.func.sdc"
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
