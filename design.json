{
  "top": "calpe_mpt",
  "files": [
    "rtl/mpt_coeff_pkg.sv",
    "rtl/mpt_clock_gate.sv",
    "rtl/mpt_sync.sv",
    "rtl/mpt_reset_sync.sv",
    "rtl/mpt_prbs11.sv",
    "rtl/mpt_stream_in.sv",
    "rtl/mpt_pilot_extract.sv",
    "rtl/mpt_ram_est.sv",
    "rtl/mpt_chan_est.sv",
    "rtl/mpt_freq_interp.sv",
    "rtl/mpt_ram_sym.sv",
    "rtl/mpt_sym_buf.sv",
    "rtl/mpt_quadrant.sv",
    "rtl/mpt_playback.sv",
    "rtl/mpt_front.sv",
    "rtl/mpt_beamformer.sv",
    "rtl/mpt_correlator.sv",
    "rtl/mpt_angle_div.sv",
    "rtl/mpt_secded_enc.sv",
    "rtl/mpt_secded_dec.sv",
    "rtl/mpt_loop_filter.sv",
    "rtl/mpt_back.sv",
    "rtl/mpt_revision.sv",
    "rtl/mpt_regs.sv",
    "rtl/mpt_reg_bridge.sv",
    "rtl/mpt_ahb_slave.sv",
    "rtl/calpe_mpt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.94118, "target_ns": 0.94118},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "calpe_mpt_tb",
    "files": ["tb/calpe_mpt_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=skew", "+test=phase_seed", "+test=framing", "+test=pointing",
                 "+test=extremes", "+test=reset_compute", "+test=reset_phase", "+test=reset_fabric", "+test=ecc",
                 "+test=ahb"]
  },
  "spec": "doc/plan.rst",
  "model": "model/mpt_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
