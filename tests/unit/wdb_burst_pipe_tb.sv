// Burst pipeline unit testbench

module wdb_burst_pipe_tb;

  import wdb_pkg::*;

  localparam int CYCLES = 5000;
  localparam int LATENCY = 3;

  typedef struct {
    logic             valid;
    logic [SYM_W-1:0] symbols;
    logic [31:0]      mask;
  } burst_t;

  logic             clk;
  logic             rst_n;
  logic             scan_en;
  logic             rd_good;
  logic [255:0]     rd_data;
  logic [31:0]      rd_be;
  logic             phy_wrdata_en;
  logic [SYM_W-1:0] phy_wrdata;
  logic [31:0]      phy_wrdata_mask;

  burst_t           pending [LATENCY];
  logic             driving;
  logic             last_known;
  logic [SYM_W-1:0] last_symbols;
  logic [31:0]      last_mask;
  int               errors;
  int               bursts;
  int               cycle_count;

  wdb_burst_pipe dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rd_good         (rd_good),
    .rd_data         (rd_data),
    .rd_be           (rd_be),
    .phy_wrdata_en   (phy_wrdata_en),
    .phy_wrdata      (phy_wrdata),
    .phy_wrdata_mask (phy_wrdata_mask)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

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

  // Build the expected PHY word of one burst
  function automatic burst_t reference(input logic [255:0] data, input logic [31:0] enables);
    burst_t result;
    logic [255:0] masked;
    logic [7:0] crc;
    logic [263:0] vector;
    int rest;
    int digit;
    masked = '0;
    // The CRC starts from 0xFF (Opuwo-WDB interface, section CRC-8)
    crc = 8'hFF;
    for (int k = 0; k < 32; k++) begin
      if (enables[k]) begin
        masked[8*k +: 8] = data[8*k +: 8];
      end
      crc = crc_byte(crc, masked[8*k +: 8]);
    end
    vector = {crc, masked};
    for (int g = 0; g < 24; g++) begin
      rest = int'(vector[11*g +: 11]);
      for (int i = 0; i < 7; i++) begin
        digit = rest % 3;
        rest = rest / 3;
        result.symbols[14*g + 2*i +: 2] = (digit == 0) ? 2'b00 : (digit == 1) ? 2'b01 : 2'b11;
      end
    end
    result.mask = ~enables;
    result.valid = 1'b1;
    return result;
  endfunction

  // Drive launches like registers on the rising edge
  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    rst_n <= !(cycle_count < 5 || (cycle_count >= CYCLES / 2 && cycle_count < CYCLES / 2 + 3));
    if (driving) begin
      rd_good <= ($urandom() % 5) < 3;
      rd_data <= {$urandom(), $urandom(), $urandom(), $urandom(),
                  $urandom(), $urandom(), $urandom(), $urandom()};
      case ($urandom() % 4)
        0: rd_be <= '1;
        1: rd_be <= '0;
        default: rd_be <= $urandom();
      endcase
    end
  end

  // Compare the outputs with the launches of three cycles before
  task automatic check_cycle();
    burst_t expected;
    expected = pending[LATENCY-1];
    if (phy_wrdata_en !== expected.valid) begin
      errors++;
      $display("  %0t: enable %b expected %b", $time, phy_wrdata_en, expected.valid);
    end else if (expected.valid) begin
      bursts++;
      if (phy_wrdata !== expected.symbols || phy_wrdata_mask !== expected.mask) begin
        errors++;
        if (errors <= 10) begin
          $display("  %0t: data %h mask %h expected %h %h", $time, phy_wrdata, phy_wrdata_mask,
                   expected.symbols, expected.mask);
        end
      end
      last_known = 1'b1;
      last_symbols = phy_wrdata;
      last_mask = phy_wrdata_mask;
    end else if (last_known && (phy_wrdata !== last_symbols || phy_wrdata_mask !== last_mask)) begin
      errors++;
      $display("  %0t: data changed without enable", $time);
    end
  endtask

  // Move the expected bursts on by one cycle
  task automatic advance();
    for (int s = LATENCY - 1; s > 0; s--) begin
      pending[s] = pending[s-1];
    end
    if (rd_good) begin
      pending[0] = reference(rd_data, rd_be);
    end else begin
      pending[0].valid = 1'b0;
    end
    // A reset edge may still load the data stages, and only the enable
    // is defined after it
    if (!rst_n) begin
      for (int s = 0; s < LATENCY; s++) begin
        pending[s].valid = 1'b0;
      end
      last_known = 1'b0;
    end
  endtask

  initial begin
    errors = 0;
    bursts = 0;
    last_known = 1'b0;
    driving = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    cycle_count = 0;
    rd_good = 1'b1;
    rd_data = '0;
    rd_be = '1;
    for (int s = 0; s < LATENCY; s++) begin
      pending[s].valid = 1'b0;
    end
    void'($urandom(99));

    // Start launches while reset is still held
    $display("reset with launches pending");
    driving = 1'b1;

    // Run random launches with a reset in mid run
    $display("random launches for %0d cycles", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check_cycle();
      advance();
    end

    $display("%0d bursts checked", bursts);
    if (errors == 0 && bursts > CYCLES / 3) begin
      $display("PASS wdb_burst_pipe_tb");
    end else begin
      $display("FAIL wdb_burst_pipe_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
