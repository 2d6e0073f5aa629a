{
  "top": "iqe_top",
  "files": [
    "rtl/iqe_pkg.sv",
    "rtl/iqe_angle_stage.sv",
    "rtl/iqe_broadcast.sv",
    "rtl/iqe_channel.sv",
    "rtl/iqe_clock_gate.sv",
    "rtl/iqe_delay_line.sv",
    "rtl/iqe_dline_ram.sv",
    "rtl/iqe_in_pipe.sv",
    "rtl/iqe_lfsr.sv",
    "rtl/iqe_load_pipe.sv",
    "rtl/iqe_out_pipe.sv",
    "rtl/iqe_pn_gen.sv",
    "rtl/iqe_profile_ram.sv",
    "rtl/iqe_profile_store.sv",
    "rtl/iqe_reset_dist.sv",
    "rtl/iqe_ring_master.sv",
    "rtl/iqe_ring_node.sv",
    "rtl/iqe_rotator.sv",
    "rtl/iqe_sync.sv",
    "rtl/iqe_top.sv",
    "rtl/iqe_wl_filter.sv",
    "rtl/iqe_xfer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqe_tb",
    "files": [
      "tb/iqe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=align",
      "+test=disable",
      "+test=profiles",
      "+test=rst_dsp",
      "+test=rst_ring",
      "+test=rst_both",
      "+test=rst_xfer",
      "+test=shaping",
      "+test=ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iqe_model.py",
  "macros": [
    "iqe_channel",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iqe_top.tcl",
    "sdc": [
      "constraints/iqe_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
