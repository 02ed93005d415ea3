// Sample memory model with a stuck read bit

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);

  wire  [15:0] core_dout;
  logic [15:0] stuck_mask = 16'h0000;
  logic [15:0] stuck_value = 16'h0000;

  // kit's behavioral core
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(16),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(core_dout),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  // Digit that follows a marker in the instance path, or -1
  function automatic int path_number(input string path, input string marker);
    for (int index = 0; index + marker.len() < path.len(); index++) begin
      if (path.substr(index, index + marker.len() - 1) == marker) begin
        return int'(path[index + marker.len()]) - int'("0");
      end
    end
    return -1;
  endfunction

  // A run names one macro as +memory_fault=BEAM,MACRO,BIT,VALUE. Each copy finds its beam and macro
  // number in its own instance path, which holds u_beam<b> and g_memory[<m>] in the RTL and in the
  // netlists alike, so the bench never reaches inside the chip.
  initial begin
    string fault;
    string path;
    int beam;
    int macro;
    int bit_number;
    int value;
    path = $sformatf("%m");
    if ($value$plusargs("memory_fault=%s", fault)) begin
      if ($sscanf(fault, "%d,%d,%d,%d", beam, macro, bit_number, value) == 4
          && path_number(path, "u_beam") == beam && path_number(path, "g_memory[") == macro
          && bit_number >= 0 && bit_number < 16) begin
        stuck_mask[bit_number] = 1'b1;
        stuck_value[bit_number] = value[0];
        $display("memory model: A_DOUT[%0d] of macro %0d in beam %0d stuck at %0d", bit_number, macro, beam, value[0]);
      end
    end
  end

  // stuck bit on the read data
  assign A_DOUT = (core_dout & ~stuck_mask) | (stuck_value & stuck_mask);

endmodule
