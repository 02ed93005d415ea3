// Beam partition testbench

`timescale 1ns / 1ps

// The clock period comes from a plusarg, so every delay below is variable by design.
/* verilator lint_off ZERODLY */

module dbf_beam_tb;
  import dbf_pkg::*;

  localparam int E = ELEMS_PER_LANE;
  localparam int MAX_SLOTS = 16384;
  localparam int MAX_VECTORS = 16384;
  localparam int MAX_OPS = 512;
  localparam int MAX_SYMBOLS = 8192;
  localparam int OP_SPACING = 8;
  localparam int READ_SAMPLE = 6;
  localparam int COUNT_SLOTS = 0;
  localparam int COUNT_VECTORS = 1;
  localparam int COUNT_START_OPS = 2;
  localparam int COUNT_RESET_OPS = 3;
  localparam int COUNT_END_OPS = 4;
  localparam int COUNT_FIRST_SYMBOLS = 5;
  localparam int COUNT_FIRST_MINIMUM = 6;
  localparam int COUNT_SECOND_SYMBOLS = 7;
  localparam int COUNT_MID_OPS = 8;
  localparam int COUNT_LOCK = 9;
  localparam int COUNT_PULSES = 10;
  localparam int SLOT_EMPTY = 0;
  localparam int SLOT_VECTOR = 1;
  localparam int SLOT_BIST = 2;
  localparam int SLOT_RESET = 3;
  localparam int SLOT_WEIGHT_WRITE = 4;
  localparam int SLOT_OFF_GRID = 5;
  localparam int SLOT_WEIGHT_READ = 6;
  localparam int READ_GROUP = 4;
  localparam int WRITE_OPS = 4;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int ADDR_W_I = 'h09;
  localparam int ADDR_W_Q = 'h0A;

  logic                     clk_core;
  logic                     rst_n;
  logic                     bc_valid;
  logic                     bc_first;
  logic [8*LANES-1:0]       bc_data;
  logic [NORM_BITS-1:0]     bc_norm;
  logic                     cfg_write;
  logic                     cfg_read;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [15:0]              cfg_wdata;
  logic [15:0]              cfg_rdata;
  logic                     sym_valid;
  logic [7:0]               sym_data;
  logic                     sym_lock;
  logic                     bist_en;
  logic                     bist_men;
  logic                     bist_wen;
  logic                     bist_ren;
  logic [7:0]               bist_addr;
  logic [15:0]              bist_wdata;
  logic                     bist_check;
  logic [MACROS-1:0]        bist_fail;
  logic                     scan_out;

  logic [31:0]              counts [16];
  logic [3:0]               slots [MAX_SLOTS];
  logic [VECTOR_BITS-1:0]   vectors [MAX_VECTORS];
  logic [NORM_BITS-1:0]     norms [MAX_VECTORS];
  logic [31:0]              start_ops [MAX_OPS];
  logic [31:0]              reset_ops [MAX_OPS];
  logic [31:0]              end_ops [MAX_OPS];
  logic [31:0]              mid_ops [MAX_OPS];
  logic [7:0]               symbols [MAX_SYMBOLS];

  string                    case_name;
  string                    case_path;
  real                      period_ns;
  int                       errors;
  int                       received;
  int                       first_received;
  int                       expected_base;
  int                       expected_count;
  bit                       bist_done;
  int                       bist_runs;

  // run the clock
  initial begin
    period_ns = 6.45;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  dbf_beam dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out),
    .bc_valid(bc_valid),
    .bc_first(bc_first),
    .bc_data(bc_data),
    .bc_norm(bc_norm),
    .cfg_write(cfg_write),
    .cfg_read(cfg_read),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_lock(sym_lock),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_fail(bist_fail)
  );

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at %0t ns: %s", $time / 1000.0, message);
    if (errors > 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  // Drive inputs an eighth of a period after the edge, as the top's flops do.
  task automatic tick();
    @(posedge clk_core);
    #(period_ns / 8.0);
  endtask

  task automatic cycles(input int count);
    repeat (count) tick();
  endtask

  // Check a read the way the top does: valid from the fourth edge, sampled at the sixth.
  task automatic check_read(input logic [CFG_ADDR_BITS-1:0] address, input logic [15:0] expected);
    logic [15:0] early;
    cycles(4);
    #(period_ns / 4.0);
    early = cfg_rdata;
    cycles(READ_SAMPLE - 4);
    #(period_ns / 4.0);
    if (early !== expected || cfg_rdata !== expected) begin
      fail($sformatf("register 0x%02h read 0x%04h then 0x%04h, expected 0x%04h", address, early, cfg_rdata, expected));
    end
  endtask

  task automatic run_op(input logic [31:0] op);
    logic [CFG_ADDR_BITS-1:0] address;
    address = op[16 +: CFG_ADDR_BITS];
    if (op[31:28] == 4'(OP_WRITE)) begin
      cfg_write = 1'b1;
    end else if (op[31:28] == 4'(OP_READ)) begin
      cfg_read = 1'b1;
    end else begin
      fail($sformatf("unknown operation 0x%08h", op));
    end
    cfg_addr = address;
    cfg_wdata = op[15:0];
    tick();
    cfg_write = 1'b0;
    cfg_read = 1'b0;
    cfg_wdata = ~cfg_wdata;
    if (op[31:28] == 4'(OP_READ)) begin
      fork
        check_read(address, op[15:0]);
      join_none
    end
  endtask

  task automatic run_ops(ref logic [31:0] ops [MAX_OPS], input int count, input int spacing);
    for (int n = 0; n < count; n++) begin
      run_op(ops[n]);
      cycles(spacing - 1);
    end
  endtask

  // broadcast one grid slot
  task automatic send_slot(input bit valid, input int vector, input int reset_group, input int release_group,
                           input int op_base, input int off_grid_group);
    for (int group = 0; group < E; group++) begin
      logic [31:0] op;
      if (group == reset_group) begin
        rst_n = 1'b0;
      end
      if (group == release_group) begin
        rst_n = 1'b1;
      end
      bc_valid = valid || (off_grid_group >= 0 && group >= off_grid_group);
      bc_first = (valid && group == 0) || group == off_grid_group;
      bc_norm = valid ? norms[vector] : '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bc_data[8*lane +: 8] = valid ? vectors[vector][8*(lane*E + group) +: 8] : 8'(group);
      end

      // Launch the weight write in the last groups, so that W_Q meets the update of this vector.
      if (op_base >= 0 && group >= E - WRITE_OPS) begin
        op = mid_ops[op_base + group - (E - WRITE_OPS)];
        cfg_write = 1'b1;
        cfg_addr = op[16 +: CFG_ADDR_BITS];
        cfg_wdata = op[15:0];
      end else if (op_base >= 0) begin
        cfg_write = 1'b0;
      end
      tick();
    end

    // Invert the data once the strobe falls, because the port may take cfg_wdata only with cfg_write.
    if (op_base >= 0) begin
      cfg_write = 1'b0;
      cfg_wdata = ~cfg_wdata;
    end
  endtask

  // Send a vector that selects a weight, then an empty slot that reads it while the update writes weights.
  task automatic send_update_read(input int vector, input int op_base);
    for (int slot = 0; slot < 2; slot++) begin
      for (int group = 0; group < E; group++) begin
        bc_valid = slot == 0;
        bc_first = slot == 0 && group == 0;
        bc_norm = slot == 0 ? norms[vector] : '0;
        for (int lane = 0; lane < LANES; lane++) begin
          bc_data[8*lane +: 8] = slot == 0 ? vectors[vector][8*(lane*E + group) +: 8] : 8'(group);
        end
        if (slot == 0 && group == 1) begin
          run_op(mid_ops[op_base]);
        end else if (slot == 1 && group == READ_GROUP) begin
          run_op(mid_ops[op_base + 1]);
        end else begin
          tick();
        end
      end
    end
  endtask

  // A reset shorter than a clock period, landing in each cycle after a weight write, must leave the
  // reset weight of element 0 behind it.
  task automatic short_resets(input int count);
    for (int trial = 0; trial < count; trial++) begin
      run_op({4'(OP_WRITE), 12'(ADDR_W_I), 16'h1234});
      run_op({4'(OP_WRITE), 12'(ADDR_W_Q), 16'h0567});
      cycles(trial);
      #(period_ns / 8.0);
      rst_n = 1'b0;
      #(period_ns / 4.0);
      rst_n = 1'b1;
      cycles(2);
      run_op({4'(OP_READ), 12'(ADDR_W_I), 16'h4000});
      cycles(OP_SPACING);
      run_op({4'(OP_READ), 12'(ADDR_W_Q), 16'h0000});
      cycles(OP_SPACING);
    end
    $display("%0d short resets after a weight write at %0t ns", count, $time / 1000.0);
  endtask

  // run one March C- element
  task automatic bist_element(input bit up, input bit do_read, input logic [15:0] read_value, input bit do_write, input logic [15:0] write_value);
    logic [15:0] expected_next;
    bit          check_next;
    check_next = 1'b0;
    expected_next = '0;
    for (int step = 0; step < 256; step++) begin
      logic [7:0] address;
      address = up ? 8'(step) : 8'(255 - step);
      bist_men = do_read;
      bist_ren = do_read;
      bist_wen = 1'b0;
      bist_addr = address;
      bist_check = check_next;
      bist_wdata = expected_next;
      tick();
      bist_check = 1'b0;
      bist_men = do_write;
      bist_ren = 1'b0;
      bist_wen = do_write;
      bist_wdata = write_value;
      tick();
      bist_men = 1'b0;
      bist_wen = 1'b0;
      tick();
      check_next = do_read;
      expected_next = read_value;
    end
    bist_check = check_next;
    bist_wdata = expected_next;
    tick();
    bist_check = 1'b0;
  endtask

  task automatic run_bist();
    $display("BIST run %0d starts at %0t ns", bist_runs, $time / 1000.0);
    bist_en = 1'b1;
    bist_men = 1'b0;
    cycles(3);
    bist_element(1'b1, 1'b0, 16'h0000, 1'b1, 16'h0000);
    bist_element(1'b1, 1'b1, 16'h0000, 1'b1, 16'hFFFF);
    bist_element(1'b1, 1'b1, 16'hFFFF, 1'b1, 16'h0000);
    bist_element(1'b0, 1'b1, 16'h0000, 1'b1, 16'hFFFF);
    bist_element(1'b0, 1'b1, 16'hFFFF, 1'b1, 16'h0000);
    bist_element(1'b1, 1'b1, 16'h0000, 1'b0, 16'h0000);
    cycles(12);
    if (bist_fail !== 4'b0000) begin
      fail($sformatf("BIST on good memories reports fail 0x%0h", bist_fail));
    end

    // A wrong expected word must set every fail flag.
    bist_men = 1'b1;
    bist_ren = 1'b1;
    bist_addr = 8'd5;
    tick();
    bist_men = 1'b0;
    bist_ren = 1'b0;
    cycles(2);
    bist_check = 1'b1;
    bist_wdata = 16'h1234;
    tick();
    bist_check = 1'b0;
    cycles(12);
    if (bist_fail !== 4'b1111) begin
      fail($sformatf("BIST missed a wrong word: fail 0x%0h", bist_fail));
    end
    bist_en = 1'b0;
    cycles(4);
    if (bist_fail !== 4'b0000) begin
      fail($sformatf("fail flags not cleared after BIST: 0x%0h", bist_fail));
    end
    $display("BIST run %0d done at %0t ns", bist_runs, $time / 1000.0);
    bist_runs++;
  endtask

  // compare symbols
  always @(posedge clk_core) begin
    if (rst_n && sym_valid) begin
      if (received >= expected_count) begin
        fail($sformatf("symbol %0d (0x%02h) beyond the %0d expected", received, sym_data, expected_count));
      end else if (sym_data !== symbols[expected_base + received]) begin
        fail($sformatf("symbol %0d is 0x%02h, expected 0x%02h", received, sym_data, symbols[expected_base + received]));
      end
      received++;
      if (received % 500 == 0) begin
        $display("%0d symbols checked at %0t ns", received, $time / 1000.0);
      end
    end
  end

  // stop a hung run
  initial begin
    #(2.0e7);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // drive the case
  initial begin
    int vector;
    int slot;
    int mid_op;
    errors = 0;
    received = 0;
    bist_runs = 0;
    rst_n = 1'b1;
    bc_valid = 1'b0;
    bc_first = 1'b0;
    bc_data = '0;
    bc_norm = '0;
    cfg_write = 1'b0;
    cfg_read = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    bist_en = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = '0;
    bist_wdata = '0;
    bist_check = 1'b0;

    // load the case
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "random";
    end
    case_path = {"tests/cases/beam/", case_name, "/"};
    for (int n = 0; n < 16; n++) begin
      counts[n] = '0;
    end
    $readmemh({case_path, "counts.hex"}, counts);
    if (counts[COUNT_SLOTS] == 0) begin
      $display("BENCH FAIL: case %s has no slots (missing %scounts.hex?)", case_name, case_path);
      $finish;
    end
    $readmemh({case_path, "slots.hex"}, slots, 0, counts[COUNT_SLOTS] - 1);
    $readmemh({case_path, "vectors.hex"}, vectors, 0, counts[COUNT_VECTORS] - 1);
    $readmemh({case_path, "norms.hex"}, norms, 0, counts[COUNT_VECTORS] - 1);
    if (counts[COUNT_START_OPS] != 0) begin
      $readmemh({case_path, "start_ops.hex"}, start_ops, 0, counts[COUNT_START_OPS] - 1);
    end
    if (counts[COUNT_RESET_OPS] != 0) begin
      $readmemh({case_path, "reset_ops.hex"}, reset_ops, 0, counts[COUNT_RESET_OPS] - 1);
    end
    if (counts[COUNT_END_OPS] != 0) begin
      $readmemh({case_path, "end_ops.hex"}, end_ops, 0, counts[COUNT_END_OPS] - 1);
    end
    if (counts[COUNT_MID_OPS] != 0) begin
      $readmemh({case_path, "mid_ops.hex"}, mid_ops, 0, counts[COUNT_MID_OPS] - 1);
    end
    if (counts[COUNT_FIRST_SYMBOLS] + counts[COUNT_SECOND_SYMBOLS] != 0) begin
      $readmemh({case_path, "symbols.hex"}, symbols, 0, counts[COUNT_FIRST_SYMBOLS] + counts[COUNT_SECOND_SYMBOLS] - 1);
    end
    expected_base = 0;
    expected_count = counts[COUNT_FIRST_SYMBOLS];
    $display("case %s: %0d slots, %0d vectors, %0d symbols expected, LANES = %0d",
             case_name, counts[COUNT_SLOTS], counts[COUNT_VECTORS],
             counts[COUNT_FIRST_SYMBOLS] + counts[COUNT_SECOND_SYMBOLS], LANES);

    // Drive a real falling edge on the reset before the first clock edge, since gated clocks do not run while it is low.
    #(period_ns / 4.0);
    rst_n = 1'b0;
    cycles(5);
    rst_n = 1'b1;
    cycles(3);
    short_resets(counts[COUNT_PULSES]);
    run_ops(start_ops, counts[COUNT_START_OPS], OP_SPACING);
    cycles(OP_SPACING);
    $display("configuration written, %0d operations", counts[COUNT_START_OPS]);

    // broadcast on the grid
    vector = 0;
    slot = 0;
    mid_op = 0;
    while (slot < counts[COUNT_SLOTS]) begin
      case (int'(slots[slot]))
        SLOT_EMPTY: begin
          send_slot(1'b0, 0, -1, -1, -1, -1);
        end
        SLOT_VECTOR: begin
          send_slot(1'b1, vector, -1, -1, -1, -1);
          vector++;
        end
        SLOT_WEIGHT_WRITE: begin
          send_slot(1'b1, vector, -1, -1, mid_op, -1);
          vector++;
          mid_op += WRITE_OPS;
        end
        SLOT_WEIGHT_READ: begin
          send_update_read(vector, mid_op);
          vector++;
          mid_op += 2;
          slot++;
        end
        SLOT_OFF_GRID: begin
          send_slot(1'b0, 0, -1, -1, -1, 3);
        end
        SLOT_BIST: begin
          bist_done = 1'b0;
          fork
            begin
              run_bist();
              bist_done = 1'b1;
            end
          join_none
          while (!bist_done) begin
            send_slot(1'b0, 0, -1, -1, -1, -1);
          end
        end
        SLOT_RESET: begin
          // Assert the reset late in this vector and release it in the next one, then configure at once.
          send_slot(1'b1, vector, E - 3, -1, -1, -1);
          vector++;
          first_received = received;
          if (first_received < int'(counts[COUNT_FIRST_MINIMUM]) || first_received > int'(counts[COUNT_FIRST_SYMBOLS])) begin
            fail($sformatf("%0d symbols before the reset, expected %0d to %0d", first_received, counts[COUNT_FIRST_MINIMUM], counts[COUNT_FIRST_SYMBOLS]));
          end
          expected_base = counts[COUNT_FIRST_SYMBOLS];
          expected_count = counts[COUNT_SECOND_SYMBOLS];
          received = 0;
          fork
            begin
              tick();
              run_ops(reset_ops, counts[COUNT_RESET_OPS], 1);
            end
          join_none
          send_slot(1'b1, vector, -1, 1, -1, -1);
          vector++;
          $display("reset released in mid-vector at %0t ns, %0d symbols before it", $time / 1000.0, first_received);
        end
        default: begin
          fail($sformatf("unknown slot code %0d", slots[slot]));
        end
      endcase
      slot++;
    end
    bc_valid = 1'b0;
    bc_first = 1'b0;
    if (vector != int'(counts[COUNT_VECTORS])) begin
      fail($sformatf("slots used %0d vectors of %0d", vector, counts[COUNT_VECTORS]));
    end
    $display("all %0d slots sent at %0t ns", slot, $time / 1000.0);

    // drain and read back
    cycles(200);
    run_ops(end_ops, counts[COUNT_END_OPS], OP_SPACING);
    cycles(OP_SPACING);
    if (received != expected_count) begin
      fail($sformatf("%0d symbols received, %0d expected", received, expected_count));
    end
    if (sym_lock !== counts[COUNT_LOCK][0]) begin
      fail($sformatf("sym_lock is %b at the end, expected %b", sym_lock, counts[COUNT_LOCK][0]));
    end
    if (scan_out !== 1'b0) begin
      fail("scan_out is not low");
    end
    $display("%0d symbols compared, %0d register operations", received, counts[COUNT_END_OPS]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
