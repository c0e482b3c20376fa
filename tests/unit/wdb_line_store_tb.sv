// Line store unit testbench

module wdb_line_store_tb;

  import wdb_pkg::*;

  localparam int CYCLES = 20000;

  logic              clk;
  logic              wr_valid;
  logic [LINE_W-1:0] wr_line;
  logic              wr_new;
  logic [DATA_W-1:0] wr_data;
  logic [BE_W-1:0]   wr_be;
  logic              rd_valid;
  logic [LINE_W-1:0] rd_line;
  logic              rd_burst;
  logic [255:0]      rd_data;
  logic [31:0]       rd_be;

  logic [DATA_W-1:0] line_data [LINES];
  logic [BE_W-1:0]   line_be [LINES];
  logic              line_known [LINES];
  logic              expect_read;
  logic              expect_burst;
  logic [255:0]      expect_data;
  logic [31:0]       expect_be;
  int                errors;
  int                reads_checked;
  int                merges;

  wdb_line_store dut (
    .clk      (clk),
    .wr_valid (wr_valid),
    .wr_line  (wr_line),
    .wr_new   (wr_new),
    .wr_data  (wr_data),
    .wr_be    (wr_be),
    .rd_valid (rd_valid),
    .rd_line  (rd_line),
    .rd_burst (rd_burst),
    .rd_data  (rd_data),
    .rd_be    (rd_be)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Apply a write to the reference lines
  task automatic apply_write();
    if (wr_valid) begin
      for (int k = 0; k < BE_W; k++) begin
        if (wr_be[k]) begin
          line_data[wr_line][8*k +: 8] = wr_data[8*k +: 8];
        end
      end
      if (wr_new) begin
        line_be[wr_line] = wr_be;
        line_known[wr_line] = 1'b1;
      end else begin
        line_be[wr_line] = line_be[wr_line] | wr_be;
        merges++;
      end
    end
  endtask

  // Compare the read of the last edge
  task automatic check_read();
    if (expect_read) begin
      reads_checked++;
      if (rd_be !== expect_be) begin
        errors++;
        if (errors <= 10) begin
          $display("  %0t: byte enables %h expected %h", $time, rd_be, expect_be);
        end
      end
      for (int k = 0; k < 32; k++) begin
        if (expect_be[k] && rd_data[8*k +: 8] !== expect_data[8*k +: 8]) begin
          errors++;
          if (errors <= 10) begin
            $display("  %0t: byte %0d is %h expected %h", $time, k, rd_data[8*k +: 8], expect_data[8*k +: 8]);
          end
        end
      end
    end
  endtask

  // Check that only the burst's banks are read
  task automatic check_enables();
    logic [7:0] banks;
    logic [7:0] wanted;
    banks[0] = dut.g_bank[0].read_enable;
    banks[1] = dut.g_bank[1].read_enable;
    banks[2] = dut.g_bank[2].read_enable;
    banks[3] = dut.g_bank[3].read_enable;
    banks[4] = dut.g_bank[4].read_enable;
    banks[5] = dut.g_bank[5].read_enable;
    banks[6] = dut.g_bank[6].read_enable;
    banks[7] = dut.g_bank[7].read_enable;
    wanted = !rd_valid ? 8'h00 : rd_burst ? 8'hF0 : 8'h0F;
    if (banks !== wanted) begin
      errors++;
      $display("  %0t: bank read enables %b expected %b", $time, banks, wanted);
    end
  endtask

  initial begin
    errors = 0;
    reads_checked = 0;
    merges = 0;
    expect_read = 1'b0;
    expect_burst = 1'b0;
    expect_data = '0;
    expect_be = '0;
    wr_valid = 1'b0;
    wr_line = '0;
    wr_new = 1'b0;
    wr_data = '0;
    wr_be = '0;
    rd_valid = 1'b0;
    rd_line = '0;
    rd_burst = 1'b0;
    void'($urandom(77));
    for (int i = 0; i < LINES; i++) begin
      line_known[i] = 1'b0;
      line_be[i] = '0;
      line_data[i] = '0;
    end

    // Drive random writes and reads between rising edges
    $display("random writes and reads for %0d cycles", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check_read();
      apply_write();

      // Write a new line or merge into one
      wr_valid = ($urandom() % 4) != 0;
      wr_line = LINE_W'($urandom() % LINES);
      wr_new = !line_known[wr_line] || (($urandom() % 3) == 0);
      for (int w = 0; w < DATA_W / 32; w++) begin
        wr_data[32*w +: 32] = $urandom();
      end
      wr_be = {$urandom(), $urandom()};
      if (($urandom() % 8) == 0) begin
        wr_be = '1;
      end

      // Read a known line, sometimes the one being written
      rd_valid = ($urandom() % 3) != 0;
      rd_line = (($urandom() % 4) == 0) ? wr_line : LINE_W'($urandom() % LINES);
      rd_burst = $urandom() % 2;
      if (!line_known[rd_line]) begin
        rd_valid = 1'b0;
      end
      #1;
      check_enables();

      // Expect the data before this edge's write
      expect_read = rd_valid;
      expect_burst = rd_burst;
      expect_data = line_data[rd_line][256*rd_burst +: 256];
      expect_be = line_be[rd_line][32*rd_burst +: 32];
    end

    $display("%0d reads checked, %0d merges written", reads_checked, merges);
    if (errors == 0 && reads_checked > CYCLES / 4) begin
      $display("PASS wdb_line_store_tb");
    end else begin
      $display("FAIL wdb_line_store_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
