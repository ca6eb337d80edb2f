{
  "top": "acq_lane",
  "files": [
    "build/r14/src/rtl/acq_pkg.sv",
    "build/r14/src/rtl/lib/acq_clock_mux.sv",
    "build/r14/src/rtl/lib/acq_reset_sync.sv",
    "build/r14/src/rtl/lib/acq_sync.sv",
    "build/r14/src/rtl/lib/acq_sync_fall.sv",
    "build/r14/src/rtl/lib/acq_rf_1r1w.sv",
    "build/r14/src/rtl/lane/lane_ebuf.sv",
    "build/r14/src/rtl/lane/lane_shift.sv",
    "build/r14/src/rtl/lane/lane_window.sv",
    "build/r14/src/rtl/lane/lane_window_add.sv",
    "build/r14/src/rtl/lane/lane_code.sv",
    "build/r14/src/rtl/lane/lane_prefix_add.sv",
    "build/r14/src/rtl/lane/lane_accum.sv",
    "build/r14/src/rtl/lane/lane_magnitude.sv",
    "build/r14/src/rtl/lane/lane_track.sv",
    "build/r14/src/rtl/lane/lane_stream.sv",
    "build/r14/src/rtl/lane/lane_ctrl.sv",
    "build/r14/src/rtl/lane/acq_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_adc",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "scan_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "acq_tb",
    "files": [
      "build/r14/src/rtl/lib/acq_clock_gate.sv",
      "build/r14/src/rtl/lib/acq_sram_sp.sv",
      "build/r14/src/rtl/top/top_clocks.sv",
      "build/r14/src/rtl/top/top_capture.sv",
      "build/r14/src/rtl/top/top_energy.sv",
      "build/r14/src/rtl/top/top_detect.sv",
      "build/r14/src/rtl/top/top_snapshot.sv",
      "build/r14/src/rtl/top/top_loop.sv",
      "build/r14/src/rtl/top/top_seq.sv",
      "build/r14/src/rtl/top/top_regs.sv",
      "build/r14/src/rtl/top/acq_top.sv",
      "build/r14/src/tb/acq_model_pkg.sv",
      "build/r14/src/tb/acq_driver_pkg.sv",
      "build/r14/src/tb/acq_bench_pkg.sv",
      "build/r14/src/tb/acq_adc_if.sv",
      "build/r14/src/tb/acq_ahb_if.sv",
      "build/r14/src/tb/acq_top_if.sv",
      "build/r14/src/tb/acq_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "seconds": 21,
    "plusargs": [
      "+test=workload",
      "+test=track_late",
      "+test=track_early",
      "+test=short_slot",
      "+test=snapshot",
      "+test=reset_smp+ebuf_stop",
      "+test=reset_ahb+reset_ahb_edge",
      "+test=ahb+abort_readout",
      "+test=ebuf+ebuf_drift+ebuf_drift_nudge +scan_period_ns=10",
      "+test=loss",
      "+test=slot4",
      "+test=track_wrap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/r14/src/tb/acq_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acq_lane/setup.tcl",
    "sdc": [
      "constraints/mend/acq_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "A Processor for Pulsed Ultra-Wideband Signals (Blazquez, Newaskar, Lee, Chandrakasan), section Digital Back-end",
      "Analog-Digital Partitioning for Low-Power UWB Impulse Radios under CMOS Scaling (EURASIP Journal on Wireless Communications and Networking, 2006), section 2"
    ]
  }
}
