{
  "top": "iqe_channel",
  "files": [
    "build/r23/src/rtl/iqe_pkg.sv",
    "build/r23/src/rtl/iqe_channel.sv",
    "build/r23/src/rtl/iqe_clock_gate.sv",
    "build/r23/src/rtl/iqe_delay_line.sv",
    "build/r23/src/rtl/iqe_dline_ram.sv",
    "build/r23/src/rtl/iqe_profile_ram.sv",
    "build/r23/src/rtl/iqe_profile_store.sv",
    "build/r23/src/rtl/iqe_ring_node.sv",
    "build/r23/src/rtl/iqe_rotator.sv",
    "build/r23/src/rtl/iqe_sync.sv",
    "build/r23/src/rtl/iqe_wl_filter.sv",
    "build/r23/src/rtl/iqe_xfer.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_cross_dsp_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_cross_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "iqe_tb",
    "files": [
      "build/r23/src/rtl/iqe_angle_stage.sv",
      "build/r23/src/rtl/iqe_broadcast.sv",
      "build/r23/src/rtl/iqe_in_pipe.sv",
      "build/r23/src/rtl/iqe_lfsr.sv",
      "build/r23/src/rtl/iqe_load_pipe.sv",
      "build/r23/src/rtl/iqe_out_pipe.sv",
      "build/r23/src/rtl/iqe_pn_gen.sv",
      "build/r23/src/rtl/iqe_reset_dist.sv",
      "build/r23/src/rtl/iqe_ring_master.sv",
      "build/r23/src/rtl/iqe_top.sv",
      "build/r23/src/tb/iqe_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_channel_0",
    "data": [
      "build/r23/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=align",
      "+test=disable",
      "+test=profiles",
      "+test=rst_dsp_fmt_status",
      "+test=rst_ring_fmt",
      "+test=rst_both",
      "+test=rst_xfer",
      "+test=shaping",
      "+test=ring_revision",
      "+test=floor_fmt"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/r23/src/model/iqe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iqe_channel_r2.tcl",
    "sdc": [
      "constraints/r22/iqe_channel_flow.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
