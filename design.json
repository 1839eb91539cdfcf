{
  "top": "vandalia_edc",
  "files": [
    "rtl/edc_clock_gate.sv",
    "rtl/edc_tile_adder_tree.sv",
    "rtl/edc_tile_booth_recoder.sv",
    "rtl/edc_tile_fir_phase.sv",
    "rtl/edc_tile_kernel.sv",
    "rtl/edc_tile_multiplier.sv",
    "rtl/edc_tile_square_root.sv",
    "rtl/edc_tile_volterra_phase.sv",
    "rtl/edc_tile.sv",
    "rtl/edc_reset_sync.sv",
    "rtl/edc_sram_128x64.sv",
    "rtl/edc_sram_64x256.sv",
    "rtl/edc_kernel_store.sv",
    "rtl/edc_swap_ctrl.sv",
    "rtl/edc_capture.sv",
    "rtl/edc_trainer.sv",
    "rtl/edc_regs.sv",
    "rtl/edc_packet_unit.sv",
    "rtl/vandalia_edc.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "edc_tb",
    "files": [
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
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=gaps,saturation",
      "+test=swaps",
      "+test=contention",
      "+test=capture_lms",
      "+test=packets",
      "+test=collisions",
      "+test=model",
      "+test=kernels",
      "+test=training",
      "+test=refusals"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/edc_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "edc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vandalia_edc.settings.tcl",
    "sdc": [
      "constraints/vandalia_edc.func.sdc"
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
