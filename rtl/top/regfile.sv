// Register file

module regfile
  import dbf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // requests from SPI
  input  logic             req_valid,
  input  logic             req_read,
  input  logic [14:0]      req_addr,
  input  logic [15:0]      req_wdata,
  output logic             resp_valid,
  output logic             resp_read,
  output logic [15:0]      resp_rdata,

  // soft resets and enables
  output logic             bus_reset,
  output logic             framer_reset,
  output logic [3:0]       beam_reset,
  output logic [3:0]       beam_enable,

  // beam configuration ports
  output logic [3:0]       cfg_write,
  output logic [3:0]       cfg_read,
  output logic [5:0]       cfg_addr,
  output logic [15:0]      cfg_wdata,
  input  logic [3:0][15:0] cfg_rdata,

  // word alignment and raw capture, held for the bus domain
  output logic [2:0]       slip_value,
  output logic             slip_toggle,
  output logic [5:0]       raw_select,
  output logic             raw_toggle,
  input  logic             raw_done_toggle,
  input  logic [15:0]      raw_word,
  input  logic [15:0]      drop_count,

  // memory BIST
  output logic             bist_start,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic [15:0]      bist_pass,
  input  logic [15:0]      bist_fail,

  // framer and beam status
  input  logic [3:0]       symbol_overflow,
  input  logic [3:0]       sym_lock,
  input  logic [3:0]       vector_taken
);

  logic [3:0]  revision;
  logic [15:0] id_value;
  localparam int READ_WAIT = 6;

  // register indices
  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_CONTROL = 4'h1;
  localparam logic [3:0] REG_BEAM_ENABLE = 4'h2;
  localparam logic [3:0] REG_SLIP = 4'h3;
  localparam logic [3:0] REG_RAW_SELECT = 4'h4;
  localparam logic [3:0] REG_RAW_CONTROL = 4'h5;
  localparam logic [3:0] REG_RAW_WORD = 4'h6;
  localparam logic [3:0] REG_DROP_COUNT = 4'h7;
  localparam logic [3:0] REG_BIST_CONTROL = 4'h8;
  localparam logic [3:0] REG_BIST_PASS = 4'h9;
  localparam logic [3:0] REG_BIST_FAIL = 4'hA;
  localparam logic [3:0] REG_FRAMER_STATUS = 4'hB;

  // decoded request
  logic        op_valid;
  logic        op_read;
  logic        op_global;
  logic        op_beam;
  logic [3:0]  op_index;
  logic [1:0]  op_beam_index;
  logic [5:0]  op_cfg_addr;
  logic [15:0] op_wdata;

  logic        global_write;
  logic        global_read;
  logic        beam_access;
  logic        beam_blocked;

  // registers
  logic [2:0]  slip_written;
  logic [5:0]  raw_select_written;
  logic        raw_busy;
  logic        raw_done;
  logic        raw_done_sync;
  logic        raw_done_seen;
  logic [15:0] raw_word_held;
  logic        start_refused;
  logic        write_refused;
  logic [3:0]  overflow_flag;
  logic [3:0][15:0] vector_count;

  // beam read wait
  logic [2:0]  read_wait;
  logic        read_waiting;
  logic [1:0]  read_beam;

  logic [15:0] read_mux;
  logic [15:0] control_value;
  logic [15:0] raw_control_value;
  logic [15:0] bist_control_value;
  logic [15:0] framer_status_value;
  logic        beam_reset_write;
  logic        beam_enable_write;

  // decode the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_read <= 1'b0;
      op_global <= 1'b0;
      op_beam <= 1'b0;
      op_index <= '0;
      op_beam_index <= '0;
      op_cfg_addr <= '0;
      op_wdata <= '0;
    end else begin
      op_valid <= req_valid;
      if (req_valid) begin
        op_read <= req_read;
        op_global <= (req_addr[14:4] == 11'h000);
        op_beam <= (req_addr[14:8] == 7'h01);
        op_index <= req_addr[3:0];
        op_beam_index <= req_addr[7:6];
        op_cfg_addr <= req_addr[5:0];
        op_wdata <= req_wdata;
      end
    end
  end

  assign global_write = op_valid && !op_read && op_global;
  assign global_read = op_valid && op_read && op_global;
  assign beam_access = op_valid && op_beam;
  assign beam_blocked = beam_reset[op_beam_index];
  assign beam_reset_write = global_write && (op_index == REG_CONTROL);
  assign beam_enable_write = global_write && (op_index == REG_BEAM_ENABLE);

  // write control and enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_reset <= 1'b0;
      framer_reset <= 1'b0;
      beam_reset <= '0;
      beam_enable <= '0;
    end else begin
      if (beam_reset_write) begin
        bus_reset <= op_wdata[0];
        framer_reset <= op_wdata[1];
        if (!bist_busy) begin
          beam_reset <= op_wdata[7:4];
        end
      end
      if (beam_enable_write && !bist_busy) begin
        beam_enable <= op_wdata[3:0];
      end
    end
  end

  // start BIST or refuse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      start_refused <= 1'b0;
      write_refused <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      if (global_write && (op_index == REG_BIST_CONTROL)) begin
        if (op_wdata[8]) begin
          start_refused <= 1'b0;
        end
        if (op_wdata[9]) begin
          write_refused <= 1'b0;
        end
        if (op_wdata[0] && !bist_busy) begin
          if ((beam_enable != 4'h0) || (beam_reset != 4'h0)) begin
            start_refused <= 1'b1;
          end else begin
            bist_start <= 1'b1;
          end
        end
      end
      if ((beam_reset_write || beam_enable_write) && bist_busy) begin
        write_refused <= 1'b1;
      end
    end
  end

  // send the slip on LOAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_written <= '0;
      slip_value <= '0;
      slip_toggle <= 1'b0;
    end else if (global_write && (op_index == REG_SLIP)) begin
      slip_written <= op_wdata[2:0];
      if (op_wdata[15]) begin
        slip_value <= op_wdata[2:0];
        slip_toggle <= !slip_toggle;
      end
    end
  end

  // bring the capture done toggle in
  dbf_sync u_raw_done_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(raw_done_toggle),
    .sync_out(raw_done_sync)
  );

  // request a raw capture and take its word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_select_written <= '0;
      raw_select <= '0;
      raw_toggle <= 1'b0;
      raw_busy <= 1'b0;
      raw_done <= 1'b0;
      raw_done_seen <= 1'b0;
      raw_word_held <= '0;
    end else begin
      raw_done_seen <= raw_done_sync;
      if (global_write && (op_index == REG_RAW_SELECT) && (op_wdata[5:0] < 6'(ELEMENTS))) begin
        raw_select_written <= op_wdata[5:0];
      end
      if (raw_done_sync != raw_done_seen) begin
        raw_word_held <= raw_word;
        raw_busy <= 1'b0;
        raw_done <= 1'b1;
      end else if (global_write && (op_index == REG_RAW_CONTROL) && op_wdata[0] && !raw_busy) begin
        raw_select <= raw_select_written;
        raw_toggle <= !raw_toggle;
        raw_busy <= 1'b1;
        raw_done <= 1'b0;
      end
    end
  end

  // keep overflow flags, hardware set wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_flag <= '0;
    end else if (framer_reset) begin
      overflow_flag <= '0;
    end else if (global_write && (op_index == REG_FRAMER_STATUS)) begin
      overflow_flag <= (overflow_flag & ~op_wdata[3:0]) | symbol_overflow;
    end else begin
      overflow_flag <= overflow_flag | symbol_overflow;
    end
  end

  // count vectors taken per beam
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_count <= '0;
    end else begin
      for (int beam = 0; beam < 4; beam++) begin
        if (vector_taken[beam]) begin
          vector_count[beam] <= vector_count[beam] + 16'd1;
        end
      end
    end
  end

  // launch beam accesses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= '0;
      cfg_read <= '0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_write <= '0;
      cfg_read <= '0;
      if (beam_access && !beam_blocked) begin
        cfg_addr <= op_cfg_addr;
        cfg_wdata <= op_wdata;
        if (op_read) begin
          cfg_read[op_beam_index] <= 1'b1;
        end else begin
          cfg_write[op_beam_index] <= 1'b1;
        end
      end
    end
  end

  // wait for beam read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      read_wait <= '0;
      read_beam <= '0;
    end else if (beam_access && op_read && !beam_blocked) begin
      read_waiting <= 1'b1;
      read_wait <= 3'(READ_WAIT);
      read_beam <= op_beam_index;
    end else if (read_waiting) begin
      read_wait <= read_wait - 3'd1;
      if (read_wait == 3'd1) begin
        read_waiting <= 1'b0;
      end
    end
  end

  // device code, metal-programmable revision and lane count
  dbf_revision u_revision (.revision(revision));
  assign id_value = {8'hDB, revision, 4'(LANES)};

  // assemble status words
  assign control_value = {8'h00, beam_reset, 2'b00, framer_reset, bus_reset};
  assign raw_control_value = {13'h0000, raw_done, raw_busy, 1'b0};
  assign bist_control_value = {6'h00, write_refused, start_refused, 4'h0, bist_done && (bist_fail == 16'h0000), bist_done, bist_busy, 1'b0};
  assign framer_status_value = {8'h00, sym_lock, overflow_flag};

  // select the global register
  always_comb begin
    read_mux = 16'h0000;
    case (op_index)
      REG_ID: read_mux = id_value;
      REG_CONTROL: read_mux = control_value;
      REG_BEAM_ENABLE: read_mux = {12'h000, beam_enable};
      REG_SLIP: read_mux = {13'h0000, slip_written};
      REG_RAW_SELECT: read_mux = {10'h000, raw_select_written};
      REG_RAW_CONTROL: read_mux = raw_control_value;
      REG_RAW_WORD: read_mux = raw_word_held;
      REG_DROP_COUNT: read_mux = drop_count;
      REG_BIST_CONTROL: read_mux = bist_control_value;
      REG_BIST_PASS: read_mux = bist_pass;
      REG_BIST_FAIL: read_mux = bist_fail;
      REG_FRAMER_STATUS: read_mux = framer_status_value;
      default: read_mux = vector_count[op_index[1:0]];
    endcase
  end

  // answer the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_read <= 1'b0;
      resp_rdata <= '0;
    end else begin
      resp_valid <= 1'b0;
      if (read_waiting && (read_wait == 3'd1)) begin
        resp_valid <= 1'b1;
        resp_read <= 1'b1;
        resp_rdata <= cfg_rdata[read_beam];
      end else if (op_valid && !(beam_access && op_read && !beam_blocked)) begin
        resp_valid <= 1'b1;
        resp_read <= op_read;
        resp_rdata <= global_read ? read_mux : 16'h0000;
      end
    end
  end

endmodule
