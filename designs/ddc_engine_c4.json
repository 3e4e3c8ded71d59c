{
  "top": "ddc_engine_c4",
  "files": [
    "rtl/models/fakeram7_256x32.sv",
    "rtl/models/fakeregfile_64x64.sv",
    "rtl/ddc_clock_gate.sv",
    "rtl/ddc_clock_mux.sv",
    "rtl/ddc_bypass_mux.sv",
    "rtl/ddc_sync.sv",
    "rtl/ddc_reset_sync.sv",
    "rtl/ddc_sram_2p64x64.sv",
    "rtl/ddc_sram_256x32.sv",
    "rtl/ddc_clkgen.sv",
    "rtl/ddc_regs.sv",
    "rtl/ddc_cfg_xfer.sv",
    "rtl/ddc_conv_if.sv",
    "rtl/ddc_tone_sum.sv",
    "rtl/ddc_phase_acc.sv",
    "rtl/ddc_cordic.sv",
    "rtl/ddc_cic_integ.sv",
    "rtl/ddc_cic_comb.sv",
    "rtl/ddc_halfband.sv",
    "rtl/ddc_fir.sv",
    "rtl/ddc_trigger.sv",
    "rtl/ddc_capture.sv",
    "rtl/ddc_framer.sv",
    "rtl/ddc_channel.sv",
    "rtl/ddc_engine_c4.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddc_engine_tb",
    "files": [
      "tb/ddc_tb_pkg.sv",
      "tb/ahb_lite_monitor.sv",
      "tb/frame_monitor.sv",
      "tb/ddc_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/c4"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=case +case=disable +ready=random +seed=3",
      "+test=case +case=backtoback +ready=onvalid +seed=4",
      "+test=case +case=laps +seed=5",
      "+test=case +case=saturation +seed=6",
      "+test=reset_random +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=enable +seed=8",
      "+test=ahb_reset_apply +seed=9",
      "+test=core_reset +seed=10",
      "+test=ahb +seed=11",
      "+test=fullscale +seed=12"
    ],
    "defines": [
      "DDC_LEVEL_C4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ddc_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ddc_engine_c4.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
