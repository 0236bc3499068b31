set clk_period 10.0
set lane_period 25.0
set tck_period 50.0

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# lane_clk
create_clock -name lane_clk -period $lane_period [get_ports lane_clk]
set_clock_uncertainty -setup 0.75 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

# tck
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# out_clk
create_generated_clock -name out_clk -source [get_ports clk] -master_clock clk -divide_by 1 [get_ports out_clk]
set_clock_uncertainty -setup 0.3 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]
# Ideal clocks leave out the clk_mux cell and the 30 mA pad into 10 pF that
# out_clk passes through, 4.2 ns at the slow corner, which the data to out_d
# pays in full. The estimate holds until the tree is built.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -source 4.2 [get_clocks out_clk]
}

# Clock pins stay inside the SRAM clock pin's fast-corner tables, as Clock slew
# in the Clocks section of the specification derives.
set_max_transition 0.250 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode off
# Outside SCAN_MODE the TAP holds test mode low, so clk_mux passes the
# lane_clk pad to the lane domain.
set_case_analysis 0 [get_pins *u_jtag_tap*test_mode_q*/Q]
# the domain resets are not bypassed outside SCAN_MODE
set_case_analysis 0 [get_pins *u_jtag_tap*reset_bypass_q*/Q]
# scan_en is 0 in functional use
set_case_analysis 0 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {out_d[*] out_valid out_clk}]
set_load 2.0 [get_ports {tdo spi_miso scan_out[*]}]

# lane data on lane_clk
set_input_delay -clock lane_clk -max 5.0 [get_ports {lane_d[*]}]
set_input_delay -clock lane_clk -min -2.0 [get_ports {lane_d[*]}]
set_input_delay -clock lane_clk -clock_fall -max 5.0 -add_delay [get_ports {lane_d[*]}]
set_input_delay -clock lane_clk -clock_fall -min -2.0 -add_delay [get_ports {lane_d[*]}]

# delay line taps
# Capture is calibrated. The eye scan picks the tap that samples the middle of
# the eye, so no tap needs static setup. Three lane clock periods cover the
# longest tap at the slow corner, and the eye-scan testbench run is the proof.
set_multicycle_path -setup 3 -from [get_ports {lane_d[*]}] -through [get_pins *u_delay_line*g_tap*/X]
# Hold stays on the edge of a single-cycle path, where tap 0 meets it through
# the lead-in.
set_multicycle_path -hold 2 -from [get_ports {lane_d[*]}] -through [get_pins *u_delay_line*g_tap*/X]

# output port on out_clk
set_output_delay -clock out_clk -max 4.0 [get_ports {out_d[*] out_valid}]
set_output_delay -clock out_clk -min -1.0 [get_ports {out_d[*] out_valid}]

# TAP pins on tck
set_input_delay -clock tck -max 30.0 [get_ports {tdi tms}]
set_input_delay -clock tck -min 0.0 [get_ports {tdi tms}]
set_output_delay -clock tck -max 5.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# synchronized pins
set_input_delay -clock clk 0.0 [get_ports {spi_sclk spi_cs_n spi_mosi out_ready}]
# These pins are asynchronous and enter through two-stage synchronizers, so a
# bound of one clk period stands in for a clocked budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {spi_sclk spi_cs_n spi_mosi out_ready}]
# no hold relation to an asynchronous pin
set_false_path -hold -from [get_ports {spi_sclk spi_cs_n spi_mosi out_ready}]

# reset pin
set_input_delay -clock clk 0.0 [get_ports rst_n]
# rst_n asserts asynchronously and is released through rst_sync in each domain.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# asynchronous assertion, no hold relation
set_false_path -hold -from [get_ports rst_n]

# SPI data out on clk
# MISO leaves a clk register and the host samples it on SCLK, so it only has to
# reach the pin within one clk period.
set_output_delay -clock clk -max 0.0 [get_ports spi_miso]
set_output_delay -clock clk -min 0.0 [get_ports spi_miso]

# scan pins on clk
# Scan pins carry data only in test mode. In func they reach or leave the pins
# within one clk period.
set_input_delay -clock clk -max 0.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# lane FIFO write pointers, lane_clk to clk
# Gray code into two-stage synchronizers, one bit changes at a time. The bound
# keeps the skew between the bits under one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks lane_clk] -to [get_pins *u_fifo*u_write_sync*stage1_q*/D]
# synchronized, no hold relation
set_false_path -hold -from [get_clocks lane_clk] -to [get_pins *u_fifo*u_write_sync*stage1_q*/D]

# held and trained flags, lane_clk to clk
# levels into two-stage synchronizers
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks lane_clk] -to [get_pins {*u_held_sync*stage1_q*/D *u_train_ack_sync*stage1_q*/D}]
# synchronized, no hold relation
set_false_path -hold -from [get_clocks lane_clk] -to [get_pins {*u_held_sync*stage1_q*/D *u_train_ack_sync*stage1_q*/D}]

# lane FIFO words, lane_clk to clk
# Qualified data. A word is read only behind the synchronized write pointer,
# two clk edges after it was written.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells *u_fifo*word_q*] -to [get_clocks clk]
# qualified, no hold relation
set_false_path -hold -from [get_cells *u_fifo*word_q*] -to [get_clocks clk]

# tap, slip and error read-back, lane_clk to clk
# Static. They change only during a training or a flush's alignment, while
# every lane is held, and are read after STATUS.TRAINED or FLUSH_BUSY.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells {*u_lane_rx*tap_q* *u_lane_rx*slip_q* *u_lane_rx*index_q* *u_lane_rx*error_q* *u_lane_ctrl*align_error_q*}] -to [get_clocks clk]
# static, no hold relation
set_false_path -hold -from [get_cells {*u_lane_rx*tap_q* *u_lane_rx*slip_q* *u_lane_rx*index_q* *u_lane_rx*error_q* *u_lane_ctrl*align_error_q*}] -to [get_clocks clk]

# lane FIFO read pointers, clk to lane_clk
# Gray code into two-stage synchronizers, one bit changes at a time.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins *u_fifo*u_read_sync*stage1_q*/D]
# synchronized, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_pins *u_fifo*u_read_sync*stage1_q*/D]

# run, train and scan requests, clk to lane_clk
# levels held until acknowledged, into two-stage synchronizers
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins {*u_lane_ctrl*g_run*u_sync*stage1_q*/D *u_lane_ctrl*u_train_sync*stage1_q*/D *u_lane_ctrl*u_scan_sync*stage1_q*/D}]
# synchronized, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_pins {*u_lane_ctrl*g_run*u_sync*stage1_q*/D *u_lane_ctrl*u_train_sync*stage1_q*/D *u_lane_ctrl*u_scan_sync*stage1_q*/D}]

# active mode, clk to lane_clk
# Static. The mode changes only through a flush, while every lane is held.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells *u_dp_ctrl*active_mode_q*] -to [get_clocks lane_clk]
# static, no hold relation
set_false_path -hold -from [get_cells *u_dp_ctrl*active_mode_q*] -to [get_clocks lane_clk]

# mode reset, tck to clk and lane_clk
# Static and a reset. The TAP asserts it two tck cycles before a test mode
# change and releases it two after, and rst_sync releases it in each domain.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells *u_jtag_tap*mode_reset_n_q*] -to [get_clocks {clk lane_clk}]
# reset, no hold relation
set_false_path -hold -from [get_cells *u_jtag_tap*mode_reset_n_q*] -to [get_clocks {clk lane_clk}]

# scan links between the domains
# Scan inputs that a register of the other domain drives, through buffers or
# delay cells. Before the chains are stitched each scan input holds its own
# register's output, and none is found.
proc scan_link_source {pin} {
  for {set step 0} {$step < 16} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return $cell
    }
    set pin $inputs
  }
  return ""
}

proc register_clocks {cell} {
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {[llength $clock_pin] != 1} {
    return ""
  }
  return [lsort [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]]
}

proc scan_links {} {
  set links [dict create]
  foreach pin [get_pins -quiet -of_objects [all_registers] -filter "lib_pin_name == SCD"] {
    set target [get_cells -of_objects $pin]
    set source [scan_link_source $pin]
    if {[llength $source] == 0 || [get_full_name $source] eq [get_full_name $target]} {
      continue
    }
    set from [register_clocks $source]
    set to [register_clocks $target]
    if {[llength $from] == 1 && [llength $to] == 1 && $from ne $to} {
      dict lappend links "$from $to" $pin
    }
  }
  return $links
}

set domain_links [scan_links]

if {[dict exists $domain_links "lane_clk clk"]} {
  # A chain link from a lane register to a core register shifts only in test
  # mode, where clk clocks both domains. In func it carries nothing and keeps a
  # bound of one clk period.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks lane_clk] -to [dict get $domain_links "lane_clk clk"]
  # shift only, no hold relation in func
  set_false_path -hold -from [get_clocks lane_clk] -to [dict get $domain_links "lane_clk clk"]
}

if {[dict exists $domain_links "clk lane_clk"]} {
  # chain links from core to lane registers, as above
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [dict get $domain_links "clk lane_clk"]
  # shift only, no hold relation in func
  set_false_path -hold -from [get_clocks clk] -to [dict get $domain_links "clk lane_clk"]
}
