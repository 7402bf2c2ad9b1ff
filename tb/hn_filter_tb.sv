module hn_filter_tb;
  import hn_pkg::*;
  import hn_filter_ref::*;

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

  localparam int MAX_LINES = 512;
  localparam int WAIT_LIMIT = 400;
  localparam int SWEEP_CYCLES = 258;

  // states of a line agent
  localparam int L_IDLE = 0;
  localparam int L_LOOKUP = 1;
  localparam int L_HOLD = 2;
  localparam int L_UPDATE = 3;
  localparam int L_PARK_SET = 4;
  localparam int L_PARK_CREDIT = 5;
  localparam int L_READY = 6;

  real period_ns;
  longint cycle;
  longint max_cycles;
  longint reset_cycle;
  int errors;
  bit running;
  bit released;
  bit stepping_a1;
  string test;
  int seed;

  filter_model model;

  // lanes as the banks keep them
  int lookup_credits [BANKS][GROUPS];
  int update_credits [BANKS][GROUPS];
  logic [TAG_W-1:0] next_lookup_tag [BANKS];
  logic [TAG_W-1:0] next_update_tag [BANKS];
  bit lookup_open [BANKS][2**TAG_W];
  logic [LINE_W-1:0] lookup_line_of [BANKS][2**TAG_W];
  bit lookup_replay_of [BANKS][2**TAG_W];
  int lookup_agent [BANKS][2**TAG_W];
  longint lookup_sent_at [BANKS][2**TAG_W];
  bit result_seen [BANKS][2**TAG_W];
  longint result_at [BANKS][2**TAG_W];
  logic [1:0] seen_code [BANKS][2**TAG_W];
  logic [1:0] seen_state [BANKS][2**TAG_W];
  logic [CORE_PAIRS-1:0] seen_presence [BANKS][2**TAG_W];
  bit update_open [BANKS][2**TAG_W];
  int update_agent [BANKS][2**TAG_W];
  logic [LINE_W-1:0] update_line_of [BANKS][2**TAG_W];
  longint update_sent_at [BANKS][2**TAG_W];
  bit ack_seen [BANKS][2**TAG_W];
  longint ack_at [BANKS][2**TAG_W];
  logic [TAG_W-1:0] update_order [BANKS][GROUPS][$];
  int updates_sent [BANKS][GROUPS];
  int updates_credited [BANKS][GROUPS];
  int updates_acked [BANKS][GROUPS];
  int evictions_held [BANKS];
  logic [LINE_W-1:0] evicted [BANKS][$];
  longint done_queue [BANKS][$];
  bit done_any [8];
  longint done_log_cycle [$];
  int done_log_bank [$];
  longint wake_log_cycle [$];
  int wake_log_set [$];
  longint credit_wake_count;

  // results and acknowledges in the order they arrived, for the order cases
  int arrival_kind [$];
  int arrival_bank [$];
  logic [TAG_W-1:0] arrival_tag [$];
  longint arrival_cycle [$];

  // line agents of the random runs
  int agents;
  logic [LINE_W-1:0] agent_line [MAX_LINES];
  int agent_state [MAX_LINES];
  bit agent_replay [MAX_LINES];
  bit agent_evict [MAX_LINES];
  logic [1:0] agent_op [MAX_LINES];
  int agent_core [MAX_LINES];
  bit agent_drop_valid [MAX_LINES];
  int agent_drop_core [MAX_LINES];
  logic [CORE_PAIRS-1:0] agent_presence [MAX_LINES];
  int agent_index [logic [LINE_W-1:0]];
  int set_busy [1024];
  bit set_exclusive [1024];
  int set_draining [1024];
  bit random_on;
  bit stop_banks;
  bit first_lookups_on;
  int lookup_percent;
  int update_percent;
  int remove_percent;
  int done_delay_max;
  int slow_done_percent;
  longint lookups_sent;
  longint updates_sent_total;
  int codes_seen [4];
  int states_seen [4];
  longint parks;
  longint lost_marks;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL: cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    max_cycles = 100000;
    if ($value$plusargs("max_cycles=%d", max_cycles)) ;
    test = "workload";
    if ($value$plusargs("test=%s", test)) ;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) ;
    stepping_a1 = $test$plusargs("stepping=a1");
    model = new();
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    idle_lanes();
    evict_done = '0;
    cycle = 0;
    errors = 0;
    running = 0;
    released = 0;
    lookups_sent = 0;
    updates_sent_total = 0;
    parks = 0;
    lost_marks = 0;
    credit_wake_count = 0;
    for (int i = 0; i < 4; i++) begin
      codes_seen[i] = 0;
      states_seen[i] = 0;
    end
    random_on = 0;
    stop_banks = 0;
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

  function automatic void idle_lanes();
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
  endfunction

  function automatic logic [CORE_PAIRS-1:0] core_bit(input int core);
    return CORE_PAIRS'(1) << core;
  endfunction

  // a line of the given set that maps to the given bank
  function automatic logic [LINE_W-1:0] line_in(input logic [9:0] set, input logic [27:0] tag, input int bank);
    logic [LINE_W-1:0] line;
    for (int step = 0; step < 64; step++) begin
      line = line_of(tag + 28'(step), set);
      if (bank_of(line) == 2'(bank)) return line;
    end
    return line;
  endfunction

  // bench state after a reset of the filter
  task automatic clear_state();
    model.reset();
    for (int bank = 0; bank < BANKS; bank++) begin
      next_lookup_tag[bank] = '0;
      next_update_tag[bank] = '0;
      evictions_held[bank] = 0;
      evicted[bank].delete();
      done_queue[bank].delete();
      for (int group = 0; group < GROUPS; group++) begin
        lookup_credits[bank][group] = LOOKUP_SLOTS;
        update_credits[bank][group] = UPDATE_SLOTS;
        update_order[bank][group].delete();
        updates_sent[bank][group] = 0;
        updates_credited[bank][group] = 0;
        updates_acked[bank][group] = 0;
      end
      for (int tag = 0; tag < 2**TAG_W; tag++) begin
        lookup_open[bank][tag] = 0;
        update_open[bank][tag] = 0;
        result_seen[bank][tag] = 0;
        ack_seen[bank][tag] = 0;
      end
    end
    for (int i = 0; i < 8; i++) done_any[i] = 0;
    done_log_cycle.delete();
    done_log_bank.delete();
    for (int set = 0; set < 1024; set++) begin
      set_busy[set] = 0;
      set_exclusive[set] = 0;
      set_draining[set] = 0;
    end
    for (int i = 0; i < agents; i++) begin
      agent_state[i] = L_IDLE;
      agent_replay[i] = 0;
      agent_evict[i] = 0;
    end
  endtask

  // Reset of the filter. Judging starts once the reset has been sampled high,
  // when every output holds its reset value.
  task automatic reset_filter(input int low_cycles);
    @(negedge clk);
    running = 0;
    rst_n = 1'b0;
    idle_lanes();
    evict_done = '0;
    repeat (low_cycles) @(negedge clk);
    clear_state();
    rst_n = 1'b1;
    released = 1;
    while (released) @(posedge clk);
  endtask

  // lanes from the filter, judged every cycle
  always @(posedge clk) begin
    cycle++;
    if (cycle > max_cycles) begin
      fail($sformatf("run exceeded %0d cycles", max_cycles));
      report_agents();
      finish_run();
    end
    if (released) begin
      reset_cycle = cycle;
      released = 0;
      running = 1;
    end
    if (running) observe();
  end

  task automatic observe();
    int seen_credits [BANKS];
    bit group_result [GROUPS];
    bit bank_marked [BANKS];
    bit evict_due [BANKS];
    logic [LINE_W-1:0] evict_due_line [BANKS];
    logic [TAG_W-1:0] tag;
    logic [LINE_W-1:0] line;
    outcome_t outcome;
    bit won;
    int group;
    int set;
    int agent;
    bit done_now;

    // eviction credits that this cycle's compares saw
    while (done_log_cycle.size() != 0 && done_log_cycle[0] <= cycle - 4) begin
      model.credits[done_log_bank[0]]++;
      void'(done_log_cycle.pop_front());
      void'(done_log_bank.pop_front());
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      seen_credits[bank] = model.credits[bank];
      bank_marked[bank] = 0;
      evict_due[bank] = 0;
      evict_due_line[bank] = '0;
    end
    for (int g = 0; g < GROUPS; g++) group_result[g] = 0;

    for (int bank = 0; bank < BANKS; bank++) begin
      if ($isunknown({result_valid[bank], ack_valid[bank], wake_valid[bank], wake_credit[bank], evict_valid[bank],
                      lookup_credit[bank], update_credit[bank]}))
        fail($sformatf("a valid or credit of bank %0d is unknown", bank));
    end
    if ($isunknown({sweep_done, parity_error, lost_update})) fail("a status output is unknown");

    // results, in the order of the groups' compares
    for (int g = 0; g < GROUPS; g++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (result_valid[bank] !== 1'b1) continue;
        tag = result_tag[bank];
        if (!lookup_open[bank][tag]) begin
          if (g == 0) fail($sformatf("bank %0d: result for tag 0x%02h, which has no lookup waiting", bank, tag));
          continue;
        end
        line = lookup_line_of[bank][tag];
        if (int'(group_of(line)) != g) continue;
        if (group_result[g]) fail($sformatf("group %0d sends two results in one cycle", g));
        group_result[g] = 1;
        if (sweep_done !== 1'b1) fail($sformatf("bank %0d: a result during the sweep", bank));
        if (lookup_credit[bank][g] !== 1'b1)
          fail($sformatf("bank %0d: result from group %0d without its lookup credit", bank, g));
        outcome = model.compare(line, lookup_replay_of[bank][tag], seen_credits, cycle);
        won = 0;
        if (outcome.mark) begin
          won = !bank_marked[outcome.victim_bank];
          bank_marked[outcome.victim_bank] = 1;
          if (won) begin
            evict_due[outcome.victim_bank] = 1;
            evict_due_line[outcome.victim_bank] = outcome.victim_line;
          end else begin
            lost_marks++;
          end
        end
        if (result_code[bank] !== outcome.code || result_state[bank] !== outcome.state
            || result_presence[bank] !== outcome.presence)
          fail($sformatf("bank %0d: line 0x%010h (set 0x%03h%s) gave code %0d state %0d presence 0x%08h, expected code %0d state %0d presence 0x%08h",
                         bank, line, set_of(line), lookup_replay_of[bank][tag] ? ", replay" : "", result_code[bank],
                         result_state[bank], result_presence[bank], outcome.code, outcome.state, outcome.presence));
        model.commit(line, lookup_replay_of[bank][tag], outcome, won, cycle);
        codes_seen[outcome.code]++;
        if (outcome.code == RESULT_HIT) states_seen[outcome.state]++;
        lookup_open[bank][tag] = 0;
        result_seen[bank][tag] = 1;
        result_at[bank][tag] = cycle;
        seen_code[bank][tag] = result_code[bank];
        seen_state[bank][tag] = result_state[bank];
        seen_presence[bank][tag] = result_presence[bank];
        arrival_kind.push_back(0);
        arrival_bank.push_back(bank);
        arrival_tag.push_back(tag);
        arrival_cycle.push_back(cycle);
        set = int'(set_of(line));
        set_busy[set]--;
        agent = lookup_agent[bank][tag];
        if (agent >= 0) agent_result(agent, outcome.code, result_presence[bank]);
      end
    end

    // lookup credits come back with the results and with nothing else
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (lookup_credit[bank][g] === 1'b1) begin
          lookup_credits[bank][g]++;
          if (!(result_valid[bank] === 1'b1 && group_result[g] && result_seen[bank][result_tag[bank]]
                && result_at[bank][result_tag[bank]] == cycle
                && int'(group_of(lookup_line_of[bank][result_tag[bank]])) == g))
            fail($sformatf("bank %0d: lookup credit of group %0d without its result", bank, g));
          if (lookup_credits[bank][g] > LOOKUP_SLOTS)
            fail($sformatf("bank %0d holds %0d lookup credits of group %0d", bank, lookup_credits[bank][g], g));
        end
      end
    end

    // evictions: the winning marks of this cycle's compares, each to its own bank
    for (int bank = 0; bank < BANKS; bank++) begin
      if (evict_valid[bank] === 1'b1) begin
        if (!evict_due[bank])
          fail($sformatf("bank %0d: eviction of line 0x%010h, which no compare marked", bank, evict_line[bank]));
        else if (evict_line[bank] !== evict_due_line[bank])
          fail($sformatf("bank %0d: eviction of line 0x%010h, expected 0x%010h", bank, evict_line[bank], evict_due_line[bank]));
        evictions_held[bank]++;
        if (evictions_held[bank] > EVICT_ENTRIES)
          fail($sformatf("bank %0d holds %0d evictions", bank, evictions_held[bank]));
        evicted[bank].push_back(evict_line[bank]);
        if (agent_index.exists(evict_line[bank])) agent_evicted(agent_index[evict_line[bank]]);
      end else if (evict_due[bank]) begin
        fail($sformatf("bank %0d: no eviction of line 0x%010h", bank, evict_due_line[bank]));
      end
    end

    // acknowledges, in order within each group
    for (int bank = 0; bank < BANKS; bank++) begin
      if (ack_valid[bank] !== 1'b1) continue;
      tag = ack_tag[bank];
      if (!update_open[bank][tag]) begin
        fail($sformatf("bank %0d: acknowledge for tag 0x%02h, which has no update waiting", bank, tag));
        continue;
      end
      group = 0;
      for (int g = 0; g < GROUPS; g++) begin
        if (update_order[bank][g].size() != 0 && update_order[bank][g][0] == tag) group = g;
      end
      if (update_order[bank][group].size() == 0 || update_order[bank][group][0] != tag) begin
        fail($sformatf("bank %0d: acknowledge for tag 0x%02h ahead of an older update of its group", bank, tag));
      end else begin
        void'(update_order[bank][group].pop_front());
        updates_acked[bank][group]++;
        if (updates_acked[bank][group] > updates_credited[bank][group])
          fail($sformatf("bank %0d: acknowledge for tag 0x%02h before its update credit", bank, tag));
      end
      update_open[bank][tag] = 0;
      set_busy[int'(set_of(update_line_of[bank][tag]))]--;
      ack_seen[bank][tag] = 1;
      ack_at[bank][tag] = cycle;
      arrival_kind.push_back(1);
      arrival_bank.push_back(bank);
      arrival_tag.push_back(tag);
      arrival_cycle.push_back(cycle);
      agent = update_agent[bank][tag];
      if (agent >= 0) agent_acked(agent);
    end

    // update credits return when the update is read
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (update_credit[bank][g] === 1'b1) begin
          update_credits[bank][g]++;
          updates_credited[bank][g]++;
          if (updates_credited[bank][g] > updates_sent[bank][g])
            fail($sformatf("bank %0d: update credit of group %0d for no update", bank, g));
          if (update_credits[bank][g] > UPDATE_SLOTS)
            fail($sformatf("bank %0d holds %0d update credits of group %0d", bank, update_credits[bank][g], g));
        end
      end
    end

    // wakes go to every bank alike; each names a set that the model frees
    for (int bank = 1; bank < BANKS; bank++) begin
      if (wake_valid[bank] !== wake_valid[0] || (wake_valid[0] === 1'b1 && wake_set[bank] !== wake_set[0])
          || wake_credit[bank] !== wake_credit[0])
        fail($sformatf("bank %0d sees another wake than bank 0", bank));
    end
    if (wake_valid[0] === 1'b1) begin
      set = int'(wake_set[0]);
      if (sweep_done !== 1'b1) fail("a wake during the sweep");
      if (model.wakes_due[set] == 0) fail($sformatf("wake of set 0x%03h, which nothing freed", set));
      else model.wakes_due[set]--;
      wake_log_cycle.push_back(cycle);
      wake_log_set.push_back(set);
      agents_woken(set, 0);
    end
    if (wake_credit[0] !== done_any[(cycle - 3) % 8])
      fail($sformatf("eviction credit wake is %b, three cycles after evict_done %b", wake_credit[0], done_any[(cycle - 3) % 8]));
    if (wake_credit[0] === 1'b1) begin
      credit_wake_count++;
      agents_woken(0, 1);
    end

    // status
    if (parity_error !== 1'b0) fail("parity error without a flipped bit");
    if (lost_update !== 1'b0) fail("an update found no way for its line");
    if (sweep_done !== (cycle >= reset_cycle + SWEEP_CYCLES))
      fail($sformatf("sweep done is %b %0d cycles after the reset", sweep_done, cycle - reset_cycle));

    // inputs sampled at this edge
    done_now = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (evict_done[bank] === 1'b1) begin
        done_log_cycle.push_back(cycle);
        done_log_bank.push_back(bank);
        done_now = 1;
        evictions_held[bank]--;
        if (evictions_held[bank] < 0) fail($sformatf("bank %0d: evict_done without an eviction", bank));
      end
      if (lookup_valid[bank] === 1'b1) lookup_sent_at[bank][lookup_tag[bank]] = cycle;
      if (update_valid[bank] === 1'b1) update_sent_at[bank][update_tag[bank]] = cycle;
    end
    done_any[cycle % 8] = done_now;

    // every lookup and update is answered in time
    if (cycle % 64 == 0) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int t = 0; t < 2**TAG_W; t++) begin
          if (lookup_open[bank][t] && cycle - lookup_sent_at[bank][t] > WAIT_LIMIT)
            fail($sformatf("bank %0d: no result for line 0x%010h after %0d cycles", bank, lookup_line_of[bank][t], WAIT_LIMIT));
          if (update_open[bank][t] && cycle - update_sent_at[bank][t] > WAIT_LIMIT)
            fail($sformatf("bank %0d: no acknowledge for tag 0x%02h after %0d cycles", bank, t, WAIT_LIMIT));
        end
      end
    end
  endtask

  // sending on the lanes, one lookup and one update a bank a cycle; the
  // caller is at a falling edge and clears the valid at the next one
  function automatic logic [TAG_W-1:0] take_lookup_tag(input int bank);
    logic [TAG_W-1:0] tag;
    tag = next_lookup_tag[bank];
    while (lookup_open[bank][tag]) tag++;
    next_lookup_tag[bank] = tag + 1'b1;
    return tag;
  endfunction

  function automatic logic [TAG_W-1:0] take_update_tag(input int bank);
    logic [TAG_W-1:0] tag;
    tag = next_update_tag[bank];
    while (update_open[bank][tag]) tag++;
    next_update_tag[bank] = tag + 1'b1;
    return tag;
  endfunction

  function automatic logic [TAG_W-1:0] drive_lookup(input logic [LINE_W-1:0] line, input bit replay, input int agent);
    int bank;
    int group;
    logic [TAG_W-1:0] tag;
    bank = int'(bank_of(line));
    group = int'(group_of(line));
    tag = take_lookup_tag(bank);
    if (lookup_credits[bank][group] <= 0) fail($sformatf("bank %0d sends a lookup without a credit", bank));
    lookup_credits[bank][group]--;
    lookup_open[bank][tag] = 1;
    lookup_line_of[bank][tag] = line;
    lookup_replay_of[bank][tag] = replay;
    lookup_agent[bank][tag] = agent;
    lookup_sent_at[bank][tag] = cycle + 1;
    result_seen[bank][tag] = 0;
    set_busy[int'(set_of(line))]++;
    lookup_valid[bank] = 1'b1;
    lookup_line[bank] = line;
    lookup_tag[bank] = tag;
    lookup_replay[bank] = replay;
    lookups_sent++;
    return tag;
  endfunction

  function automatic logic [TAG_W-1:0] drive_update(input logic [LINE_W-1:0] line, input logic [1:0] op, input int core,
                                                    input bit drop_valid, input int drop_core, input int agent);
    int bank;
    int group;
    logic [TAG_W-1:0] tag;
    bank = int'(bank_of(line));
    group = int'(group_of(line));
    tag = take_update_tag(bank);
    if (update_credits[bank][group] <= 0) fail($sformatf("bank %0d sends an update without a credit", bank));
    update_credits[bank][group]--;
    updates_sent[bank][group]++;
    update_order[bank][group].push_back(tag);
    update_open[bank][tag] = 1;
    update_agent[bank][tag] = agent;
    update_line_of[bank][tag] = line;
    update_sent_at[bank][tag] = cycle + 1;
    ack_seen[bank][tag] = 0;
    set_busy[int'(set_of(line))]++;
    void'(model.update(line, op, core, drop_valid, drop_core));
    update_valid[bank] = 1'b1;
    update_line[bank] = line;
    update_op[bank] = op;
    update_core[bank] = CORE_W'(core);
    update_drop_valid[bank] = drop_valid;
    update_drop_core[bank] = CORE_W'(drop_core);
    update_tag[bank] = tag;
    updates_sent_total++;
    return tag;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send_lookup(input logic [LINE_W-1:0] line, input bit replay, output logic [TAG_W-1:0] tag);
    int bank;
    int group;
    int waited;
    bank = int'(bank_of(line));
    group = int'(group_of(line));
    waited = 0;
    @(negedge clk);
    while (lookup_credits[bank][group] == 0 || lookup_valid[bank]) begin
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("bank %0d waits for a lookup credit of group %0d", bank, group));
        finish_run();
      end
      @(negedge clk);
    end
    tag = drive_lookup(line, replay, -1);
    @(negedge clk);
    lookup_valid[bank] = 1'b0;
  endtask

  task automatic wait_result(input logic [LINE_W-1:0] line, input logic [TAG_W-1:0] tag, output logic [1:0] code,
                             output logic [1:0] state, output logic [CORE_PAIRS-1:0] presence);
    int bank;
    int waited;
    bank = int'(bank_of(line));
    waited = 0;
    while (!result_seen[bank][tag]) begin
      if (++waited > WAIT_LIMIT) begin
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
                               input logic [1:0] code, input logic [1:0] state, input logic [CORE_PAIRS-1:0] presence);
    logic [1:0] got_code;
    logic [1:0] got_state;
    logic [CORE_PAIRS-1:0] got_presence;
    wait_result(line, tag, got_code, got_state, got_presence);
    if (got_code !== code || got_state !== state || got_presence !== presence)
      fail($sformatf("%s: line 0x%010h (set 0x%03h) gave code %0d state %0d presence 0x%08h, expected code %0d state %0d presence 0x%08h",
                     what, line, set_of(line), got_code, got_state, got_presence, code, state, presence));
  endtask

  task automatic lookup(input string what, input logic [LINE_W-1:0] line, input bit replay, input logic [1:0] code,
                        input logic [1:0] state, input logic [CORE_PAIRS-1:0] presence);
    logic [TAG_W-1:0] tag;
    send_lookup(line, replay, tag);
    expect_result(what, line, tag, code, state, presence);
  endtask

  task automatic send_update(input logic [LINE_W-1:0] line, input logic [1:0] op, input int core, input bit drop_valid,
                             input int drop_core, output logic [TAG_W-1:0] tag);
    int bank;
    int group;
    int waited;
    bank = int'(bank_of(line));
    group = int'(group_of(line));
    waited = 0;
    @(negedge clk);
    while (update_credits[bank][group] == 0 || update_valid[bank]) begin
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("bank %0d waits for an update credit of group %0d", bank, group));
        finish_run();
      end
      @(negedge clk);
    end
    tag = drive_update(line, op, core, drop_valid, drop_core, -1);
    @(negedge clk);
    update_valid[bank] = 1'b0;
  endtask

  task automatic wait_ack(input logic [LINE_W-1:0] line, input logic [TAG_W-1:0] tag);
    int bank;
    int waited;
    bank = int'(bank_of(line));
    waited = 0;
    while (!ack_seen[bank][tag]) begin
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("no acknowledge for the update of line 0x%010h in bank %0d", line, bank));
        finish_run();
      end
      @(negedge clk);
    end
  endtask

  task automatic update(input logic [LINE_W-1:0] line, input logic [1:0] op, input int core, input bit drop_valid,
                        input int drop_core);
    logic [TAG_W-1:0] tag;
    send_update(line, op, core, drop_valid, drop_core, tag);
    wait_ack(line, tag);
  endtask

  task automatic pulse_evict_done(input int bank);
    @(negedge clk);
    evict_done[bank] = 1'b1;
    @(negedge clk);
    evict_done[bank] = 1'b0;
  endtask

  task automatic settle(input int count);
    wait_cycles(count);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (lookup_credits[bank][group] != LOOKUP_SLOTS || update_credits[bank][group] != UPDATE_SLOTS)
          fail($sformatf("bank %0d holds %0d lookup and %0d update credits of group %0d at rest", bank,
                         lookup_credits[bank][group], update_credits[bank][group], group));
      end
    end
    for (int set = 0; set < 1024; set++) begin
      if (model.wakes_due[set] != 0) fail($sformatf("set 0x%03h is still owed %0d wakes", set, model.wakes_due[set]));
    end
  endtask

  // agents
  function automatic bit set_open(input int set);
    return !set_exclusive[set] && set_draining[set] == 0;
  endfunction

  function automatic void agent_to_idle(input int agent);
    agent_state[agent] = L_IDLE;
    if (agent_evict[agent]) begin
      agent_state[agent] = L_HOLD;
      agent_op[agent] = UPDATE_FREE;
      agent_core[agent] = 0;
      agent_drop_valid[agent] = 0;
      agent_drop_core[agent] = 0;
      set_draining[int'(set_of(agent_line[agent]))]++;
    end
  endfunction

  function automatic void agent_result(input int agent, input logic [1:0] code, input logic [CORE_PAIRS-1:0] presence);
    int pick;
    int core;
    if (code == RESULT_PARK_SET || code == RESULT_PARK_CREDIT) begin
      agent_state[agent] = code == RESULT_PARK_SET ? L_PARK_SET : L_PARK_CREDIT;
      agent_replay[agent] = 1;
      parks++;
      return;
    end
    agent_replay[agent] = 0;
    agent_presence[agent] = presence;
    pick = $urandom_range(99);
    core = $urandom_range(CORE_PAIRS - 1);
    agent_core[agent] = core;
    agent_drop_valid[agent] = 0;
    agent_drop_core[agent] = 0;
    if (pick >= update_percent) begin
      agent_to_idle(agent);
      return;
    end
    agent_state[agent] = L_HOLD;
    pick = $urandom_range(99);
    if (pick < remove_percent) begin
      agent_op[agent] = UPDATE_REMOVE;
      if (presence != '0 && $urandom_range(3) != 0) begin
        do core = $urandom_range(CORE_PAIRS - 1); while (!presence[core]);
        agent_core[agent] = core;
      end
      set_draining[int'(set_of(agent_line[agent]))]++;
    end else if (pick < remove_percent + (100 - remove_percent) / 3) begin
      agent_op[agent] = UPDATE_UNIQUE;
    end else begin
      agent_op[agent] = UPDATE_SHARE;
      if ($urandom_range(3) == 0) begin
        agent_drop_valid[agent] = 1;
        agent_drop_core[agent] = (core + 1 + $urandom_range(CORE_PAIRS - 2)) % CORE_PAIRS;
      end
    end
  endfunction

  function automatic void agent_acked(input int agent);
    int bank;
    if (agent_op[agent] == UPDATE_FREE) begin
      agent_evict[agent] = 0;
      bank = int'(bank_of(agent_line[agent]));
      if ($urandom_range(99) < slow_done_percent)
        done_queue[bank].push_back(cycle + 100 + $urandom_range(200));
      else
        done_queue[bank].push_back(cycle + 1 + $urandom_range(done_delay_max));
    end
    if (agent_op[agent] == UPDATE_REMOVE || agent_op[agent] == UPDATE_FREE)
      set_exclusive[int'(set_of(agent_line[agent]))] = 0;
    agent_to_idle(agent);
  endfunction

  function automatic void agent_evicted(input int agent);
    if (agent_evict[agent]) fail($sformatf("line 0x%010h is evicted twice", agent_line[agent]));
    agent_evict[agent] = 1;
    if (agent_state[agent] == L_IDLE) agent_to_idle(agent);
  endfunction

  function automatic void agents_woken(input int set, input bit credit);
    for (int i = 0; i < agents; i++) begin
      if (credit ? agent_state[i] == L_PARK_CREDIT
                 : (agent_state[i] == L_PARK_SET || agent_state[i] == L_PARK_CREDIT) && int'(set_of(agent_line[i])) == set)
        agent_state[i] = L_READY;
    end
  endfunction

  function automatic void add_agent(input logic [LINE_W-1:0] line);
    if (agent_index.exists(line) || agents >= MAX_LINES) return;
    agent_index[line] = agents;
    agent_line[agents] = line;
    agent_state[agents] = L_IDLE;
    agent_replay[agents] = 0;
    agent_evict[agents] = 0;
    agents++;
  endfunction

  // the banks of a random run, at each falling edge
  always @(negedge clk) begin
    if (random_on && stop_banks) begin
      idle_lanes();
      evict_done = '0;
      random_on = 0;
      stop_banks = 0;
    end else if (random_on && running) begin
      drive_banks();
    end
  end

  task automatic halt_banks();
    stop_banks = 1;
    while (random_on) @(posedge clk);
  endtask

  function automatic void drive_banks();
    int start;
    int chosen;
    int agent;
    int set;
    int group;
    idle_lanes();
    for (int bank = 0; bank < BANKS; bank++) begin
      evict_done[bank] = 1'b0;
      if (done_queue[bank].size() != 0 && done_queue[bank][0] <= cycle) begin
        void'(done_queue[bank].pop_front());
        evict_done[bank] = 1'b1;
      end

      // lookups: replays ahead of first lookups
      start = $urandom_range(agents - 1);
      chosen = -1;
      for (int pass = 0; pass < 2 && chosen < 0; pass++) begin
        if (pass == 1 && !(first_lookups_on && $urandom_range(99) < lookup_percent)) break;
        for (int step = 0; step < agents && chosen < 0; step++) begin
          agent = (start + step) % agents;
          if (int'(bank_of(agent_line[agent])) != bank) continue;
          if (agent_state[agent] != (pass == 0 ? L_READY : L_IDLE)) continue;
          set = int'(set_of(agent_line[agent]));
          group = int'(group_of(agent_line[agent]));
          if (!set_open(set) || lookup_credits[bank][group] == 0) continue;
          chosen = agent;
        end
      end
      if (chosen >= 0) begin
        void'(drive_lookup(agent_line[chosen], agent_replay[chosen], chosen));
        agent_state[chosen] = L_LOOKUP;
      end

      // updates; a remove or free waits until nothing else of its set is in flight
      start = $urandom_range(agents - 1);
      chosen = -1;
      for (int step = 0; step < agents && chosen < 0; step++) begin
        agent = (start + step) % agents;
        if (int'(bank_of(agent_line[agent])) != bank || agent_state[agent] != L_HOLD) continue;
        set = int'(set_of(agent_line[agent]));
        group = int'(group_of(agent_line[agent]));
        if (update_credits[bank][group] == 0 || set_exclusive[set]) continue;
        if (agent_op[agent] == UPDATE_REMOVE || agent_op[agent] == UPDATE_FREE) begin
          if (set_busy[set] != 0) continue;
        end else if (set_draining[set] != 0) begin
          continue;
        end
        chosen = agent;
      end
      if (chosen >= 0) begin
        set = int'(set_of(agent_line[chosen]));
        if (agent_op[chosen] == UPDATE_REMOVE || agent_op[chosen] == UPDATE_FREE) begin
          set_exclusive[set] = 1;
          set_draining[set]--;
        end
        void'(drive_update(agent_line[chosen], agent_op[chosen], agent_core[chosen], agent_drop_valid[chosen],
                           agent_drop_core[chosen], chosen));
        agent_state[chosen] = L_UPDATE;
      end
    end
  endfunction

  function automatic void report_agents();
    int states [7];
    for (int i = 0; i < 7; i++) states[i] = 0;
    for (int i = 0; i < agents; i++) states[agent_state[i]]++;
    $display("lines: %0d idle, %0d looking up, %0d holding, %0d updating, %0d parked on the set, %0d parked on credit, %0d ready; %0d lookups sent",
             states[L_IDLE], states[L_LOOKUP], states[L_HOLD], states[L_UPDATE], states[L_PARK_SET], states[L_PARK_CREDIT],
             states[L_READY], lookups_sent);
    for (int i = 0; i < agents; i++) begin
      if (agent_state[i] != L_IDLE)
        $display("  line 0x%010h set 0x%03h state %0d op %0d evict %0d busy %0d exclusive %0d draining %0d", agent_line[i],
                 set_of(agent_line[i]), agent_state[i], agent_op[i], agent_evict[i], set_busy[int'(set_of(agent_line[i]))],
                 set_exclusive[int'(set_of(agent_line[i]))], set_draining[int'(set_of(agent_line[i]))]);
    end
  endfunction

  function automatic bit agents_quiet();
    for (int i = 0; i < agents; i++) begin
      if (agent_state[i] != L_IDLE || agent_evict[i]) return 0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (done_queue[bank].size() != 0 || evictions_held[bank] != 0) return 0;
    end
    return 1;
  endfunction

  // Lines for a random run: a few crowded sets in each group, so that sets
  // fill, victims are evicted and lookups park, and lines spread over others.
  task automatic make_lines(input int crowded_sets, input int lines_per_set, input int spread_lines);
    logic [9:0] set;
    agents = 0;
    agent_index.delete();
    for (int group = 0; group < GROUPS; group++) begin
      for (int i = 0; i < crowded_sets; i++) begin
        set = {2'(group), 8'($urandom_range(255))};
        for (int j = 0; j < lines_per_set; j++) add_agent(line_of(28'($urandom), set));
      end
    end
    for (int i = 0; i < spread_lines; i++) add_agent(line_of(28'($urandom), 10'($urandom_range(1023))));
  endtask

  task automatic random_traffic(input longint lookups);
    longint start;
    random_on = 1;
    first_lookups_on = 1;
    start = lookups_sent;
    while (lookups_sent - start < lookups) @(negedge clk);
    first_lookups_on = 0;
    for (int waited = 0; !agents_quiet(); waited++) begin
      if (waited > 4000) begin
        fail("the lines did not come to rest");
        break;
      end
      @(negedge clk);
    end
    halt_banks();
  endtask

  // Lookups sent during the sweep wait for it, miss, and find their claims
  // once it has ended.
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
      expect_result("lookup sent during the sweep", lines[i], tags[i], RESULT_MISS, WAY_INVALID, '0);
    end
    for (int i = 0; i < GROUPS * BANKS; i++) begin
      lookup("lookup of a line claimed during the sweep", lines[i], 1'b0, RESULT_HIT, WAY_SHARED, '0);
      update(lines[i], UPDATE_REMOVE, 0, 1'b0, 0);
      lookup("lookup of a line removed after the sweep", lines[i], 1'b0, RESULT_MISS, WAY_INVALID, '0);
    end
    settle(20);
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
    for (int i = 0; i < 9; i++) lines[i] = line_of(28'h0abc_000 + 28'(group * 16 + i), set);

    // fill
    for (int i = 0; i < 8; i++) lookup("miss that fills the set", lines[i], 1'b0, RESULT_MISS, WAY_INVALID, '0);

    // shared by two core pairs, one of them dropped again
    for (int i = 0; i < 8; i++) begin
      update(lines[i], UPDATE_SHARE, i, 1'b0, 0);
      update(lines[i], UPDATE_SHARE, i + 8, 1'b0, 0);
      update(lines[i], UPDATE_SHARE, i + 24, 1'b1, i);
    end
    for (int i = 0; i < 8; i++) begin
      lookup("hit on a shared line", lines[i], 1'b0, RESULT_HIT, WAY_SHARED, core_bit(i + 8) | core_bit(i + 24));
    end

    // unique in a third core pair
    for (int i = 0; i < 8; i++) update(lines[i], UPDATE_UNIQUE, i + 16, 1'b0, 0);
    for (int i = 0; i < 8; i++) lookup("hit on a unique line", lines[i], 1'b0, RESULT_HIT, WAY_UNIQUE, core_bit(i + 16));

    // a ninth line parks, and one of the eight is evicted to its own bank
    for (int bank = 0; bank < BANKS; bank++) evicted[bank].delete();
    send_lookup(lines[8], 1'b0, parked_tag);
    expect_result("miss to a full set", lines[8], parked_tag, RESULT_PARK_SET, WAY_INVALID, '0);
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
    if (victim_index < 0) begin
      fail($sformatf("eviction of line 0x%010h, which is no line of set 0x%03h", victim, set));
      return;
    end
    lookup("hit on an evicting line", victim, 1'b0, RESULT_HIT, WAY_EVICTING, core_bit(victim_index + 16));
    update(victim, UPDATE_SHARE, 31, 1'b1, victim_index + 16);
    lookup("hit on an evicting line after a share", victim, 1'b0, RESULT_HIT, WAY_EVICTING, core_bit(31));

    // a first lookup parks behind the parked one, even beside the freed way
    update(victim, UPDATE_FREE, 0, 1'b0, 0);
    pulse_evict_done(victim_bank);
    wait_cycles(30);
    lookup("first lookup behind a parked one", line_of(28'h0abc_f00 + 28'(group), set), 1'b0, RESULT_PARK_SET, WAY_INVALID, '0);
    lookup("replay after the wake", lines[8], 1'b1, RESULT_MISS, WAY_INVALID, '0);
    wait_cycles(30);

    // empty the set again
    for (int i = 0; i < 9; i++) begin
      if (i != victim_index) update(lines[i], UPDATE_REMOVE, i == 8 ? 0 : i + 16, 1'b0, 0);
    end
    settle(20);
  endtask

  // Every set of every group. Eight lines fill each set, and a ninth parks
  // and marks a victim, which is freed. A tenth line must then park behind
  // the ninth beside the free way, so each set's parked bit is seen set by its
  // own park. The ninths' replays claim the ways, each with a wake of its set,
  // in rising row order, and after eleventh lines have parked in falling row
  // order the tenths' replays do the same in falling order. A bit that another
  // row's park or replay writes is then seen as a missing or extra wake.
  task automatic every_set();
    while (sweep_done !== 1'b1) @(negedge clk);
    fork
      fill_sets(0);
      fill_sets(1);
      fill_sets(2);
      fill_sets(3);
    join
    wait_all_answered(WAIT_LIMIT);
    for (int set = 0; set < 1024; set++) park_in_set(set, set_line(set, 9));
    fork
      first_behind(0);
      first_behind(1);
      first_behind(2);
      first_behind(3);
    join
    wait_all_answered(WAIT_LIMIT);
    fork
      replays_in_group(0, 9, 0);
      replays_in_group(1, 9, 0);
      replays_in_group(2, 9, 0);
      replays_in_group(3, 9, 0);
    join
    for (int set = 1023; set >= 0; set--) park_in_set(set, set_line(set, 11));
    fork
      replays_in_group(0, 10, 1);
      replays_in_group(1, 10, 1);
      replays_in_group(2, 10, 1);
      replays_in_group(3, 10, 1);
    join
    settle(20);
  endtask

  function automatic logic [LINE_W-1:0] set_line(input int set, input int index);
    return line_in(10'(set), 28'(index) << 20 | 28'(set * 256), (set + index) % BANKS);
  endfunction

  // a lookup that parks in a full set, and the end of its victim's eviction
  task automatic park_in_set(input int set, input logic [LINE_W-1:0] line);
    logic [LINE_W-1:0] victim;
    int victim_bank;
    for (int bank = 0; bank < BANKS; bank++) evicted[bank].delete();
    lookup("lookup of a full set", line, 1'b0, RESULT_PARK_SET, WAY_INVALID, '0);
    victim_bank = -1;
    for (int waited = 0; waited < 20 && victim_bank < 0; waited++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (evicted[bank].size() != 0) victim_bank = bank;
      end
      if (victim_bank < 0) @(negedge clk);
    end
    if (victim_bank < 0) begin
      fail($sformatf("no victim in the full set 0x%03h", set));
      return;
    end
    victim = evicted[victim_bank].pop_front();
    update(victim, UPDATE_FREE, 0, 1'b0, 0);
    pulse_evict_done(victim_bank);
  endtask

  task automatic first_behind(input int bank);
    logic [TAG_W-1:0] tag;
    for (int set = bank; set < 1024; set += BANKS) begin
      send_lookup(set_line(set, 10), 1'b0, tag);
      expect_result("first lookup behind a parked one", set_line(set, 10), tag, RESULT_PARK_SET, WAY_INVALID, '0);
    end
  endtask

  task automatic replays_in_group(input int group, input int index, input bit falling);
    int set;
    for (int row = 0; row < 256; row++) begin
      set = group * 256 + (falling ? 255 - row : row);
      lookup("replay of a parked line", set_line(set, index), 1'b1, RESULT_MISS, WAY_INVALID, '0);
    end
  endtask

  task automatic fill_sets(input int bank);
    logic [LINE_W-1:0] line;
    logic [TAG_W-1:0] tag;
    for (int set = 0; set < 1024; set++) begin
      for (int i = 0; i < 2; i++) begin
        line = line_in(10'(set), 28'(bank * 2 + i + 1) << 20 | 28'(set * 256), bank);
        send_lookup(line, 1'b0, tag);
      end
    end
  endtask

  // expected order of a group's lookup reads: replays first, then the first
  // waiting bank at or after the pointer, and within a bank the older record
  task automatic expected_lookup_order(input int count [BANKS], input bit replay [BANKS][2], inout int pointer,
                                       output int order_bank [$], output int order_record [$]);
    bit taken [BANKS][2];
    int head [BANKS];
    bit replay_ready;
    bit want [BANKS];
    int left;
    int bank;
    order_bank.delete();
    order_record.delete();
    left = 0;
    for (int b = 0; b < BANKS; b++) begin
      taken[b][0] = 0;
      taken[b][1] = 0;
      left += count[b];
    end
    while (left > 0) begin
      replay_ready = 0;
      for (int b = 0; b < BANKS; b++) begin
        head[b] = -1;
        if (count[b] >= 1 && !taken[b][0]) head[b] = 0;
        if (count[b] == 2 && !taken[b][1] && (head[b] < 0 || (replay[b][1] && !replay[b][0]))) head[b] = 1;
        if (head[b] >= 0 && replay[b][head[b]]) replay_ready = 1;
      end
      for (int b = 0; b < BANKS; b++) want[b] = head[b] >= 0 && (replay[b][head[b]] || !replay_ready);
      bank = -1;
      for (int step = 3; step >= 0; step--) begin
        if (want[(pointer + step) % BANKS]) bank = (pointer + step) % BANKS;
      end
      order_bank.push_back(bank);
      order_record.push_back(head[bank]);
      taken[bank][head[bank]] = 1;
      pointer = (bank + 1) % BANKS;
      left--;
    end
  endtask

  task automatic check_order(input string what, input int kind, input int mark, input int banks [$], input logic [TAG_W-1:0] tags [$]);
    int seen;
    seen = 0;
    for (int i = mark; i < arrival_kind.size(); i++) begin
      if (arrival_kind[i] != kind) continue;
      if (seen >= banks.size()) begin
        fail($sformatf("%s: more arrivals than sent", what));
        return;
      end
      if (arrival_bank[i] != banks[seen] || arrival_tag[i] != tags[seen]) begin
        fail($sformatf("%s: arrival %0d is bank %0d tag 0x%02h, expected bank %0d tag 0x%02h", what, seen,
                       arrival_bank[i], arrival_tag[i], banks[seen], tags[seen]));
        return;
      end
      seen++;
    end
    if (seen != banks.size()) fail($sformatf("%s: %0d of %0d arrived", what, seen, banks.size()));
  endtask

  task automatic wait_all_answered(input int limit);
    bit open;
    for (int waited = 0; waited <= limit; waited++) begin
      open = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int tag = 0; tag < 2**TAG_W; tag++) open |= lookup_open[bank][tag] || update_open[bank][tag];
      end
      if (!open) return;
      @(negedge clk);
    end
    fail("lookups or updates still open");
  endtask

  // Order among a group's bank lanes. Lookups sent during the sweep all wait
  // for it, so the group meets them together when it ends. With a mix, the
  // banks send a replay behind a first lookup, one ahead of a first lookup,
  // two replays and one first lookup, each bank a different one, so that over
  // the four mixes every slot of every bank holds a waiting replay.
  task automatic order_in_group(input int group, input int mix);
    logic [LINE_W-1:0] lines [BANKS][4];
    int count [BANKS];
    bit replay [BANKS][2];
    int pointer;
    int update_pointer;
    int expect_bank [$];
    int expect_record [$];
    logic [TAG_W-1:0] expect_tag [$];
    logic [TAG_W-1:0] tags [BANKS][2];
    int mark;
    int subsets [6];
    int bank;
    int acks_ahead;
    int left;
    longint last_result;

    reset_filter(8);
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 4; i++) lines[b][i] = line_in({2'(group), 8'(b * 64 + i * 16 + group + 1)}, 28'h0777_000 + 28'(b * 256 + i * 64), b);
      count[b] = 2;
      replay[b][0] = 0;
      replay[b][1] = 0;
    end
    for (int k = 0; k < BANKS && mix >= 0; k++) begin
      bank = (group + k) % BANKS;
      case ((k + mix) % 4)
        0: replay[bank][1] = 1;
        1: replay[bank][0] = 1;
        2: begin
          replay[bank][0] = 1;
          replay[bank][1] = 1;
        end
        default: count[bank] = 1;
      endcase
    end

    // preload during the sweep
    mark = arrival_kind.size();
    wait_cycles(4);
    for (int i = 0; i < 2; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (i < count[b]) tags[b][i] = drive_lookup(lines[b][i], replay[b][i], -1);
      end
      @(negedge clk);
      idle_lanes();
    end
    pointer = 0;
    expected_lookup_order(count, replay, pointer, expect_bank, expect_record);
    expect_tag.delete();
    foreach (expect_bank[i]) expect_tag.push_back(tags[expect_bank[i]][expect_record[i]]);
    if (sweep_done !== 1'b0) fail("the preloaded lookups were not all sent during the sweep");
    wait_all_answered(400);
    check_order($sformatf("group %0d lookups met at the end of the sweep", group), 0, mark, expect_bank, expect_tag);

    // lookups from several banks in one cycle, round by round
    subsets = '{4'b1111, 4'b1010, 4'b1101, 4'b0100, 4'b1011, 4'b0111};
    for (int round = 0; round < 6; round++) begin
      mark = arrival_kind.size();
      for (int b = 0; b < BANKS; b++) begin
        count[b] = subsets[(round + group) % 6][b];
        replay[b][0] = 0;
        replay[b][1] = 0;
      end
      expected_lookup_order(count, replay, pointer, expect_bank, expect_record);
      @(negedge clk);
      for (int b = 0; b < BANKS; b++) begin
        if (count[b] != 0) tags[b][0] = drive_lookup(lines[b][2 + round % 2], 1'b0, -1);
      end
      @(negedge clk);
      idle_lanes();
      expect_tag.delete();
      foreach (expect_bank[i]) expect_tag.push_back(tags[expect_bank[i]][0]);
      wait_all_answered(100);
      check_order($sformatf("group %0d lookups of round %0d", group, round), 0, mark, expect_bank, expect_tag);
    end

    // every line of the case held from here on
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 4; i++) begin
        if (model.find(lines[b][i]) < 0) lookup("miss of a line of the order case", lines[b][i], 1'b0, RESULT_MISS, WAY_INVALID, '0);
      end
    end

    // updates from several banks in one cycle, round by round
    update_pointer = 0;
    for (int round = 0; round < 6; round++) begin
      mark = arrival_kind.size();
      expect_bank.delete();
      expect_tag.delete();
      @(negedge clk);
      for (int b = 0; b < BANKS; b++) begin
        count[b] = subsets[(round + group + 3) % 6][b];
        if (count[b] != 0) tags[b][0] = drive_update(lines[b][round % 4], UPDATE_SHARE, b * 8 + round, 1'b0, 0, -1);
      end
      @(negedge clk);
      idle_lanes();
      left = count.sum();
      while (expect_bank.size() < left) begin
        for (int step = 0; step < BANKS; step++) begin
          bank = (update_pointer + step) % BANKS;
          if (count[bank] != 0) break;
        end
        count[bank] = 0;
        expect_bank.push_back(bank);
        expect_tag.push_back(tags[bank][0]);
        update_pointer = (bank + 1) % BANKS;
      end
      wait_all_answered(100);
      check_order($sformatf("group %0d updates of round %0d", group, round), 1, mark, expect_bank, expect_tag);
    end

    // eight lookups and eight updates at once: A0 reads every lookup first,
    // A1 reads updates first while six or more wait
    mark = arrival_kind.size();
    for (int i = 0; i < 2; i++) begin
      @(negedge clk);
      for (int b = 0; b < BANKS; b++) begin
        tags[b][i] = drive_lookup(lines[b][i], 1'b0, -1);
        void'(drive_update(lines[b][2 + i], UPDATE_SHARE, b * 8 + 7, 1'b0, 0, -1));
      end
    end
    @(negedge clk);
    idle_lanes();
    wait_all_answered(200);
    last_result = 0;
    for (int i = mark; i < arrival_kind.size(); i++) begin
      if (arrival_kind[i] == 0) last_result = arrival_cycle[i];
    end
    acks_ahead = 0;
    for (int i = mark; i < arrival_kind.size(); i++) begin
      if (arrival_kind[i] == 1 && arrival_cycle[i] < last_result) acks_ahead++;
    end
    if (acks_ahead != (stepping_a1 ? 3 : 0))
      fail($sformatf("group %0d: %0d updates read ahead of waiting lookups, expected %0d", group, acks_ahead,
                     stepping_a1 ? 3 : 0));
    settle(20);
  endtask

  // Latency without contention: a result three cycles after its lookup is
  // sampled, an acknowledge five after its update, and a wake of a freed way
  // with it.
  task automatic latency_in_group(input int group);
    logic [LINE_W-1:0] line;
    logic [TAG_W-1:0] tag;
    int bank;
    longint woken;
    for (int b = 0; b < BANKS; b++) begin
      line = line_in({2'(group), 8'(8'h30 + b * 8 + group)}, 28'h0456_000 + 28'(b * 64), b);
      send_lookup(line, 1'b0, tag);
      wait_result(line, tag, seen_code[b][tag], seen_state[b][tag], seen_presence[b][tag]);
      if (result_at[b][tag] - lookup_sent_at[b][tag] != 4)
        fail($sformatf("group %0d bank %0d: result %0d cycles after the lookup", group, b, result_at[b][tag] - lookup_sent_at[b][tag]));
      send_update(line, UPDATE_UNIQUE, b, 1'b0, 0, tag);
      wait_ack(line, tag);
      if (ack_at[b][tag] - update_sent_at[b][tag] != 6)
        fail($sformatf("group %0d bank %0d: acknowledge %0d cycles after the update", group, b, ack_at[b][tag] - update_sent_at[b][tag]));
      send_update(line, UPDATE_REMOVE, b, 1'b0, 0, tag);
      wait_ack(line, tag);
      woken = -1;
      foreach (wake_log_cycle[i]) begin
        if (wake_log_set[i] == int'(set_of(line)) && wake_log_cycle[i] > update_sent_at[b][tag]) woken = wake_log_cycle[i];
      end
      if (woken != ack_at[b][tag])
        fail($sformatf("group %0d bank %0d: wake of the freed way at cycle %0d, acknowledge at %0d", group, b, woken, ack_at[b][tag]));
    end
    settle(10);
  endtask

  task automatic random_run(input int crowded_sets, input int lines_per_set, input int spread_lines, input longint lookups,
                            input int resets);
    make_lines(crowded_sets, lines_per_set, spread_lines);
    clear_state();
    while (sweep_done !== 1'b1) @(negedge clk);
    for (int part = 0; part <= resets; part++) begin
      if (part != 0) begin
        // reset in mid-traffic, and again from scratch
        random_on = 1;
        first_lookups_on = 1;
        wait_cycles(200 + $urandom_range(300));
        halt_banks();
        reset_filter(4 + $urandom_range(8));
        while (sweep_done !== 1'b1) @(negedge clk);
      end
      random_traffic(lookups);
      settle(30);
    end
    $display("traffic: %0d lookups, %0d updates; hit %0d miss %0d park_set %0d park_credit %0d; hits shared %0d unique %0d evicting %0d; lost marks %0d, credit wakes %0d",
             lookups_sent, updates_sent_total, codes_seen[RESULT_HIT], codes_seen[RESULT_MISS], codes_seen[RESULT_PARK_SET],
             codes_seen[RESULT_PARK_CREDIT], states_seen[WAY_SHARED], states_seen[WAY_UNIQUE], states_seen[WAY_EVICTING],
             lost_marks, credit_wake_count);
  endtask

  task automatic run();
    void'($urandom(seed));
    agents = 0;
    reset_filter(8);
    wait_cycles(2);
    case (test)
      "sweep": lookups_in_sweep();
      "states": begin
        while (sweep_done !== 1'b1) @(negedge clk);
        for (int group = 0; group < GROUPS; group++) states_in_group(group);
      end
      "order": begin
        for (int group = 0; group < GROUPS; group++) begin
          for (int mix = -1; mix < 4; mix++) order_in_group(group, mix);
        end
      end
      "sets": every_set();
      "latency": begin
        while (sweep_done !== 1'b1) @(negedge clk);
        for (int group = 0; group < GROUPS; group++) latency_in_group(group);
      end
      "workload": begin
        lookup_percent = 60;
        update_percent = 70;
        remove_percent = 30;
        done_delay_max = 20;
        slow_done_percent = 0;
        random_run(2, 12, 64, 3000, 0);
      end
      "crowded": begin
        lookup_percent = 90;
        update_percent = 60;
        remove_percent = 15;
        done_delay_max = 8;
        slow_done_percent = 0;
        random_run(1, 14, 0, 3000, 0);
      end
      "credits": begin
        lookup_percent = 70;
        update_percent = 50;
        remove_percent = 20;
        done_delay_max = 40;
        slow_done_percent = 30;
        random_run(3, 11, 16, 2500, 0);
      end
      "resets": begin
        lookup_percent = 70;
        update_percent = 70;
        remove_percent = 30;
        done_delay_max = 20;
        slow_done_percent = 5;
        random_run(2, 11, 32, 800, 2);
      end
      default: fail($sformatf("no test named %s", test));
    endcase
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  endtask

endmodule
