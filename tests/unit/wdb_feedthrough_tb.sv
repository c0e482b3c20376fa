// Feedthrough register unit testbench

module wdb_feedthrough_tb;

  import wdb_pkg::*;

  localparam int CYCLES = 3000;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic              in_valid;
  logic [ADDR_W-1:0] in_addr;
  logic [DATA_W-1:0] in_data;
  logic [BE_W-1:0]   in_be;
  logic              out_valid;
  logic [ADDR_W-1:0] out_addr;
  logic [DATA_W-1:0] out_data;
  logic [BE_W-1:0]   out_be;

  logic              expect_valid;
  logic [ADDR_W-1:0] expect_addr;
  logic [DATA_W-1:0] expect_data;
  logic [BE_W-1:0]   expect_be;
  logic              expect_known;
  int                cycle_count;
  int                errors;
  int                beats;

  wdb_feedthrough dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_addr   (in_addr),
    .in_data   (in_data),
    .in_be     (in_be),
    .out_valid (out_valid),
    .out_addr  (out_addr),
    .out_data  (out_data),
    .out_be    (out_be)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Drive beats like registers on the rising edge
  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    rst_n <= cycle_count >= 3;
    in_valid <= ($urandom() % 2) == 0;
    in_addr <= {$urandom(), $urandom()};
    for (int w = 0; w < DATA_W / 32; w++) begin
      in_data[32*w +: 32] <= $urandom();
    end
    in_be <= {$urandom(), $urandom()};
  end

  initial begin
    errors = 0;
    beats = 0;
    cycle_count = 0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b1;
    in_addr = '0;
    in_data = '0;
    in_be = '0;
    expect_valid = 1'b0;
    expect_known = 1'b0;
    void'($urandom(5));

    // Check each cycle against the inputs of the cycle before
    $display("random beats for %0d cycles", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (out_valid !== expect_valid) begin
        errors++;
        $display("  %0t: valid %b expected %b", $time, out_valid, expect_valid);
      end
      if (expect_known && (out_addr !== expect_addr || out_data !== expect_data || out_be !== expect_be)) begin
        errors++;
        $display("  %0t: payload differs", $time);
      end
      if (expect_valid) begin
        beats++;
      end

      // Payload only moves with valid
      expect_valid = in_valid && rst_n;
      if (in_valid) begin
        expect_known = 1'b1;
        expect_addr = in_addr;
        expect_data = in_data;
        expect_be = in_be;
      end
    end

    $display("%0d beats checked", beats);
    if (errors == 0 && beats > CYCLES / 3) begin
      $display("PASS wdb_feedthrough_tb");
    end else begin
      $display("FAIL wdb_feedthrough_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
