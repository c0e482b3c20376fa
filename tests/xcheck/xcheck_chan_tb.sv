// Four-state reset testbench of the partition
`timescale 1ns/1ps

module xcheck_chan_tb;

  localparam int SIGNALS = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_run = 1'b0;
  int   cycles = 400;
  int   reset_cycles = 16;
  bit   checking = 1'b0;
  int   samples = 0;
  int   unknown_total = 0;
  int   unknown_count [SIGNALS];
  realtime first_unknown [SIGNALS];

  logic [1:0] in_credit;
  logic ft_out_valid, cs_offer_valid, phy_wrdata_en;
  logic evt_write, evt_merge, evt_offer, evt_burst, evt_replay, evt_alert, evt_launch_error;

  wdb_chan u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (1'b0),
    .in_addr          ('0),
    .in_data          ('0),
    .in_be            ('0),
    .in_credit        (in_credit),
    .ft_in_valid      (1'b0),
    .ft_in_addr       ('0),
    .ft_in_data       ('0),
    .ft_in_be         ('0),
    .ft_out_valid     (ft_out_valid),
    .ft_out_addr      (),
    .ft_out_data      (),
    .ft_out_be        (),
    .cs_offer_valid   (cs_offer_valid),
    .cs_offer         (),
    .cs_offer_ready   (1'b0),
    .cs_launch_valid  (1'b0),
    .cs_launch_line   ('0),
    .cs_launch_burst  (1'b0),
    .phy_wrdata_en    (phy_wrdata_en),
    .phy_wrdata       (),
    .phy_wrdata_mask  (),
    .phy_alert        (1'b0),
    .cfg_run          (cfg_run),
    .cfg_enable       (1'b1),
    .cfg_window       (6'd48),
    .cfg_threshold    (8'd0),
    .cfg_timeout      (6'd0),
    .evt_write        (evt_write),
    .evt_merge        (evt_merge),
    .evt_offer        (evt_offer),
    .evt_burst        (evt_burst),
    .evt_replay       (evt_replay),
    .evt_alert        (evt_alert),
    .evt_launch_error (evt_launch_error),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         ()
  );

  always #0.5 clk = ~clk;

  // Gather the control outputs
  logic [SIGNALS-1:0] control;
  string              names [SIGNALS] = '{
    "evt_launch_error", "evt_alert", "evt_replay", "evt_burst", "evt_offer", "evt_merge", "evt_write",
    "phy_wrdata_en", "cs_offer_valid", "ft_out_valid", "in_credit[0]", "in_credit[1]"
  };

  assign control = {
    in_credit, ft_out_valid, cs_offer_valid, phy_wrdata_en,
    evt_write, evt_merge, evt_offer, evt_burst, evt_replay, evt_alert, evt_launch_error
  };

  // Sample on both clock edges
  always @(clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < SIGNALS; i++) begin
        if ($isunknown(control[i])) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = $realtime;
            $display("xcheck: %s is %b at %0t", names[i], control[i], $realtime);
          end
          unknown_count[i]++;
          unknown_total++;
        end
      end
    end
  end

  // Apply the reset, release it and run idle
  initial begin
    $assertoff(0, u_dut);
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("xcheck: reset low for %0d cycles", reset_cycles);
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    cfg_run = 1'b1;
    checking = 1'b1;
    $asserton(0, u_dut);
    $display("xcheck: reset released at %0t, checking %0d control outputs for %0d cycles", $realtime, SIGNALS, cycles);
    for (int n = 1; n <= cycles; n++) begin
      @(posedge clk);
      if (n % 100 == 0) begin
        $display("xcheck: %0d cycles, %0d unknown samples", n, unknown_total);
      end
    end
    @(negedge clk);
    checking = 1'b0;
    $display("xcheck: in_credit %b, cs_offer_valid %b at the end", in_credit, cs_offer_valid);

    // Report
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("xcheck: %s unknown in %0d samples from %0t", names[i], unknown_count[i], first_unknown[i]);
      end
    end
    if (unknown_total > 0) begin
      $error("xcheck: FAIL, %0d unknown samples of %0d signals in %0d samples", unknown_total, SIGNALS, samples);
    end else begin
      $display("xcheck: PASS, %0d signals known in all %0d samples", SIGNALS, samples);
    end
    $finish;
  end

endmodule
