// Metal-programmable revision code

module dbf_revision #(
  parameter logic [3:0] CODE = 4'h3
) (
  output logic [3:0] revision
);

  logic [3:0] high;
  logic [3:0] low;

  // Every bit has a tie-high and a tie-low cell of its own, so a later revision changes only the
  // metal that joins the bit to one of them. Synthesis and layout keep the unused cell.
  for (genvar index = 0; index < 4; index++) begin : g_bit
    sg13g2_tiehi u_high (.L_HI(high[index]));
    sg13g2_tielo u_low (.L_LO(low[index]));
    assign revision[index] = CODE[index] ? high[index] : low[index];
  end

endmodule
