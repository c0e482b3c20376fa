// CRC-8 unit testbench

module wdb_crc8_tb;

  localparam int RANDOM_VECTORS = 2000;

  logic [255:0] data;
  logic [7:0]   crc;
  int           errors;

  wdb_crc8 dut (
    .data (data),
    .crc  (crc)
  );

  // Shift one byte into the CRC, most significant bit first
  function automatic logic [7:0] crc_byte(input logic [7:0] state, input logic [7:0] value);
    logic [7:0] next;
    next = state;
    for (int b = 7; b >= 0; b--) begin
      if (next[7] ^ value[b]) begin
        next = {next[6:0], 1'b0} ^ 8'h07;
      end else begin
        next = {next[6:0], 1'b0};
      end
    end
    return next;
  endfunction

  // Run the burst from byte 0 to byte 31, from the start value 0xFF
  // (Opuwo-WDB interface, section CRC-8)
  function automatic logic [7:0] crc_burst(input logic [255:0] burst);
    logic [7:0] state;
    state = 8'hFF;
    for (int k = 0; k < 32; k++) begin
      state = crc_byte(state, burst[8*k +: 8]);
    end
    return state;
  endfunction

  task automatic check(input string name, input logic [7:0] expected);
    #1;
    if (crc !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("  mismatch %s: data %h crc %h expected %h", name, data, crc, expected);
      end
    end
  endtask

  initial begin
    string text;
    logic [7:0] reference;
    errors = 0;
    void'($urandom(1234));

    // Check the reference on the standard string
    text = "123456789";
    reference = 8'h00;
    for (int i = 0; i < text.len(); i++) begin
      reference = crc_byte(reference, text[i]);
    end
    $display("reference check value %h", reference);
    if (reference !== 8'hF4) begin
      errors++;
    end

    // An all-zero burst gives the start value's share alone: 0xFF shifted
    // through 256 zero bits
    $display("start value through the design");
    data = '0;
    check("zero burst", 8'hF5);
    $display("  crc %h", crc);

    // Put the string in the last nine bytes behind 23 zero bytes: from the
    // start value 0xFF the CRC is 0x01, where a zero start would give the
    // check value 0xF4
    $display("check string through the design");
    for (int i = 0; i < 9; i++) begin
      data[8*(23+i) +: 8] = text[i];
    end
    check("check string", 8'h01);
    $display("  crc %h", crc);

    // Walk a single one through every bit
    $display("single-bit vectors");
    for (int p = 0; p < 256; p++) begin
      data = '0;
      data[p] = 1'b1;
      check("single bit", crc_burst(data));
    end

    // Compare random bursts with the bitwise reference
    $display("%0d random vectors", RANDOM_VECTORS);
    for (int n = 0; n < RANDOM_VECTORS; n++) begin
      for (int w = 0; w < 8; w++) begin
        data[32*w +: 32] = $urandom();
      end
      check("random", crc_burst(data));
    end

    if (errors == 0) begin
      $display("PASS wdb_crc8_tb");
    end else begin
      $display("FAIL wdb_crc8_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
