// Four-state reset testbench of the top
`timescale 1ns/1ps

module xcheck_tb;

  localparam int CHANNELS = 4;
  localparam int PORT_SIGNALS = 12;
  localparam int CHAN_SIGNALS = 10;
  localparam int SIGNALS = PORT_SIGNALS + CHANNELS * CHAN_SIGNALS;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  int   cycles = 400;
  int   reset_cycles = 16;
  bit   checking = 1'b0;
  int   samples = 0;
  int   unknown_total = 0;
  int   unknown_count [SIGNALS];
  realtime first_unknown [SIGNALS];

  // Top ports at idle
  logic nw0_ready, nw1_ready;
  logic cs0_offer_valid, cs1_offer_valid, cs2_offer_valid, cs3_offer_valid;
  logic phy0_wrdata_en, phy1_wrdata_en, phy2_wrdata_en, phy3_wrdata_en;
  logic apb_pready, apb_pslverr;
  logic [31:0] apb_prdata;
  logic [39:0] scan_out;

  opuwo_wdb u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .nw0_valid        (1'b0),
    .nw0_ready        (nw0_ready),
    .nw0_data         ('0),
    .nw0_be           ('0),
    .nw0_addr         ('0),
    .nw1_valid        (1'b0),
    .nw1_ready        (nw1_ready),
    .nw1_data         ('0),
    .nw1_be           ('0),
    .nw1_addr         ('0),
    .cs0_offer_valid  (cs0_offer_valid),
    .cs0_offer        (),
    .cs0_offer_ready  (1'b0),
    .cs0_launch_valid (1'b0),
    .cs0_launch_line  ('0),
    .cs0_launch_burst (1'b0),
    .cs1_offer_valid  (cs1_offer_valid),
    .cs1_offer        (),
    .cs1_offer_ready  (1'b0),
    .cs1_launch_valid (1'b0),
    .cs1_launch_line  ('0),
    .cs1_launch_burst (1'b0),
    .cs2_offer_valid  (cs2_offer_valid),
    .cs2_offer        (),
    .cs2_offer_ready  (1'b0),
    .cs2_launch_valid (1'b0),
    .cs2_launch_line  ('0),
    .cs2_launch_burst (1'b0),
    .cs3_offer_valid  (cs3_offer_valid),
    .cs3_offer        (),
    .cs3_offer_ready  (1'b0),
    .cs3_launch_valid (1'b0),
    .cs3_launch_line  ('0),
    .cs3_launch_burst (1'b0),
    .phy0_wrdata_en   (phy0_wrdata_en),
    .phy0_wrdata      (),
    .phy0_wrdata_mask (),
    .phy0_alert       (1'b0),
    .phy1_wrdata_en   (phy1_wrdata_en),
    .phy1_wrdata      (),
    .phy1_wrdata_mask (),
    .phy1_alert       (1'b0),
    .phy2_wrdata_en   (phy2_wrdata_en),
    .phy2_wrdata      (),
    .phy2_wrdata_mask (),
    .phy2_alert       (1'b0),
    .phy3_wrdata_en   (phy3_wrdata_en),
    .phy3_wrdata      (),
    .phy3_wrdata_mask (),
    .phy3_alert       (1'b0),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        ('0),
    .apb_pwdata       ('0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // Core clock at 1 GHz, APB clock at 100 MHz
  always #0.5 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  // Gather the control outputs
  // The partitions' credit and event outputs do not reach the top's ports,
  // so they are read inside the hierarchy.
  logic [SIGNALS-1:0] control;
  string              names [SIGNALS];

  assign control[PORT_SIGNALS-1:0] = {
    nw0_ready, nw1_ready,
    cs0_offer_valid, cs1_offer_valid, cs2_offer_valid, cs3_offer_valid,
    phy0_wrdata_en, phy1_wrdata_en, phy2_wrdata_en, phy3_wrdata_en,
    apb_pready, apb_pslverr
  };

  `define XCHECK_CHANNEL(c) \
    assign control[PORT_SIGNALS + (c) * CHAN_SIGNALS +: CHAN_SIGNALS] = { \
      u_dut.u_chan``c.in_credit, u_dut.u_chan``c.ft_out_valid, \
      u_dut.u_chan``c.evt_write, u_dut.u_chan``c.evt_merge, u_dut.u_chan``c.evt_offer, \
      u_dut.u_chan``c.evt_burst, u_dut.u_chan``c.evt_replay, u_dut.u_chan``c.evt_alert, \
      u_dut.u_chan``c.evt_launch_error};
  `XCHECK_CHANNEL(0)
  `XCHECK_CHANNEL(1)
  `XCHECK_CHANNEL(2)
  `XCHECK_CHANNEL(3)
  `undef XCHECK_CHANNEL

  // Name each bit as in the concatenations
  initial begin
    static string port_names [PORT_SIGNALS] = '{
      "nw0_ready", "nw1_ready",
      "cs0_offer_valid", "cs1_offer_valid", "cs2_offer_valid", "cs3_offer_valid",
      "phy0_wrdata_en", "phy1_wrdata_en", "phy2_wrdata_en", "phy3_wrdata_en",
      "apb_pready", "apb_pslverr"
    };
    static string chan_names [CHAN_SIGNALS] = '{
      "in_credit[1]", "in_credit[0]", "ft_out_valid",
      "evt_write", "evt_merge", "evt_offer", "evt_burst", "evt_replay", "evt_alert", "evt_launch_error"
    };
    for (int i = 0; i < PORT_SIGNALS; i++) begin
      names[PORT_SIGNALS - 1 - i] = port_names[i];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < CHAN_SIGNALS; i++) begin
        names[PORT_SIGNALS + c * CHAN_SIGNALS + CHAN_SIGNALS - 1 - i] = $sformatf("u_chan%0d.%s", c, chan_names[i]);
      end
    end
  end

  // Sample on every edge of both clocks
  task automatic sample();
    if (!checking) begin
      return;
    end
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
  endtask

  always @(clk) begin
    sample();
  end

  always @(apb_pclk) begin
    sample();
  end

  // Apply both resets, release them and run idle
  // Assertions are held off until the resets are released, because their
  // disable condition is the synchronized reset, which is X for its first
  // cycles.
  initial begin
    $assertoff(0, u_dut);
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("xcheck: resets low for %0d cycles of each clock", reset_cycles);
    fork
      begin
        repeat (reset_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (reset_cycles) @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join
    checking = 1'b1;
    $asserton(0, u_dut);
    $display("xcheck: resets released at %0t, checking %0d control outputs for %0d cycles", $realtime, SIGNALS, cycles);
    for (int n = 1; n <= cycles; n++) begin
      @(posedge clk);
      if (n % 100 == 0) begin
        $display("xcheck: %0d cycles, %0d unknown samples", n, unknown_total);
      end
    end
    @(negedge clk);
    checking = 1'b0;
    $display("xcheck: ingress ready %b%b, APB ready %b at the end", nw0_ready, nw1_ready, apb_pready);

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
