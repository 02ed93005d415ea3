// Element bus vector FIFO

module ebus_fifo
  import dbf_pkg::*;
(
  input  logic                   ebus_clk,
  input  logic                   bus_rst_n,
  input  logic                   write_valid,
  input  logic [VECTOR_BITS-1:0] write_vector,
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   core_bus_rst_n,
  input  logic                   scan_en,
  input  logic                   read_request,
  output logic                   read_ready,
  output logic [VECTOR_BITS-1:0] read_vector,
  output logic [15:0]            drop_count,
  output logic [2:0]             fifo_level
);

  localparam int DEPTH = 4;
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int DROP_BITS = 16;

  function automatic logic [POINTER_BITS-1:0] pointer_to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] pointer_from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int position = POINTER_BITS - 2; position >= 0; position--) begin
      binary[position] = binary[position+1] ^ value[position];
    end
    return binary;
  endfunction

  function automatic logic [DROP_BITS-1:0] drop_from_gray(input logic [DROP_BITS-1:0] value);
    logic [DROP_BITS-1:0] binary;
    binary[DROP_BITS-1] = value[DROP_BITS-1];
    for (int position = DROP_BITS - 2; position >= 0; position--) begin
      binary[position] = binary[position+1] ^ value[position];
    end
    return binary;
  endfunction

  logic [VECTOR_BITS-1:0]  entries [DEPTH];
  logic [DEPTH-1:0]        entry_clk;
  logic [DEPTH-1:0]        entry_write;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic                    full;
  logic                    write_accept;
  logic                    write_drop;
  logic [DROP_BITS-1:0]    drop_binary;
  logic [DROP_BITS-1:0]    drop_gray;

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_pointer_seen;
  logic [DROP_BITS-1:0]    drop_gray_synced;
  logic                    read_accept;
  logic                    read_clk;

  // compare with the read pointer for full
  dbf_sync #(
    .WIDTH(POINTER_BITS)
  ) u_read_pointer_sync (
    .clk(ebus_clk),
    .rst_n(bus_rst_n),
    .async_in(read_gray),
    .sync_out(read_gray_synced)
  );

  assign read_pointer_seen = pointer_from_gray(read_gray_synced);
  assign full = (write_pointer == {~read_pointer_seen[POINTER_BITS-1], read_pointer_seen[ADDRESS_BITS-1:0]});
  assign write_accept = write_valid && !full;
  assign write_drop = write_valid && full;

  // store a vector through its entry's clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign entry_write[entry] = write_accept && (write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry));

    dbf_clock_gate u_gate (
      .clk(ebus_clk),
      .rst_n(bus_rst_n),
      .enable(entry_write[entry]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[entry])
    );

    logic [VECTOR_BITS-1:0] stored;

    always_ff @(posedge entry_clk[entry] or negedge bus_rst_n) begin
      if (!bus_rst_n) begin
        stored <= '0;
      end else begin
        stored <= write_vector;
      end
    end

    assign entries[entry] = stored;
  end

  // The Gray pointer is registered after the entry is written, so a vector is settled a bus cycle before the reader can see it.
  always_ff @(posedge ebus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      if (write_accept) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      write_gray <= pointer_to_gray(write_pointer);
    end
  end

  // count dropped vectors in Gray code
  // The count holds at all ones instead of wrapping. Only the binary count's enable stops it, so
  // the Gray code still changes one bit at a time on its way into the core.
  always_ff @(posedge ebus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      drop_binary <= '0;
      drop_gray <= '0;
    end else begin
      if (write_drop && (drop_binary != '1)) begin
        drop_binary <= drop_binary + DROP_BITS'(1);
      end
      drop_gray <= drop_binary ^ (drop_binary >> 1);
    end
  end

  // compare with the write pointer for a waiting vector
  dbf_sync #(
    .WIDTH(POINTER_BITS)
  ) u_write_pointer_sync (
    .clk(clk_core),
    .rst_n(core_bus_rst_n),
    .async_in(write_gray),
    .sync_out(write_gray_synced)
  );

  assign write_pointer_seen = pointer_from_gray(write_gray_synced);
  assign read_ready = (write_pointer_seen != read_pointer);
  assign read_accept = read_request && read_ready;

  // advance the read pointer
  always_ff @(posedge clk_core or negedge core_bus_rst_n) begin
    if (!core_bus_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      fifo_level <= '0;
    end else begin
      if (read_accept) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      read_gray <= pointer_to_gray(read_pointer);
      fifo_level <= write_pointer_seen - read_pointer;
    end
  end

  // take the vector through the read clock gate
  dbf_clock_gate u_read_gate (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .enable(read_accept),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  // The read register stays on the chip reset, so a vector already being broadcast survives a bus reset.
  always_ff @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_vector <= '0;
    end else begin
      read_vector <= entries[read_pointer[ADDRESS_BITS-1:0]];
    end
  end

  // bring the drop count to the core
  dbf_sync #(
    .WIDTH(DROP_BITS)
  ) u_drop_sync (
    .clk(clk_core),
    .rst_n(core_bus_rst_n),
    .async_in(drop_gray),
    .sync_out(drop_gray_synced)
  );

  always_ff @(posedge clk_core or negedge core_bus_rst_n) begin
    if (!core_bus_rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_from_gray(drop_gray_synced);
    end
  end

endmodule
