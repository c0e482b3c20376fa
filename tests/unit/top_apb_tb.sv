// APB registers and core configuration unit bench

`timescale 1ns / 1ps

module top_apb_tb;
  import wdb_pkg::*;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  // Run the clocks out of phase
  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #5 apb_pclk = ~apb_pclk;
  end

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic core_rst_n;
  logic apb_rst_n;
  logic cfg_needed;
  logic cfg_ack;
  logic cfg_req;
  logic apb_stale;
  logic [CHANNELS-1:0]      cfg_shadow_enable;
  logic [CHANNELS-1:0][5:0] cfg_shadow_window;
  logic [CHANNELS-1:0][7:0] cfg_shadow_threshold;
  logic [CHANNELS-1:0][5:0] cfg_shadow_timeout;
  logic cnt_ack;
  logic [31:0] cnt_snapshot;
  logic cnt_req;
  logic [1:0] cnt_channel;
  logic [2:0] cnt_index;
  logic cfg_run;
  logic [CHANNELS-1:0]      cfg_enable;
  logic [CHANNELS-1:0][5:0] cfg_window;
  logic [CHANNELS-1:0][7:0] cfg_threshold;
  logic [CHANNELS-1:0][5:0] cfg_timeout;
  logic [6:0][CHANNELS-1:0] events = '0;

  wdb_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n       (core_rst_n)
  );

  wdb_reset_sync u_apb_reset (
    .clk         (apb_pclk),
    .rst_n_async (apb_presetn),
    .rst_n       (apb_rst_n)
  );

  wdb_apb_regs u_apb_regs (
    .apb_pclk             (apb_pclk),
    .apb_rst_n            (apb_rst_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .core_rst_n           (core_rst_n),
    .cfg_needed           (cfg_needed),
    .cfg_ack              (cfg_ack),
    .cfg_req              (cfg_req),
    .apb_stale            (apb_stale),
    .cfg_shadow_enable    (cfg_shadow_enable),
    .cfg_shadow_window    (cfg_shadow_window),
    .cfg_shadow_threshold (cfg_shadow_threshold),
    .cfg_shadow_timeout   (cfg_shadow_timeout),
    .cnt_ack              (cnt_ack),
    .cnt_snapshot         (cnt_snapshot),
    .cnt_req              (cnt_req),
    .cnt_channel          (cnt_channel),
    .cnt_index            (cnt_index)
  );

  wdb_core_cfg u_core_cfg (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .cfg_req              (cfg_req),
    .apb_stale            (apb_stale),
    .cfg_shadow_enable    (cfg_shadow_enable),
    .cfg_shadow_window    (cfg_shadow_window),
    .cfg_shadow_threshold (cfg_shadow_threshold),
    .cfg_shadow_timeout   (cfg_shadow_timeout),
    .cfg_ack              (cfg_ack),
    .cfg_needed           (cfg_needed),
    .cfg_run              (cfg_run),
    .cfg_enable           (cfg_enable),
    .cfg_window           (cfg_window),
    .cfg_threshold        (cfg_threshold),
    .cfg_timeout          (cfg_timeout),
    .cnt_req              (cnt_req),
    .cnt_channel          (cnt_channel),
    .cnt_index            (cnt_index),
    .cnt_ack              (cnt_ack),
    .cnt_snapshot         (cnt_snapshot),
    .evt_write            (events[0]),
    .evt_merge            (events[1]),
    .evt_offer            (events[2]),
    .evt_burst            (events[3]),
    .evt_replay           (events[4]),
    .evt_alert            (events[5]),
    .evt_launch_error     (events[6])
  );

  int errors = 0;
  int expect_count[CHANNELS][7];
  logic        soft_enable[CHANNELS];
  logic [5:0]  soft_window[CHANNELS];
  logic [7:0]  soft_threshold[CHANNELS];
  logic [5:0]  soft_timeout[CHANNELS];

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("ERROR %s", message);
      errors++;
    end
  endtask

  // APB master
  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int waits);
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_pready) begin
      @(posedge apb_pclk);
      #1;
      waits++;
      if (waits > 200) begin
        $display("ERROR APB access to %03h hangs", addr);
        errors++;
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] wdata, bit expect_error);
    logic [31:0] rdata;
    logic error;
    int waits;
    apb_access(1'b1, addr, wdata, rdata, error, waits);
    check(error == expect_error, $sformatf("write %03h = %0h gave pslverr %0b", addr, wdata, error));
    check(waits == 0, $sformatf("write %03h took %0d wait states", addr, waits));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    int waits;
    apb_access(1'b0, addr, '0, rdata, error, waits);
    check(!error && rdata === value, $sformatf("read %03h = %0h err %0b, expected %0h", addr, rdata, error, value));
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] addr);
    logic [31:0] rdata;
    logic error;
    int waits;
    apb_access(write, addr, 32'h1, rdata, error, waits);
    check(error && waits == 0, $sformatf("access %03h write %0b: pslverr %0b after %0d waits", addr, write, error, waits));
  endtask

  function automatic logic [11:0] channel_addr(int channel, int word);
    return 12'(32'h100 + 32'h40 * channel + 4 * word);
  endfunction

  task automatic set_soft_defaults();
    for (int c = 0; c < CHANNELS; c++) begin
      soft_enable[c] = 1'b1;
      soft_window[c] = 6'd48;
      soft_threshold[c] = 8'd0;
      soft_timeout[c] = 6'd0;
    end
  endtask

  task automatic check_core_config(string when);
    for (int c = 0; c < CHANNELS; c++) begin
      check(cfg_enable[c] == soft_enable[c] && cfg_window[c] == soft_window[c]
            && cfg_threshold[c] == soft_threshold[c] && cfg_timeout[c] == soft_timeout[c],
            $sformatf("%s: channel %0d core config %0b/%0d/%0d/%0d, expected %0b/%0d/%0d/%0d", when, c,
                      cfg_enable[c], cfg_window[c], cfg_threshold[c], cfg_timeout[c],
                      soft_enable[c], soft_window[c], soft_threshold[c], soft_timeout[c]));
    end
  endtask

  task automatic check_apb_config(string when);
    $display("top_apb: %s: read configuration", when);
    for (int c = 0; c < CHANNELS; c++) begin
      apb_expect(channel_addr(c, 0), 32'(soft_enable[c]));
      apb_expect(channel_addr(c, 1), 32'(soft_window[c]));
      apb_expect(channel_addr(c, 2), 32'(soft_threshold[c]));
      apb_expect(channel_addr(c, 3), 32'(soft_timeout[c]));
    end
  endtask

  task automatic check_counters(string when);
    $display("top_apb: %s: read counters", when);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int e = 0; e < 7; e++) begin
        apb_expect(channel_addr(c, 4 + e), 32'(expect_count[c][e]));
      end
    end
  endtask

  task automatic wait_run(string when);
    int cycles;
    cycles = 0;
    while (!cfg_run && cycles < 2000) begin
      @(posedge clk);
      cycles++;
    end
    check(cfg_run, $sformatf("%s: cfg_run not set", when));
  endtask

  task automatic wait_status_idle(string when);
    logic [31:0] rdata;
    logic error;
    int waits;
    for (int i = 0; i < 50; i++) begin
      apb_access(1'b0, 12'h004, '0, rdata, error, waits);
      if (rdata[1:0] == 2'b00) begin
        break;
      end
    end
    check(rdata[1:0] == 2'b00, $sformatf("%s: STATUS %0h never idle", when, rdata));
  endtask

  task automatic pulse_events(int count);
    for (int i = 0; i < count; i++) begin
      int c;
      int e;
      c = $urandom_range(0, CHANNELS - 1);
      e = $urandom_range(0, 6);
      @(posedge clk);
      #0.1;
      events[e][c] = 1'b1;
      expect_count[c][e]++;
      @(posedge clk);
      #0.1;
      events[e][c] = 1'b0;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic clear_counts();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int e = 0; e < 7; e++) begin
        expect_count[c][e] = 0;
      end
    end
  endtask

  // Watch that the core config never changes while running
  logic [CHANNELS-1:0][5:0] window_seen;

  initial begin
    logic [31:0] rdata;
    logic error;
    int waits;

    set_soft_defaults();
    clear_counts();

    // Reset values
    $display("top_apb: power-up reset");
    repeat (5) @(posedge apb_pclk);
    check(!apb_pready, "pready high in APB reset");
    check(!cfg_run, "cfg_run high in core reset");
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    wait_run("power-up");
    check_core_config("power-up");
    apb_expect(12'h000, 32'h5744_4232);
    apb_expect(12'h008, 32'(LINES));
    wait_status_idle("power-up");
    check_apb_config("power-up");
    check_counters("power-up");

    // Error responses
    $display("top_apb: error responses");
    apb_expect_error(1'b0, 12'h00C);
    apb_expect_error(1'b0, 12'h12C);
    apb_expect_error(1'b0, 12'h200);
    apb_expect_error(1'b0, 12'h102);
    apb_expect_error(1'b1, 12'h000);
    apb_expect_error(1'b1, 12'h004);
    apb_expect_error(1'b1, 12'h008);
    apb_expect_error(1'b1, channel_addr(2, 5));
    apb_write(channel_addr(1, 1), 32'd49, 1'b1);
    apb_write(channel_addr(1, 1), 32'h100, 1'b1);
    apb_expect(channel_addr(1, 1), 32'd48);

    // Configuration writes
    $display("top_apb: configuration writes");
    apb_write(channel_addr(0, 0), 32'h0, 1'b0);
    soft_enable[0] = 1'b0;
    apb_write(channel_addr(1, 1), 32'd7, 1'b0);
    soft_window[1] = 6'd7;
    apb_write(channel_addr(2, 2), 32'h1A5, 1'b0);
    soft_threshold[2] = 8'hA5;
    apb_write(channel_addr(3, 3), 32'd33, 1'b0);
    soft_timeout[3] = 6'd33;
    apb_write(channel_addr(3, 1), 32'd0, 1'b0);
    soft_window[3] = 6'd0;
    wait_status_idle("configuration writes");
    check_core_config("configuration writes");
    check_apb_config("configuration writes");

    // Counters
    $display("top_apb: counters");
    pulse_events(60);
    check_counters("events");

    // Carry into the upper half
    $display("top_apb: counter carry");
    @(posedge clk);
    #0.1;
    events[3][2] = 1'b1;
    repeat (65540) @(posedge clk);
    #0.1;
    events[3][2] = 1'b0;
    expect_count[2][3] += 65540;
    repeat (4) @(posedge clk);
    apb_expect(channel_addr(2, 7), 32'(expect_count[2][3]));

    // Long core reset alone
    $display("top_apb: long core reset");
    rst_n = 1'b0;
    repeat (40) @(posedge clk);
    #0.1;
    check(!cfg_run, "cfg_run high in core reset");
    set_soft_defaults();
    check_core_config("in core reset");
    soft_enable[0] = 1'b0;
    soft_window[1] = 6'd7;
    soft_threshold[2] = 8'hA5;
    soft_timeout[3] = 6'd33;
    soft_window[3] = 6'd0;
    apb_access(1'b0, 12'h004, '0, rdata, error, waits);
    check(rdata[0] == 1'b1, "STATUS.core_reset clear in core reset");
    apb_access(1'b0, channel_addr(1, 4), '0, rdata, error, waits);
    check(error && waits == 0 && rdata == '0, $sformatf("counter read in core reset: err %0b waits %0d", error, waits));
    apb_write(channel_addr(2, 1), 32'd12, 1'b0);
    soft_window[2] = 6'd12;
    repeat (20) @(posedge clk);
    check(!cfg_run, "cfg_run high in core reset");
    clear_counts();

    // Read in the first cycle after the core reset ends
    @(posedge apb_pclk);
    #1;
    rst_n = 1'b1;
    apb_access(1'b0, channel_addr(1, 4), '0, rdata, error, waits);
    check(error || rdata == '0, $sformatf("counter read after core reset gave %0h", rdata));
    wait_run("long core reset");
    wait_status_idle("long core reset");
    check_core_config("long core reset");
    check_apb_config("long core reset");
    check_counters("long core reset");

    // Core reset arriving mid-read
    $display("top_apb: core reset in a counter read");
    pulse_events(10);
    fork
      begin
        apb_access(1'b0, channel_addr(3, 5), '0, rdata, error, waits);
      end
      begin
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        #2;
        rst_n = 1'b0;
        repeat (60) @(posedge clk);
        rst_n = 1'b1;
      end
    join
    check(waits < 20, $sformatf("read across core reset took %0d wait states", waits));
    clear_counts();
    wait_run("core reset in a read");
    wait_status_idle("core reset in a read");
    check_core_config("core reset in a read");
    check_counters("core reset in a read");

    // Core reset shorter than an APB period
    $display("top_apb: short core reset");
    pulse_events(10);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    clear_counts();
    repeat (4) @(posedge clk);
    check(!cfg_run, "cfg_run high after a short core reset");
    wait_run("short core reset");
    check_core_config("short core reset");
    wait_status_idle("short core reset");
    check_counters("short core reset");

    // APB reset alone
    $display("top_apb: APB reset");
    pulse_events(10);
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    #1;
    check(!apb_pready, "pready high in APB reset");
    apb_presetn = 1'b1;
    repeat (4) @(posedge clk);
    check(!cfg_run, "cfg_run high while APB is stale");
    check_core_config("in APB reset");
    set_soft_defaults();
    apb_expect(12'h000, 32'h5744_4232);
    wait_run("APB reset");
    check_core_config("APB reset");
    wait_status_idle("APB reset");
    check_apb_config("APB reset");
    check_counters("APB reset");

    // Access in the first cycle after the APB reset ends
    $display("top_apb: access right after APB reset");
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b1;
    apb_access(1'b0, 12'h000, '0, rdata, error, waits);
    check(!error && rdata == 32'h5744_4232, $sformatf("ID read right after APB reset gave %0h", rdata));
    apb_access(1'b1, channel_addr(0, 2), 32'd9, rdata, error, waits);
    check(!error, "write right after APB reset failed");
    soft_threshold[0] = 8'd9;
    wait_run("second APB reset");
    wait_status_idle("second APB reset");
    check_core_config("second APB reset");
    check_counters("second APB reset");

    if (errors == 0) begin
      $display("top_apb: PASS");
    end else begin
      $fatal(1, "top_apb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Bound the run
  initial begin
    #2000000;
    $fatal(1, "top_apb: FAIL (timeout)");
  end

endmodule
