// Memory BIST netlist testbench

module bist_tb;

  localparam real CORE_PERIOD_NS = 6.45;
  localparam real BUS_PERIOD_NS = 20.0;
  localparam logic [14:0] REG_ID = 15'h0000;
  localparam logic [14:0] REG_BIST_CONTROL = 15'h0008;
  localparam logic [14:0] REG_BIST_PASS = 15'h0009;
  localparam logic [14:0] REG_BIST_FAIL = 15'h000A;
  localparam logic [15:0] BIST_START = 16'h0001;
  localparam logic [15:0] BIST_BUSY = 16'h0002;
  localparam logic [15:0] BIST_DONE = 16'h0004;
  localparam logic [15:0] BIST_OK = 16'h0008;
  localparam logic [15:0] START_REFUSED = 16'h0100;

  // Pins
  logic        clk_core;
  logic        rst_n;
  logic        ebus_clk;
  logic [47:0] ebus_data;
  wire  [7:0]  obus_data;
  wire         obus_valid;
  wire         obus_clk;
  wire         spi_sck;
  wire         spi_csn;
  wire         spi_mosi;
  wire         spi_miso;
  logic        test_mode;
  logic        scan_en;
  logic [6:0]  scan_in;
  wire  [6:0]  scan_out;

  dbf_chip dut (
    .ebus_clk(ebus_clk),
    .ebus_data(ebus_data),
    .obus_data(obus_data),
    .obus_valid(obus_valid),
    .obus_clk(obus_clk),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .spi_sck(spi_sck),
    .spi_csn(spi_csn),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  spi_host u_spi (
    .spi_sck(spi_sck),
    .spi_csn(spi_csn),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  int errors = 0;
  logic [15:0] id_value = 16'hDB34;

  task automatic fail(input string message);
    errors++;
    $error("%0.1f ns %s", $realtime, message);
  endtask

  // Start the clocks once the reset is asserted
  initial begin
    clk_core = 1'b0;
    #(20.0);
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    ebus_clk = 1'b0;
    #(23.1);
    forever begin
      #(BUS_PERIOD_NS / 2.0);
      ebus_clk = ~ebus_clk;
    end
  end

  // Plant a stuck bit on the read data of one macro
  int fault_beam = -1;
  int fault_macro = 0;
  int fault_bit = 0;
  logic fault_value = 1'b0;

  logic plant = 1'b0;

  // A force needs a constant bit select, so each bit has its own block.
  for (genvar k = 0; k < 16; k++) begin : g_fault
    initial begin
      wait (plant);
      if (fault_bit == k) begin
        case (fault_beam * 4 + fault_macro)
          0: force dut.u_beam0.\g_memory[0].u_sram.u_macro .A_DOUT[k] = fault_value;
          1: force dut.u_beam0.\g_memory[1].u_sram.u_macro .A_DOUT[k] = fault_value;
          2: force dut.u_beam0.\g_memory[2].u_sram.u_macro .A_DOUT[k] = fault_value;
          3: force dut.u_beam0.\g_memory[3].u_sram.u_macro .A_DOUT[k] = fault_value;
          4: force dut.u_beam1.\g_memory[0].u_sram.u_macro .A_DOUT[k] = fault_value;
          5: force dut.u_beam1.\g_memory[1].u_sram.u_macro .A_DOUT[k] = fault_value;
          6: force dut.u_beam1.\g_memory[2].u_sram.u_macro .A_DOUT[k] = fault_value;
          7: force dut.u_beam1.\g_memory[3].u_sram.u_macro .A_DOUT[k] = fault_value;
          8: force dut.u_beam2.\g_memory[0].u_sram.u_macro .A_DOUT[k] = fault_value;
          9: force dut.u_beam2.\g_memory[1].u_sram.u_macro .A_DOUT[k] = fault_value;
          10: force dut.u_beam2.\g_memory[2].u_sram.u_macro .A_DOUT[k] = fault_value;
          11: force dut.u_beam2.\g_memory[3].u_sram.u_macro .A_DOUT[k] = fault_value;
          12: force dut.u_beam3.\g_memory[0].u_sram.u_macro .A_DOUT[k] = fault_value;
          13: force dut.u_beam3.\g_memory[1].u_sram.u_macro .A_DOUT[k] = fault_value;
          14: force dut.u_beam3.\g_memory[2].u_sram.u_macro .A_DOUT[k] = fault_value;
          15: force dut.u_beam3.\g_memory[3].u_sram.u_macro .A_DOUT[k] = fault_value;
          default: fail($sformatf("no macro %0d in beam %0d", fault_macro, fault_beam));
        endcase
      end
    end
  end

  // Watchdog
  initial begin
    #(200000.0);
    fail("watchdog: the BIST did not finish");
    $display("BIST CHECK FAIL");
    $finish;
  end

  initial begin
    logic [15:0] id;
    logic [15:0] control;
    logic [15:0] pass_bits;
    logic [15:0] fail_bits;
    logic [15:0] expected_fail;
    int fault_value_arg;
    int polls;

    // Take the fault to plant and the expected BIST_FAIL
    if ($value$plusargs("fault_beam=%d", fault_beam)) begin
      void'($value$plusargs("fault_macro=%d", fault_macro));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      if ($value$plusargs("fault_value=%d", fault_value_arg)) begin
        fault_value = fault_value_arg[0];
      end
    end
    expected_fail = 16'h0000;
    void'($value$plusargs("id=%h", id_value));
    void'($value$plusargs("expect_fail=%h", expected_fail));

    // Drive the inputs and reset the chip
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ebus_data = '0;
    rst_n = 1'b1;
    #(10.0);
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    $display("%0.1f ns reset released", $realtime);

    if (fault_beam >= 0) begin
      plant = 1'b1;
      $display("%0.1f ns bit %0d of macro %0d in beam %0d stuck at %0d", $realtime, fault_bit, fault_macro,
               fault_beam, fault_value);
    end

    // Start the BIST
    #(200.0);
    u_spi.read(REG_ID, id);
    if (id !== id_value) fail($sformatf("ID read %h, expected %h", id, id_value));
    u_spi.write(REG_BIST_CONTROL, BIST_START);
    $display("%0.1f ns BIST started", $realtime);

    // Poll until it has ended
    polls = 0;
    do begin
      #(2000.0);
      u_spi.read(REG_BIST_CONTROL, control);
      polls++;
      $display("%0.1f ns BIST_CONTROL %h", $realtime, control);
      if ($isunknown(control)) fail("BIST_CONTROL is unknown");
    end while ((control & (BIST_BUSY | BIST_DONE)) !== BIST_DONE && polls < 30);
    if ((control & (BIST_BUSY | BIST_DONE)) !== BIST_DONE) fail($sformatf("BIST not done after %0d polls", polls));
    if ((control & START_REFUSED) !== 16'h0000) fail("the start was refused");

    // Read and judge the result
    u_spi.read(REG_BIST_PASS, pass_bits);
    u_spi.read(REG_BIST_FAIL, fail_bits);
    $display("%0.1f ns BIST_PASS %h BIST_FAIL %h, expected BIST_FAIL %h", $realtime, pass_bits, fail_bits,
             expected_fail);
    if (fail_bits !== expected_fail) fail($sformatf("BIST_FAIL %h, expected %h", fail_bits, expected_fail));
    if (pass_bits !== ~expected_fail) fail($sformatf("BIST_PASS %h, expected %h", pass_bits, ~expected_fail));
    if ((control & BIST_OK) !== ((expected_fail == 16'h0000) ? BIST_OK : 16'h0000)) begin
      fail($sformatf("BIST_CONTROL.PASS wrong in %h", control));
    end

    if (errors == 0) begin
      $display("BIST CHECK PASS");
    end else begin
      $display("BIST CHECK FAIL");
    end
    $finish;
  end

endmodule
