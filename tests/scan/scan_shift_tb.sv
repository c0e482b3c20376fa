// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int WIDTH = 64;

  logic [1:0]       clock = '0;
  logic             scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] clock_select = '0;
  int               cycles = 0;
  int               clocks = 1;
  int               count [2] = '{0, 0};
  int               log_file = 0;
  string            log_name = "scan_shift.log";

  scan_harness u_harness (
    .clock    (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Clocks of unrelated periods
  always #5 clock[0] = ~clock[0];
  always #7 clock[1] = ~clock[1];

  // Read the run's settings
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $fatal(1, "scan shift: +cycles=N is missing");
    end
    void'($value$plusargs("clock_select=%h", clock_select));
    void'($value$plusargs("clocks=%d", clocks));
    void'($value$plusargs("log=%s", log_name));
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $fatal(1, "scan shift: cannot write %s", log_name);
    end
    for (int k = 0; k < WIDTH; k++) begin
      scan_in[k] = 1'($urandom());
    end
    $display("scan shift: %0d cycles on %s, scan_en high", cycles, clocks == 2 ? "both clocks" : "the core clock");
  end

  // Log each clock's samples and move its chains on
  // A line holds the outputs after rising edge N and the inputs that this
  // edge captured, so a chain of L flops shows input N at output N + L - 1.
  for (genvar c = 0; c < 2; c++) begin : g_clock
    always @(negedge clock[c]) begin
      count[c] = count[c] + 1;
      $fwrite(log_file, "%0d %0d %b %b\n", c, count[c], scan_out, scan_in);
      for (int k = 0; k < WIDTH; k++) begin
        if (clock_select[k] == 1'(c)) begin
          scan_in[k] <= 1'($urandom());
        end
      end
      if (c == 0 && count[0] % 200 == 0) begin
        $display("scan shift: %0d cycles", count[0]);
      end
      if (count[0] >= cycles && (clocks < 2 || count[1] >= cycles)) begin
        $fclose(log_file);
        $display("scan shift: done at %0t", $realtime);
        $finish;
      end
    end
  end

endmodule
