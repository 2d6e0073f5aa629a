{
  "top": "iqe_top",
  "files": [
    "build/r22/src/rtl/iqe_pkg.sv",
    "build/r22/src/rtl/iqe_angle_stage.sv",
    "build/r22/src/rtl/iqe_broadcast.sv",
    "build/r22/src/rtl/iqe_channel.sv",
    "build/r22/src/rtl/iqe_clock_gate.sv",
    "build/r22/src/rtl/iqe_delay_line.sv",
    "build/r22/src/rtl/iqe_dline_ram.sv",
    "build/r22/src/rtl/iqe_in_pipe.sv",
    "build/r22/src/rtl/iqe_lfsr.sv",
    "build/r22/src/rtl/iqe_load_pipe.sv",
    "build/r22/src/rtl/iqe_out_pipe.sv",
    "build/r22/src/rtl/iqe_pn_gen.sv",
    "build/r22/src/rtl/iqe_profile_ram.sv",
    "build/r22/src/rtl/iqe_profile_store.sv",
    "build/r22/src/rtl/iqe_reset_dist.sv",
    "build/r22/src/rtl/iqe_ring_master.sv",
    "build/r22/src/rtl/iqe_ring_node.sv",
    "build/r22/src/rtl/iqe_rotator.sv",
    "build/r22/src/rtl/iqe_sync.sv",
    "build/r22/src/rtl/iqe_top.sv",
    "build/r22/src/rtl/iqe_wl_filter.sv",
    "build/r22/src/rtl/iqe_xfer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/1250mhz/src/tb/iqe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_1250mhz/release22"
    ],
    "plusargs": [
      "+test=workload +cases=tests/cases_1250mhz/release22",
      "+test=delays +cases=tests/cases_1250mhz/release22",
      "+test=align +cases=tests/cases_1250mhz/release22",
      "+test=disable +cases=tests/cases_1250mhz/release22",
      "+test=profiles +cases=tests/cases_1250mhz/release22",
      "+test=rst_dsp_fmt +cases=tests/cases_1250mhz/release22",
      "+test=rst_ring_fmt +cases=tests/cases_1250mhz/release22",
      "+test=rst_both +cases=tests/cases_1250mhz/release22",
      "+test=rst_xfer +cases=tests/cases_1250mhz/release22",
      "+test=shaping +cases=tests/cases_1250mhz/release22",
      "+test=ring_revision +cases=tests/cases_1250mhz/release22",
      "+test=floor_fmt +cases=tests/cases_1250mhz/release22"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/1250mhz/src/model/iqe_model.py",
  "macros": [
    "iqe_channel",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iqe_top_r2.tcl",
    "sdc": [
      "constraints/1250mhz/iqe_top_flow.sdc"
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
