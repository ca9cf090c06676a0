module bse_reset_mux (
  input  logic test_mode,
  input  logic port_rst_n,
  input  logic synced_rst_n,
  output logic rst_n
);

  sg13g2_mux2_1 u_cell (
    .A0 (synced_rst_n),
    .A1 (port_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
