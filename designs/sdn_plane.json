{
  "top": "sdn_plane",
  "files": [
    "rtl/sdn_pkg.sv",
    "rtl/sdn_clock_gate.sv",
    "rtl/sdn_drain.sv",
    "rtl/sdn_dp_delay.sv",
    "rtl/sdn_dp_sdf_stage.sv",
    "rtl/sdn_dp_twiddle.sv",
    "rtl/sdn_fft_fwd.sv",
    "rtl/sdn_fft_inv.sv",
    "rtl/sdn_gain.sv",
    "rtl/sdn_plane_fifo.sv",
    "rtl/sdn_inbuf.sv",
    "rtl/sdn_sram_256x64.sv",
    "rtl/sdn_ola.sv",
    "rtl/sdn_sram_64x21.sv",
    "rtl/sdn_plane_control.sv",
    "rtl/sdn_sync.sv",
    "rtl/sdn_cdc_handshake.sv",
    "rtl/sdn_ring_station.sv",
    "rtl/sdn_plane_ring.sv",
    "rtl/sdn_plane_scale.sv",
    "rtl/sdn_sram_256x34.sv",
    "rtl/sdn_transpose.sv",
    "rtl/sdn_window_analysis.sv",
    "rtl/sdn_window_synthesis.sv",
    "rtl/sdn_plane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sdn_tb",
    "files": [
      "rtl/sdn_top_config.sv",
      "rtl/sdn_top_frame.sv",
      "rtl/sdn_top_station.sv",
      "rtl/sdn_top_station_pulse.sv",
      "rtl/sdn_top_lane.sv",
      "rtl/sdn_top_reassembly.sv",
      "rtl/sdn_reset_sync.sv",
      "rtl/sdn_top_reset.sv",
      "rtl/sdn_top_ring.sv",
      "rtl/sdn_top_scale.sv",
      "rtl/sdn_top.sv",
      "tb/sdn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_plane_nw",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=profile",
      "+test=commit",
      "+test=markers",
      "+test=fullscale",
      "+test=zeroprof",
      "+test=flush",
      "+test=ring",
      "+test=ringmid"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sdn_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sdn_plane.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
