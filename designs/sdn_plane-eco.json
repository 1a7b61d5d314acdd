{
  "top": "sdn_plane",
  "files": [
    "build/eco/src/rtl/sdn_pkg.sv",
    "build/eco/src/rtl/sdn_clock_gate.sv",
    "build/eco/src/rtl/sdn_drain.sv",
    "build/eco/src/rtl/sdn_dp_delay.sv",
    "build/eco/src/rtl/sdn_dp_sdf_stage.sv",
    "build/eco/src/rtl/sdn_dp_twiddle.sv",
    "build/eco/src/rtl/sdn_fft_fwd.sv",
    "build/eco/src/rtl/sdn_fft_inv.sv",
    "build/eco/src/rtl/sdn_gain.sv",
    "build/eco/src/rtl/sdn_plane_fifo.sv",
    "build/eco/src/rtl/sdn_inbuf.sv",
    "build/eco/src/rtl/sdn_sram_256x64.sv",
    "build/eco/src/rtl/sdn_ola.sv",
    "build/eco/src/rtl/sdn_sram_64x21.sv",
    "build/eco/src/rtl/sdn_plane_control.sv",
    "build/eco/src/rtl/sdn_sync.sv",
    "build/eco/src/rtl/sdn_cdc_handshake.sv",
    "build/eco/src/rtl/sdn_ring_station.sv",
    "build/eco/src/rtl/sdn_plane_ring.sv",
    "build/eco/src/rtl/sdn_plane_scale.sv",
    "build/eco/src/rtl/sdn_sram_256x34.sv",
    "build/eco/src/rtl/sdn_transpose.sv",
    "build/eco/src/rtl/sdn_window_analysis.sv",
    "build/eco/src/rtl/sdn_window_synthesis.sv",
    "build/eco/src/rtl/sdn_plane.sv"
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
      "build/eco/src/rtl/sdn_top_config.sv",
      "build/eco/src/rtl/sdn_top_frame.sv",
      "build/eco/src/rtl/sdn_top_station.sv",
      "build/eco/src/rtl/sdn_top_station_pulse.sv",
      "build/eco/src/rtl/sdn_top_lane.sv",
      "build/eco/src/rtl/sdn_top_reassembly.sv",
      "build/eco/src/rtl/sdn_reset_sync.sv",
      "build/eco/src/rtl/sdn_top_reset.sv",
      "build/eco/src/rtl/sdn_top_ring.sv",
      "build/eco/src/rtl/sdn_top_scale.sv",
      "build/eco/src/rtl/sdn_top.sv",
      "build/eco/src/tb/sdn_tb.sv"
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