// Channel partition control testbench

module chan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import wdb_pkg::*;

  typedef enum int {M_FREE, M_OPEN, M_OFFERED, M_ACCEPTED, M_HALF, M_SENT, M_REPLAY} model_state_t;

  // Partition ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [37:0] in_addr = '0;
  logic [511:0] in_data = '0;
  logic [63:0] in_be = '0;
  logic [1:0] in_credit;
  logic ft_out_valid;
  logic [37:0] ft_out_addr;
  logic [511:0] ft_out_data;
  logic [63:0] ft_out_be;
  logic cs_offer_valid;
  logic [47:0] cs_offer;
  logic cs_offer_ready = 1'b0;
  logic cs_launch_valid = 1'b0;
  logic [6:0] cs_launch_line = '0;
  logic cs_launch_burst = 1'b0;
  logic phy_wrdata_en;
  logic [335:0] phy_wrdata;
  logic [31:0] phy_wrdata_mask;
  logic phy_alert = 1'b0;
  logic cfg_run = 1'b1;
  logic cfg_enable = 1'b1;
  logic [5:0] cfg_window = 6'd48;
  logic [7:0] cfg_threshold = 8'd0;
  logic [5:0] cfg_timeout = 6'd0;
  logic evt_write;
  logic evt_merge;
  logic evt_offer;
  logic evt_burst;
  logic evt_replay;
  logic evt_alert;
  logic evt_launch_error;
  logic [7:0] scan_out;

  wdb_chan u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_addr(in_addr),
    .in_data(in_data),
    .in_be(in_be),
    .in_credit(in_credit),
    .ft_in_valid(1'b0),
    .ft_in_addr('0),
    .ft_in_data('0),
    .ft_in_be('0),
    .ft_out_valid(ft_out_valid),
    .ft_out_addr(ft_out_addr),
    .ft_out_data(ft_out_data),
    .ft_out_be(ft_out_be),
    .cs_offer_valid(cs_offer_valid),
    .cs_offer(cs_offer),
    .cs_offer_ready(cs_offer_ready),
    .cs_launch_valid(cs_launch_valid),
    .cs_launch_line(cs_launch_line),
    .cs_launch_burst(cs_launch_burst),
    .phy_wrdata_en(phy_wrdata_en),
    .phy_wrdata(phy_wrdata),
    .phy_wrdata_mask(phy_wrdata_mask),
    .phy_alert(phy_alert),
    .cfg_run(cfg_run),
    .cfg_enable(cfg_enable),
    .cfg_window(cfg_window),
    .cfg_threshold(cfg_threshold),
    .cfg_timeout(cfg_timeout),
    .evt_write(evt_write),
    .evt_merge(evt_merge),
    .evt_offer(evt_offer),
    .evt_burst(evt_burst),
    .evt_replay(evt_replay),
    .evt_alert(evt_alert),
    .evt_launch_error(evt_launch_error),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  // Run settings
  string test_name;
  int seed;
  int run_cycles;
  int errors = 0;
  int cycle = 0;
  bit model_on = 1'b0;

  // Reference line directory
  model_state_t m_state [LINES];
  logic [37:0] m_addr [LINES];
  bit m_held [LINES];
  int m_blocker [LINES];
  bit m_full [LINES];
  bit m_marked [LINES];
  bit m_first_burst [LINES];
  int m_alloc_cycle [LINES];
  logic [7:0] m_data [LINES][64];
  bit m_be [LINES][64];
  int q_line [$];
  int q_departure [$];

  // Pipeline stages of the reference
  bit beat_valid_q = 1'b0;
  logic [37:0] beat_addr_q;
  logic [511:0] beat_data_q;
  logic [63:0] beat_be_q;
  bit launch_valid_q = 1'b0;
  int launch_line_q;
  bit launch_burst_q;
  bit alert_q = 1'b0;
  bit alert_prev_q = 1'b0;
  bit offer_valid_prev = 1'b0;
  bit offer_taken_prev = 1'b0;
  bit enable_q;
  bit run_q;
  int window_q;
  int threshold_q;
  int timeout_q;

  // Snapshot of the cycle before, for offer checks
  model_state_t s_state [LINES];
  bit s_held [LINES];
  bit s_enable;
  bit s_run;
  int s_open_count;
  int s_threshold;
  int s_timeout;
  int s_merge_line = -1;
  int s_write_line = -1;
  int merge_line_now = -1;
  int write_line_now = -1;

  // Candidates by cycle and the round-robin pointer, for the order check
  localparam int HISTORY = 256;
  logic [LINES-1:0] h_open [HISTORY];
  logic [LINES-1:0] h_merge [HISTORY];
  logic [LINES-1:0] h_write [HISTORY];
  logic [LINES-1:0] h_drain [HISTORY];
  logic [LINES-1:0] h_replay [HISTORY];
  int h_cycle [HISTORY];
  int rr_pointer = 0;
  int loaded_line [$];
  int loaded_cycle [$];
  int previous_loads [2];
  // Lines merged with a lookup in or after the cycle that loaded the last offer
  logic [LINES-1:0] merged_since_load;

  // Expected outputs by cycle
  int exp_credit [int];
  bit exp_write [int];
  bit exp_merge [int];
  bit exp_offer [int];
  bit exp_replay [int];
  bit exp_burst [int];
  bit exp_error [int];
  bit exp_alert [int];
  bit exp_phy [int];
  logic [255:0] exp_phy_data [int];
  logic [31:0] exp_phy_mask [int];
  bit exp_wr [int];
  int exp_wr_line [int];
  bit exp_wr_new [int];

  // Counters for the summary
  int count_beats = 0;
  int count_merges = 0;
  int count_held = 0;
  int count_offers = 0;
  int count_replays = 0;
  int count_bursts = 0;
  int count_errors = 0;
  int count_frees = 0;
  int count_alerts = 0;

  // Test bench side of the crossbar and command scheduler
  int credits = LINES;
  bit auto_traffic = 1'b0;
  bit auto_ready = 1'b0;
  bit auto_launch = 1'b0;
  bit auto_alert = 1'b0;
  bit stray_launches = 1'b0;
  int beat_percent = 60;
  int ready_percent = 70;
  int launch_percent = 70;
  int address_pool = 24;
  int cs_line [$];
  int cs_burst [$];
  int offers_seen [$];
  bit offers_replay [$];
  int free_seen [$];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // CRC-8 of a burst
  function automatic logic [7:0] crc8(input logic [255:0] data);
    logic [7:0] crc;
    // The CRC starts from 0xFF (Opuwo-WDB interface, section CRC-8)
    crc = 8'hFF;
    for (int k = 0; k < 32; k++) begin
      crc = crc ^ data[8*k +: 8];
      for (int b = 0; b < 8; b++) begin
        crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
      end
    end
    return crc;
  endfunction

  // Decode the PHY symbols into data and CRC
  function automatic bit decode(input logic [335:0] symbols, output logic [263:0] value);
    int group_value;
    int weight;
    int digit;
    bit good;
    good = 1'b1;
    value = '0;
    for (int g = 0; g < 24; g++) begin
      group_value = 0;
      weight = 1;
      for (int i = 0; i < 7; i++) begin
        case (symbols[2*(7*g+i) +: 2])
          2'b00: digit = 0;
          2'b01: digit = 1;
          2'b11: digit = 2;
          default: begin
            digit = 0;
            good = 1'b0;
          end
        endcase
        group_value = group_value + digit * weight;
        weight = weight * 3;
      end
      if (group_value > 2047) good = 1'b0;
      value[11*g +: 11] = 11'(group_value);
    end
    return good;
  endfunction

  function automatic int model_age(input int line, input int at_cycle);
    int age;
    age = at_cycle - m_alloc_cycle[line] - 1;
    return (age > 63) ? 63 : age;
  endfunction

  // Reset the reference
  task automatic model_reset();
    for (int i = 0; i < LINES; i++) begin
      m_state[i] = M_FREE;
      m_held[i] = 1'b0;
      m_marked[i] = 1'b0;
      m_blocker[i] = -1;
      m_addr[i] = '0;
    end
    q_line.delete();
    q_departure.delete();
    exp_credit.delete();
    exp_write.delete();
    exp_merge.delete();
    exp_offer.delete();
    exp_replay.delete();
    exp_burst.delete();
    exp_error.delete();
    exp_alert.delete();
    exp_phy.delete();
    exp_wr.delete();
    beat_valid_q = 1'b0;
    launch_valid_q = 1'b0;
    alert_q = 1'b0;
    alert_prev_q = 1'b0;
    offer_valid_prev = 1'b0;
    offer_taken_prev = 1'b0;
    enable_q = 1'b1;
    run_q = 1'b0;
    window_q = 48;
    threshold_q = 0;
    timeout_q = 0;
    s_merge_line = -1;
    s_write_line = -1;
    merge_line_now = -1;
    write_line_now = -1;
    for (int h = 0; h < HISTORY; h++) h_cycle[h] = -1;
    rr_pointer = 0;
    loaded_line.delete();
    loaded_cycle.delete();
    previous_loads = '{-1, -1};
    merged_since_load = '0;
  endtask

  // First line by bank-group round robin from a group, oldest by allocation within it; -1 for none
  function automatic int choose(input logic [LINES-1:0] set, input int from_group);
    int group;
    int best;
    for (int step = 0; step < 4; step++) begin
      group = (from_group + step) % 4;
      best = -1;
      for (int k = 0; k < LINES; k++) begin
        if (set[k] && int'(m_addr[k][1:0]) == group && (best < 0 || m_alloc_cycle[k] < m_alloc_cycle[best])) best = k;
      end
      if (best >= 0) return best;
    end
    return -1;
  endfunction

  // Check that a new offer is the round-robin choice of a recent cycle
  // The selection takes up to three cycles, so any cycle since two loads back counts, without the lines
  // offered after it. Pending writes and the drain condition
  // are taken from that cycle, from the cycle before the offer or not at all, because the offer stage
  // tests them again.
  task automatic check_order(input int line, input bit replay);
    int lower;
    int slot;
    int strict_choice;
    int late_choice;
    int drained_choice;
    int broad_choice;
    int restart_choice;
    logic [LINES-1:0] skippable;
    bit chosen;
    bit drain_all;
    logic [LINES-1:0] drain_now;
    logic [LINES-1:0] in_flight;
    logic [LINES-1:0] recent;
    string detail;
    drain_all = (s_threshold == 0) || (s_timeout == 0) || (s_open_count >= s_threshold);
    for (int k = 0; k < LINES; k++) drain_now[k] = drain_all || (model_age(k, cycle - 1) >= s_timeout);
    lower = (previous_loads[1] < 0) ? 0 : previous_loads[1] - 5;
    if (lower < cycle - HISTORY + 1) lower = cycle - HISTORY + 1;
    chosen = 1'b0;
    detail = "";
    for (int h = lower; h < cycle; h++) begin
      slot = h % HISTORY;
      if (h < 0 || h_cycle[slot] != h) continue;
      in_flight = '0;
      foreach (loaded_cycle[i]) if (loaded_cycle[i] > h) in_flight[loaded_line[i]] = 1'b1;
      // Lines in the write register or merged two or three cycles before are left out of the picks
      recent = h_write[slot];
      for (int back = 2; back <= 3; back++) begin
        if (h - back >= 0 && h_cycle[(h - back) % HISTORY] == h - back) recent |= h_merge[(h - back) % HISTORY];
      end
      if (replay) begin
        strict_choice = choose(h_replay[slot] & ~in_flight, rr_pointer);
        late_choice = strict_choice;
        drained_choice = strict_choice;
        broad_choice = strict_choice;
        restart_choice = strict_choice;
      end else begin
        strict_choice = choose(h_open[slot] & ~recent & h_drain[slot] & ~in_flight, rr_pointer);
        late_choice = choose(h_open[slot] & ~recent & drain_now & ~in_flight, rr_pointer);
        drained_choice = choose(h_open[slot] & h_drain[slot] & ~in_flight, rr_pointer);
        broad_choice = choose(h_open[slot] & ~in_flight, rr_pointer);
        // A restart pick leaves out lines whose choice a merge dropped since the last offer was loaded
        // It may pass over any of them, but no other line
        skippable = merged_since_load;
        skippable[line] = 1'b0;
        restart_choice = choose(h_open[slot] & ~recent & h_drain[slot] & ~in_flight & ~skippable, rr_pointer);
        if (restart_choice != line) begin
          restart_choice = choose(h_open[slot] & ~recent & drain_now & ~in_flight & ~skippable, rr_pointer);
        end
      end
      if (strict_choice == line || late_choice == line || drained_choice == line || broad_choice == line ||
          restart_choice == line) chosen = 1'b1;
      if (h >= cycle - 6) detail = {detail, $sformatf(" %0d:%0d/%0d", h, strict_choice, broad_choice)};
    end
    if (!chosen) begin
      fail($sformatf("%s offer of line %0d (bank group %0d) is not the choice from bank group %0d of any recent cycle;%s",
                     replay ? "replay" : "first-time", line, m_addr[line][1:0], rr_pointer, detail));
    end

    // Move the pointer past the bank group offered
    rr_pointer = (int'(m_addr[line][1:0]) + 1) % 4;
    previous_loads[1] = previous_loads[0];
    previous_loads[0] = cycle;
    // The offer was loaded in the cycle before it is new, and the next offer may pass over lines merged
    // from that cycle on
    merged_since_load = '0;
    if (h_cycle[(cycle - 1) % HISTORY] == cycle - 1) merged_since_load = h_merge[(cycle - 1) % HISTORY];
    loaded_line.push_back(line);
    loaded_cycle.push_back(cycle);
    if (loaded_line.size() > 8) begin
      void'(loaded_line.pop_front());
      void'(loaded_cycle.pop_front());
    end
  endtask

  // Keep the candidates of this cycle
  task automatic record_candidates();
    int slot;
    bit drain_all;
    slot = cycle % HISTORY;
    drain_all = (s_threshold == 0) || (s_timeout == 0) || (s_open_count >= s_threshold);
    for (int k = 0; k < LINES; k++) begin
      h_open[slot][k] = (s_state[k] == M_OPEN) && !s_held[k] && s_enable;
      h_merge[slot][k] = (s_merge_line == k);
      if (s_merge_line == k) merged_since_load[k] = 1'b1;
      h_write[slot][k] = (s_write_line == k);
      h_drain[slot][k] = drain_all || (model_age(k, cycle) >= s_timeout);
      h_replay[slot][k] = (s_state[k] == M_REPLAY);
    end
    h_cycle[slot] = cycle;
  endtask

  // Check a new offer against the cycle in which it was chosen
  task automatic check_offer();
    int line;
    bit replay;
    bit partial;
    bit drain_all;
    line = int'(cs_offer[44:38]);
    replay = cs_offer[46];
    partial = cs_offer[45];
    if (^cs_offer !== 1'b1) fail("offer parity is even");
    if (line >= LINES) begin
      fail($sformatf("offer names line %0d", line));
      return;
    end
    if (cs_offer[37:0] !== m_addr[line]) fail($sformatf("offer address of line %0d is wrong", line));
    if (partial !== !m_full[line]) fail($sformatf("offer partial bit of line %0d is %0d", line, partial));
    if (!s_run) fail($sformatf("offer of line %0d while not running", line));
    if (replay) begin
      if (s_state[line] != M_REPLAY) fail($sformatf("replay offer of line %0d in state %0d", line, s_state[line]));
      count_replays++;
    end else begin
      drain_all = (s_threshold == 0) || (s_timeout == 0) || (s_open_count >= s_threshold);
      if (s_state[line] != M_OPEN) fail($sformatf("offer of line %0d in state %0d", line, s_state[line]));
      if (s_held[line]) fail($sformatf("offer of held line %0d", line));
      if (!s_enable) fail("first-time offer while disabled");
      if (!drain_all && model_age(line, cycle - 1) < s_timeout) fail($sformatf("offer of line %0d before its timeout", line));
      if (s_merge_line == line) fail($sformatf("offer of line %0d during its merge", line));
      if (s_write_line == line) fail($sformatf("offer of line %0d before its write", line));
      for (int i = 0; i < LINES; i++) begin
        if (s_state[i] == M_REPLAY) begin
          fail($sformatf("first-time offer of line %0d while line %0d waits for replay", line, i));
          break;
        end
      end
    end
    check_order(line, replay);
    m_state[line] = M_OFFERED;
    offers_seen.push_back(line);
    offers_replay.push_back(replay);
    count_offers++;
  endtask

  // Compare line states with the partition
  task automatic check_states();
    int expected_rank;
    for (int i = 0; i < LINES; i++) begin
      if (m_state[i] != M_FREE) begin
        expected_rank = 0;
        for (int j = 0; j < LINES; j++) begin
          if (m_state[j] != M_FREE && m_alloc_cycle[j] < m_alloc_cycle[i]) expected_rank++;
        end
        if (int'(u_dut.u_drain_sched.rank[i]) != expected_rank) begin
          fail($sformatf("line %0d rank %0d, expected %0d", i, int'(u_dut.u_drain_sched.rank[i]), expected_rank));
        end
      end
      if (int'(u_dut.u_line_dir.state_q[i]) != int'(m_state[i])) begin
        fail($sformatf("line %0d state %0d, expected %0d", i, int'(u_dut.u_line_dir.state_q[i]), int'(m_state[i])));
      end
      if (m_state[i] == M_OPEN && u_dut.u_line_dir.held_q[i] !== m_held[i]) begin
        fail($sformatf("line %0d held %0b, expected %0b", i, u_dut.u_line_dir.held_q[i], m_held[i]));
      end
      if (m_state[i] == M_HALF && u_dut.u_line_dir.marked_q[i] !== m_marked[i]) begin
        fail($sformatf("line %0d marked %0b, expected %0b", i, u_dut.u_line_dir.marked_q[i], m_marked[i]));
      end
    end
  endtask

  // Compare registered outputs with the expected values
  task automatic check_outputs();
    logic [263:0] value;
    int credit_expected;
    credit_expected = exp_credit.exists(cycle) ? exp_credit[cycle] : 0;
    if (int'(in_credit) != credit_expected) fail($sformatf("in_credit %0d, expected %0d", in_credit, credit_expected));
    if (evt_write !== (exp_write.exists(cycle) && exp_write[cycle])) fail("evt_write");
    if (evt_merge !== (exp_merge.exists(cycle) && exp_merge[cycle])) fail("evt_merge");
    if (evt_offer !== (exp_offer.exists(cycle) && exp_offer[cycle])) fail("evt_offer");
    if (evt_replay !== (exp_replay.exists(cycle) && exp_replay[cycle])) fail("evt_replay");
    if (evt_burst !== (exp_burst.exists(cycle) && exp_burst[cycle])) fail("evt_burst");
    if (evt_launch_error !== (exp_error.exists(cycle) && exp_error[cycle])) fail("evt_launch_error");
    if (evt_alert !== (exp_alert.exists(cycle) && exp_alert[cycle])) fail("evt_alert");
    if (phy_wrdata_en !== (exp_phy.exists(cycle) && exp_phy[cycle])) begin
      fail($sformatf("phy_wrdata_en %b", phy_wrdata_en));
    end else if (phy_wrdata_en) begin
      if (!decode(phy_wrdata, value)) fail("phy_wrdata holds a symbol code that is not used");
      if (value[255:0] !== exp_phy_data[cycle]) fail("phy_wrdata data");
      if (value[263:256] !== crc8(exp_phy_data[cycle])) fail("phy_wrdata CRC");
      if (phy_wrdata_mask !== exp_phy_mask[cycle]) fail("phy_wrdata_mask");
    end
    if (u_dut.u_line_dir.wr_valid !== (exp_wr.exists(cycle) && exp_wr[cycle])) begin
      fail("line store write valid");
    end else if (u_dut.u_line_dir.wr_valid) begin
      if (int'(u_dut.u_line_dir.wr_line) != exp_wr_line[cycle]) fail($sformatf("write line %0d, expected %0d", u_dut.u_line_dir.wr_line, exp_wr_line[cycle]));
      if (u_dut.u_line_dir.wr_new !== exp_wr_new[cycle]) fail("write new flag");
    end
    if (scan_out !== 8'h00) fail("scan_out is not tied low");
  endtask

  // Step the reference by one cycle
  task automatic model_step();
    int free_line;
    int merge_line;
    int pick_line;
    int blocker;
    bit launch_ok;
    int line;
    logic [255:0] burst_data;
    logic [31:0] burst_mask;
    bit launched [LINES];
    bit alert_now;
    int open_now;

    // Apply an offer loaded at the edge that began this cycle
    if (cs_offer_valid && (!offer_valid_prev || offer_taken_prev)) check_offer();

    check_states();
    check_outputs();

    // Keep this cycle for the next offer check
    open_now = 0;
    for (int i = 0; i < LINES; i++) begin
      s_state[i] = m_state[i];
      s_held[i] = m_held[i];
      launched[i] = 1'b0;
      if (m_state[i] == M_OPEN) open_now++;
    end
    s_enable = enable_q;
    s_run = run_q;
    s_open_count = open_now;
    s_threshold = threshold_q;
    s_timeout = timeout_q;
    alert_now = alert_q;

    // Decide the free
    free_line = -1;
    if (q_line.size() > 0 && !alert_now) begin
      if (cycle - q_departure[0] >= window_q + 1) free_line = q_line[0];
    end

    // Look up the beat
    merge_line = -1;
    pick_line = -1;
    if (beat_valid_q) begin
      blocker = -1;
      for (int i = 0; i < LINES; i++) begin
        if (s_state[i] == M_OPEN && m_addr[i] == beat_addr_q) merge_line = i;
        if (s_state[i] != M_OPEN && s_state[i] != M_FREE && m_addr[i] == beat_addr_q) blocker = i;
      end
      if (merge_line >= 0) begin
        for (int k = 0; k < 64; k++) begin
          if (beat_be_q[k]) begin
            m_data[merge_line][k] = beat_data_q[8*k +: 8];
            m_be[merge_line][k] = 1'b1;
          end
        end
        if (&beat_be_q) m_full[merge_line] = 1'b1;
        exp_credit[cycle + 2] = exp_credit.exists(cycle + 2) ? exp_credit[cycle + 2] + 1 : 1;
        exp_merge[cycle + 2] = 1'b1;
        exp_wr_line[cycle + 1] = merge_line;
        exp_wr_new[cycle + 1] = 1'b0;
        count_merges++;
      end else begin
        for (int i = 0; i < LINES; i++) begin
          if (s_state[i] == M_FREE) begin
            pick_line = i;
            break;
          end
        end
        if (pick_line < 0) begin
          fail("no free line for a beat");
        end else begin
          m_state[pick_line] = M_OPEN;
          m_addr[pick_line] = beat_addr_q;
          m_held[pick_line] = (blocker >= 0) && (blocker != free_line);
          m_blocker[pick_line] = blocker;
          m_full[pick_line] = &beat_be_q;
          m_alloc_cycle[pick_line] = cycle;
          for (int k = 0; k < 64; k++) begin
            m_data[pick_line][k] = beat_data_q[8*k +: 8];
            m_be[pick_line][k] = beat_be_q[k];
          end
          if (m_held[pick_line]) count_held++;
          exp_write[cycle + 2] = 1'b1;
          exp_wr_line[cycle + 1] = pick_line;
          exp_wr_new[cycle + 1] = 1'b1;
        end
      end
      exp_wr[cycle + 1] = 1'b1;
      count_beats++;
    end
    s_merge_line = merge_line;
    s_write_line = write_line_now;
    record_candidates();
    write_line_now = (merge_line >= 0) ? merge_line : pick_line;

    // Accept the offer
    if (cs_offer_valid && cs_offer_ready) begin
      line = int'(cs_offer[44:38]);
      if (line < LINES && m_state[line] == M_OFFERED) m_state[line] = M_ACCEPTED;
      exp_offer[cycle + 1] = 1'b1;
      exp_replay[cycle + 1] = cs_offer[46];
    end

    // Decide the launch
    if (launch_valid_q) begin
      launch_ok = 1'b0;
      if (launch_line_q < LINES) begin
        if (s_state[launch_line_q] == M_ACCEPTED) launch_ok = 1'b1;
        if (s_state[launch_line_q] == M_HALF && m_first_burst[launch_line_q] != launch_burst_q) launch_ok = 1'b1;
      end
      if (launch_ok) begin
        line = launch_line_q;
        launched[line] = 1'b1;
        for (int k = 0; k < 32; k++) begin
          burst_data[8*k +: 8] = m_be[line][32*launch_burst_q + k] ? m_data[line][32*launch_burst_q + k] : 8'h00;
          burst_mask[k] = !m_be[line][32*launch_burst_q + k];
        end
        exp_phy[cycle + 4] = 1'b1;
        exp_phy_data[cycle + 4] = burst_data;
        exp_phy_mask[cycle + 4] = burst_mask;
        exp_burst[cycle + 1] = 1'b1;
        count_bursts++;
        if (s_state[line] == M_ACCEPTED) begin
          m_state[line] = M_HALF;
          m_first_burst[line] = launch_burst_q;
          m_marked[line] = 1'b0;
        end else if (m_marked[line] || alert_now) begin
          m_state[line] = M_REPLAY;
          m_marked[line] = 1'b0;
        end else begin
          m_state[line] = M_SENT;
          m_marked[line] = 1'b0;
          q_line.push_back(line);
          q_departure.push_back(cycle + 4);
        end
      end else begin
        exp_error[cycle + 1] = 1'b1;
        count_errors++;
      end
    end

    // Act on the alert
    if (alert_now) begin
      for (int i = 0; i < LINES; i++) begin
        if (s_state[i] == M_SENT) m_state[i] = M_REPLAY;
        if (s_state[i] == M_HALF && !launched[i]) m_marked[i] = 1'b1;
      end
      q_line.delete();
      q_departure.delete();
      if (!alert_prev_q) count_alerts++;
    end
    exp_alert[cycle + 1] = alert_now && !alert_prev_q;

    // Free the head of the queue
    if (free_line >= 0) begin
      void'(q_line.pop_front());
      void'(q_departure.pop_front());
      m_state[free_line] = M_FREE;
      for (int i = 0; i < LINES; i++) begin
        if (m_state[i] == M_OPEN && m_held[i] && m_blocker[i] == free_line) m_held[i] = 1'b0;
      end
      exp_credit[cycle + 1] = exp_credit.exists(cycle + 1) ? exp_credit[cycle + 1] + 1 : 1;
      free_seen.push_back(free_line);
      count_frees++;
    end

    // Take this cycle's inputs into the reference pipeline
    alert_prev_q = alert_q;
    alert_q = phy_alert;
    beat_valid_q = in_valid;
    beat_addr_q = in_addr;
    beat_data_q = in_data;
    beat_be_q = in_be;
    launch_valid_q = cs_launch_valid;
    launch_line_q = int'(cs_launch_line);
    launch_burst_q = cs_launch_burst;
    offer_valid_prev = cs_offer_valid;
    offer_taken_prev = cs_offer_valid && cs_offer_ready;
    enable_q = cfg_enable;
    run_q = cfg_run;
    window_q = int'(cfg_window);
    threshold_q = int'(cfg_threshold);
    timeout_q = int'(cfg_timeout);
  endtask

  // Sample at every rising edge
  always @(posedge clk) begin
    if (model_on) begin
      credits = credits + int'(in_credit);
      if (cs_offer_valid && cs_offer_ready) begin
        cs_line.push_back(int'(cs_offer[44:38]));
        cs_burst.push_back(-1);
      end
      model_step();
    end
    cycle++;
  end

  // Random addresses from a small pool so that beats merge and hold
  function automatic logic [37:0] pool_address(input int index);
    return ((38'(index) << 2) | 38'((index * 7) % 4)) ^ 38'h2a_0000_0000;
  endfunction

  // Drive one cycle of random traffic
  task automatic drive_random();
    int pick;
    int line;
    int burst;
    if (auto_traffic) begin
      in_valid = 1'b0;
      if (credits > 0 && $urandom_range(99) < beat_percent) begin
        in_valid = 1'b1;
        in_addr = pool_address($urandom_range(address_pool - 1));
        for (int k = 0; k < 16; k++) in_data[32*k +: 32] = $urandom;
        case ($urandom_range(3))
          0: in_be = '1;
          1: in_be = {$urandom, $urandom};
          2: in_be = 64'h0000_0000_ffff_ffff << (32 * $urandom_range(1));
          default: in_be = 64'h1 << $urandom_range(63);
        endcase
        credits--;
      end
    end
    if (auto_ready) cs_offer_ready = ($urandom_range(99) < ready_percent);
    if (auto_launch) begin
      cs_launch_valid = 1'b0;
      if (cs_line.size() > 0 && $urandom_range(99) < launch_percent) begin
        pick = $urandom_range(cs_line.size() - 1);
        line = cs_line[pick];
        if (cs_burst[pick] < 0) begin
          burst = $urandom_range(1);
          cs_burst[pick] = burst;
        end else begin
          burst = 1 - cs_burst[pick];
          cs_line.delete(pick);
          cs_burst.delete(pick);
        end
        cs_launch_valid = 1'b1;
        cs_launch_line = 7'(line);
        cs_launch_burst = 1'(burst);
      end else if (stray_launches && $urandom_range(99) < 3) begin
        cs_launch_valid = 1'b1;
        cs_launch_line = 7'($urandom_range(127));
        cs_launch_burst = 1'($urandom_range(1));
        for (int i = 0; i < cs_line.size(); i++) begin
          if (cs_line[i] == int'(cs_launch_line)) cs_launch_valid = 1'b0;
        end
      end
    end
    if (auto_alert) begin
      if (phy_alert) phy_alert = ($urandom_range(99) < 40);
      else phy_alert = ($urandom_range(999) < 4);
    end
  endtask

  // Keep the random drivers running
  initial begin
    forever begin
      @(negedge clk);
      if (model_on) drive_random();
    end
  end

  // Wait for cycles
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Report the counts of a test
  task automatic report(input string name);
    $display("  %s: %0d beats, %0d merges, %0d held, %0d offers, %0d replays, %0d bursts, %0d launch errors, %0d frees, %0d alerts, %0d errors so far",
             name, count_beats, count_merges, count_held, count_offers, count_replays, count_bursts, count_errors, count_frees, count_alerts, errors);
  endtask

  // Reset the partition and the reference
  task automatic reset_all();
    model_on = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b0;
    cs_offer_ready = 1'b0;
    cs_launch_valid = 1'b0;
    phy_alert = 1'b0;
    credits = LINES;
    cs_line.delete();
    cs_burst.delete();
    offers_seen.delete();
    offers_replay.delete();
    free_seen.delete();
    model_reset();
    count_beats = 0;
    count_merges = 0;
    count_held = 0;
    count_offers = 0;
    count_replays = 0;
    count_bursts = 0;
    count_errors = 0;
    count_frees = 0;
    count_alerts = 0;
    wait_cycles(4);
    rst_n = 1'b1;
    model_on = 1'b1;
  endtask

  // Present one beat in the current cycle
  task automatic send_beat(input logic [37:0] addr, input logic [63:0] be, input logic [511:0] data);
    in_valid = 1'b1;
    in_addr = addr;
    in_be = be;
    in_data = data;
    credits--;
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // Wait for an offer and accept it
  task automatic take_offer(output int line, output bit replay, input int limit);
    int waited;
    waited = 0;
    line = -1;
    replay = 1'b0;
    while (!cs_offer_valid && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!cs_offer_valid) begin
      fail("no offer came");
      return;
    end
    line = int'(cs_offer[44:38]);
    replay = cs_offer[46];
    cs_offer_ready = 1'b1;
    @(negedge clk);
    cs_offer_ready = 1'b0;
  endtask

  // Present one launch in the current cycle
  task automatic launch(input int line, input bit burst);
    cs_launch_valid = 1'b1;
    cs_launch_line = 7'(line);
    cs_launch_burst = burst;
    @(negedge clk);
    cs_launch_valid = 1'b0;
  endtask

  // Random data
  function automatic logic [511:0] random_data();
    logic [511:0] data;
    for (int k = 0; k < 16; k++) data[32*k +: 32] = $urandom;
    return data;
  endfunction

  // Alert exactly W and W+1 cycles after the data leaves
  task automatic test_window(input int window);
    int line;
    int again;
    bit replay;
    int departure;
    int credit_before;
    $display("window %0d: alert at d+W must replay", window);
    cfg_window = 6'(window);
    reset_all();
    wait_cycles(2);
    send_beat(38'h12_3456_7890, '1, random_data());
    take_offer(line, replay, 20);
    launch(line, 1'b0);
    departure = cycle + 5;
    launch(line, 1'b1);
    while (cycle < departure + window) @(negedge clk);
    phy_alert = 1'b1;
    @(negedge clk);
    phy_alert = 1'b0;
    take_offer(again, replay, 20);
    if (again != line || !replay) fail($sformatf("alert at d+W did not replay line %0d", line));
    $display("window %0d: alert at d+W+1 must not replay", window);
    launch(line, 1'b1);
    departure = cycle + 5;
    launch(line, 1'b0);
    while (cycle < departure + window + 1) @(negedge clk);
    credit_before = count_frees;
    phy_alert = 1'b1;
    @(negedge clk);
    phy_alert = 1'b0;
    wait_cycles(10);
    if (count_frees != credit_before + 1 || free_seen[free_seen.size() - 1] != line) fail("line was not freed on time");
    if (cs_offer_valid) fail("alert at d+W+1 replayed the line");
    wait_cycles(4);
  endtask

  // Alert between the two bursts of a line
  task automatic test_half();
    int line;
    int again;
    bit replay;
    $display("half: alert between the bursts marks the line");
    cfg_window = 6'd48;
    reset_all();
    wait_cycles(2);
    send_beat(38'h00_0000_0104, 64'h00ff_00ff_00ff_00ff, random_data());
    take_offer(line, replay, 20);
    launch(line, 1'b1);
    wait_cycles(14);
    phy_alert = 1'b1;
    @(negedge clk);
    phy_alert = 1'b0;
    wait_cycles(4);
    launch(line, 1'b0);
    take_offer(again, replay, 20);
    if (again != line || !replay) fail("half line was not replayed");
    $display("half: second launch in the alert cycle replays the line");
    launch(line, 1'b0);
    wait_cycles(3);
    cs_launch_valid = 1'b1;
    cs_launch_line = 7'(line);
    cs_launch_burst = 1'b1;
    phy_alert = 1'b1;
    @(negedge clk);
    cs_launch_valid = 1'b0;
    phy_alert = 1'b0;
    take_offer(again, replay, 20);
    if (again != line || !replay) fail("line launched in the alert cycle was not replayed");
    launch(line, 1'b0);
    launch(line, 1'b1);
    wait_cycles(70);
    if (count_frees != 1) fail("half line was not freed after its clean relaunch");
  endtask

  // Rewrite one address across an alert
  task automatic test_held();
    int first;
    int second;
    int line;
    bit replay;
    logic [37:0] addr;
    $display("held: a newer line waits until the older line is freed");
    cfg_window = 6'd48;
    reset_all();
    wait_cycles(2);
    addr = 38'h3f_0000_0001;
    send_beat(addr, '1, random_data());
    take_offer(first, replay, 20);
    launch(first, 1'b0);
    launch(first, 1'b1);
    send_beat(addr, 64'hffff, random_data());
    send_beat(addr, 64'hffff_0000, random_data());
    wait_cycles(10);
    if (cs_offer_valid) fail("held line was offered");
    phy_alert = 1'b1;
    @(negedge clk);
    phy_alert = 1'b0;
    take_offer(line, replay, 20);
    if (line != first || !replay) fail("older line was not replayed first");
    wait_cycles(10);
    if (cs_offer_valid) fail("held line was offered beside its replay");
    launch(first, 1'b1);
    launch(first, 1'b0);
    take_offer(second, replay, 80);
    if (second == first || replay) fail("newer line was not offered after the older line left");
    if (free_seen.size() != 1 || free_seen[0] != first) fail("newer line was offered before the older line was freed");
    launch(second, 1'b0);
    launch(second, 1'b1);
    wait_cycles(60);
  endtask

  // Launches that must be refused
  task automatic test_errors();
    int line;
    bit replay;
    $display("errors: stray, repeated, out of range and unaccepted launches");
    cfg_window = 6'd4;
    reset_all();
    wait_cycles(2);
    launch(5, 1'b0);
    launch(LINES, 1'b1);
    launch(127, 1'b0);
    send_beat(38'h00_0000_0200, '1, random_data());
    while (!cs_offer_valid) @(negedge clk);
    launch(int'(cs_offer[44:38]), 1'b0);
    take_offer(line, replay, 20);
    launch(line, 1'b1);
    launch(line, 1'b1);
    launch(line, 1'b0);
    launch(line, 1'b0);
    wait_cycles(20);
    launch(line, 1'b1);
    wait_cycles(10);
    if (count_errors != 7) fail($sformatf("%0d launch errors, expected 7", count_errors));
    if (count_bursts != 2) fail($sformatf("%0d bursts, expected 2", count_bursts));
  endtask

  // Offer order by bank group and age
  task automatic test_order();
    int line;
    bit replay;
    int expected [$];
    int group_lines [4][$];
    int pointer;
    $display("order: bank groups in turn, oldest line first");
    cfg_window = 6'd0;
    cfg_enable = 1'b0;
    reset_all();
    wait_cycles(2);
    for (int n = 0; n < 12; n++) begin
      send_beat(38'h01_0000_0000 + 38'((n * 7 % 5) << 2) + 38'((n * 3) % 4), '1, random_data());
    end
    for (int n = 0; n < 12; n++) begin
      group_lines[(n * 3) % 4].push_back(n);
    end
    wait_cycles(4);
    cfg_enable = 1'b1;
    pointer = 0;
    while (expected.size() < 12) begin
      if (group_lines[pointer].size() > 0) expected.push_back(group_lines[pointer].pop_front());
      pointer = (pointer + 1) % 4;
    end
    for (int n = 0; n < 12; n++) begin
      take_offer(line, replay, 20);
      if (line != expected[n]) fail($sformatf("offer %0d is line %0d, expected %0d", n, line, expected[n]));
      launch(line, 1'b0);
      launch(line, 1'b1);
    end
    wait_cycles(20);
  endtask

  // Full drain rate with a launch every cycle
  task automatic test_rate();
    int bursts_before;
    int measured;
    $display("rate: one burst a cycle at window 48");
    cfg_window = 6'd48;
    reset_all();
    address_pool = 4096;
    beat_percent = 100;
    ready_percent = 100;
    launch_percent = 100;
    auto_traffic = 1'b1;
    auto_ready = 1'b1;
    auto_launch = 1'b1;
    wait_cycles(1000);
    bursts_before = count_bursts;
    wait_cycles(2000);
    measured = count_bursts - bursts_before;
    $display("  rate: %0d bursts in 2000 cycles", measured);
    if (measured < 1960) fail($sformatf("drain rate %0d bursts in 2000 cycles", measured));
    auto_traffic = 1'b0;
    @(negedge clk);
    in_valid = 1'b0;
    wait_cycles(400);
    auto_ready = 1'b0;
    auto_launch = 1'b0;
    @(negedge clk);
    cs_launch_valid = 1'b0;
    cs_offer_ready = 1'b0;
    if (credits != LINES) fail($sformatf("%0d credits after draining, expected %0d", credits, LINES));
  endtask

  // Core reset in mid-traffic while the scheduler still holds lines
  task automatic test_reset();
    $display("reset: core reset in mid-traffic, then stray launches of lines held before it");
    cfg_window = 6'd20;
    reset_all();
    address_pool = 40;
    beat_percent = 60;
    ready_percent = 70;
    launch_percent = 30;
    auto_traffic = 1'b1;
    auto_ready = 1'b1;
    auto_launch = 1'b1;
    wait_cycles(2000);
    model_on = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    cs_launch_valid = 1'b0;
    cs_offer_ready = 1'b0;
    phy_alert = 1'b0;
    credits = LINES;
    model_reset();
    $display("  reset with %0d lines held by the scheduler", cs_line.size());
    wait_cycles(3);
    if (cs_offer_valid !== 1'b0 || cs_offer !== '0) fail("offer register is not cleared by the reset");
    rst_n = 1'b1;
    model_on = 1'b1;
    wait_cycles(2000);
    auto_traffic = 1'b0;
    @(negedge clk);
    in_valid = 1'b0;
    wait_cycles(600);
    auto_ready = 1'b0;
    auto_launch = 1'b0;
    @(negedge clk);
    cs_launch_valid = 1'b0;
    cs_offer_ready = 1'b0;
    wait_cycles(100);
    if (count_errors == 0) fail("no launch error after the reset");
    if (credits != LINES) fail($sformatf("%0d credits after draining, expected %0d", credits, LINES));
  endtask

  // Random traffic against the reference
  task automatic test_random(input int window, input int cycles);
    int idle;
    int start;
    $display("random: window %0d, %0d cycles", window, cycles);
    cfg_window = 6'(window);
    reset_all();
    start = cycle;
    address_pool = (seed % 3 == 0) ? 16 : (seed % 3 == 1) ? 40 : 1000;
    beat_percent = 40 + (seed * 13) % 60;
    ready_percent = 30 + (seed * 17) % 70;
    launch_percent = 40 + (seed * 29) % 60;
    $display("  pool %0d, beats %0d%%, ready %0d%%, launches %0d%%", address_pool, beat_percent, ready_percent, launch_percent);
    auto_traffic = 1'b1;
    auto_ready = 1'b1;
    auto_launch = 1'b1;
    auto_alert = 1'b1;
    stray_launches = 1'b1;
    for (int n = 0; n < cycles; n += 1000) begin
      wait_cycles(1000);
      if (n % 5000 == 0) $display("  cycle %0d: %0d beats, %0d offers, %0d frees, %0d errors so far", cycle, count_beats, count_offers, count_frees, errors);
      if (n % 3000 == 2000) begin
        cfg_threshold = 8'($urandom_range(20));
        cfg_timeout = 6'($urandom_range(40));
      end
      if (n % 4000 == 3000) begin
        cfg_threshold = 8'd0;
        cfg_timeout = 6'd0;
      end
      if (n % 5000 == 1000) begin
        cfg_enable = 1'b0;
        wait_cycles(150);
        cfg_run = 1'b0;
        wait_cycles(100);
        cfg_enable = 1'b1;
        wait_cycles(100);
        cfg_run = 1'b1;
      end
    end
    cfg_threshold = 8'd0;
    cfg_timeout = 6'd0;
    $display("  draining");
    auto_traffic = 1'b0;
    auto_alert = 1'b0;
    stray_launches = 1'b0;
    @(negedge clk);
    in_valid = 1'b0;
    phy_alert = 1'b0;
    idle = 0;
    while (idle < 200) begin
      @(negedge clk);
      idle = (credits == LINES) ? idle + 1 : 0;
      if (cycle > start + cycles + 5000) break;
    end
    auto_ready = 1'b0;
    auto_launch = 1'b0;
    @(negedge clk);
    cs_launch_valid = 1'b0;
    cs_offer_ready = 1'b0;
    if (credits != LINES) fail($sformatf("%0d credits after draining, expected %0d", credits, LINES));
    for (int i = 0; i < LINES; i++) begin
      if (m_state[i] != M_FREE) begin
        fail($sformatf("line %0d is not free after draining", i));
        break;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 20000;
    void'($urandom(seed));
    $display("chan_tb: test %s, seed %0d, LINES %0d", test_name, seed, LINES);
    if (test_name == "window" || test_name == "all") begin
      test_window(0);
      report("window 0");
      test_window(1);
      report("window 1");
      test_window(48);
      report("window 48");
    end
    if (test_name == "half" || test_name == "all") begin
      test_half();
      report("half");
    end
    if (test_name == "held" || test_name == "all") begin
      test_held();
      report("held");
    end
    if (test_name == "errors" || test_name == "all") begin
      test_errors();
      report("errors");
    end
    if (test_name == "order" || test_name == "all") begin
      test_order();
      report("order");
    end
    if (test_name == "rate" || test_name == "all") begin
      test_rate();
      report("rate");
    end
    if (test_name == "reset" || test_name == "all") begin
      test_reset();
      report("reset");
    end
    if (test_name == "random" || test_name == "all") begin
      test_random(48, run_cycles);
      report("random window 48");
      test_random(0, run_cycles / 2);
      report("random window 0");
      test_random(1, run_cycles / 2);
      report("random window 1");
      test_random(9, run_cycles / 2);
      report("random window 9");
    end
    if (errors == 0) $display("PASS chan_tb %s", test_name);
    else begin
      $display("FAIL chan_tb %s: %0d errors", test_name, errors);
      $error("chan_tb failed");
    end
    $finish;
  end

endmodule
