// Reset check testbench

module reset_tb;

  localparam real CORE_PERIOD_NS = 6.45;
  localparam real BUS_PERIOD_NS = 20.0;
  localparam logic [14:0] REG_ID = 15'h0000;
  localparam logic [14:0] REG_BEAM_ENABLE = 15'h0002;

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

  // Beam control outputs
  logic [3:0]       sym_valid;
  logic [3:0]       sym_lock;
  logic [3:0][3:0]  bist_fail;
  logic [3:0][15:0] cfg_rdata;

  assign sym_valid = {dut.u_beam3.sym_valid, dut.u_beam2.sym_valid, dut.u_beam1.sym_valid, dut.u_beam0.sym_valid};
  assign sym_lock = {dut.u_beam3.sym_lock, dut.u_beam2.sym_lock, dut.u_beam1.sym_lock, dut.u_beam0.sym_lock};
  assign bist_fail = {dut.u_beam3.bist_fail, dut.u_beam2.bist_fail, dut.u_beam1.bist_fail, dut.u_beam0.bist_fail};
  assign cfg_rdata = {dut.u_beam3.cfg_rdata, dut.u_beam2.cfg_rdata, dut.u_beam1.cfg_rdata, dut.u_beam0.cfg_rdata};

  int errors = 0;
  logic [15:0] id_value = 16'hDB34;
  int checks = 0;
  logic checking = 1'b0;
  real run_us = 30.0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("%0.1f ns %s", $realtime, message);
    end
  endtask

  // Start the clocks once the reset is asserted. An edge before it would clock unknown state into
  // the RTL's assertions, which is no fault of the reset.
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

  // Drive random element data 2 ns after each bus clock edge
  always @(ebus_clk) begin
    #(2.0);
    ebus_data <= {$urandom, $urandom};
  end

  // Check the control outputs once a core cycle from the end of the chip reset on
  always @(negedge clk_core) begin
    if (checking) begin
      checks++;
      if ($isunknown(obus_valid)) fail($sformatf("obus_valid is %b", obus_valid));
      if ($isunknown(obus_clk)) fail($sformatf("obus_clk is %b", obus_clk));
      if ($isunknown(spi_miso)) fail($sformatf("spi_miso is %b", spi_miso));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
      for (int b = 0; b < 4; b++) begin
        if ($isunknown(sym_valid[b])) fail($sformatf("beam %0d sym_valid is %b", b, sym_valid[b]));
        if ($isunknown(sym_lock[b])) fail($sformatf("beam %0d sym_lock is %b", b, sym_lock[b]));
        if ($isunknown(bist_fail[b])) fail($sformatf("beam %0d bist_fail is %b", b, bist_fail[b]));
        if ($isunknown(cfg_rdata[b])) fail($sformatf("beam %0d cfg_rdata is %h", b, cfg_rdata[b]));
      end
    end
  end

  // Count symbols and output bytes
  int symbols[4] = '{0, 0, 0, 0};
  int bytes = 0;
  always @(posedge clk_core) begin
    for (int b = 0; b < 4; b++) begin
      if (sym_valid[b] === 1'b1) symbols[b]++;
    end
  end
  always @(posedge obus_clk) begin
    if (obus_valid === 1'b1) bytes++;
  end

  initial begin
    logic [15:0] id;

    void'($value$plusargs("run_us=%f", run_us));
    void'($value$plusargs("id=%h", id_value));

    // Hold the test inputs low and the chip in reset
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ebus_data = '0;
    rst_n = 1'b1;
    #(10.0);
    rst_n = 1'b0;
    $display("%0.1f ns reset asserted", $realtime);
    #(200.0);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("%0.1f ns reset released, checking control outputs", $realtime);

    // Read the ID and let every beam take vectors
    #(200.0);
    u_spi.read(REG_ID, id);
    if (id !== id_value) fail($sformatf("ID read %h, expected %h", id, id_value));
    $display("%0.1f ns ID reads %h", $realtime, id);
    u_spi.write(REG_BEAM_ENABLE, 16'h000F);
    $display("%0.1f ns beams enabled", $realtime);

    // Run with traffic
    while ($realtime < run_us * 1000.0) begin
      #(5000.0);
      $display("%0.1f ns symbols %0d %0d %0d %0d, output bytes %0d, errors %0d", $realtime,
               symbols[0], symbols[1], symbols[2], symbols[3], bytes, errors);
    end

    // Every beam must have been running
    for (int b = 0; b < 4; b++) begin
      if (symbols[b] == 0) fail($sformatf("beam %0d gave no symbols", b));
    end

    $display("%0d checks of the control outputs, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $error("control outputs unknown after reset");
      $display("RESET CHECK FAIL");
    end
    $finish;
  end

endmodule
