// Reset bypass for test mode
module rce_reset_bypass (
  input  logic test_mode,
  input  logic rst_n_pin,
  input  logic rst_n_synced,
  output logic rst_n
);

  // Build the select from a kit cell. Synthesis maps a plain mux to a cover
  // with a redundant term, through which the raw pin reaches every register
  // of the domain even with test_mode held at 0.
  AO22x1_ASAP7_75t_L u_select (
    .A1 (test_mode),
    .A2 (rst_n_pin),
    .B1 (~test_mode),
    .B2 (rst_n_synced),
    .Y  (rst_n)
  );

endmodule
