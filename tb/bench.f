+define+FUNCTIONAL
tb/sg13g2_dlygate4sd3_1.sv
rtl/sync_2ff.sv
rtl/rst_sync.sv
rtl/clk_gate.sv
rtl/clk_mux.sv
rtl/delay_line.sv
rtl/lane_fifo.sv
rtl/lane_rx.sv
rtl/lane_ctrl.sv
rtl/ts_counter.sv
rtl/chan_asm.sv
rtl/buf_mgr.sv
rtl/sram_bank.sv
rtl/packetizer.sv
rtl/out_port.sv
rtl/spi_regs.sv
rtl/dp_ctrl.sv
rtl/jtag_tap.sv
rtl/pad_ring.sv
rtl/lemgo_daq.sv
tb/lemgo_daq_tb.sv
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
