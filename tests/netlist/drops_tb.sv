// Drop count netlist testbench

module drops_tb;

  localparam real CORE_PERIOD_NS = 6.45;
  localparam real BUS_PERIOD_NS = 20.0;
  localparam real FAST_BUS_PERIOD_NS = 18.0;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int GRID_CYCLES = 12;
  localparam logic [14:0] REG_ID = 15'h0000;
  localparam logic [14:0] REG_CONTROL = 15'h0001;
  localparam logic [14:0] REG_DROP_COUNT = 15'h0007;
  localparam logic [15:0] BUS_RESET = 16'h0001;
  localparam logic [15:0] ALL_ONES = 16'hFFFF;

  // Pins
  wire         clk_core;
  logic        rst_n;
  wire         ebus_clk;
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

  task automatic step(input string message);
    $display("%0.1f ns %s", $realtime, message);
  endtask

  // Clocks
  // A stopped clock finishes its high phase and stays low. The scan load pulses ebus_clk itself.
  logic core_clock_on = 1'b1;
  logic bus_clock_on = 1'b1;
  logic core_free = 1'b0;
  logic bus_free = 1'b0;
  logic shift_clock = 1'b0;
  real bus_period_ns = BUS_PERIOD_NS;

  assign clk_core = core_free;
  assign ebus_clk = bus_free | shift_clock;

  initial begin
    #(20.0);
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      if (core_clock_on || core_free) begin
        core_free = ~core_free;
      end
    end
  end

  initial begin
    #(23.1);
    forever begin
      #(bus_period_ns / 2.0);
      if (bus_clock_on || bus_free) begin
        bus_free = ~bus_free;
      end
    end
  end

  // Drive random element data 2 ns after each bus clock edge
  always @(bus_free) begin
    #(2.0);
    ebus_data <= {$urandom, $urandom};
  end

  // Count core cycles
  int core_cycles = 0;
  always @(posedge core_free) core_cycles++;

  task automatic wait_words(input int words);
    repeat (4 * words) @(posedge bus_free);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_free);
  endtask

  // Register access
  task automatic read_drops(output logic [15:0] value, input string what);
    u_spi.read(REG_DROP_COUNT, value);
    step($sformatf("DROP_COUNT %04h (%0d) %s", value, value, what));
  endtask

  task automatic expect_drops(input logic [15:0] expected, input string what);
    logic [15:0] value;
    read_drops(value, what);
    if (value !== expected) fail($sformatf("DROP_COUNT %s read 0x%04x, expected 0x%04x", what, value, expected));
  endtask

  task automatic expect_range(input int low, input int high, input string what, output logic [15:0] value);
    read_drops(value, what);
    if ($isunknown(value) || int'(value) < low || int'(value) > high) begin
      fail($sformatf("DROP_COUNT %s read 0x%04x, expected 0x%04x to 0x%04x", what, value, low, high));
    end
  endtask

  // Stop clk_core for a number of words. The grid then takes nothing, so once the FIFO is full
  // every word is dropped: 5 fewer at most.
  task automatic drop_words(input int words);
    wait_cycles(16);
    core_clock_on = 1'b0;
    for (int sent = 0; sent < words; sent += 10000) begin
      wait_words((words - sent < 10000) ? words - sent : 10000);
      if (sent + 10000 < words) step($sformatf("%0d words sent with clk_core stopped", sent + 10000));
    end
    core_clock_on = 1'b1;
    wait_cycles(16);
  endtask

  // Run the bus faster than the grid drains. The bus is stopped afterwards while the core empties
  // the FIFO, so every drop falls inside the measured stretch.
  task automatic fast_words(input int words, output int slots);
    int cycles_before;
    cycles_before = core_cycles;
    bus_period_ns = FAST_BUS_PERIOD_NS;
    wait_words(words);
    bus_clock_on = 1'b0;
    slots = (core_cycles - cycles_before) / GRID_CYCLES;
    wait_cycles(8 * GRID_CYCLES);
    bus_period_ns = BUS_PERIOD_NS;
    bus_clock_on = 1'b1;
    wait_words(4);
  endtask

  // Scan load of the drop counter
  // The counter's chain is rotated once on ebus_clk alone, scan_out fed back to scan_in, so every
  // other cell of that chain ends where it started, and the counter bits are replaced on the way.
  // The other chains are not clocked. test_mode keeps the bus domain out of reset while its
  // reset synchronizer passes along the chain.
  int load_chain = -1;
  int load_length = 0;
  bit load_inverted = 1'b0;
  int bit_position[16];
  bit bit_inverted[16];

  task automatic load_count(input logic [15:0] value, output logic [15:0] found);
    int position;
    logic out;
    logic fed;

    // stop the bus, let the core empty the FIFO, stop the core
    bus_clock_on = 1'b0;
    wait_cycles(8 * GRID_CYCLES);
    core_clock_on = 1'b0;
    #(50.0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(50.0);

    // rotate the chain
    found = 'x;
    for (int cycle = 0; cycle < load_length; cycle++) begin
      position = load_length - 1 - cycle;
      out = scan_out[load_chain];
      fed = out ^ load_inverted;
      for (int k = 0; k < 16; k++) begin
        if (bit_position[k] == position) begin
          found[k] = out ^ load_inverted ^ bit_inverted[k];
          fed = value[k] ^ bit_inverted[k];
        end
      end
      scan_in[load_chain] = fed;
      #(SHIFT_PERIOD_NS * 0.25);
      shift_clock = 1'b1;
      #(SHIFT_PERIOD_NS * 0.5);
      shift_clock = 1'b0;
      #(SHIFT_PERIOD_NS * 0.25);
    end

    // back to functional mode, core first
    scan_in = '0;
    scan_en = 1'b0;
    #(50.0);
    test_mode = 1'b0;
    #(50.0);
    core_clock_on = 1'b1;
    wait_cycles(16);
    bus_clock_on = 1'b1;
    wait_words(4);
    step($sformatf("scan load of %04h over %0d shift cycles of chain %0d, the counter held %04h", value,
                   load_length, load_chain, found));
  endtask

  // Load a count and check the load through the register
  task automatic load_and_check(input logic [15:0] value, input logic [15:0] held);
    logic [15:0] found;
    load_count(value, found);
    if (found !== held) begin
      fail($sformatf("the scan load found %04h in the counter, DROP_COUNT read %04h", found, held));
    end
    expect_drops(value, "after the scan load");
  endtask

  // Watchdog
  initial begin
    #(8000000.0);
    fail("watchdog: the run did not finish");
    $display("DROPS CHECK FAIL");
    $finish;
  end

  initial begin
    logic [15:0] id;
    logic [15:0] count;
    logic [15:0] counted;
    int slots;
    int expected;
    bit full_count;

    void'($value$plusargs("id=%h", id_value));
    full_count = $test$plusargs("full_count");
    if ($value$plusargs("load_chain=%d", load_chain)) begin
      void'($value$plusargs("load_length=%d", load_length));
      void'($value$plusargs("load_inverted=%d", load_inverted));
      for (int k = 0; k < 16; k++) begin
        bit_position[k] = -1;
        void'($value$plusargs($sformatf("bit%0d_position=%%d", k), bit_position[k]));
        void'($value$plusargs($sformatf("bit%0d_inverted=%%d", k), bit_inverted[k]));
        if (bit_position[k] < 0 || bit_position[k] >= load_length) begin
          fail($sformatf("counter bit %0d has no place in chain %0d of %0d cells", k, load_chain, load_length));
        end
      end
    end

    // Hold the test inputs low and reset the chip
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ebus_data = '0;
    rst_n = 1'b1;
    #(10.0);
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    step("reset released, every beam disabled");

    // Identity
    #(200.0);
    u_spi.read(REG_ID, id);
    step($sformatf("ID reads %04h", id));
    if (id !== id_value) fail($sformatf("ID read 0x%04x, expected 0x%04x", id, id_value));

    // No drops while the grid runs at the nominal clocks
    wait_words(64);
    expect_drops(16'h0000, "after 64 words at 50 MHz");

    // Drops with clk_core stopped
    step("clk_core stopped for 300 words");
    drop_words(300);
    expect_range(295, 300, "after 300 words with clk_core stopped", counted);

    // Drops with the bus faster than the grid
    step("bus at 55.6 MHz for 1,000 words");
    fast_words(1000, slots);
    expected = int'(counted) + 1000 - slots;
    expect_range(expected - 6, expected + 2, $sformatf("after 1,000 fast words and %0d grid slots", slots), count);
    if (count === counted) fail("no vector was dropped with the bus at 55.6 MHz");

    // Reach the top by scan loads, or else by drops alone
    if (load_chain >= 0) begin
      step("scan load below bit 15");
      load_and_check(16'h7FFC, count);
      step("clk_core stopped for 16 words");
      drop_words(16);
      expect_range(16'h7FFC + 11, 16'h7FFC + 16, "across bit 15", count);
      step("scan load just below all ones");
      load_and_check(16'hFFFC, count);
      step("clk_core stopped for 16 words");
      drop_words(16);
      expect_drops(ALL_ONES, "after 11 to 16 drops from fffc");
    end else if (full_count) begin
      step($sformatf("clk_core stopped for %0d words", 65500 - int'(count)));
      drop_words(65500 - int'(count));
      expect_range(65495, 65500, "at 65,500 words and drops", count);
      step("clk_core stopped for 100 more words");
      drop_words(100);
      expect_drops(ALL_ONES, "after 100 more words");
    end

    // Hold at the top
    if (load_chain >= 0 || full_count) begin
      step("clk_core stopped for 1,000 more words");
      drop_words(1000);
      expect_drops(ALL_ONES, "after 1,000 more words");
      step("bus at 55.6 MHz for 200 words");
      fast_words(200, slots);
      expect_drops(ALL_ONES, "after 200 fast words");

      // The bus reset clears it and counting starts again
      step("bus reset");
      u_spi.write(REG_CONTROL, BUS_RESET);
      expect_drops(16'h0000, "during the bus reset");
      u_spi.write(REG_CONTROL, 16'h0000);
      expect_drops(16'h0000, "in the first access after the bus reset");
      step("clk_core stopped for 20 words");
      drop_words(20);
      expect_range(15, 20, "20 words after the bus reset", count);
    end

    // Hold from a load of all ones, which the chip reset then clears
    if (load_chain >= 0) begin
      step("scan load of all ones");
      load_and_check(ALL_ONES, count);
      step("clk_core stopped for 16 words");
      drop_words(16);
      expect_drops(ALL_ONES, "after 16 words from ffff");
    end

    // The chip reset clears it
    step("chip reset");
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    #(200.0);
    expect_drops(16'h0000, "in the first access after the chip reset");

    if (errors == 0) begin
      $display("DROPS CHECK PASS");
    end else begin
      $display("%0d errors", errors);
      $display("DROPS CHECK FAIL");
    end
    $finish;
  end

endmodule
