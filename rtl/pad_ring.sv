module pad_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_clk,
  input  logic [15:0] lane_d,
  output wire         out_clk,
  output wire  [15:0] out_d,
  output wire         out_valid,
  input  logic        out_ready,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output wire         tdo,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output wire  [3:0]  scan_out,
  output logic        clk_core,
  output logic        rst_n_core,
  output logic        lane_clk_core,
  output logic [15:0] lane_d_core,
  input  logic        out_clk_core,
  input  logic [15:0] out_d_core,
  input  logic        out_valid_core,
  output logic        out_ready_core,
  output logic        spi_sclk_core,
  output logic        spi_cs_n_core,
  output logic        spi_mosi_core,
  input  logic        spi_miso_core,
  output logic        tck_core,
  output logic        tms_core,
  output logic        tdi_core,
  input  logic        tdo_core,
  output logic        scan_en_core,
  output logic [3:0]  scan_in_core,
  input  logic [3:0]  scan_out_core
);

  // Instance names: a signal pad is u_pad_<pin>, with a bus bit as a suffix
  // (u_pad_lane_d_0), and a supply pad is u_pad_<edge>_<supply>_<k>, where k
  // counts that supply's pads along the edge. Each edge below lists its pads
  // in pinout order, west to east on the south and north edges and south to
  // north on the west and east edges. The pads' own supply pins stay open
  // here and are joined by the ring's abutment in layout.

  // south edge
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss_0 ();
  sg13g2_IOPadIn u_pad_lane_d_0 (.pad(lane_d[0]), .p2c(lane_d_core[0]));
  sg13g2_IOPadOut30mA u_pad_out_d_0 (.pad(out_d[0]), .c2p(out_d_core[0]));
  sg13g2_IOPadIn u_pad_lane_d_1 (.pad(lane_d[1]), .p2c(lane_d_core[1]));
  sg13g2_IOPadOut30mA u_pad_out_d_1 (.pad(out_d[1]), .c2p(out_d_core[1]));
  sg13g2_IOPadIn u_pad_lane_d_2 (.pad(lane_d[2]), .p2c(lane_d_core[2]));
  sg13g2_IOPadOut30mA u_pad_out_d_2 (.pad(out_d[2]), .c2p(out_d_core[2]));
  sg13g2_IOPadIn u_pad_lane_d_3 (.pad(lane_d[3]), .p2c(lane_d_core[3]));
  sg13g2_IOPadOut30mA u_pad_out_d_3 (.pad(out_d[3]), .c2p(out_d_core[3]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss_1 ();
  sg13g2_IOPadIn u_pad_lane_d_4 (.pad(lane_d[4]), .p2c(lane_d_core[4]));
  sg13g2_IOPadOut30mA u_pad_out_d_4 (.pad(out_d[4]), .c2p(out_d_core[4]));
  sg13g2_IOPadIn u_pad_lane_d_5 (.pad(lane_d[5]), .p2c(lane_d_core[5]));
  sg13g2_IOPadOut30mA u_pad_out_d_5 (.pad(out_d[5]), .c2p(out_d_core[5]));
  sg13g2_IOPadIn u_pad_lane_d_6 (.pad(lane_d[6]), .p2c(lane_d_core[6]));
  sg13g2_IOPadOut30mA u_pad_out_d_6 (.pad(out_d[6]), .c2p(out_d_core[6]));
  sg13g2_IOPadIn u_pad_lane_d_7 (.pad(lane_d[7]), .p2c(lane_d_core[7]));
  sg13g2_IOPadOut30mA u_pad_out_d_7 (.pad(out_d[7]), .c2p(out_d_core[7]));
  sg13g2_IOPadIn u_pad_lane_clk (.pad(lane_clk), .p2c(lane_clk_core));
  sg13g2_IOPadOut30mA u_pad_out_clk (.pad(out_clk), .c2p(out_clk_core));
  sg13g2_IOPadOut30mA u_pad_out_valid (.pad(out_valid), .c2p(out_valid_core));
  sg13g2_IOPadIn u_pad_out_ready (.pad(out_ready), .p2c(out_ready_core));
  sg13g2_IOPadIn u_pad_lane_d_8 (.pad(lane_d[8]), .p2c(lane_d_core[8]));
  sg13g2_IOPadOut30mA u_pad_out_d_8 (.pad(out_d[8]), .c2p(out_d_core[8]));
  sg13g2_IOPadIn u_pad_lane_d_9 (.pad(lane_d[9]), .p2c(lane_d_core[9]));
  sg13g2_IOPadOut30mA u_pad_out_d_9 (.pad(out_d[9]), .c2p(out_d_core[9]));
  sg13g2_IOPadIn u_pad_lane_d_10 (.pad(lane_d[10]), .p2c(lane_d_core[10]));
  sg13g2_IOPadOut30mA u_pad_out_d_10 (.pad(out_d[10]), .c2p(out_d_core[10]));
  sg13g2_IOPadIn u_pad_lane_d_11 (.pad(lane_d[11]), .p2c(lane_d_core[11]));
  sg13g2_IOPadOut30mA u_pad_out_d_11 (.pad(out_d[11]), .c2p(out_d_core[11]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss_2 ();
  sg13g2_IOPadIn u_pad_lane_d_12 (.pad(lane_d[12]), .p2c(lane_d_core[12]));
  sg13g2_IOPadOut30mA u_pad_out_d_12 (.pad(out_d[12]), .c2p(out_d_core[12]));
  sg13g2_IOPadIn u_pad_lane_d_13 (.pad(lane_d[13]), .p2c(lane_d_core[13]));
  sg13g2_IOPadOut30mA u_pad_out_d_13 (.pad(out_d[13]), .c2p(out_d_core[13]));
  sg13g2_IOPadIn u_pad_lane_d_14 (.pad(lane_d[14]), .p2c(lane_d_core[14]));
  sg13g2_IOPadOut30mA u_pad_out_d_14 (.pad(out_d[14]), .c2p(out_d_core[14]));
  sg13g2_IOPadIn u_pad_lane_d_15 (.pad(lane_d[15]), .p2c(lane_d_core[15]));
  sg13g2_IOPadOut30mA u_pad_out_d_15 (.pad(out_d[15]), .c2p(out_d_core[15]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss_3 ();

  // west edge
  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_west_vss_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_west_vss_1 ();
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));

  // east edge
  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_east_vss_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_east_vss_1 ();
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(tck_core));
  sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(tms_core));
  sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(tdi_core));
  sg13g2_IOPadOut16mA u_pad_tdo (.pad(tdo), .c2p(tdo_core));

  // north edge
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss_0 ();
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));

endmodule
