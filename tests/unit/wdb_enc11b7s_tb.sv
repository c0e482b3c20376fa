// 11b7s encoder unit testbench

module wdb_enc11b7s_tb;

  logic [10:0] value;
  logic [13:0] symbols;
  int          errors;

  wdb_enc11b7s dut (
    .value   (value),
    .symbols (symbols)
  );

  initial begin
    int rest;
    int digit;
    int decoded;
    int weight;
    logic [13:0] expected;
    logic [1:0] code;
    errors = 0;

    // Sweep every value
    $display("exhaustive sweep of 2048 values");
    for (int v = 0; v < 2048; v++) begin
      value = 11'(v);
      #1;

      // Convert to base 3 directly
      rest = v;
      for (int i = 0; i < 7; i++) begin
        digit = rest % 3;
        rest = rest / 3;
        case (digit)
          0: expected[2*i +: 2] = 2'b00;
          1: expected[2*i +: 2] = 2'b01;
          default: expected[2*i +: 2] = 2'b11;
        endcase
      end

      // Decode the symbols back to the value
      decoded = 0;
      weight = 1;
      for (int i = 0; i < 7; i++) begin
        code = symbols[2*i +: 2];
        if (code == 2'b10) begin
          errors++;
          $display("  value %0d: code 10 in symbol %0d", v, i);
        end
        decoded += weight * ((code == 2'b01) ? 1 : (code == 2'b11) ? 2 : 0);
        weight *= 3;
      end

      if (symbols !== expected || decoded != v) begin
        errors++;
        if (errors <= 10) begin
          $display("  value %0d: symbols %b expected %b decoded %0d", v, symbols, expected, decoded);
        end
      end
    end

    if (errors == 0) begin
      $display("PASS wdb_enc11b7s_tb");
    end else begin
      $display("FAIL wdb_enc11b7s_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
