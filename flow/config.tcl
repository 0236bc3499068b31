# design
set top lemgo_daq
set flow_dir $::env(FLOW_DIR)

# views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/$sram_master.lef]
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set wire_rc_file $platform_dir/setRC.tcl

# synthesis
# sg13g2_slgcp_1 is the design's clock gate, so of the platform's barred cells it alone stays free
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set clock_gate_cell sg13g2_slgcp_1
set units {pad_ring lane_rx delay_line lane_fifo lane_ctrl chan_asm ts_counter buf_mgr sram_bank
  packetizer out_port spi_regs dp_ctrl jtag_tap}

# scan
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_exempt_clocks {tck}
set scan_enable_port scan_en
set scan_output_ports scan_out*

# floorplan
set target_utilization 0.52
set frozen_die_height 2284.0
set core_site CoreSite
set ring_channel 60.0
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}
set signal_layers Metal2-Metal5
set trunk_layers TopMetal1-TopMetal2
set draw_trunks 0

# pads
set spec_file doc/spec.rst
set pinout_file doc/interface.rst
set supply_pad_masters {
  VDD sg13g2_IOPadVdd
  VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}
set pad_corner_master sg13g2_Corner
set pad_filler_masters {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad_master bondpad_70x70
set bond_pad_offset {5.0 -70.0}
set pad_filler_gap 10.0
set pad_gaps_beside_supplies_only {south}

# macros
set macro_columns 4
set macro_spine_height 160.0
set macro_min_gap 80.0
set macro_halo 12.0
set macro_channel_density 30

# grid
set ring_width 10.0
set ring_spacing 6.0
set ring_core_offset 4.0
set rail_width 0.44
set strap_width_tm1 2.2
set strap_pitch_tm1_memories 75.6
set strap_pitch_tm1_cells 37.8
set strap_width_tm2 2.2
set strap_pitch_tm2 75.6
set strap_width_m5 2.0
set strap_pitch_m5 22.4

# placement
set place_density 0.62
set delay_cell sg13g2_dlygate4sd3_1
set tap_mux_cell sg13g2_mux2_1
set lane_column_width 140.0
set lane_column_density 0.55
set delay_pattern_row 1
set reset_tree_sinks 256
set reset_tree_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
