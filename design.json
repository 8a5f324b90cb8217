{
 "top": "dcf",
 "files": [
  "rtl/dcf_pkg.sv",
  "rtl/dcf_clock_gate.sv",
  "rtl/dcf_sync.sv",
  "rtl/dcf_reset_sync.sv",
  "rtl/dcf_sram_1024x8.sv",
  "rtl/dcf_sram_512x32.sv",
  "rtl/dcf_sram_256x32.sv",
  "rtl/dcf_smp_fifo.sv",
  "rtl/dcf_pacer.sv",
  "rtl/dcf_p1_detect.sv",
  "rtl/dcf_cfo_cordic.sv",
  "rtl/dcf_nco_derot.sv",
  "rtl/dcf_gi_corr.sv",
  "rtl/dcf_aligner.sv",
  "rtl/dcf_pn_rom.sv",
  "rtl/dcf_fft_out.sv",
  "rtl/dcf_cell_seq.sv",
  "rtl/dcf_pilot_est.sv",
  "rtl/dcf_freq_interp.sv",
  "rtl/dcf_combiner.sv",
  "rtl/dcf_cfg.sv",
  "rtl/dcf.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "clk_sample",
   "period_ns": 21.875,
   "target_ns": 21.875
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_sample_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dcf_tb",
  "files": [
   "tb/dcf_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/grade_100/workload",
   "tests/cases/grade_100/capacity",
   "tests/cases/grade_100/reset_core",
   "tests/cases/grade_100/reset_sample",
   "tests/cases/grade_100/backpressure",
   "tests/cases/grade_100/cfg_change",
   "tests/cases/grade_100/fade",
   "tests/cases/grade_100/offset",
   "tests/cases/grade_100/band_edge",
   "tests/cases/grade_100/p1_exact",
   "tests/cases/grade_100/cfo_residual",
   "tests/cases/grade_100/early_b"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=p1_exact +cases=tests/cases/grade_100",
   "+test=workload +cases=tests/cases/grade_100",
   "+test=capacity +cases=tests/cases/grade_100",
   "+test=reset_core +cases=tests/cases/grade_100",
   "+test=reset_sample +cases=tests/cases/grade_100",
   "+test=backpressure +cases=tests/cases/grade_100",
   "+test=cfg_change +cases=tests/cases/grade_100",
   "+test=fade +cases=tests/cases/grade_100",
   "+test=offset +cases=tests/cases/grade_100",
   "+test=band_edge +cases=tests/cases/grade_100",
   "+test=cfo_residual +cases=tests/cases/grade_100",
   "+test=early_b +cases=tests/cases/grade_100"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/make_cases.py",
 "macros": [
  "sky130_sram_1kbyte_1rw1r_8x1024_8",
  "sky130_sram_2kbyte_1rw1r_32x512_8",
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/dcf_flow.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": [
   "ETSI EN 302 755, Frame structure channel coding and modulation for a second generation digital terrestrial television broadcasting system (DVB-T2)"
  ]
 }
}