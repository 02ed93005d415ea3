// Beam agreement check

  // Beams with one configuration and one vector sequence must send the same symbols. A fault in
  // one copy of the beam, such as an error queue entry that an early error overwrites, shows here
  // without a model.
  task automatic check_beams_agree(input int minimum);
    int common;
    int differ;
    common = u_obus.symbol_count[0];
    for (int b = 1; b < BEAMS; b++) begin
      common = (u_obus.symbol_count[b] < common) ? u_obus.symbol_count[b] : common;
    end
    if (common < minimum) begin
      fail($sformatf("beam agreement: only %0d symbols from every beam, expected at least %0d", common, minimum));
    end
    for (int b = 1; b < BEAMS; b++) begin
      differ = 0;
      for (int k = 0; k < common; k++) begin
        if (u_obus.symbols[b][k] !== u_obus.symbols[0][k]) begin
          if (differ == 0) begin
            fail($sformatf("beam agreement: beam %0d symbol %0d is 0x%02x, beam 0 sent 0x%02x",
                           b, k, u_obus.symbols[b][k], u_obus.symbols[0][k]));
          end
          differ++;
        end
      end
      step($sformatf("beam %0d against beam 0: %0d of %0d symbols differ", b, differ, common));
    end
  endtask
