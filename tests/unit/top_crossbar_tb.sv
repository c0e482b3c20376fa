// Ingress and crossbar unit bench

`timescale 1ns / 1ps

module top_crossbar_tb;
  import wdb_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;

  always #0.5 clk = ~clk;

  // Ports
  logic [1:0]                        nw_valid;
  logic [1:0]                        nw_ready;
  logic [1:0][DATA_W-1:0]            nw_data;
  logic [1:0][BE_W-1:0]              nw_be;
  logic [1:0][ADDR_W+1:0]            nw_addr;
  logic [1:0]                        head_valid;
  logic [1:0][DATA_W-1:0]            head_data;
  logic [1:0][BE_W-1:0]              head_be;
  logic [1:0][ADDR_W+1:0]            head_addr;
  logic [1:0]                        head_pop;
  logic [CHANNELS-1:0][1:0]          in_credit;
  logic [CHANNELS-1:0]               out_valid;
  logic [CHANNELS-1:0][DATA_W-1:0]   out_data;
  logic [CHANNELS-1:0][BE_W-1:0]     out_be;
  logic [CHANNELS-1:0][ADDR_W-1:0]   out_addr;

  for (genvar p = 0; p < 2; p++) begin : g_port
    wdb_ingress_port u_ingress (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .run        (run),
      .nw_valid   (nw_valid[p]),
      .nw_ready   (nw_ready[p]),
      .nw_data    (nw_data[p]),
      .nw_be      (nw_be[p]),
      .nw_addr    (nw_addr[p]),
      .head_valid (head_valid[p]),
      .head_data  (head_data[p]),
      .head_be    (head_be[p]),
      .head_addr  (head_addr[p]),
      .head_pop   (head_pop[p])
    );
  end

  wdb_crossbar u_crossbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_be    (head_be),
    .head_addr  (head_addr),
    .head_pop   (head_pop),
    .in_credit  (in_credit),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_be     (out_be),
    .out_addr   (out_addr)
  );

  // Sources and scoreboard
  int errors = 0;
  logic [DATA_W-1:0] source_q[2][$];
  logic [ADDR_W+1:0] source_addr_q[2][$];
  logic [DATA_W-1:0] expect_q[2][CHANNELS][$];
  logic [ADDR_W+1:0] expect_addr_q[2][CHANNELS][$];
  int delivered[CHANNELS];
  int returned[CHANNELS];
  int outstanding[CHANNELS];
  int port_log[$];
  int log_channel = -1;
  int credit_mode = 0;
  int manual_credit[CHANNELS] = '{default: 0};
  int accept_cycle[2][$];
  int cycle = 0;

  function automatic logic [DATA_W-1:0] make_data(int port, int serial);
    logic [DATA_W-1:0] data;
    for (int w = 0; w < DATA_W / 32; w++) begin
      data[32 * w +: 32] = $urandom;
    end
    data[0] = 1'(port);
    data[32:1] = 32'(serial);
    return data;
  endfunction

  task automatic queue_beat(int port, int channel, int serial);
    logic [ADDR_W+1:0] addr;
    addr = {$urandom, $urandom};
    addr[1:0] = 2'(channel);
    source_q[port].push_back(make_data(port, serial));
    source_addr_q[port].push_back(addr);
  endtask

  // Drive the network ports
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int p = 0; p < 2; p++) begin
      if (nw_valid[p] && nw_ready[p]) begin
        int channel;
        channel = int'(nw_addr[p][1:0]);
        expect_q[p][channel].push_back(nw_data[p]);
        expect_addr_q[p][channel].push_back(nw_addr[p]);
        void'(source_q[p].pop_front());
        void'(source_addr_q[p].pop_front());
        accept_cycle[p].push_back(cycle);
      end
    end
    #0.1;
    for (int p = 0; p < 2; p++) begin
      nw_valid[p] = (source_q[p].size() != 0);
      if (nw_valid[p]) begin
        nw_data[p] = source_q[p][0];
        nw_addr[p] = source_addr_q[p][0];
        nw_be[p] = nw_data[p][BE_W-1:0] ^ {BE_W{1'b1}};
      end
    end
  end

  // Check the channel outputs
  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (out_valid[c]) begin
          int port;
          port = int'(out_data[c][0]);
          delivered[c]++;
          outstanding[c]++;
          if (c == log_channel) begin
            port_log.push_back(port);
          end
          if (expect_q[port][c].size() == 0) begin
            $display("ERROR channel %0d got a beat from port %0d that was never sent", c, port);
            errors++;
          end else begin
            logic [DATA_W-1:0] data;
            logic [ADDR_W+1:0] addr;
            data = expect_q[port][c].pop_front();
            addr = expect_addr_q[port][c].pop_front();
            if (out_data[c] !== data || out_addr[c] !== addr[ADDR_W+1:2] || out_be[c] !== (data[BE_W-1:0] ^ {BE_W{1'b1}})) begin
              $display("ERROR channel %0d beat from port %0d out of order or corrupted", c, port);
              errors++;
            end
          end
          if (outstanding[c] > LINES) begin
            $display("ERROR channel %0d holds %0d beats with %0d lines", c, outstanding[c], LINES);
            errors++;
          end
        end
      end
    end
  end

  // Return credits
  always @(posedge clk) begin
    #0.1;
    for (int c = 0; c < CHANNELS; c++) begin
      int give;
      give = 0;
      if (credit_mode == 0) begin
        give = (manual_credit[c] > 2) ? 2 : manual_credit[c];
        manual_credit[c] -= give;
      end else if (credit_mode == 1) begin
        give = $urandom_range(0, 2);
      end else if (credit_mode == 2) begin
        give = 2;
      end
      if (give > outstanding[c]) begin
        give = outstanding[c];
      end
      in_credit[c] = 2'(give);
      outstanding[c] -= give;
      returned[c] += give;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("ERROR %s", message);
      errors++;
    end
  endtask

  function automatic int credit_of(int channel);
    case (channel)
      0: return int'(u_crossbar.g_channel[0].credit_q);
      1: return int'(u_crossbar.g_channel[1].credit_q);
      2: return int'(u_crossbar.g_channel[2].credit_q);
      default: return int'(u_crossbar.g_channel[3].credit_q);
    endcase
  endfunction

  function automatic bit all_sent();
    for (int p = 0; p < 2; p++) begin
      if (source_q[p].size() != 0 || head_valid[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    nw_valid = '0;
    nw_data = '0;
    nw_be = '0;
    nw_addr = '0;
    in_credit = '0;

    // Reset values
    $display("top_crossbar: reset");
    wait_cycles(5);
    check(nw_ready == 2'b00, "ready high in reset");
    rst_n = 1'b1;
    wait_cycles(3);
    check(nw_ready == 2'b00, "ready high before run");
    for (int c = 0; c < CHANNELS; c++) begin
      check(credit_of(c) == LINES, $sformatf("channel %0d credit %0d after reset", c, credit_of(c)));
    end
    run = 1'b1;
    wait_cycles(2);
    check(nw_ready == 2'b11, "ready low after run");

    // Latency through port and crossbar registers
    $display("top_crossbar: latency");
    queue_beat(0, 1, 0);
    @(posedge clk iff (nw_valid[0] && nw_ready[0]));
    #0.2;
    check(head_valid[0], "head not loaded at edge 0");
    @(posedge clk);
    #0.2;
    check(out_valid[1], "crossbar register not loaded at edge 1");
    wait_cycles(4);
    credit_mode = 2;
    wait_cycles(4);
    credit_mode = 0;

    // Round robin on one channel
    $display("top_crossbar: round robin");
    log_channel = 2;
    credit_mode = 2;
    for (int s = 0; s < 40; s++) begin
      queue_beat(0, 2, s);
      queue_beat(1, 2, s);
    end
    wait (all_sent());
    wait_cycles(4);
    check(port_log.size() == 80, $sformatf("round robin delivered %0d of 80", port_log.size()));
    for (int i = 1; i < port_log.size(); i++) begin
      check(port_log[i] != port_log[i - 1], $sformatf("round robin repeated port %0d at beat %0d", port_log[i], i));
    end
    log_channel = -1;
    wait_cycles(10);
    credit_mode = 0;

    // Stall at zero credit
    $display("top_crossbar: credit limit");
    for (int c = 0; c < CHANNELS; c++) begin
      check(credit_of(c) == LINES, $sformatf("channel %0d credit %0d when idle", c, credit_of(c)));
      delivered[c] = 0;
    end
    for (int s = 0; s < LINES + 6; s++) begin
      queue_beat(0, 3, s);
    end
    wait_cycles(LINES + 20);
    check(delivered[3] == LINES, $sformatf("channel 3 took %0d beats with %0d credits", delivered[3], LINES));
    check(credit_of(3) == 0, "channel 3 credit not zero");
    check(nw_ready[0] == 1'b0, "port 0 ready while its head is stalled and the buffer is full");
    check(nw_ready[1] == 1'b1, "port 1 not ready while idle");
    queue_beat(1, 0, 0);
    wait_cycles(5);
    check(delivered[0] == 1, "port 1 blocked by port 0 stall on another channel");
    manual_credit[3] = 3;
    wait_cycles(10);
    check(delivered[3] == LINES + 3, $sformatf("channel 3 took %0d beats after 3 credits", delivered[3]));
    credit_mode = 2;
    wait (all_sent());
    wait_cycles(LINES);

    // Random traffic against random credit returns
    $display("top_crossbar: random traffic");
    credit_mode = 1;
    for (int s = 0; s < 3000; s++) begin
      queue_beat(0, $urandom_range(0, 3), s);
      queue_beat(1, $urandom_range(0, 3), s);
    end
    wait (all_sent());
    credit_mode = 2;
    wait_cycles(LINES + 10);
    for (int c = 0; c < CHANNELS; c++) begin
      check(outstanding[c] == 0, $sformatf("channel %0d has %0d credits not returned", c, outstanding[c]));
      check(credit_of(c) == LINES, $sformatf("channel %0d credit %0d after drain", c, credit_of(c)));
      for (int p = 0; p < 2; p++) begin
        check(expect_q[p][c].size() == 0, $sformatf("port %0d channel %0d left %0d beats", p, c, expect_q[p][c].size()));
      end
    end

    // Reset during traffic
    $display("top_crossbar: reset in traffic");
    credit_mode = 1;
    for (int s = 0; s < 200; s++) begin
      queue_beat(0, $urandom_range(0, 3), s);
    end
    wait_cycles(50);
    rst_n = 1'b0;
    wait_cycles(2);
    for (int p = 0; p < 2; p++) begin
      source_q[p].delete();
      source_addr_q[p].delete();
      for (int c = 0; c < CHANNELS; c++) begin
        expect_q[p][c].delete();
        expect_addr_q[p][c].delete();
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      outstanding[c] = 0;
    end
    wait_cycles(2);
    check(nw_ready == 2'b00, "ready high in reset");
    check(out_valid == '0, "crossbar valid in reset");
    rst_n = 1'b1;
    wait_cycles(2);
    for (int c = 0; c < CHANNELS; c++) begin
      check(credit_of(c) == LINES, $sformatf("channel %0d credit %0d after second reset", c, credit_of(c)));
    end

    if (errors == 0) begin
      $display("top_crossbar: PASS");
    end else begin
      $fatal(1, "top_crossbar: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Bound the run
  initial begin
    #200000;
    $fatal(1, "top_crossbar: FAIL (timeout)");
    $finish;
  end

endmodule
