// Chip top: pad ring, scan port sharing and the core.
module ppmrx_chip (
  input         clk,
  input         evt_clk,
  input         evt_valid,
  input  [15:0] evt_data,
  output        out_clk,
  output        out_valid,
  output        out_frame,
  output [7:0]  out_data,
  input         spi_sclk,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  output        irq,
  output        lock,
  input         rst_n,
  input         scan_en,
  input         test_mode
);

  wire        clk_core;
  wire        evt_clk_core;
  wire        evt_valid_core;
  wire [15:0] evt_data_core;
  wire        out_clk_core;
  wire        out_valid_core;
  wire        out_valid_pad;
  wire        out_frame_core;
  wire [7:0]  out_data_core;
  wire [7:0]  out_data_pad;
  wire        spi_sclk_core;
  wire        spi_cs_n_core;
  wire        spi_mosi_core;
  wire        spi_miso_core;
  wire        spi_miso_pad;
  wire        irq_core;
  wire        irq_pad;
  wire        lock_core;
  wire        lock_pad;
  wire        rst_n_core;
  wire        scan_en_core;
  wire        test_mode_core;
  wire [7:0]  scan_out;

  // Pad instances are named u_pad_<edge><position>_<function>, with positions
  // counted left to right on the north and south edges and bottom to top on
  // the west and east edges. Supply and reserved pads drive nothing, and
  // scan_en has no load until scan insertion, so these are kept explicitly.
  // The reserved pads sit next to the empty corner.

  // WEST EDGE
  sg13g2_IOPadIn      u_pad_w00_evt_data0 (.pad(evt_data[0]), .p2c(evt_data_core[0]));
  sg13g2_IOPadIn      u_pad_w01_evt_data1 (.pad(evt_data[1]), .p2c(evt_data_core[1]));
  sg13g2_IOPadIn      u_pad_w02_evt_data2 (.pad(evt_data[2]), .p2c(evt_data_core[2]));
  sg13g2_IOPadIn      u_pad_w03_evt_data3 (.pad(evt_data[3]), .p2c(evt_data_core[3]));
  (* keep *) sg13g2_IOPadIOVdd   u_pad_w04_iovdd ();
  sg13g2_IOPadIn      u_pad_w05_evt_data4 (.pad(evt_data[4]), .p2c(evt_data_core[4]));
  sg13g2_IOPadIn      u_pad_w06_evt_data5 (.pad(evt_data[5]), .p2c(evt_data_core[5]));
  sg13g2_IOPadIn      u_pad_w07_evt_data6 (.pad(evt_data[6]), .p2c(evt_data_core[6]));
  sg13g2_IOPadIn      u_pad_w08_evt_data7 (.pad(evt_data[7]), .p2c(evt_data_core[7]));
  (* keep *) sg13g2_IOPadVdd     u_pad_w09_vdd ();
  sg13g2_IOPadIn      u_pad_w10_evt_valid (.pad(evt_valid), .p2c(evt_valid_core));
  sg13g2_IOPadIn      u_pad_w11_evt_clk (.pad(evt_clk), .p2c(evt_clk_core));
  (* keep *) sg13g2_IOPadVss     u_pad_w12_vss ();
  sg13g2_IOPadIn      u_pad_w13_evt_data8 (.pad(evt_data[8]), .p2c(evt_data_core[8]));
  sg13g2_IOPadIn      u_pad_w14_evt_data9 (.pad(evt_data[9]), .p2c(evt_data_core[9]));
  sg13g2_IOPadIn      u_pad_w15_evt_data10 (.pad(evt_data[10]), .p2c(evt_data_core[10]));
  sg13g2_IOPadIn      u_pad_w16_evt_data11 (.pad(evt_data[11]), .p2c(evt_data_core[11]));
  (* keep *) sg13g2_IOPadIOVss   u_pad_w17_iovss ();
  sg13g2_IOPadIn      u_pad_w18_evt_data12 (.pad(evt_data[12]), .p2c(evt_data_core[12]));
  sg13g2_IOPadIn      u_pad_w19_evt_data13 (.pad(evt_data[13]), .p2c(evt_data_core[13]));
  sg13g2_IOPadIn      u_pad_w20_evt_data14 (.pad(evt_data[14]), .p2c(evt_data_core[14]));
  sg13g2_IOPadIn      u_pad_w21_evt_data15 (.pad(evt_data[15]), .p2c(evt_data_core[15]));

  // NORTH EDGE
  (* keep *) sg13g2_IOPadIOVdd   u_pad_n00_iovdd ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_n01_iovss ();
  (* keep *) sg13g2_IOPadVdd     u_pad_n02_vdd ();
  (* keep *) sg13g2_IOPadVss     u_pad_n03_vss ();
  sg13g2_IOPadOut16mA u_pad_n04_out_data0 (.pad(out_data[0]), .c2p(out_data_pad[0]));
  sg13g2_IOPadOut16mA u_pad_n05_out_data1 (.pad(out_data[1]), .c2p(out_data_pad[1]));
  sg13g2_IOPadOut16mA u_pad_n06_out_data2 (.pad(out_data[2]), .c2p(out_data_pad[2]));
  (* keep *) sg13g2_IOPadIOVdd   u_pad_n07_iovdd ();
  sg13g2_IOPadOut16mA u_pad_n08_out_data3 (.pad(out_data[3]), .c2p(out_data_pad[3]));
  sg13g2_IOPadOut16mA u_pad_n09_out_data4 (.pad(out_data[4]), .c2p(out_data_pad[4]));
  sg13g2_IOPadOut16mA u_pad_n10_out_clk (.pad(out_clk), .c2p(out_clk_core));
  sg13g2_IOPadOut16mA u_pad_n11_out_data5 (.pad(out_data[5]), .c2p(out_data_pad[5]));
  sg13g2_IOPadOut16mA u_pad_n12_out_data6 (.pad(out_data[6]), .c2p(out_data_pad[6]));
  (* keep *) sg13g2_IOPadIOVss   u_pad_n13_iovss ();
  sg13g2_IOPadOut16mA u_pad_n14_out_data7 (.pad(out_data[7]), .c2p(out_data_pad[7]));
  sg13g2_IOPadOut16mA u_pad_n15_out_valid (.pad(out_valid), .c2p(out_valid_pad));
  sg13g2_IOPadOut16mA u_pad_n16_out_frame (.pad(out_frame), .c2p(out_frame_core));

  // EAST EDGE
  (* keep *) sg13g2_IOPadIOVss   u_pad_e00_iovss ();
  sg13g2_IOPadIn      u_pad_e01_test_mode (.pad(test_mode), .p2c(test_mode_core));
  (* keep *) sg13g2_IOPadIn u_pad_e02_scan_en (.pad(scan_en), .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadIOVdd   u_pad_e03_iovdd ();
  sg13g2_IOPadIn      u_pad_e04_rst_n (.pad(rst_n), .p2c(rst_n_core));
  (* keep *) sg13g2_IOPadVdd     u_pad_e05_vdd ();
  sg13g2_IOPadIn      u_pad_e06_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  (* keep *) sg13g2_IOPadVss     u_pad_e07_vss ();
  sg13g2_IOPadIn      u_pad_e08_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn      u_pad_e09_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  (* keep *) sg13g2_IOPadIOVss   u_pad_e10_iovss ();
  sg13g2_IOPadOut16mA u_pad_e11_spi_miso (.pad(spi_miso), .c2p(spi_miso_pad));
  sg13g2_IOPadOut16mA u_pad_e12_irq (.pad(irq), .c2p(irq_pad));
  (* keep *) sg13g2_IOPadIOVdd   u_pad_e13_iovdd ();
  sg13g2_IOPadOut16mA u_pad_e14_lock (.pad(lock), .c2p(lock_pad));

  // SOUTH EDGE
  (* keep *) sg13g2_IOPadIOVdd   u_pad_s00_iovdd ();
  (* keep *) sg13g2_IOPadVss     u_pad_s01_vss ();
  (* keep *) sg13g2_IOPadVdd     u_pad_s02_vdd ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_s03_iovss ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_s04_iovdd ();
  (* keep *) sg13g2_IOPadVss     u_pad_s05_vss ();
  sg13g2_IOPadIn      u_pad_s06_clk (.pad(clk), .p2c(clk_core));
  (* keep *) sg13g2_IOPadVdd     u_pad_s07_vdd ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_s08_iovdd ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_s09_iovss ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_s10_iovss ();
  (* keep *) sg13g2_IOPadAnalog  u_pad_s11_reserved0 ();
  (* keep *) sg13g2_IOPadAnalog  u_pad_s12_reserved1 ();
  (* keep *) sg13g2_IOPadAnalog  u_pad_s13_reserved2 ();

  // CORE
  ppmrx_core u_core (
    .clk       (clk_core),
    .evt_clk   (evt_clk_core),
    .rst_n     (rst_n_core),
    .evt_valid (evt_valid_core),
    .evt_data  (evt_data_core),
    .out_clk   (out_clk_core),
    .out_valid (out_valid_core),
    .out_frame (out_frame_core),
    .out_data  (out_data_core),
    .spi_sclk  (spi_sclk_core),
    .spi_cs_n  (spi_cs_n_core),
    .spi_mosi  (spi_mosi_core),
    .spi_miso  (spi_miso_core),
    .irq       (irq_core),
    .lock      (lock_core),
    .scan_en   (scan_en_core),
    .test_mode (test_mode_core)
  );

  // RESET AT THE PINS
  // These four go low as rst_n falls through one gate each, since the path
  // through the reset synchronizer's clear and the reset tree to their
  // registers is longer than the interface allows.
  sg13g2_and2_1 u_reset_gate_out_valid (.A(out_valid_core), .B(rst_n_core), .X(out_valid_pad));
  sg13g2_and2_1 u_reset_gate_spi_miso (.A(spi_miso_core), .B(rst_n_core), .X(spi_miso_pad));
  sg13g2_and2_1 u_reset_gate_irq (.A(irq_core), .B(rst_n_core), .X(irq_pad));
  sg13g2_and2_1 u_reset_gate_lock (.A(lock_core), .B(rst_n_core), .X(lock_pad));

  // SCAN CHAIN TAILS
  // Scan flops and chains are inserted after synthesis, so the RTL has no
  // chain end to connect. Each tail buffer holds the place of chain i's last
  // flop: it survives synthesis under a fixed name, and the stitching step
  // moves its input from the tie to that flop's Q. Chain heads are the
  // evt_data[7:0] pad outputs.
  sg13g2_buf_1 u_scan_tail_0 (.A(1'b0), .X(scan_out[0]));
  sg13g2_buf_1 u_scan_tail_1 (.A(1'b0), .X(scan_out[1]));
  sg13g2_buf_1 u_scan_tail_2 (.A(1'b0), .X(scan_out[2]));
  sg13g2_buf_1 u_scan_tail_3 (.A(1'b0), .X(scan_out[3]));
  sg13g2_buf_1 u_scan_tail_4 (.A(1'b0), .X(scan_out[4]));
  sg13g2_buf_1 u_scan_tail_5 (.A(1'b0), .X(scan_out[5]));
  sg13g2_buf_1 u_scan_tail_6 (.A(1'b0), .X(scan_out[6]));
  sg13g2_buf_1 u_scan_tail_7 (.A(1'b0), .X(scan_out[7]));

  // SCAN OUTPUT SHARING
  sg13g2_mux2_1 u_scan_out_mux_0 (.A0(out_data_core[0]), .A1(scan_out[0]), .S(test_mode_core), .X(out_data_pad[0]));
  sg13g2_mux2_1 u_scan_out_mux_1 (.A0(out_data_core[1]), .A1(scan_out[1]), .S(test_mode_core), .X(out_data_pad[1]));
  sg13g2_mux2_1 u_scan_out_mux_2 (.A0(out_data_core[2]), .A1(scan_out[2]), .S(test_mode_core), .X(out_data_pad[2]));
  sg13g2_mux2_1 u_scan_out_mux_3 (.A0(out_data_core[3]), .A1(scan_out[3]), .S(test_mode_core), .X(out_data_pad[3]));
  sg13g2_mux2_1 u_scan_out_mux_4 (.A0(out_data_core[4]), .A1(scan_out[4]), .S(test_mode_core), .X(out_data_pad[4]));
  sg13g2_mux2_1 u_scan_out_mux_5 (.A0(out_data_core[5]), .A1(scan_out[5]), .S(test_mode_core), .X(out_data_pad[5]));
  sg13g2_mux2_1 u_scan_out_mux_6 (.A0(out_data_core[6]), .A1(scan_out[6]), .S(test_mode_core), .X(out_data_pad[6]));
  sg13g2_mux2_1 u_scan_out_mux_7 (.A0(out_data_core[7]), .A1(scan_out[7]), .S(test_mode_core), .X(out_data_pad[7]));

endmodule
