// Beam control with lane 1 and a fixed error path

module beam_ctrl_lane
  import dbf_pkg::*;
(
  input  logic                                      clk_core,
  input  logic                                      rst_n,

  // broadcast and lane 1's sample, from the pin registers
  input  logic                                      bc_valid,
  input  logic                                      bc_first,
  input  logic [NORM_BITS-1:0]                      bc_norm,
  input  logic [SAMPLE_BITS-1:0]                    sample,

  // sums of the other lanes
  input  logic [28*LANES-1:0]                       other_sum_i,
  input  logic [28*LANES-1:0]                       other_sum_q,

  // errors: which samples get one, their vector numbers and values
  input  logic                                      error_made,
  input  logic [5:0]                                error_vector,
  input  logic                                      error_load,
  input  logic signed [11:0]                        error_i,
  input  logic signed [11:0]                        error_q,

  // memory read data and weights of the other lanes
  input  logic [MACROS*16-1:0]                      mem_rdata,
  input  logic [LANES*WEIGHT_BITS-1:0]              other_weight_i,
  input  logic [LANES*WEIGHT_BITS-1:0]              other_weight_q,

  // BIST, from the pin registers
  input  logic                                      bist_en,
  input  logic                                      bist_men,
  input  logic                                      bist_wen,
  input  logic                                      bist_ren,
  input  logic [7:0]                                bist_addr,
  input  logic [15:0]                               bist_wdata,
  input  logic                                      bist_check,

  // configuration port, from the pin registers
  input  logic                                      cfg_write,
  input  logic                                      cfg_read,
  input  logic [CFG_ADDR_BITS-1:0]                  cfg_addr,
  input  logic [15:0]                               cfg_wdata,

  // loop status
  input  logic                                      sym_valid,
  input  logic                                      sym_lock,
  input  logic [7:0]                                stat_lock_count,
  input  logic [15:0]                               stat_mu,
  input  logic [15:0]                               stat_timing_rate,
  input  logic [15:0]                               stat_carrier_freq,
  input  logic [15:0]                               stat_carrier_phase,

  // lane 1
  output logic signed [27:0]                        lane_sum_i,
  output logic signed [27:0]                        lane_sum_q,
  output logic [15:0]                               lane_pair_word,
  output logic signed [WEIGHT_BITS-1:0]             lane_weight_i,
  output logic signed [WEIGHT_BITS-1:0]             lane_weight_q,

  // configuration read-back
  output logic                                      read_valid,
  output logic [15:0]                               read_data
);

  localparam int LANE = 1;
  localparam int INDEX_BITS = $clog2(ELEMS_PER_LANE);

  logic                     comb_valid;
  logic                     comb_first;
  logic [INDEX_BITS-1:0]    comb_index;
  logic [28*LANES-1:0]      sum_i;
  logic [28*LANES-1:0]      sum_q;
  logic [16*LANES-1:0]      pair_word;
  logic                     sum_valid;
  logic [5:0]               sum_vector;
  logic [NORM_BITS-1:0]     sum_norm;
  logic                     y_valid;
  logic signed [COMBINED_BITS-1:0] y_i;
  logic signed [COMBINED_BITS-1:0] y_q;
  logic [5:0]               y_vector;
  logic [NORM_BITS-1:0]     y_norm;
  logic                     upd_valid;
  logic                     queue_push;
  logic [1:0]               queue_push_entry;
  logic                     select_valid;
  logic                     select_first;
  logic [INDEX_BITS-1:0]    select_index;
  logic [1:0]               select_entry;
  logic [LANES-1:0]         weight_write;
  logic [INDEX_BITS-1:0]    weight_write_index;
  logic [WEIGHT_BITS-1:0]   weight_write_i;
  logic [WEIGHT_BITS-1:0]   weight_write_q;
  logic [INDEX_BITS-1:0]    weight_read_index;
  logic [LANES*WEIGHT_BITS-1:0] weight_read_i;
  logic [LANES*WEIGHT_BITS-1:0] weight_read_q;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACROS-1:0]        mem_enable;
  logic [MACROS-1:0]        mem_write;
  logic [MACROS-1:0]        mem_read;
  logic [MACROS*8-1:0]      mem_addr;
  logic [MACROS*16-1:0]     mem_wdata;
  logic                     collar_enable;
  logic                     collar_mem_enable;
  logic                     collar_write;
  logic                     collar_read;
  logic [7:0]               collar_addr;
  logic [15:0]              collar_wdata;
  logic [MACROS-1:0]        bist_fail;
  logic                     cfg_update_en;
  logic                     cfg_timing_en;
  logic                     cfg_carrier_en;
  logic [7:0]               cfg_step;
  logic [14:0]              cfg_ref_amp;
  logic [4:0]               cfg_timing_kp;
  logic [4:0]               cfg_timing_ki;
  logic [15:0]              cfg_mu_init;
  logic [4:0]               cfg_carrier_kp;
  logic [4:0]               cfg_carrier_ki;
  /* verilator lint_on UNUSEDSIGNAL */

  // Errors reach beam_ctrl 9 cycles after their combined sample leaves beam_sum, as in dbf_beam,
  // and the queue checker of the beam bench asserts that age for every error outside BIST. Errors
  // whose arrival beam_ctrl registers during BIST change nothing that it keeps.
  localparam int ERROR_DELAY = 9;

  logic [ERROR_DELAY-1:0] sample_delay;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sample_delay <= '0;
    end else begin
      sample_delay <= {sample_delay[ERROR_DELAY-2:0], y_valid};
    end
  end

  assign upd_valid = error_made && sample_delay[ERROR_DELAY-1];

  // join lane 1 to the other lanes' buses
  always_comb begin
    sum_i = other_sum_i;
    sum_q = other_sum_q;
    weight_read_i = other_weight_i;
    weight_read_q = other_weight_q;
    sum_i[28*LANE +: 28] = lane_sum_i;
    sum_q[28*LANE +: 28] = lane_sum_q;
    weight_read_i[WEIGHT_BITS*LANE +: WEIGHT_BITS] = lane_weight_i;
    weight_read_q[WEIGHT_BITS*LANE +: WEIGHT_BITS] = lane_weight_q;
  end

  assign pair_word = {LANES{lane_pair_word}};

  beam_ctrl u_ctrl (
    .upd_vector(error_vector),
    .*
  );

  beam_sum u_sum (.*);

  // The lane takes its error register when error_load says, so a queue entry may hold any value.
  // Scan shift is off.
  beam_lane #(
    .LANE_INDEX(LANE)
  ) u_lane (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .sample(sample),
    .comb_valid(comb_valid),
    .comb_first(comb_first),
    .comb_index(comb_index),
    .sum_i(lane_sum_i),
    .sum_q(lane_sum_q),
    .pair_word(lane_pair_word),
    .upd_valid(error_load),
    .upd_err_i(error_i),
    .upd_err_q(error_q),
    .queue_push(queue_push),
    .queue_push_entry(queue_push_entry),
    .read_word_low(mem_rdata[16*LANE +: 16]),
    .read_word_high(mem_rdata[16*LANE +: 16]),
    .select_valid(select_valid),
    .select_first(select_first),
    .select_index(select_index),
    .select_entry(select_entry),
    .weight_write(weight_write[LANE]),
    .weight_write_index(weight_write_index),
    .weight_write_i(weight_write_i),
    .weight_write_q(weight_write_q),
    .weight_read_index(weight_read_index),
    .weight_read_i(lane_weight_i),
    .weight_read_q(lane_weight_q)
  );

endmodule
