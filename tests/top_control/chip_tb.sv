// Chip control smoke bench

`timescale 1ns/1ps

module chip_tb;

  localparam real CORE_PERIOD = 6.45;
  localparam real EBUS_PERIOD = 20.0;
  localparam real SCK_HALF = 50.0;

  logic        clk_core = 1'b0;
  logic        ebus_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [47:0] ebus_data = '0;
  logic        spi_sck = 1'b0;
  logic        spi_csn = 1'b0;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b0;
  wire         spi_miso;
  wire  [7:0]  obus_data;
  wire         obus_valid;
  wire         obus_clk;
  wire  [6:0]  scan_out;

  int errors = 0;
  string test_name = "chip";

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  always #(EBUS_PERIOD / 2.0) ebus_clk = !ebus_clk;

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
    .scan_en(1'b0),
    .scan_in(7'h00),
    .scan_out(scan_out)
  );

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR %s at %0t: %s", test_name, $time, message);
  endtask

  `include "spi_tasks.svh"

  // count output clock edges
  int obus_rises = 0;
  always @(posedge obus_clk) obus_rises++;

  // beam reset pins, probed inside the chip
  int core_edges = 0;
  always @(posedge clk_core) core_edges++;
  wire [3:0] beam_rst_pins = {dut.u_beam3.rst_n, dut.u_beam2.rst_n, dut.u_beam1.rst_n, dut.u_beam0.rst_n};

  // A random start can leave a beam's reset high with no edge, so its assertion waits for the reset.
  logic [3:0] beam_reset_seen = '0;

  initial begin
    $assertoff(0, dut.u_beam0);
    $assertoff(0, dut.u_beam1);
    $assertoff(0, dut.u_beam2);
    $assertoff(0, dut.u_beam3);
  end

  always @(posedge clk_core) begin
    if (!beam_reset_seen[0] && !beam_rst_pins[0]) $asserton(0, dut.u_beam0);
    if (!beam_reset_seen[1] && !beam_rst_pins[1]) $asserton(0, dut.u_beam1);
    if (!beam_reset_seen[2] && !beam_rst_pins[2]) $asserton(0, dut.u_beam2);
    if (!beam_reset_seen[3] && !beam_rst_pins[3]) $asserton(0, dut.u_beam3);
    if (beam_reset_seen != 4'hF && (beam_reset_seen | ~beam_rst_pins) == 4'hF) begin
      $display("chip_tb: beam assertions on from the core edge at %0.3f ns", $realtime);
    end
    beam_reset_seen <= beam_reset_seen | ~beam_rst_pins;
  end

  task automatic expect_beam_pins(input logic [3:0] expected, input string what);
    if (beam_rst_pins !== expected) begin
      fail($sformatf("%s: beam rst_n pins %b, expected %b", what, beam_rst_pins, expected));
    end
  endtask

  initial begin
    #(2_000_000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    logic [15:0] value;
    $display("chip_tb: reset");

    // Drop rst_n and raise spi_csn after time 0 so that every reset net falls once. This simulation
    // applies an asynchronous reset only on its edge, and SCK is idle outside a frame.
    #(1.0);
    rst_n = 1'b0;
    spi_csn = 1'b1;
    #(100.0);

    // release the chip reset with every beam checked
    if (beam_reset_seen !== 4'hF) begin
      fail($sformatf("beam reset pins seen low at a core edge %b, expected 1111", beam_reset_seen));
    end
    rst_n = 1'b1;
    $display("chip_tb: rst_n released");
    #(200.0);

    $display("chip_tb: identification and a beam register through the pads");
    expect_read(15'h0000, 16'hDB34, "ID");
    expect_read(15'h0100, 16'h0007, "beam 0 CONTROL reset value");
    for (int b = 0; b < 4; b++) begin
      spi_write(15'(16'h0101 + 16'h0040 * b), 16'(16'h0020 + b));
    end
    for (int b = 0; b < 4; b++) begin
      expect_read(15'(16'h0101 + 16'h0040 * b), 16'(16'h0020 + b), "beam STEP");
    end

    $display("chip_tb: memory BIST on the four beams");
    spi_write(15'h0008, 16'h0001);
    do begin
      spi_read(15'h0008, value);
    end while (value[1]);
    expect_read(15'h0008, 16'h000C, "BIST_CONTROL after the run");
    expect_read(15'h0009, 16'hFFFF, "BIST_PASS");
    expect_read(15'h000A, 16'h0000, "BIST_FAIL");

    $display("chip_tb: output bus idle with its clock running");
    if (obus_rises < 100) fail($sformatf("obus_clk rose %0d times", obus_rises));
    if (obus_valid !== 1'b0) fail("output bus not idle");
    if (scan_out !== 7'h00) fail("scan_out not low");

    $display("chip_tb: beam reset pins follow rst_n in test mode with BEAM_RESET set");
    spi_write(15'h0001, 16'h00F0);
    expect_beam_pins(4'h0, "BEAM_RESET 0xf in functional mode");

    // Keep the whole test-mode reset between two core edges, so only the multiplexers can pass it.
    @(posedge clk_core);
    #(1.0);
    begin
      int edges_before;
      edges_before = core_edges;
      test_mode = 1'b1;
      #(0.5);
      expect_beam_pins(4'hF, "test_mode raised with rst_n high and BEAM_RESET 0xf");
      rst_n = 1'b0;
      #(0.5);
      expect_beam_pins(4'h0, "rst_n low in test mode");
      #(1.5);
      rst_n = 1'b1;
      #(0.5);
      expect_beam_pins(4'hF, "rst_n released in test mode");
      if (core_edges != edges_before) fail("a core edge fell inside the test-mode reset");
      test_mode = 1'b0;
    end

    // Leaving test mode before a core edge resets the beams again, and the chip reset cleared CONTROL.
    #(0.5);
    expect_beam_pins(4'h0, "test_mode lowered before a core edge");
    #(200.0);
    expect_beam_pins(4'hF, "functional mode after the test-mode reset");
    expect_read(15'h0001, 16'h0000, "CONTROL after the test-mode reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
