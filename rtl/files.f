rtl/models/fakeram7_256x32.sv
rtl/models/fakeregfile_64x64.sv
rtl/ddc_clock_gate.sv
rtl/ddc_clock_mux.sv
rtl/ddc_bypass_mux.sv
rtl/ddc_sync.sv
rtl/ddc_reset_sync.sv
rtl/ddc_sram_2p64x64.sv
rtl/ddc_sram_256x32.sv
rtl/ddc_clkgen.sv
rtl/ddc_regs.sv
rtl/ddc_cfg_xfer.sv
rtl/ddc_conv_if.sv
rtl/ddc_tone_sum.sv
rtl/ddc_phase_acc.sv
rtl/ddc_cordic.sv
rtl/ddc_cic_integ.sv
rtl/ddc_cic_comb.sv
rtl/ddc_halfband.sv
rtl/ddc_fir.sv
rtl/ddc_trigger.sv
rtl/ddc_capture.sv
rtl/ddc_framer.sv
rtl/ddc_channel.sv
rtl/ddc_engine.sv
