// Beam control with a fixed error path

module beam_ctrl_errors
  import dbf_pkg::*;
(
  // lane sums into beam_sum
  input  logic [28*LANES-1:0]                       sum_i,
  input  logic [28*LANES-1:0]                       sum_q,
  output logic                                      y_valid,
  output logic signed [COMBINED_BITS-1:0]           y_i,
  output logic signed [COMBINED_BITS-1:0]           y_q,
  output logic [5:0]                                y_vector,
  output logic [NORM_BITS-1:0]                      y_norm,

  // one error a sample at most, chosen from outside
  input  logic                                      error_made,

  input  logic                                      clk_core,
  input  logic                                      rst_n,

  // broadcast, from the pin registers
  input  logic                                      bc_valid,
  input  logic                                      bc_first,
  input  logic [NORM_BITS-1:0]                      bc_norm,

  // combine control to the lanes
  output logic                                      comb_valid,
  output logic                                      comb_first,
  output logic [$clog2(ELEMS_PER_LANE)-1:0]         comb_index,

  // update control to the lanes
  output logic                                      queue_push,
  output logic [1:0]                                queue_push_entry,
  output logic                                      select_valid,
  output logic                                      select_first,
  output logic [$clog2(ELEMS_PER_LANE)-1:0]         select_index,
  output logic [1:0]                                select_entry,

  // weight access to the lanes
  output logic [LANES-1:0]                          weight_write,
  output logic [$clog2(ELEMS_PER_LANE)-1:0]         weight_write_index,
  output logic [WEIGHT_BITS-1:0]                    weight_write_i,
  output logic [WEIGHT_BITS-1:0]                    weight_write_q,
  output logic [$clog2(ELEMS_PER_LANE)-1:0]         weight_read_index,
  input  logic [LANES*WEIGHT_BITS-1:0]              weight_read_i,
  input  logic [LANES*WEIGHT_BITS-1:0]              weight_read_q,

  // memory ports
  input  logic [LANES*16-1:0]                       pair_word,
  output logic [MACROS-1:0]                         mem_enable,
  output logic [MACROS-1:0]                         mem_write,
  output logic [MACROS-1:0]                         mem_read,
  output logic [MACROS*8-1:0]                       mem_addr,
  output logic [MACROS*16-1:0]                      mem_wdata,
  input  logic [MACROS*16-1:0]                      mem_rdata,

  // BIST, from the pin registers
  input  logic                                      bist_en,
  input  logic                                      bist_men,
  input  logic                                      bist_wen,
  input  logic                                      bist_ren,
  input  logic [7:0]                                bist_addr,
  input  logic [15:0]                               bist_wdata,
  input  logic                                      bist_check,
  output logic                                      collar_enable,
  output logic                                      collar_mem_enable,
  output logic                                      collar_write,
  output logic                                      collar_read,
  output logic [7:0]                                collar_addr,
  output logic [15:0]                               collar_wdata,
  output logic [MACROS-1:0]                         bist_fail,

  // configuration port, from the pin registers
  input  logic                                      cfg_write,
  input  logic                                      cfg_read,
  input  logic [CFG_ADDR_BITS-1:0]                  cfg_addr,
  input  logic [15:0]                               cfg_wdata,
  output logic                                      read_valid,
  output logic [15:0]                               read_data,

  // loop configuration
  output logic                                      cfg_update_en,
  output logic                                      cfg_timing_en,
  output logic                                      cfg_carrier_en,
  output logic [7:0]                                cfg_step,
  output logic [14:0]                               cfg_ref_amp,
  output logic [4:0]                                cfg_timing_kp,
  output logic [4:0]                                cfg_timing_ki,
  output logic [15:0]                               cfg_mu_init,
  output logic [4:0]                                cfg_carrier_kp,
  output logic [4:0]                                cfg_carrier_ki,

  // loop status
  input  logic                                      sym_valid,
  input  logic                                      sym_lock,
  input  logic [7:0]                                stat_lock_count,
  input  logic [15:0]                               stat_mu,
  input  logic [15:0]                               stat_timing_rate,
  input  logic [15:0]                               stat_carrier_freq,
  input  logic [15:0]                               stat_carrier_phase
);

  logic                 sum_valid;
  logic [5:0]           sum_vector;
  logic [NORM_BITS-1:0] sum_norm;

  // Each error reaches beam_ctrl a fixed ERROR_DELAY cycles after its combined sample leaves
  // beam_sum, as in dbf_beam. The queue checker of the beam bench asserts that age in every run.
  localparam int ERROR_DELAY = 9;

  logic                 upd_valid;
  logic [5:0]           upd_vector;
  logic [ERROR_DELAY-1:0] sample_delay;
  logic [5:0]           vector_delay [ERROR_DELAY];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sample_delay <= '0;
      for (int n = 0; n < ERROR_DELAY; n++) begin
        vector_delay[n] <= '0;
      end
    end else begin
      sample_delay <= {sample_delay[ERROR_DELAY-2:0], y_valid};
      vector_delay[0] <= y_vector;
      for (int n = 1; n < ERROR_DELAY; n++) begin
        vector_delay[n] <= vector_delay[n-1];
      end
    end
  end

  assign upd_valid = error_made && sample_delay[ERROR_DELAY-1];
  assign upd_vector = vector_delay[ERROR_DELAY-1];

  beam_ctrl u_ctrl (.*);

  beam_sum u_sum (.*);

endmodule
