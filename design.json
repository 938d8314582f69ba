{
  "top": "rme_top",
  "files": [
    "rtl/common/rme_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/synchronizer.sv",
    "rtl/core/rme_compositor.sv",
    "rtl/core/rme_core.sv",
    "rtl/core/rme_core_reset.sv",
    "rtl/core/rme_enc_arbiter.sv",
    "rtl/core/rme_enc_bank.sv",
    "rtl/core/rme_enc_fp16.sv",
    "rtl/core/rme_enc_index.sv",
    "rtl/core/rme_enc_lane.sv",
    "rtl/core/rme_enc_port.sv",
    "rtl/core/rme_encoder.sv",
    "rtl/core/rme_link_fifo.sv",
    "rtl/core/rme_link_rx.sv",
    "rtl/core/rme_link_tx.sv",
    "rtl/core/rme_load_writer.sv",
    "rtl/core/rme_mlp.sv",
    "rtl/core/rme_mlp_dot.sv",
    "rtl/core/rme_mlp_hidden.sv",
    "rtl/core/rme_mlp_layer1.sv",
    "rtl/core/rme_mlp_layer2.sv",
    "rtl/core/rme_mlp_order.sv",
    "rtl/core/rme_mlp_sequencer.sv",
    "rtl/core/rme_mlp_weights.sv",
    "rtl/core/rme_step_pick.sv",
    "rtl/core/rme_stepper.sv",
    "rtl/top/rme_apb_regs.sv",
    "rtl/top/rme_cfg_cdc.sv",
    "rtl/top/rme_counters.sv",
    "rtl/top/rme_dispatch.sv",
    "rtl/top/rme_link_core.sv",
    "rtl/top/rme_link_pipe.sv",
    "rtl/top/rme_link_pix_rx.sv",
    "rtl/top/rme_load_path.sv",
    "rtl/top/rme_ray_queue.sv",
    "rtl/top/rme_reorder.sv",
    "rtl/top/rme_reset_ctrl.sv",
    "rtl/top/rme_round_robin.sv",
    "rtl/top/rme_stat_cdc.sv",
    "rtl/top/rme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rme_tb",
    "files": [
      "tb/rme_tb_pkg.sv",
      "tb/rme_tb_apb.sv",
      "tb/rme_tb_protocol.sv",
      "tb/rme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=backpressure",
      "+test=swap",
      "+test=loads_busy",
      "+test=retire",
      "+test=zero",
      "+test=slots",
      "+test=load_index",
      "+test=reset_ports"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rme_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "rme_core"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.tcl",
    "sdc": [
      "constraints/rme_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
