module hn_filter_tb;
  import hn_pkg::*;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [FILTER_CHAINS-1:0] scan_in;
  logic [FILTER_CHAINS-1:0] scan_out;

  // bank side of the lanes
  logic [BANKS-1:0] lookup_valid;
  logic [BANKS-1:0][LINE_W-1:0] lookup_line;
  logic [BANKS-1:0][TAG_W-1:0] lookup_tag;
  logic [BANKS-1:0] lookup_replay;
  logic [BANKS-1:0][GROUPS-1:0] lookup_credit;
  logic [BANKS-1:0] update_valid;
  logic [BANKS-1:0][LINE_W-1:0] update_line;
  logic [BANKS-1:0][1:0] update_op;
  logic [BANKS-1:0][CORE_W-1:0] update_core;
  logic [BANKS-1:0] update_drop_valid;
  logic [BANKS-1:0][CORE_W-1:0] update_drop_core;
  logic [BANKS-1:0][TAG_W-1:0] update_tag;
  logic [BANKS-1:0][GROUPS-1:0] update_credit;
  logic [BANKS-1:0] evict_done;
  logic [BANKS-1:0] result_valid;
  logic [BANKS-1:0][TAG_W-1:0] result_tag;
  logic [BANKS-1:0][1:0] result_code;
  logic [BANKS-1:0][1:0] result_state;
  logic [BANKS-1:0][CORE_PAIRS-1:0] result_presence;
  logic [BANKS-1:0] ack_valid;
  logic [BANKS-1:0][TAG_W-1:0] ack_tag;
  logic [BANKS-1:0] wake_valid;
  logic [BANKS-1:0][9:0] wake_set;
  logic [BANKS-1:0] wake_credit;
  logic [BANKS-1:0] evict_valid;
  logic [BANKS-1:0][LINE_W-1:0] evict_line;
  logic sweep_done;
  logic parity_error;
  logic [9:0] parity_set;
  logic [2:0] parity_way;
  logic lost_update;

  hn_filter dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in),
    .scan_out                (scan_out),
    .bank0_lookup_valid      (lookup_valid[0]),
    .bank0_lookup_line       (lookup_line[0]),
    .bank0_lookup_tag        (lookup_tag[0]),
    .bank0_lookup_replay     (lookup_replay[0]),
    .bank0_lookup_credit     (lookup_credit[0]),
    .bank0_update_valid      (update_valid[0]),
    .bank0_update_line       (update_line[0]),
    .bank0_update_op         (update_op[0]),
    .bank0_update_core       (update_core[0]),
    .bank0_update_drop_valid (update_drop_valid[0]),
    .bank0_update_drop_core  (update_drop_core[0]),
    .bank0_update_tag        (update_tag[0]),
    .bank0_update_credit     (update_credit[0]),
    .bank0_evict_done        (evict_done[0]),
    .bank0_result_valid      (result_valid[0]),
    .bank0_result_tag        (result_tag[0]),
    .bank0_result_code       (result_code[0]),
    .bank0_result_state      (result_state[0]),
    .bank0_result_presence   (result_presence[0]),
    .bank0_ack_valid         (ack_valid[0]),
    .bank0_ack_tag           (ack_tag[0]),
    .bank0_wake_valid        (wake_valid[0]),
    .bank0_wake_set          (wake_set[0]),
    .bank0_wake_credit       (wake_credit[0]),
    .bank0_evict_valid       (evict_valid[0]),
    .bank0_evict_line        (evict_line[0]),
    .bank1_lookup_valid      (lookup_valid[1]),
    .bank1_lookup_line       (lookup_line[1]),
    .bank1_lookup_tag        (lookup_tag[1]),
    .bank1_lookup_replay     (lookup_replay[1]),
    .bank1_lookup_credit     (lookup_credit[1]),
    .bank1_update_valid      (update_valid[1]),
    .bank1_update_line       (update_line[1]),
    .bank1_update_op         (update_op[1]),
    .bank1_update_core       (update_core[1]),
    .bank1_update_drop_valid (update_drop_valid[1]),
    .bank1_update_drop_core  (update_drop_core[1]),
    .bank1_update_tag        (update_tag[1]),
    .bank1_update_credit     (update_credit[1]),
    .bank1_evict_done        (evict_done[1]),
    .bank1_result_valid      (result_valid[1]),
    .bank1_result_tag        (result_tag[1]),
    .bank1_result_code       (result_code[1]),
    .bank1_result_state      (result_state[1]),
    .bank1_result_presence   (result_presence[1]),
    .bank1_ack_valid         (ack_valid[1]),
    .bank1_ack_tag           (ack_tag[1]),
    .bank1_wake_valid        (wake_valid[1]),
    .bank1_wake_set          (wake_set[1]),
    .bank1_wake_credit       (wake_credit[1]),
    .bank1_evict_valid       (evict_valid[1]),
    .bank1_evict_line        (evict_line[1]),
    .bank2_lookup_valid      (lookup_valid[2]),
    .bank2_lookup_line       (lookup_line[2]),
    .bank2_lookup_tag        (lookup_tag[2]),
    .bank2_lookup_replay     (lookup_replay[2]),
    .bank2_lookup_credit     (lookup_credit[2]),
    .bank2_update_valid      (update_valid[2]),
    .bank2_update_line       (update_line[2]),
    .bank2_update_op         (update_op[2]),
    .bank2_update_core       (update_core[2]),
    .bank2_update_drop_valid (update_drop_valid[2]),
    .bank2_update_drop_core  (update_drop_core[2]),
    .bank2_update_tag        (update_tag[2]),
    .bank2_update_credit     (update_credit[2]),
    .bank2_evict_done        (evict_done[2]),
    .bank2_result_valid      (result_valid[2]),
    .bank2_result_tag        (result_tag[2]),
    .bank2_result_code       (result_code[2]),
    .bank2_result_state      (result_state[2]),
    .bank2_result_presence   (result_presence[2]),
    .bank2_ack_valid         (ack_valid[2]),
    .bank2_ack_tag           (ack_tag[2]),
    .bank2_wake_valid        (wake_valid[2]),
    .bank2_wake_set          (wake_set[2]),
    .bank2_wake_credit       (wake_credit[2]),
    .bank2_evict_valid       (evict_valid[2]),
    .bank2_evict_line        (evict_line[2]),
    .bank3_lookup_valid      (lookup_valid[3]),
    .bank3_lookup_line       (lookup_line[3]),
    .bank3_lookup_tag        (lookup_tag[3]),
    .bank3_lookup_replay     (lookup_replay[3]),
    .bank3_lookup_credit     (lookup_credit[3]),
    .bank3_update_valid      (update_valid[3]),
    .bank3_update_line       (update_line[3]),
    .bank3_update_op         (update_op[3]),
    .bank3_update_core       (update_core[3]),
    .bank3_update_drop_valid (update_drop_valid[3]),
    .bank3_update_drop_core  (update_drop_core[3]),
    .bank3_update_tag        (update_tag[3]),
    .bank3_update_credit     (update_credit[3]),
    .bank3_evict_done        (evict_done[3]),
    .bank3_result_valid      (result_valid[3]),
    .bank3_result_tag        (result_tag[3]),
    .bank3_result_code       (result_code[3]),
    .bank3_result_state      (result_state[3]),
    .bank3_result_presence   (result_presence[3]),
    .bank3_ack_valid         (ack_valid[3]),
    .bank3_ack_tag           (ack_tag[3]),
    .bank3_wake_valid        (wake_valid[3]),
    .bank3_wake_set          (wake_set[3]),
    .bank3_wake_credit       (wake_credit[3]),
    .bank3_evict_valid       (evict_valid[3]),
    .bank3_evict_line        (evict_line[3]),
    .stat_sweep_done         (sweep_done),
    .stat_parity_error       (parity_error),
    .stat_parity_set         (parity_set),
    .stat_parity_way         (parity_way),
    .stat_lost_update        (lost_update)
  );

  real period_ns;
  longint cycle;
  longint max_cycles;
  int errors;
  bit running;

  int lookup_credits [BANKS][GROUPS];
  int update_credits [BANKS][GROUPS];
  logic [TAG_W-1:0] next_tag [BANKS];
  bit result_seen [BANKS][2**TAG_W];
  logic [1:0] seen_code [BANKS][2**TAG_W];
  logic [1:0] seen_state [BANKS][2**TAG_W];
  logic [CORE_PAIRS-1:0] seen_presence [BANKS][2**TAG_W];
  bit result_open [BANKS][2**TAG_W];
  bit ack_seen [BANKS][2**TAG_W];
  bit ack_open [BANKS][2**TAG_W];
  bit woken [1024];
  logic [LINE_W-1:0] evicted [BANKS][$];

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL: cycle %0d: %s", cycle, text);
  endtask

  initial begin
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    max_cycles = 40000;
    if ($value$plusargs("max_cycles=%d", max_cycles)) ;
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    lookup_valid = '0;
    lookup_line = '0;
    lookup_tag = '0;
    lookup_replay = '0;
    update_valid = '0;
    update_line = '0;
    update_op = '0;
    update_core = '0;
    update_drop_valid = '0;
    update_drop_core = '0;
    update_tag = '0;
    evict_done = '0;
    cycle = 0;
    errors = 0;
    running = 0;
    fork
      main_clock();
      run();
    join_none
  end

  // the two halves add up to the period in whole picoseconds
  task automatic main_clock();
    realtime high;
    realtime low;
    high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    forever begin
      #(high) clk = 1'b1;
      #(low) clk = 1'b0;
    end
  endtask

  // lanes from the filter, judged once the reset has acted
  always @(posedge clk) begin
    cycle++;
    if (cycle > max_cycles) begin
      fail($sformatf("run exceeded %0d cycles", max_cycles));
      finish_run();
    end
    if (running) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int group = 0; group < GROUPS; group++) begin
          if (lookup_credit[bank][group] === 1'b1) lookup_credits[bank][group]++;
          if (update_credit[bank][group] === 1'b1) update_credits[bank][group]++;
          if (lookup_credits[bank][group] > LOOKUP_SLOTS)
            fail($sformatf("bank %0d holds %0d lookup credits of group %0d", bank, lookup_credits[bank][group], group));
          if (update_credits[bank][group] > UPDATE_SLOTS)
            fail($sformatf("bank %0d holds %0d update credits of group %0d", bank, update_credits[bank][group], group));
        end
        if ($isunknown({result_valid[bank], ack_valid[bank], wake_valid[bank], evict_valid[bank], lookup_credit[bank], update_credit[bank]}))
          fail($sformatf("a valid or credit of bank %0d is unknown", bank));
        if (result_valid[bank] === 1'b1) begin
          if (!result_open[bank][result_tag[bank]])
            fail($sformatf("bank %0d: result for tag 0x%02h, which has no lookup waiting", bank, result_tag[bank]));
          result_open[bank][result_tag[bank]] = 0;
          result_seen[bank][result_tag[bank]] = 1;
          seen_code[bank][result_tag[bank]] = result_code[bank];
          seen_state[bank][result_tag[bank]] = result_state[bank];
          seen_presence[bank][result_tag[bank]] = result_presence[bank];
        end
        if (ack_valid[bank] === 1'b1) begin
          if (!ack_open[bank][ack_tag[bank]])
            fail($sformatf("bank %0d: acknowledge for tag 0x%02h, which has no update waiting", bank, ack_tag[bank]));
          ack_open[bank][ack_tag[bank]] = 0;
          ack_seen[bank][ack_tag[bank]] = 1;
        end
        if (evict_valid[bank] === 1'b1) evicted[bank].push_back(evict_line[bank]);
        if (wake_valid[bank] !== wake_valid[0] || (wake_valid[0] === 1'b1 && wake_set[bank] !== wake_set[0]))
          fail($sformatf("bank %0d sees another wake than bank 0", bank));
      end
      if (wake_valid[0] === 1'b1) woken[wake_set[0]] = 1;
      if (parity_error !== 1'b0) fail("parity error without a flipped bit");
      if (lost_update !== 1'b0) fail("an update found no way for its line");
    end
  end

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // a line of the given set that maps to the given bank
  function automatic logic [LINE_W-1:0] line_in(input logic [9:0] set, input logic [27:0] tag, input int bank);
    logic [LINE_W-1:0] line;
    for (int step = 0; step < 64; step++) begin
      line = line_of(tag + 28'(step), set);
      if (bank_of(line) == 2'(bank)) return line;
    end
    return line;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // lookups
  task automatic send_lookup(input logic [LINE_W-1:0] line, input bit replay, output logic [TAG_W-1:0] tag);
    int bank;
    int group;
    int waited;
    bank = int'(bank_of(line));
    group = int'(group_of(line));
    waited = 0;
    @(negedge clk);
    while (lookup_credits[bank][group] == 0 || lookup_valid[bank]) begin
      if (++waited > 1000) begin
        fail($sformatf("bank %0d waits for a lookup credit of group %0d", bank, group));
        finish_run();
      end
      @(negedge clk);
    end
    tag = next_tag[bank];
    next_tag[bank] = next_tag[bank] + 1'b1;
    lookup_credits[bank][group]--;
    result_seen[bank][tag] = 0;
    result_open[bank][tag] = 1;
    lookup_valid[bank] = 1'b1;
    lookup_line[bank] = line;
    lookup_tag[bank] = tag;
    lookup_replay[bank] = replay;
    @(negedge clk);
    lookup_valid[bank] = 1'b0;
  endtask

  task automatic wait_result(input logic [LINE_W-1:0] line, input logic [TAG_W-1:0] tag,
                             output logic [1:0] code, output logic [1:0] state, output logic [CORE_PAIRS-1:0] presence);
    int bank;
    int waited;
    bank = int'(bank_of(line));
    waited = 0;
    while (!result_seen[bank][tag]) begin
      if (++waited > 1000) begin
        fail($sformatf("no result for line 0x%010h in bank %0d", line, bank));
        finish_run();
      end
      @(negedge clk);
    end
    code = seen_code[bank][tag];
    state = seen_state[bank][tag];
    presence = seen_presence[bank][tag];
  endtask

  task automatic expect_result(input string what, input logic [LINE_W-1:0] line, input logic [TAG_W-1:0] tag,
                               input logic [1:0] code, input bit check_state, input logic [1:0] state,
                               input logic [CORE_PAIRS-1:0] presence);
    logic [1:0] got_code;
    logic [1:0] got_state;
    logic [CORE_PAIRS-1:0] got_presence;
    wait_result(line, tag, got_code, got_state, got_presence);
    if (code != RESULT_HIT) begin
      state = WAY_INVALID;
      presence = '0;
      check_state = 1;
    end
    if (got_code !== code || (check_state && got_state !== state) || got_presence !== presence)
      fail($sformatf("%s: line 0x%010h (set 0x%03h) gave code %0d state %0d presence 0x%08h, expected code %0d%s presence 0x%08h",
                     what, line, set_of(line), got_code, got_state, got_presence, code,
                     check_state ? $sformatf(" state %0d", state) : "", presence));
  endtask

  task automatic lookup(input string what, input logic [LINE_W-1:0] line, input bit replay, input logic [1:0] code,
                        input bit check_state, input logic [1:0] state, input logic [CORE_PAIRS-1:0] presence);
    logic [TAG_W-1:0] tag;
    send_lookup(line, replay, tag);
    expect_result(what, line, tag, code, check_state, state, presence);
  endtask

  // updates, each waited for until its acknowledge
  task automatic update(input logic [LINE_W-1:0] line, input logic [1:0] op, input int core,
                        input bit drop_valid, input int drop_core);
    int bank;
    int group;
    int waited;
    logic [TAG_W-1:0] tag;
    bank = int'(bank_of(line));
    group = int'(group_of(line));
    waited = 0;
    @(negedge clk);
    while (update_credits[bank][group] == 0) begin
      if (++waited > 1000) begin
        fail($sformatf("bank %0d waits for an update credit of group %0d", bank, group));
        finish_run();
      end
      @(negedge clk);
    end
    tag = next_tag[bank];
    next_tag[bank] = next_tag[bank] + 1'b1;
    update_credits[bank][group]--;
    ack_seen[bank][tag] = 0;
    ack_open[bank][tag] = 1;
    update_valid[bank] = 1'b1;
    update_line[bank] = line;
    update_op[bank] = op;
    update_core[bank] = CORE_W'(core);
    update_drop_valid[bank] = drop_valid;
    update_drop_core[bank] = CORE_W'(drop_core);
    update_tag[bank] = tag;
    @(negedge clk);
    update_valid[bank] = 1'b0;
    waited = 0;
    while (!ack_seen[bank][tag]) begin
      if (++waited > 1000) begin
        fail($sformatf("no acknowledge for the update of line 0x%010h in bank %0d", line, bank));
        finish_run();
      end
      @(negedge clk);
    end
  endtask

  function automatic logic [CORE_PAIRS-1:0] core_bit(input int core);
    return CORE_PAIRS'(1) << core;
  endfunction

  // Lookups sent right after the reset wait for the sweep, which leaves every
  // way invalid, so each misses and its claim must still be there afterwards.
  task automatic lookups_in_sweep();
    logic [LINE_W-1:0] lines [GROUPS*BANKS];
    logic [TAG_W-1:0] tags [GROUPS*BANKS];
    int index;
    for (int group = 0; group < GROUPS; group++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        index = group * BANKS + bank;
        lines[index] = line_in({2'(group), 8'(8'h11 + 8'(index))}, 28'h1234_500 + 28'(index * 64), bank);
        send_lookup(lines[index], 1'b0, tags[index]);
      end
    end
    if (sweep_done !== 1'b0) fail("the lookups of the sweep case were not all sent during the sweep");
    for (int i = 0; i < GROUPS * BANKS; i++) begin
      expect_result("lookup sent during the sweep", lines[i], tags[i], RESULT_MISS, 0, WAY_INVALID, '0);
    end
    while (sweep_done !== 1'b1) @(negedge clk);
    for (int i = 0; i < GROUPS * BANKS; i++) begin
      lookup("lookup of a line claimed during the sweep", lines[i], 1'b0, RESULT_HIT, 0, WAY_INVALID, '0);
      update(lines[i], UPDATE_REMOVE, 0, 1'b0, 0);
    end
  endtask

  // Eight lines fill one set of the group, so that each state is reported
  // from every way, whichever way each line was given.
  task automatic states_in_group(input int group);
    logic [9:0] set;
    logic [LINE_W-1:0] lines [9];
    logic [LINE_W-1:0] victim;
    logic [TAG_W-1:0] parked_tag;
    int victim_index;
    int victim_bank;

    set = {2'(group), 8'(8'h5a + 8'(group * 37))};
    for (int i = 0; i < 9; i++) begin
      lines[i] = line_of(28'h0abc_000 + 28'(group * 16 + i), set);
    end

    // fill
    for (int i = 0; i < 8; i++) begin
      lookup("miss that fills the set", lines[i], 1'b0, RESULT_MISS, 0, WAY_INVALID, '0);
    end

    // shared by two core pairs
    for (int i = 0; i < 8; i++) begin
      update(lines[i], UPDATE_SHARE, i, 1'b0, 0);
      update(lines[i], UPDATE_SHARE, i + 8, 1'b0, 0);
    end
    for (int i = 0; i < 8; i++) begin
      lookup("hit on a shared line", lines[i], 1'b0, RESULT_HIT, 1, WAY_SHARED, core_bit(i) | core_bit(i + 8));
    end

    // unique in a third core pair
    for (int i = 0; i < 8; i++) begin
      update(lines[i], UPDATE_UNIQUE, i + 16, 1'b0, 0);
    end
    for (int i = 0; i < 8; i++) begin
      lookup("hit on a unique line", lines[i], 1'b0, RESULT_HIT, 1, WAY_UNIQUE, core_bit(i + 16));
    end

    // a ninth line parks, and one of the eight is evicted to its own bank
    for (int bank = 0; bank < BANKS; bank++) evicted[bank].delete();
    send_lookup(lines[8], 1'b0, parked_tag);
    expect_result("miss to a full set", lines[8], parked_tag, RESULT_PARK_SET, 0, WAY_INVALID, '0);
    victim_bank = -1;
    for (int waited = 0; waited < 200 && victim_bank < 0; waited++) begin
      @(negedge clk);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (evicted[bank].size() != 0) victim_bank = bank;
      end
    end
    if (victim_bank < 0) begin
      fail($sformatf("no eviction for the full set 0x%03h", set));
      return;
    end
    victim = evicted[victim_bank][0];
    victim_index = -1;
    for (int i = 0; i < 8; i++) begin
      if (lines[i] == victim) victim_index = i;
    end
    if (victim_index < 0 || int'(bank_of(victim)) != victim_bank) begin
      fail($sformatf("eviction of line 0x%010h to bank %0d, which is no line of set 0x%03h in its own bank", victim, victim_bank, set));
      return;
    end
    lookup("hit on an evicting line", victim, 1'b0, RESULT_HIT, 1, WAY_EVICTING, core_bit(victim_index + 16));

    // the eviction ends, the set is woken and the parked miss takes the way
    woken[set] = 0;
    update(victim, UPDATE_FREE, 0, 1'b0, 0);
    @(negedge clk);
    evict_done[victim_bank] = 1'b1;
    @(negedge clk);
    evict_done[victim_bank] = 1'b0;
    for (int waited = 0; waited < 50 && !woken[set]; waited++) @(negedge clk);
    if (!woken[set]) fail($sformatf("no wake for set 0x%03h after its eviction freed a way", set));
    lookup("replay after the wake", lines[8], 1'b1, RESULT_MISS, 0, WAY_INVALID, '0);

    // empty the set again
    for (int i = 0; i < 9; i++) begin
      if (i != victim_index) update(lines[i], UPDATE_REMOVE, i == 8 ? 0 : i + 16, 1'b0, 0);
    end
  endtask

  task automatic run();
    for (int bank = 0; bank < BANKS; bank++) begin
      next_tag[bank] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        lookup_credits[bank][group] = LOOKUP_SLOTS;
        update_credits[bank][group] = UPDATE_SLOTS;
      end
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    running = 1;
    wait_cycles(2);
    lookups_in_sweep();
    for (int group = 0; group < GROUPS; group++) begin
      states_in_group(group);
    end
    wait_cycles(20);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (lookup_credits[bank][group] != LOOKUP_SLOTS || update_credits[bank][group] != UPDATE_SLOTS)
          fail($sformatf("bank %0d holds %0d lookup and %0d update credits of group %0d at the end", bank,
                         lookup_credits[bank][group], update_credits[bank][group], group));
      end
    end
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  endtask

endmodule
