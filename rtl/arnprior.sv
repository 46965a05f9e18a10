`ifndef ARNPRIOR_TALKERS
`define ARNPRIOR_TALKERS 1
`endif

module arnprior #(
  parameter int LANES = 2,
  parameter int TALKERS = `ARNPRIOR_TALKERS
) (
  input  logic       core_clk,
  input  logic       tdm_bclk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       tdm_data,
  input  logic       tdm_fsync,
  input  logic       ring_in,
  output logic       ring_out,
  output logic       report_ready,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic       core_clk_core;
  logic       tdm_bclk_core;
  logic       ring_clk_core;
  logic       rst_n_core;
  logic       tdm_data_core;
  logic       tdm_fsync_core;
  logic       ring_in_core;
  logic       ring_out_core;
  logic       report_ready_core;
  logic       scan_en_core;
  logic       test_mode_core;
  logic [7:0] scan_in_core;
  logic [7:0] scan_out_core;

  // west side
  pad_in u_pad_tdm_data (
    .pad  (tdm_data),
    .core (tdm_data_core)
  );

  pad_in u_pad_tdm_fsync (
    .pad  (tdm_fsync),
    .core (tdm_fsync_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_west ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_west ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_west ();

  // east side
  pad_in u_pad_ring_in (
    .pad  (ring_in),
    .core (ring_in_core)
  );

  pad_out u_pad_ring_out (
    .core (ring_out_core),
    .pad  (ring_out)
  );

  pad_out u_pad_report_ready (
    .core (report_ready_core),
    .pad  (report_ready)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east ();

  // south side
  pad_in u_pad_core_clk (
    .pad  (core_clk),
    .core (core_clk_core)
  );

  pad_in u_pad_tdm_bclk (
    .pad  (tdm_bclk),
    .core (tdm_bclk_core)
  );

  pad_in u_pad_ring_clk (
    .pad  (ring_clk),
    .core (ring_clk_core)
  );

  pad_in u_pad_rst_n (
    .pad  (rst_n),
    .core (rst_n_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_south ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south ();

  // north side
  pad_in u_pad_scan_en (
    .pad  (scan_en),
    .core (scan_en_core)
  );

  pad_in u_pad_test_mode (
    .pad  (test_mode),
    .core (test_mode_core)
  );

  pad_in u_pad_scan_in_0 (
    .pad  (scan_in[0]),
    .core (scan_in_core[0])
  );

  pad_in u_pad_scan_in_1 (
    .pad  (scan_in[1]),
    .core (scan_in_core[1])
  );

  pad_in u_pad_scan_in_2 (
    .pad  (scan_in[2]),
    .core (scan_in_core[2])
  );

  pad_in u_pad_scan_in_3 (
    .pad  (scan_in[3]),
    .core (scan_in_core[3])
  );

  pad_in u_pad_scan_in_4 (
    .pad  (scan_in[4]),
    .core (scan_in_core[4])
  );

  pad_in u_pad_scan_in_5 (
    .pad  (scan_in[5]),
    .core (scan_in_core[5])
  );

  pad_in u_pad_scan_in_6 (
    .pad  (scan_in[6]),
    .core (scan_in_core[6])
  );

  pad_in u_pad_scan_in_7 (
    .pad  (scan_in[7]),
    .core (scan_in_core[7])
  );

  pad_out u_pad_scan_out_0 (
    .core (scan_out_core[0]),
    .pad  (scan_out[0])
  );

  pad_out u_pad_scan_out_1 (
    .core (scan_out_core[1]),
    .pad  (scan_out[1])
  );

  pad_out u_pad_scan_out_2 (
    .core (scan_out_core[2]),
    .pad  (scan_out[2])
  );

  pad_out u_pad_scan_out_3 (
    .core (scan_out_core[3]),
    .pad  (scan_out[3])
  );

  pad_out u_pad_scan_out_4 (
    .core (scan_out_core[4]),
    .pad  (scan_out[4])
  );

  pad_out u_pad_scan_out_5 (
    .core (scan_out_core[5]),
    .pad  (scan_out[5])
  );

  pad_out u_pad_scan_out_6 (
    .core (scan_out_core[6]),
    .pad  (scan_out[6])
  );

  pad_out u_pad_scan_out_7 (
    .core (scan_out_core[7]),
    .pad  (scan_out[7])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_north ();

  arnprior_core #(
    .LANES   (LANES),
    .TALKERS (TALKERS)
  ) u_core (
    .core_clk     (core_clk_core),
    .tdm_bclk     (tdm_bclk_core),
    .ring_clk     (ring_clk_core),
    .rst_n        (rst_n_core),
    .tdm_data     (tdm_data_core),
    .tdm_fsync    (tdm_fsync_core),
    .ring_in      (ring_in_core),
    .ring_out     (ring_out_core),
    .report_ready (report_ready_core),
    .scan_en      (scan_en_core),
    .test_mode    (test_mode_core),
    .scan_in      (scan_in_core),
    .scan_out     (scan_out_core)
  );

endmodule
