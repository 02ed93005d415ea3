// Framer harness for the mutant proofs

module framer_clock (
  input  logic            clk_core,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      beam_in_reset,
  input  logic [3:0]      sym_valid,
  input  logic [3:0][7:0] sym_data,
  input  logic [3:0]      sym_lock,
  output logic            obus_clk,
  output logic            obus_valid,
  output logic [7:0]      obus_data,
  output logic [3:0]      symbol_overflow
);

  // Tie the soft reset to rst_n, because the proof applies one reset. FRAMER_RESET sets the same
  // registers to the same values, so the framer leaves it in the state that the proof starts from.
  framer u_framer (
    .clk(clk_core),
    .rst_n(rst_n),
    .framer_rst_n(rst_n),
    .scan_en(scan_en),
    .beam_in_reset(beam_in_reset),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_lock(sym_lock),
    .obus_clk(obus_clk),
    .obus_valid(obus_valid),
    .obus_data(obus_data),
    .symbol_overflow(symbol_overflow)
  );

endmodule
