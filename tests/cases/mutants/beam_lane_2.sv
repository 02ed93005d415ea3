// Lane 2 of the beam for the mutant proofs

module beam_lane_2
  import dbf_pkg::*;
(
  input  logic                                    clk_core,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // combine
  input  logic [SAMPLE_BITS-1:0]                  sample,
  input  logic                                    comb_valid,
  input  logic                                    comb_first,
  input  logic [$clog2(ELEMS_PER_LANE)-1:0]       comb_index,
  output logic signed [27:0]                      sum_i,
  output logic signed [27:0]                      sum_q,
  output logic [15:0]                             pair_word,

  // errors
  input  logic                                    upd_valid,
  input  logic signed [11:0]                      upd_err_i,
  input  logic signed [11:0]                      upd_err_q,
  input  logic                                    queue_push,
  input  logic [1:0]                              queue_push_entry,

  // update
  input  logic [15:0]                             read_word_low,
  input  logic [15:0]                             read_word_high,
  input  logic                                    select_valid,
  input  logic                                    select_first,
  input  logic [$clog2(ELEMS_PER_LANE)-1:0]       select_index,
  input  logic [1:0]                              select_entry,

  // configuration
  input  logic                                    weight_write,
  input  logic [$clog2(ELEMS_PER_LANE)-1:0]       weight_write_index,
  input  logic signed [WEIGHT_BITS-1:0]           weight_write_i,
  input  logic signed [WEIGHT_BITS-1:0]           weight_write_q,
  input  logic [$clog2(ELEMS_PER_LANE)-1:0]       weight_read_index,
  output logic signed [WEIGHT_BITS-1:0]           weight_read_i,
  output logic signed [WEIGHT_BITS-1:0]           weight_read_q
);

  beam_lane #(
    .LANE_INDEX(2)
  ) u_lane (.*);

endmodule
