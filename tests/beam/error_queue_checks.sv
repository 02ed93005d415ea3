// Error queue checks

module error_queue_checker (
  input logic       clk_core,
  input logic       rst_n,
  input logic       functional_block,
  input logic       upd_valid_q,
  input logic       push,
  input logic       start,
  input logic       update_active,
  input logic [2:0] queue_count,
  input logic       y_newest_valid,
  input logic [4:0] y_newest_age
);

  // Age of the newest combined sample when its error arrives, which the proof harness
  // tests/cases/mutants/beam_ctrl_errors.sv takes as its fixed error path
  localparam int ERROR_AGE = 9;

  int errors_queued = 0;
  int errors_behind = 0;
  int errors_in_update = 0;
  int most_waiting = 0;
  int youngest = 99;
  int oldest = -1;
  int violations = 0;

  // Two errors one vector apart may both wait, but never a third, so an entry is never written
  // again before its update has loaded it into the lanes.
  always @(posedge clk_core) begin
    if (rst_n) begin
      if (int'(queue_count) > most_waiting) begin
        most_waiting = int'(queue_count);
      end
      if (queue_count > 3'd2) begin
        violations++;
        $error("%m: %0d errors wait in the queue at %0t", queue_count, $time);
      end

      // Every error that arrives outside BIST names the newest combined sample, at one fixed age.
      if (upd_valid_q && !functional_block && !(y_newest_valid && int'(y_newest_age) == ERROR_AGE)) begin
        violations++;
        $error("%m: error arrives with the newest combined sample %s, age %0d, at %0t",
               y_newest_valid ? "valid" : "invalid", y_newest_age, $time);
      end

      if (upd_valid_q && !functional_block) begin
        youngest = (int'(y_newest_age) < youngest) ? int'(y_newest_age) : youngest;
        oldest = (int'(y_newest_age) > oldest) ? int'(y_newest_age) : oldest;
      end

      // count the hazards this run reaches
      if (push) begin
        errors_queued++;
        if (queue_count != 3'd0) begin
          errors_behind++;
        end
        if (update_active && !start) begin
          errors_in_update++;
        end
      end
    end
  end

  final begin
    $display("error queue %m: %0d errors queued, %0d behind a waiting one, %0d during an update, at most %0d waiting, arrival ages %0d to %0d, %0d violations",
             errors_queued, errors_behind, errors_in_update, most_waiting, youngest, oldest, violations);
  end

endmodule

bind beam_ctrl error_queue_checker u_error_queue_check (
  .clk_core(clk_core),
  .rst_n(rst_n),
  .functional_block(functional_block),
  .upd_valid_q(upd_valid_q),
  .push(push),
  .start(start),
  .update_active(update_active),
  .queue_count(queue_count),
  .y_newest_valid(y_newest_valid),
  .y_newest_age(y_newest_age)
);
