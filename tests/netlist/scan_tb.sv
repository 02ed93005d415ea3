// Scan shift testbench

module scan_tb;

  localparam int CHAINS = 7;
  localparam int COMPARE_BITS = 256;
  localparam int HEADER_BITS = 64;
  localparam int SPARE_CYCLES = 64;
  localparam real SHIFT_PERIOD_NS = 40.0;

  // Pins
  logic        clk_core;
  logic        rst_n;
  logic        ebus_clk;
  logic [47:0] ebus_data;
  wire  [7:0]  obus_data;
  wire         obus_valid;
  wire         obus_clk;
  logic        spi_sck;
  logic        spi_csn;
  logic        spi_mosi;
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

  int length[CHAINS];
  bit inverted[CHAINS];
  bit sent[CHAINS][$];
  logic received[CHAINS][$];
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("%0.1f ns %s", $realtime, message);
    end
  endtask

  // One shift cycle: drive the inputs, pulse every chain's clock, then sample the outputs.
  // A bit is therefore seen at scan_out in the cycle its last cell takes it, length - 1 cycles
  // after it was driven, and a chain that starts with inverted-clock cells keeps that count.
  task automatic shift();
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = 1'($urandom);
      sent[k].push_back(scan_in[k]);
    end
    #(SHIFT_PERIOD_NS * 0.25);
    clk_core = 1'b1;
    ebus_clk = 1'b1;
    spi_sck = 1'b1;
    #(SHIFT_PERIOD_NS * 0.5);
    clk_core = 1'b0;
    ebus_clk = 1'b0;
    spi_sck = 1'b0;
    #(SHIFT_PERIOD_NS * 0.25 - 1.0);
    for (int k = 0; k < CHAINS; k++) begin
      received[k].push_back(scan_out[k]);
    end
    #(1.0);
  endtask

  // Find the first cycle in which the opening bits come out, and give the length that makes.
  // Before that the chain still holds its unknown start state.
  function automatic int measure(input int k);
    for (int delay = 0; delay + HEADER_BITS <= received[k].size(); delay++) begin
      bit found = 1'b1;
      for (int n = 0; n < HEADER_BITS && found; n++) begin
        if (received[k][delay + n] !== (sent[k][n] ^ inverted[k])) found = 1'b0;
      end
      if (found) return delay + 1;
    end
    return 0;
  endfunction

  // Compare every bit that has had time to pass the chain's netlist length
  task automatic compare(input int k, output int compared, output int wrong);
    compared = 0;
    wrong = 0;
    for (int cycle = length[k] - 1; cycle < received[k].size(); cycle++) begin
      logic expected = sent[k][cycle - (length[k] - 1)] ^ inverted[k];
      compared++;
      if (received[k][cycle] !== expected) begin
        wrong++;
        if (wrong <= 3) begin
          fail($sformatf("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, received[k][cycle],
                         expected));
        end
      end
    end
  endtask

  initial begin
    int cycles;
    int measured;
    int compared;
    int wrong;
    int invert;

    // Take each chain's netlist length and polarity from the plusargs
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        length[k] = 0;
      end
      invert = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", k), invert));
      inverted[k] = invert[0];
      if (length[k] <= 0) begin
        fail($sformatf("chain %0d has no length", k));
      end
      if (length[k] + SPARE_CYCLES + COMPARE_BITS > cycles) begin
        cycles = length[k] + SPARE_CYCLES + COMPARE_BITS;
      end
    end

    // Enter shift mode with the clocks low and the reset inactive
    clk_core = 1'b0;
    ebus_clk = 1'b0;
    spi_sck = 1'b0;
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    ebus_data = '0;
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #(100.0);
    $display("%0.1f ns shifting %0d cycles at %0.1f ns", $realtime, cycles, SHIFT_PERIOD_NS);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift();
      if (cycle % 1000 == 999) begin
        $display("%0.1f ns %0d cycles shifted", $realtime, cycle + 1);
      end
    end

    // Report each chain
    for (int k = 0; k < CHAINS; k++) begin
      measured = measure(k);
      if (measured == 0) begin
        fail($sformatf("chain %0d: the pattern never came out", k));
      end else if (measured != length[k]) begin
        fail($sformatf("chain %0d: shift measures %0d cells, the netlist has %0d", k, measured, length[k]));
      end
      compare(k, compared, wrong);
      $display("chain %0d: %0d cells in the netlist, %0d measured, %0d bits compared, %0d wrong", k,
               length[k], measured, compared, wrong);
      if (compared < COMPARE_BITS) begin
        fail($sformatf("chain %0d: only %0d bits compared", k, compared));
      end
    end
    if (errors == 0) begin
      $display("SCAN CHECK PASS");
    end else begin
      $display("SCAN CHECK FAIL");
    end
    $finish;
  end

endmodule
