{
  "top": "sdn_plane",
  "files": [
    "build/fix/src/rtl/sdn_pkg.sv",
    "build/fix/src/rtl/sdn_clock_gate.sv",
    "build/fix/src/rtl/sdn_drain.sv",
    "build/fix/src/rtl/sdn_dp_delay.sv",
    "build/fix/src/rtl/sdn_dp_sdf_stage.sv",
    "build/fix/src/rtl/sdn_dp_twiddle.sv",
    "build/fix/src/rtl/sdn_fft_fwd.sv",
    "build/fix/src/rtl/sdn_fft_inv.sv",
    "build/fix/src/rtl/sdn_gain.sv",
    "build/fix/src/rtl/sdn_plane_fifo.sv",
    "build/fix/src/rtl/sdn_inbuf.sv",
    "build/fix/src/rtl/sdn_sram_256x64.sv",
    "build/fix/src/rtl/sdn_ola.sv",
    "build/fix/src/rtl/sdn_sram_64x21.sv",
    "build/fix/src/rtl/sdn_plane_control.sv",
    "build/fix/src/rtl/sdn_sync.sv",
    "build/fix/src/rtl/sdn_cdc_handshake.sv",
    "build/fix/src/rtl/sdn_ring_station.sv",
    "build/fix/src/rtl/sdn_revision.sv",
    "build/fix/src/rtl/sdn_plane_ring.sv",
    "build/fix/src/rtl/sdn_plane_scale.sv",
    "build/fix/src/rtl/sdn_sram_256x34.sv",
    "build/fix/src/rtl/sdn_transpose.sv",
    "build/fix/src/rtl/sdn_window_analysis.sv",
    "build/fix/src/rtl/sdn_window_synthesis.sv",
    "build/fix/src/rtl/sdn_plane.sv"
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
      "build/fix/src/rtl/sdn_top_config.sv",
      "build/fix/src/rtl/sdn_top_frame.sv",
      "build/fix/src/rtl/sdn_top_station.sv",
      "build/fix/src/rtl/sdn_top_station_pulse.sv",
      "build/fix/src/rtl/sdn_top_lane.sv",
      "build/fix/src/rtl/sdn_top_reassembly.sv",
      "build/fix/src/rtl/sdn_reset_sync.sv",
      "build/fix/src/rtl/sdn_top_reset.sv",
      "build/fix/src/rtl/sdn_revision.sv",
      "build/fix/src/rtl/sdn_top_ring.sv",
      "build/fix/src/rtl/sdn_top_scale.sv",
      "build/fix/src/rtl/sdn_top.sv",
      "build/fix/src/tb/sdn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases-1.1"
    ],
    "seconds": 40,
    "instance": "dut.u_plane_nw",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2 +also=load_phases",
      "+test=reset_main +also=reset_main_broadcast",
      "+test=reset_ring +also=stripe_hold,reset_ring_broadcast",
      "+test=profile +also=tile_end_pause,drain_restart",
      "+test=commit +also=commit_timing,load_zero_way_out,withdrawn_fetch,withdrawn_commit",
      "+test=markers +also=search_junk,single_load",
      "+test=fullscale +also=credit_trickle,reset_tile_start,station7_kinds",
      "+test=zeroprof +also=fullscale_patterns,fetch_load_reset",
      "+test=flush +also=reset_held,input_bursts,stop_procedure",
      "+test=ring +then=ringmid +also=fetched_clear",
      "+test=floor +also=scale_pileup,output_phases"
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
      "constraints/sdn_plane-1200.func.sdc"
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
