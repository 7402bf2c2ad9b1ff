module hn_tb_tests
  import hn_pkg::*;
  import hn_ref_flits::*;
  import hn_ref_model::*;
  import hn_tb_env::*;
(
  input  logic        clk,
  input  logic        mgmt_clk,
  output logic        rst_n,
  output logic        mgmt_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  hn_tb_regs u_regs (
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .rst_n      (rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_err    (reg_err)
  );

  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_SCRATCH = 8'h04;
  localparam logic [7:0] A_NODE_CONFIG = 8'h08;
  localparam logic [7:0] A_STATUS = 8'h0C;
  localparam logic [7:0] A_ERROR = 8'h10;
  localparam logic [7:0] A_PARITY_LOG = 8'h14;
  localparam logic [7:0] A_REQUESTS = 8'h18;
  localparam logic [7:0] A_RETRIES = 8'h1C;
  localparam logic [7:0] A_OCCUPANCY = 8'h20;

  localparam longint REGION_START = 38'h10_0000_0000;

  string test;
  int seed;
  int seeds[$];
  string stepping;
  bit a1;
  longint run_cycles;
  bit finished;
  longint region;

  initial begin
    string seed_list;
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    finished = 0;
    region = REGION_START;
    test = "workload";
    if ($value$plusargs("test=%s", test)) ;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) ;
    // +seeds=1,2,18 runs the stress traffic once for each seed, with a main reset between
    if ($value$plusargs("seeds=%s", seed_list)) parse_seeds(seed_list, seeds);
    if (seeds.size() > 0) seed = seeds[0];
    else seeds.push_back(seed);
    stepping = "a0";
    if ($value$plusargs("stepping=%s", stepping)) ;
    a1 = (stepping == "a1");
    run_cycles = 0;
    if ($value$plusargs("cycles=%d", run_cycles)) ;
    #0.1;
    env.seed(seed);
    if (a1) env.model.stepping = STEPPING_A1;
    else if (stepping != "a0") env.fail($sformatf("unknown stepping %s", stepping));
    $display("bench: test %s, seed %0d, stepping %s", test, seed, stepping);
    power_up();
    case (test)
      "workload": test_workload();
      "groups": test_groups();
      "latency": test_latency();
      "order": test_order();
      "filter": test_filter();
      "retry": test_retry();
      "resets": test_resets();
      "registers": test_registers();
      "stress": test_stress();
      "stalls": test_stalls();
      "kept": test_kept();
      "priority": test_priority();
      default: env.fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    int total;
    if (finished) return;
    finished = 1;
    total = env.errors + env.model.errors + u_regs.errors;
    $display("FIGURE cycles %0d", env.cycle);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  function automatic void parse_seeds(string text, ref int list[$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > start) list.push_back(text.substr(start, i - 1).atoi());
        start = i + 1;
      end
    end
  endfunction

  // common tasks

  task automatic cycles(longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(string what, longint limit = 20000);
    longint waited;
    waited = 0;
    while (!env.idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        env.fail($sformatf("%s did not finish within %0d cycles", what, limit));
        env.report_state();
        finish_run();
      end
    end
  endtask

  function automatic logic [37:0] fresh_line(int bank = -1);
    logic [37:0] line;
    region = region + 38'h15_5555_A503;
    line = region[37:0];
    if (bank >= 0) line = env.line_in_bank(line, bank);
    return line;
  endfunction

  // every core pair gives its lines back, then the slice drains and frees its entries
  task automatic drain(string what);
    env.generator = GEN_NONE;
    wait_idle({what, ", before the flush"}, 40000);
    while (env.flush_all(6) > 0) wait_idle({what, ", flush"}, 40000);

    // the link credits come back, then the entries' last filter updates
    for (int waited = 0; waited < 300 && (env.req_credits != REQ_IN_CREDITS || env.rsp_credits != RSP_IN_CREDITS); waited++) @(posedge clk);
    cycles(60);
    if (env.req_credits != REQ_IN_CREDITS || env.rsp_credits != RSP_IN_CREDITS)
      env.fail($sformatf("%s: the bench holds %0d request and %0d response credits when idle, expected %0d and %0d",
                         what, env.req_credits, env.rsp_credits, REQ_IN_CREDITS, RSP_IN_CREDITS));
    env.model.check_quiet();
  endtask

  task automatic check_counters();
    u_regs.read_check(A_REQUESTS);
    u_regs.read_check(A_RETRIES);
    u_regs.read_check(A_OCCUPANCY);
    u_regs.read_check(A_ERROR);
    u_regs.read_check(A_STATUS);
    u_regs.read_check(A_PARITY_LOG);
  endtask

  task automatic wait_link_up(longint released);
    longint waited;
    waited = 0;
    while (!env.link_up) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) begin
        env.fail("no inbound link credit within 3000 cycles of the main reset");
        finish_run();
      end
    end
    if (env.cycle - released < 256) env.fail($sformatf("first inbound credit %0d cycles after the main reset", env.cycle - released));
  endtask

  task automatic power_up();
    env.link_reset = 1;
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    cycles(40);
    #0.313;
    mgmt_rst_n = 1'b1;
    cycles(5);
    #0.271;
    rst_n = 1'b1;
    env.link_reset = 0;
    wait_link_up(env.cycle);
    cycles(20);
    if (env.req_credits != REQ_IN_CREDITS || env.rsp_credits != RSP_IN_CREDITS)
      env.fail($sformatf("after the sweep the slice granted %0d request and %0d response credits, expected %0d each",
                         env.req_credits, env.rsp_credits, REQ_IN_CREDITS));
  endtask

  // main reset of the slice and its link partner, released between clk edges
  task automatic main_reset(int hold, bit junk);
    #0.37;
    rst_n = 1'b0;
    env.link_reset = 1;
    env.reset_link();
    env.model.reset_main();
    env.junk_during_reset = junk;
    cycles(hold);
    env.junk_during_reset = 0;
    cycles(2);
    #0.41;
    rst_n = 1'b1;
    env.link_reset = 0;
  endtask

  task automatic management_reset(int hold_ns);
    #1.3;
    mgmt_rst_n = 1'b0;
    env.model.reset_management();
    #(hold_ns);
    mgmt_rst_n = 1'b1;
  endtask

  // sustained workload

  task automatic setup_workload();
    env.shared_pool.delete();
    for (int k = 0; k < 64; k++) env.shared_pool.push_back(38'h3F_0000_0000 + 38'(k * 37));
    for (int c = 0; c < 32; c++) begin
      tb_core core;
      core = env.cores[c];
      core.stream_kind = c % 4;
      core.stream_base = (38'(c + 1) << 26) + 38'(c * 4099);
      core.stream_position = 0;
      core.stride = (core.stream_kind == 1) ? (2 << ((c / 4) % 4)) : 1;
    end
    env.gen_pointer = 0;
    env.gen_count = 0;
    env.gen_limit = 0;
    env.gen_hold_target = 6;
    env.gen_max_outstanding = 4;
    env.gen_shared_percent = 10;
    env.gen_unique_percent = 50;
    env.gen_store_percent = 80;
  endtask

  function automatic longint per_kcycle(longint count, longint span);
    if (span <= 0) return 0;
    return (count * 1000) / span;
  endfunction

  task automatic test_workload();
    longint window;
    longint span;
    longint accepted;
    string names[5];
    names = '{"req_in", "rsp_in", "snp_out", "req_out", "rsp_out"};
    window = (run_cycles > 0) ? run_cycles : 4000;
    setup_workload();
    env.generator = GEN_WORKLOAD;
    cycles(1000);
    env.open_window();
    cycles(window);
    env.close_window();
    env.generator = GEN_NONE;
    span = env.window_end - env.window_start;
    accepted = env.window_sent - env.window_retried;
    $display("bench: workload window %0d cycles, %0d requests offered, %0d retried, mix %0d reads, %0d write-backs, %0d evictions",
             span, env.window_sent, env.window_retried, env.window_reads, env.window_writebacks, env.window_evicts);
    $display("FIGURE requests_per_kcycle %0d", per_kcycle(accepted, span));
    for (int k = 0; k < 5; k++) $display("FIGURE util_%s_pct %0.1f", names[k], 100.0 * real'(env.window_flits[k]) / real'(span));
    for (int g = 0; g < 4; g++) $display("bench: group %0d took %0d requests, bank %0d took %0d", g, env.group_count[g], g, env.bank_count[g]);
    drain("workload");
    check_counters();
  endtask

  // streams over the filter groups, and bursts into one bank

  task automatic run_stream(int stride, longint window);
    longint span;
    longint rate;
    longint total;
    env.stream_base = fresh_line() << 12;
    env.stream_stride = stride;
    env.stream_position = 0;
    env.gen_hold_target = 1;
    env.gen_max_outstanding = 3;
    env.gen_limit = 0;
    env.generator = GEN_STREAM;
    cycles(300);
    env.open_window();
    cycles(window);
    env.close_window();
    env.generator = GEN_NONE;
    span = env.window_end - env.window_start;
    rate = per_kcycle(env.window_sent - env.window_retried, span);
    $display("FIGURE stride_%0d_requests_per_kcycle %0d", stride, rate);
    if (rate < 990) env.fail($sformatf("a stream of stride %0d lines reached %0d requests per 1000 cycles, below 990", stride, rate));
    total = 0;
    for (int g = 0; g < 4; g++) total += env.group_count[g];
    for (int g = 0; g < 4; g++) begin
      if (env.group_count[g] * 100 < total * 20 || env.group_count[g] * 100 > total * 30)
        env.fail($sformatf("a stream of stride %0d lines gave filter group %0d %0d of %0d requests", stride, g, env.group_count[g], total));
    end
    drain($sformatf("stream of stride %0d", stride));
  endtask

  task automatic bank_burst(int bank);
    tb_request requests[$];
    longint first;
    longint last;
    for (int k = 0; k < ENTRIES; k++) requests.push_back(env.issue(k % 32, OPC_READSHARED, fresh_line(bank), 0, 2));
    while (env.req_credits < REQ_IN_CREDITS) @(posedge clk);
    foreach (requests[k]) env.req_queue.push_back(requests[k]);
    wait_idle($sformatf("burst into bank %0d", bank));
    first = requests[0].t_first_capture;
    last = requests[ENTRIES - 1].t_first_capture;
    // in A1 the last two reads may find only the kept entries free
    foreach (requests[k]) begin
      if (requests[k].retries != 0 && !(a1 && k >= ENTRIES - KEPT_ENTRIES))
        env.fail($sformatf("burst into bank %0d: request %0d retried with entries free", bank, k));
    end
    $display("bench: %0d requests into bank %0d captured over %0d cycles", ENTRIES, bank, last - first + 1);
    if (last - first + 1 > ENTRIES + 2) env.fail($sformatf("burst of %0d requests into bank %0d took %0d cycles at the request port", ENTRIES, bank, last - first + 1));
    drain($sformatf("burst into bank %0d", bank));
  endtask

  task automatic test_groups();
    int strides[4];
    longint window;
    window = (run_cycles > 0) ? run_cycles : 1200;
    strides = '{1, 2, 16, 64};
    foreach (strides[i]) run_stream(strides[i], window);
    bank_burst(0);
    bank_burst(3);
    check_counters();
  endtask

  // first snoop or memory read of a request, per bank, without contention

  task automatic probe(int core, logic [6:0] opcode, logic [37:0] line, string what, int bank);
    tb_request r;
    r = env.issue(core, opcode, line, 0, 2);
    r.probe = 1;
    env.req_queue.push_back(r);
    wait_idle(what);
    if (env.probe_armed) begin
      env.fail($sformatf("%s in bank %0d sent no snoop or memory read", what, bank));
      env.probe_armed = 0;
    end else begin
      $display("bench: bank %0d %s first flit %0d cycles after capture", bank, what, env.probe_latency);
      if (env.probe_latency > 16) env.fail($sformatf("bank %0d %s: first snoop or memory read %0d cycles after capture, limit 16", bank, what, env.probe_latency));
    end
    cycles(40);
  endtask

  task automatic test_latency();
    for (int b = 0; b < 4; b++) begin
      logic [37:0] line;
      line = fresh_line(b);
      probe(b, OPC_READSHARED, line, "ReadShared miss", b);
      line = fresh_line(b);
      void'(env.issue(4 + b, OPC_READUNIQUE, line));
      wait_idle("latency set-up");
      cycles(40);
      probe(8 + b, OPC_READSHARED, line, "ReadShared of a unique line", b);
      line = fresh_line(b);
      void'(env.issue(12 + b, OPC_READSHARED, line));
      void'(env.issue(16 + b, OPC_READSHARED, line));
      wait_idle("latency set-up");
      cycles(40);
      probe(20 + b, OPC_READUNIQUE, line, "ReadUnique of a shared line", b);
      line = fresh_line(b);
      probe(24 + b, OPC_READUNIQUE, line, "ReadUnique miss", b);
    end
    $display("FIGURE latency_cycles_max %0d", env.latency_max);

    // requesters whose SrcID carries high bits are served as their core pair
    for (int c = 26; c < 30; c++) env.cores[c].alias_src = 1;
    for (int k = 0; k < 12; k++) begin
      logic [37:0] line;
      line = fresh_line();
      void'(env.issue(26 + k % 4, (k % 2) ? OPC_READUNIQUE : OPC_READSHARED, line, k % 3 == 0));
      void'(env.issue(30 - k % 4, OPC_READSHARED, fresh_line()));
    end
    wait_idle("requests from high SrcIDs");
    for (int k = 0; k < 4; k++) begin
      logic [37:0] line;
      line = fresh_line();
      void'(env.issue(26 + k, OPC_READUNIQUE, line, 1));
      wait_idle("unique line of a high SrcID");
      void'(env.issue(k, OPC_READSHARED, line));
    end
    wait_idle("forward to a high SrcID");
    drain("latency");
    for (int c = 26; c < 30; c++) env.cores[c].alias_src = 0;
    check_counters();
  endtask

  // ordering of requests to one line

  task automatic wait_request(tb_request r, string what, longint limit = 20000);
    longint waited;
    waited = 0;
    while (r.phase != RQ_DONE) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        env.fail($sformatf("%s did not complete within %0d cycles", what, limit));
        env.report_state();
        finish_run();
      end
    end
  endtask

  task automatic wait_captured(tb_request r);
    while (r.phase != RQ_SENT || env.cycle < r.t_capture) @(posedge clk);
  endtask

  task automatic test_order();
    logic [37:0] line;
    tb_request heads[4];
    logic [37:0] busy_lines[$];
    logic [37:0] flood[$];

    // two requests to one line back to back, from two core pairs
    for (int first = 0; first < 2; first++) begin
      for (int second = 0; second < 2; second++) begin
        for (int bank = 0; bank < 4; bank++) begin
          line = fresh_line(bank);
          void'(env.issue(22, first ? OPC_READUNIQUE : OPC_READSHARED, line, first));
          void'(env.issue(23, second ? OPC_READUNIQUE : OPC_READSHARED, line, second));
          wait_idle("two requests to one line back to back");
        end
      end
    end
    drain("back-to-back pairs");

    // pairs of reads of one line while the update queue of its group is busy
    for (int k = 0; k < 192; k++) begin
      logic [37:0] candidate;
      do candidate = fresh_line(); while (group_of(candidate) != 2'd1);
      flood.push_back(candidate);
    end
    for (int pair = 0; pair < 4; pair++) begin
      logic [37:0] candidate;
      do candidate = fresh_line(); while (group_of(candidate) != 2'd1);
      busy_lines.push_back(candidate);
    end
    foreach (flood[k]) begin
      void'(env.issue(8 + k % 24, OPC_READSHARED, flood[k]));
      if (k % 40 == 20 && k / 40 < 4) begin
        int pair;
        pair = k / 40;
        heads[pair] = env.issue(2 * pair, pair % 2 ? OPC_READSHARED : OPC_READUNIQUE, busy_lines[pair], 1);
      end
    end
    for (int pair = 0; pair < 4; pair++) begin
      wait_request(heads[pair], "first read of a pair under a busy update queue");
      void'(env.issue(2 * pair + 1, pair < 2 ? OPC_READSHARED : OPC_READUNIQUE, busy_lines[pair], 1, 1));
    end
    wait_idle("second read of a pair under a busy update queue");
    drain("update queue flood");

    // WriteBackFull then a read of the same line, with a slow memory Comp
    line = fresh_line();
    void'(env.issue(2, OPC_READUNIQUE, line, 1));
    wait_idle("dirty line set-up");
    env.slow_write[line] = 300;
    void'(env.issue(2, OPC_WRITEBACKFULL, line));
    void'(env.issue(3, OPC_READSHARED, line));
    wait_idle("read behind a WriteBackFull with a slow memory Comp");
    env.slow_write.delete(line);

    // ReadShared of a dirty line, then a third core pair's read with a slow memory Comp
    for (int k = 0; k < 4; k++) begin
      line = fresh_line(k);
      void'(env.issue(4, OPC_READUNIQUE, line, 1));
      wait_idle("dirty line set-up");
      env.slow_write[line] = 200;
      void'(env.issue(5, OPC_READSHARED, line));
      void'(env.issue(6, OPC_READSHARED, line));
      wait_idle("third read of a line shared by a forwarding snoop");
      env.slow_write.delete(line);
      void'(env.issue(7, OPC_READUNIQUE, line, 1));
      wait_idle("ReadUnique of a line shared by a forwarding snoop");
      drain("dirty forward");
    end

    // every entry of every bank forwards a dirty line and waits for the memory side's slow Comp
    busy_lines.delete();
    for (int k = 0; k < 4 * ENTRIES; k++) begin
      busy_lines.push_back(fresh_line(k % 4));
      void'(env.issue(k % 32, OPC_READUNIQUE, busy_lines[k], 1));
    end
    wait_idle("dirty lines in every bank");
    foreach (busy_lines[k]) env.slow_write[busy_lines[k]] = 300;
    foreach (busy_lines[k]) void'(env.issue((k + 1) % 32, OPC_READSHARED, busy_lines[k]));
    wait_idle("reads of dirty lines in every entry");
    foreach (busy_lines[k]) env.slow_write.delete(busy_lines[k]);
    drain("reads of dirty lines in every entry");

    // dirty data that reaches memory well before the snoop response announcing it
    for (int k = 0; k < 4; k++) begin
      line = fresh_line(k);
      void'(env.issue(4, OPC_READUNIQUE, line, 1));
      wait_idle("dirty line set-up");
      env.cores[4].write_first = 1;
      env.cores[4].snoop_delay = 60;
      void'(env.issue(5 + k % 2, OPC_READSHARED, line));
      void'(env.issue(7, OPC_READSHARED, line));
      wait_idle("memory Comp ahead of its PassDirty response");
      env.cores[4].write_first = 0;
      env.cores[4].snoop_delay = 1;
    end
    drain("memory Comp ahead of its response");

    // a read whose unique holder dropped its clean copy, with the Evict behind the read
    for (int k = 0; k < 4; k++) begin
      line = fresh_line(k);
      void'(env.issue(7, OPC_READUNIQUE, line, 0));
      wait_idle("clean unique set-up");
      void'(env.issue(8, OPC_READSHARED, line));
      void'(env.issue(7, OPC_EVICT, line));
      wait_idle("read ahead of the holder's Evict");
    end

    // and a dirty holder whose WriteBackFull is behind the read
    for (int k = 0; k < 4; k++) begin
      line = fresh_line(k);
      void'(env.issue(9, OPC_READUNIQUE, line, 1));
      wait_idle("dirty unique set-up");
      void'(env.issue(10, k % 2 ? OPC_READUNIQUE : OPC_READSHARED, line));
      void'(env.issue(9, OPC_WRITEBACKFULL, line));
      wait_idle("read ahead of the holder's WriteBackFull");
    end
    drain("reads ahead of Evict and WriteBackFull");

    // a head that frees in the cycle a new request for its line arrives
    for (int delay = 0; delay < 32; delay++) begin
      tb_request evict_head;
      tb_request read_head;
      logic [37:0] evicted;
      logic [37:0] read_line;
      evicted = fresh_line(delay % 4);
      read_line = fresh_line((delay + 2) % 4);
      void'(env.issue(11, OPC_READSHARED, evicted));
      wait_idle("freeing head set-up");
      evict_head = env.issue(11, OPC_EVICT, evicted);
      read_head = env.issue(19, OPC_READSHARED, read_line);
      wait_captured(evict_head);
      fork
        begin
          cycles(delay);
          void'(env.issue(15, OPC_READSHARED, evicted, 0, 1));
        end
        begin
          while (!read_head.acked) @(posedge clk);
          cycles(delay);
          void'(env.issue(20, OPC_READUNIQUE, read_line, 1, 1));
        end
      join
      wait_idle("request arriving as its line's head frees");
    end
    drain("freeing heads");
    check_counters();
  endtask

  // filter capacity: full sets, victims and parked lookups

  // alternate lines of a set, and the same way in different sets, carry complementary tags
  function automatic logic [27:0] set_tag(int row, int index);
    logic [27:0] tag;
    tag = 28'h00A_0000 + 28'(index * 7 + row * 1024);
    if (((index ^ (row >> 1)) & 1) != 0) tag = ~tag;
    return tag;
  endfunction

  function automatic logic [37:0] set_line(int group, int row, int index, int bank);
    return env.line_in_set(group, row, set_tag(row, index), bank);
  endfunction

  task automatic fill_set(int group, int row, int count, int first_core, ref logic [37:0] lines[$]);
    for (int k = 0; k < count; k++) begin
      logic [37:0] line;
      line = set_line(group, row, lines.size() + k + 1, k % 4);
      void'(env.issue((first_core + k) % 32, OPC_READSHARED, line));
      lines.push_back(line);
    end
    wait_idle("filling a set");
  endtask

  // fill one set a line at a time, so that line k takes way k
  task automatic fill_ways(int group, int row, int first_index, int banks[8], int core, ref logic [37:0] lines[$]);
    for (int way = 0; way < 8; way++) begin
      logic [37:0] line;
      line = set_line(group, row, first_index + way, banks[way]);
      wait_request(env.issue(core, OPC_READSHARED, line), "filling a set way by way", 2000);
      lines.push_back(line);
    end
  endtask

  // Victims are chosen only among lines whose bank has a free eviction entry.
  // This case runs first after reset, while every group's victim pointer is
  // at way 0. Two evictions are held in bank 0, whose holder keeps its snoop
  // responses. A set of group 3 then has one line outside bank 0, in way 6,
  // which must be the victim, and that moves the pointer to way 7. In a second
  // set of group 3 the lines of ways 5 and 7 are in banks 1 and 2 and the
  // rest in bank 0, and the victim's eviction must reach its own bank. A set
  // whose lines are all in bank 0 parks its miss until a credit returns.
  task automatic victim_credits();
    logic [37:0] lines[$];
    logic [37:0] first_set[$];
    logic [37:0] second_set[$];
    logic [37:0] parked_set[$];
    logic [37:0] miss;
    int banks[8];
    int seen;

    banks = '{0, 0, 0, 0, 0, 0, 0, 0};
    fill_ways(0, 20, 1, banks, 30, lines);
    fill_ways(1, 21, 1, banks, 30, lines);
    env.cores[30].snoop_hold = 1;
    lines.push_back(set_line(0, 20, 9, 1));
    void'(env.issue(28, OPC_READSHARED, lines[lines.size() - 1]));
    lines.push_back(set_line(1, 21, 9, 2));
    void'(env.issue(28, OPC_READSHARED, lines[lines.size() - 1]));
    for (int waited = 0; env.cores[30].held_snoop_responses.size() < 2; waited++) begin
      if (waited > 2000) begin
        env.fail("two misses to full sets of bank 0 lines did not evict two of them");
        finish_run();
      end
      @(posedge clk);
    end

    banks = '{0, 0, 0, 0, 0, 0, 1, 0};
    fill_ways(3, 40, 1, banks, 29, first_set);
    seen = env.victim_lines.size();
    miss = set_line(3, 40, 9, 2);
    wait_request(env.issue(27, OPC_READSHARED, miss), "miss whose only victim is in a bank with a free eviction entry", 4000);
    if (env.victim_lines.size() != seen + 1 || env.victim_lines[seen] != first_set[6])
      env.fail($sformatf("a full set with one line outside bank 0, which had no free eviction entry, gave %0d evictions, not one of line 0x%010h",
                         env.victim_lines.size() - seen, first_set[6]));
    first_set.push_back(miss);

    banks = '{0, 0, 0, 0, 0, 1, 0, 2};
    fill_ways(3, 41, 1, banks, 29, second_set);
    seen = env.victim_lines.size();
    miss = set_line(3, 41, 9, 3);
    wait_request(env.issue(27, OPC_READSHARED, miss), "miss with victims in two banks with free eviction entries", 4000);
    if (env.victim_lines.size() != seen + 1 || (env.victim_lines[seen] != second_set[5] && env.victim_lines[seen] != second_set[7]))
      env.fail($sformatf("a full set with lines of ways 5 and 7 outside bank 0 gave %0d evictions, not one of those lines", env.victim_lines.size() - seen));
    second_set.push_back(miss);

    banks = '{0, 0, 0, 0, 0, 0, 0, 0};
    fill_ways(2, 42, 1, banks, 29, parked_set);
    miss = set_line(2, 42, 9, 1);
    void'(env.issue(26, OPC_READSHARED, miss));
    parked_set.push_back(miss);
    cycles(300);
    if (env.cores[26].busy.size() == 0) env.fail("a miss to a full set of bank 0 lines finished while bank 0 had no free eviction entry");

    env.cores[30].snoop_hold = 0;
    env.release_snoops(30);
    wait_idle("misses parked on the eviction credits", 40000);
    foreach (first_set[k]) lines.push_back(first_set[k]);
    foreach (second_set[k]) lines.push_back(second_set[k]);
    foreach (parked_set[k]) lines.push_back(parked_set[k]);
    verify_presence(lines, 31);
    drain("victims and eviction credits");
  endtask

  task automatic wait_all(ref tb_request requests[$], input string what, input longint limit);
    foreach (requests[k]) wait_request(requests[k], what, limit);
  endtask

  // Both eviction entries of one bank are held busy in each round, and each
  // way of two groups in turn holds the one line of its set that is outside
  // that bank. That line must be the set's victim. Over the four rounds the
  // line in each way of each group comes from two different banks.
  // rounds 0 and 2 fill sets of groups 0 and 1, rounds 1 and 3 those of groups 2 and 3
  function automatic int group_of_round(int round, int set);
    return 2 * (round % 2) + set / 8;
  endfunction

  task automatic victim_ways();
    for (int blocked = 0; blocked < 4; blocked++) begin
      logic [37:0] sets[16][8];
      logic [37:0] blocking[$];
      tb_request step[$];
      tb_request misses[$];
      int seen;

      blocking.delete();
      misses.delete();
      for (int index = 1; index <= 8; index++) begin
        step.delete();
        for (int group = 0; group < 2; group++) begin
          blocking.push_back(set_line(group, 150 + group, 10 * blocked + index, blocked));
          step.push_back(env.issue(30, OPC_READSHARED, blocking[blocking.size() - 1]));
        end
        wait_all(step, "filling sets of one bank's lines", 2000);
      end
      env.cores[30].snoop_hold = 1;
      for (int group = 0; group < 2; group++) void'(env.issue(28, OPC_READSHARED, set_line(group, 150 + group, 10 * blocked + 9, blocked ^ 1)));
      for (int waited = 0; env.cores[30].held_snoop_responses.size() < 2; waited++) begin
        if (waited > 2000) begin
          env.fail($sformatf("misses to two full sets of bank %0d lines did not evict two of them", blocked));
          finish_run();
        end
        @(posedge clk);
      end

      seen = env.victim_lines.size();
      for (int index = 0; index < 8; index++) begin
        step.delete();
        for (int set = 0; set < 16; set++) begin
          int way;
          int bank;
          way = set % 8;
          bank = index == way ? (blocked + 1 + way % 3) % 4 : blocked;
          sets[set][index] = set_line(group_of_round(blocked, set), 140 + way, 10 * blocked + index + 1, bank);
          step.push_back(env.issue((set + index) % 28, OPC_READSHARED, sets[set][index]));
        end
        wait_all(step, "filling sets way by way", 4000);
      end
      for (int set = 0; set < 16; set++) misses.push_back(env.issue(set % 28, OPC_READSHARED, set_line(group_of_round(blocked, set), 140 + set % 8, 10 * blocked + 9, set % 4)));
      wait_all(misses, "misses whose one victim is outside a bank without eviction entries", 20000);
      for (int set = 0; set < 16; set++) begin
        int found;
        int others;
        found = 0;
        others = 0;
        for (int k = seen; k < env.victim_lines.size(); k++) begin
          for (int index = 0; index < 8; index++) begin
            if (env.victim_lines[k] == sets[set][index]) begin
              if (index == set % 8) found++;
              else others++;
            end
          end
        end
        if (found != 1 || others != 0)
          env.fail($sformatf("group %0d set with its way %0d outside bank %0d, which had no free eviction entry, gave %0d evictions of that line and %0d of others",
                             group_of_round(blocked, set), set % 8, blocked, found, others));
      end
      env.cores[30].snoop_hold = 0;
      env.release_snoops(30);
      drain($sformatf("victims with the eviction entries of bank %0d busy", blocked));
    end
  endtask

  // Two misses wait for a way of each of two full sets, behind an eviction
  // whose holder keeps its snoop response. Then a holder gives its line back,
  // which frees one way, and another core pair reads that line at once. The
  // read is linked behind the Evict, so its lookup comes after the way was
  // freed, and it misses. The freed way must go to one of the two misses that
  // waited, and the read must wait for the next way, while a read of a line
  // that has a way is served at once. The waiting misses are in the next bank,
  // which is kept busy with updates at that moment, so that the read reaches
  // the filter first. A set's lines share one bank, so that both evictions
  // have their entries.
  task automatic waiting_misses(int round);
    logic [7:0] rows[8];
    logic [37:0] lines[$];
    logic [37:0] fills[2][8];
    tb_request first_miss[2];
    tb_request second_miss[2];
    tb_request late[2];
    tb_request hits[2];
    tb_request busy[$];
    tb_request step[$];
    int bank;
    int other;
    int victim[2];
    int seen;

    rows = '{8'h5A, 8'hA5, 8'hC3, 8'h3C, 8'h66, 8'h99, 8'h0F, 8'hF0};
    bank = round;
    other = (round + 1) % 4;
    lines.delete();
    busy.delete();
    for (int index = 0; index < 8; index++) begin
      step.delete();
      for (int set = 0; set < 2; set++) begin
        fills[set][index] = set_line((2 * round + set) % 4, rows[2 * round + set], 20 + index, bank);
        lines.push_back(fills[set][index]);
        step.push_back(env.issue(set * 8 + index, OPC_READSHARED, fills[set][index]));
      end
      wait_all(step, "filling sets for waiting misses", 2000);
    end
    for (int k = 0; k < 24; k++) begin
      env.cores[16 + k % 8].hold_acks = 1;
      busy.push_back(env.issue(16 + k % 8, OPC_READSHARED, fresh_line(other)));
      env.cores[16 + k % 8].hold_acks = 0;
    end
    foreach (busy[k]) wait_data(busy[k], "read that holds its CompAck");
    for (int core = 0; core < 16; core++) env.cores[core].snoop_hold = 1;

    seen = env.victim_lines.size();
    for (int set = 0; set < 2; set++) begin
      lines.push_back(set_line((2 * round + set) % 4, rows[2 * round + set], 28, other));
      first_miss[set] = env.issue(24, OPC_READSHARED, lines[lines.size() - 1]);
    end
    cycles(40);
    for (int set = 0; set < 2; set++) begin
      lines.push_back(set_line((2 * round + set) % 4, rows[2 * round + set], 29, other));
      second_miss[set] = env.issue(25, OPC_READSHARED, lines[lines.size() - 1]);
    end
    for (int waited = 0; env.victim_lines.size() < seen + 2; waited++) begin
      if (waited > 4000) begin
        env.fail($sformatf("misses to two full sets chose %0d victims", env.victim_lines.size() - seen));
        finish_run();
      end
      @(posedge clk);
    end
    cycles(40);
    for (int set = 0; set < 2; set++) begin
      victim[set] = -1;
      for (int index = 0; index < 8; index++) begin
        for (int k = seen; k < env.victim_lines.size(); k++) if (env.victim_lines[k] == fills[set][index]) victim[set] = index;
      end
      if (victim[set] < 0) begin
        env.fail($sformatf("no victim among the lines of full set %0d", set));
        finish_run();
      end
      if (first_miss[set].t_started != 0 || second_miss[set].t_started != 0)
        env.fail($sformatf("a miss to full set %0d started while its victim's holder kept its snoop response", set));
    end

    // free a way in each set, read its line again, and read a line that keeps its way
    for (int set = 0; set < 2; set++) begin
      int give_back;
      int read_back;
      give_back = victim[set] == 0 ? 1 : 0;
      read_back = (victim[set] == 2 || give_back == 2) ? 3 : 2;
      void'(env.issue(set * 8 + give_back, OPC_EVICT, fills[set][give_back]));
      late[set] = env.issue(27, OPC_READSHARED, fills[set][give_back]);
      hits[set] = env.issue(26, OPC_READSHARED, fills[set][read_back]);
    end
    foreach (busy[k]) env.release_request(busy[k]);
    cycles(300);
    for (int set = 0; set < 2; set++) begin
      int started;
      started = (first_miss[set].t_started != 0) + (second_miss[set].t_started != 0);
      if (late[set].t_started != 0) env.fail($sformatf("set %0d of bank %0d: a miss whose lookup followed the freeing of a way took it from the misses that waited", set, bank));
      if (started != 1) env.fail($sformatf("set %0d of bank %0d: %0d of the two waiting misses started on one freed way", set, bank, started));
      if (hits[set].phase != RQ_DONE) env.fail($sformatf("set %0d of bank %0d: a read of a line with a way waited behind the misses", set, bank));
    end

    for (int core = 0; core < 16; core++) begin
      env.cores[core].snoop_hold = 0;
      env.release_snoops(core);
    end
    wait_idle("misses that waited for a way", 20000);
    verify_presence(lines, 28);
    drain("misses that waited for a way");

    // with no request left waiting, a new miss takes a free way at once
    step.delete();
    for (int set = 0; set < 2; set++) step.push_back(env.issue(24, OPC_READSHARED, set_line((2 * round + set) % 4, rows[2 * round + set], 30, other)));
    wait_all(step, "miss to a set whose waiting misses were all served", 500);
    drain("misses after the waiting ones");
  endtask

  // Every set of every group has a miss wait for a way once. The set's eight
  // ways hold lines of bank 1, 2 or 3, and a miss from bank 0 evicts one of
  // them and waits. The victim's line is read again as soon as its eviction
  // snoop is seen, so that the read is linked behind the eviction and looks
  // the set up after the way was freed. The miss that waited must take that
  // way and start first, and the read must not start before it. Bank 0
  // carries every waiting miss, so that their replays queue behind one
  // another there while the reads come from quieter banks.
  //
  // Each group's sets are taken from row 255 down, the four groups side by
  // side. A set's seventh line is read as the eviction two rows above it is
  // seen, and its eighth as the eviction of the row above it is seen, so that
  // each is looked up beside a free way while a miss of that row waits. A
  // parked bit that the wait writes into the wrong row then holds the line,
  // which nothing wakes. The lines are dropped by a main reset at the end.
  task automatic every_set();
    localparam int SETS = 4 * 256;
    logic [37:0] fills[SETS][8];
    int owner[logic [37:0]];
    tb_request sevenths[SETS];
    tb_request eighths[SETS];
    tb_request misses[SETS];
    tb_request rereads[SETS];
    longint issued[SETS];
    bit evicted[SETS];
    int open[$];
    int next_seventh[4];
    int next_eighth[4];
    int next_miss[4];
    int next_fill;
    int closed_count;
    int seen;
    longint released;

    // six lines in each set, a way of every set at a time so that the
    // misses go round the groups and banks
    foreach (fills[set, way]) begin
      fills[set][way] = set_line(set % 4, set / 4, 200 + way, 1 + set % 3);
      owner[fills[set][way]] = set;
    end
    next_fill = 0;
    while (next_fill < SETS * 6) begin
      if (env.req_queue.size() < 8) begin
        int set;
        int way;
        set = next_fill % SETS;
        way = next_fill / SETS;
        void'(env.issue((set + way) % 32, OPC_READSHARED, fills[set][way]));
        next_fill++;
      end
      @(posedge clk);
    end
    wait_idle("filling every set", 40000);

    foreach (misses[set]) begin
      sevenths[set] = null;
      eighths[set] = null;
      misses[set] = null;
      rereads[set] = null;
      evicted[set] = 0;
    end
    foreach (next_miss[group]) begin
      next_seventh[group] = 255;
      next_eighth[group] = 255;
      next_miss[group] = 255;
    end
    closed_count = 0;
    seen = env.victim_lines.size();
    while (closed_count < SETS) begin
      foreach (next_miss[group]) begin
        int row;
        int set;

        // the seventh line, once the row two above has a miss waiting
        row = next_seventh[group];
        set = 4 * row + group;
        if (row >= 0 && (row >= 254 || evicted[set + 8])) begin
          sevenths[set] = env.issue((set + 6) % 32, OPC_READSHARED, fills[set][6]);
          issued[set] = env.cycle;
          next_seventh[group]--;
        end

        // the eighth, once the row above has one
        row = next_eighth[group];
        set = 4 * row + group;
        if (row >= 0 && row > next_seventh[group] && (row == 255 || evicted[set + 4])) begin
          eighths[set] = env.issue((set + 7) % 32, OPC_READSHARED, fills[set][7]);
          issued[set] = env.cycle;
          next_eighth[group]--;
        end

        // and the set's own miss once both have their ways
        row = next_miss[group];
        set = 4 * row + group;
        if (row >= 0 && row > next_eighth[group]) begin
          if (sevenths[set].t_started != 0 && eighths[set].t_started != 0) begin
            misses[set] = env.issue(set % 32, OPC_READSHARED, set_line(group, row, 208, 0));
            issued[set] = env.cycle;
            open.push_back(set);
            next_miss[group]--;
          end else if (env.cycle - issued[set] > 1000) begin
            env.fail($sformatf("set 0x%03h: a miss beside a free way, while misses of the rows above it waited, was not served within 1000 cycles",
                               set_of(fills[set][7])));
            env.report_state();
            finish_run();
          end
        end
      end

      // the victim read again behind its eviction
      while (seen < env.victim_lines.size()) begin
        logic [37:0] victim;
        int set;
        victim = env.victim_lines[seen];
        seen++;
        if (!owner.exists(victim)) continue;
        set = owner[victim];
        if (misses[set] != null && !evicted[set]) begin
          int holder;
          evicted[set] = 1;
          holder = 0;
          for (int way = 0; way < 8; way++) if (fills[set][way] == victim) holder = (set + way) % 32;
          rereads[set] = env.issue((holder + 16) % 32, OPC_READSHARED, victim, 0, 1);
        end
      end

      for (int k = open.size() - 1; k >= 0; k--) begin
        int set;
        set = open[k];
        if (misses[set].phase == RQ_DONE && rereads[set] != null && rereads[set].phase == RQ_DONE) begin
          if (rereads[set].t_started <= misses[set].t_started)
            env.fail($sformatf("set 0x%03h: a read linked behind the eviction of line 0x%010h started at %0d, before the miss that waited for the freed way (%0d)",
                               set_of(misses[set].line), rereads[set].line, rereads[set].t_started, misses[set].t_started));
          open.delete(k);
          closed_count++;
        end else if (env.cycle - issued[set] > 4000) begin
          env.fail($sformatf("set 0x%03h: a miss that waited for a way, or the read behind its victim's eviction, did not finish within 4000 cycles",
                             set_of(misses[set].line)));
          env.report_state();
          finish_run();
        end
      end
      @(posedge clk);
    end
    wait_idle("misses in every set", 40000);

    // the filter's contents go with a main reset, and so do the core pairs' lines
    main_reset(20, 0);
    released = env.cycle;
    wait_link_up(released);
    cycles(20);
  endtask

  // Every line that the filter shows with holders is read unique by a core
  // pair that holds nothing of it. The reads go round the core pairs from
  // reader, so that none sends more than six of them to one bank, because a
  // core pair may have no more than seven requests retried there.
  task automatic verify_presence(ref logic [37:0] lines[$], input int reader);
    int sent[32][4];
    foreach (sent[core, bank]) sent[core][bank] = 0;
    foreach (lines[k]) begin
      int bank;
      if (env.model.presence_of(lines[k]) == 0) continue;
      bank = bank_of(lines[k]);
      for (int step = 0; step < 32; step++) begin
        int core;
        core = (reader + k + step) % 32;
        if (env.cores[core].line_state(lines[k]) == CS_I && !env.cores[core].busy.exists(lines[k]) && sent[core][bank] < 6) begin
          void'(env.issue(core, OPC_READUNIQUE, lines[k], 1));
          sent[core][bank]++;
          break;
        end
      end
    end
    wait_idle("presence check", 40000);
  endtask

  task automatic test_filter();
    logic [37:0] lines[$];
    int held_before;

    victim_credits();

    victim_ways();
    for (int round = 0; round < 2; round++) waiting_misses(round);

    // two misses to a set with one free way, from two banks, a cycle apart
    lines.delete();
    fill_set(0, 17, 7, 0, lines);
    lines.push_back(set_line(0, 17, 40, 0));
    lines.push_back(set_line(0, 17, 41, 1));
    void'(env.issue(20, OPC_READUNIQUE, lines[7], 1));
    void'(env.issue(21, OPC_READUNIQUE, lines[8], 1));
    wait_idle("two misses to a set with one free way");
    verify_presence(lines, 31);
    drain("set with one free way");

    // two misses to a full set, woken by one freed way
    lines.delete();
    fill_set(1, 33, 8, 0, lines);
    lines.push_back(set_line(1, 33, 40, 2));
    lines.push_back(set_line(1, 33, 41, 3));
    void'(env.issue(22, OPC_READSHARED, lines[8]));
    void'(env.issue(23, OPC_READSHARED, lines[9]));
    wait_idle("two misses to a full set");
    verify_presence(lines, 30);
    drain("two misses to a full set");

    // a ReadUnique of every line in flight while misses choose victims among them
    lines.delete();
    fill_set(2, 51, 8, 0, lines);
    for (int k = 0; k < 8; k++) env.victim_snoops[24 + k] = 0;
    for (int k = 0; k < 8; k++) env.cores[24 + k].hold_acks = 1;
    for (int k = 0; k < 8; k++) void'(env.issue(24 + k, OPC_READUNIQUE, lines[k], k % 2));
    for (int k = 0; k < 8; k++) env.cores[24 + k].hold_acks = 0;
    cycles(200);
    for (int k = 0; k < 4; k++) begin
      lines.push_back(set_line(2, 51, 40 + k, k));
      void'(env.issue(8 + k, OPC_READSHARED, lines[8 + k]));
    end
    cycles(300);
    for (int k = 0; k < 8; k++) env.release_acks(24 + k);
    wait_idle("victims chosen among lines with a ReadUnique in flight", 40000);
    begin
      int reached;
      reached = 0;
      for (int k = 0; k < 8; k++) reached += env.victim_snoops[24 + k];
      $display("bench: %0d eviction snoops reached the new unique holders", reached);
      if (reached == 0) env.fail("no victim was chosen among the lines with a ReadUnique in flight, so the case was not reached");
    end
    verify_presence(lines, 12);
    drain("victims with ReadUnique in flight");

    // dirty holders of a full set, whose data reaches memory before their responses
    lines.delete();
    fill_set(0, 90, 8, 0, lines);
    for (int k = 0; k < 8; k++) begin
      void'(env.issue(16 + k, OPC_READUNIQUE, lines[k], 1));
      env.cores[16 + k].write_first = 1;
      env.cores[16 + k].snoop_delay = 30;
    end
    wait_idle("dirty holders of a full set");
    for (int k = 0; k < 4; k++) begin
      lines.push_back(set_line(0, 90, 40 + k, k));
      void'(env.issue(8 + k, OPC_READSHARED, lines[8 + k]));
    end
    wait_idle("victims with dirty holders", 40000);
    for (int k = 0; k < 8; k++) begin
      env.cores[16 + k].write_first = 0;
      env.cores[16 + k].snoop_delay = 1;
    end
    verify_presence(lines, 2);
    drain("victims with dirty holders");

    // many misses to one full set
    lines.delete();
    fill_set(3, 77, 8, 0, lines);
    for (int k = 0; k < 24; k++) begin
      lines.push_back(set_line(3, 77, 40 + k, k % 4));
      void'(env.issue(8 + k, OPC_READSHARED, lines[8 + k]));
    end
    wait_idle("many misses to one full set", 60000);
    verify_presence(lines, 0);
    drain("many misses to one full set");

    // every bank full of misses to full sets
    lines.delete();
    for (int s = 0; s < 16; s++) fill_set(s % 4, 100 + s, 8, s * 2, lines);
    held_before = env.model.retry_acks;
    for (int k = 0; k < 192; k++) begin
      lines.push_back(set_line(k % 4, 100 + k % 16, 1000 + k, (k / 16) % 4));
      void'(env.issue(k % 32, OPC_READSHARED, lines[lines.size() - 1]));
    end
    wait_idle("every bank full of misses to full sets", 100000);
    $display("bench: misses to full sets drew %0d RetryAcks and %0d evictions", env.model.retry_acks - held_before, env.model.victims_seen);
    verify_presence(lines, 1);
    drain("every bank full of misses");
    check_counters();

    every_set();
    drain("every set");
    check_counters();
  endtask

  // retries and protocol credits

  // Reads that keep their CompAck take every request entry. In A1 they
  // cannot take the kept entries, which go to write-backs whose memory
  // writes are held.
  task automatic fill_bank(int bank, int first_core, ref tb_request holders[$]);
    logic [37:0] dirty[$];
    int reads;
    int writer;
    reads = a1 ? ENTRIES - KEPT_ENTRIES : ENTRIES;
    writer = first_core + 15;
    if (a1) begin
      for (int k = 0; k < KEPT_ENTRIES; k++) begin
        dirty.push_back(fresh_line(bank));
        wait_request(env.issue(writer, OPC_READUNIQUE, dirty[k], 1), "dirty line for a kept entry", 2000);
      end
    end
    for (int k = 0; k < reads; k++) begin
      int core;
      core = first_core + k / 2;
      env.cores[core].hold_acks = 1;
      holders.push_back(env.issue(core, OPC_READSHARED, fresh_line(bank)));
      env.cores[core].hold_acks = 0;
    end
    foreach (dirty[k]) begin
      env.hold_writes(dirty[k]);
      holders.push_back(env.issue(writer, OPC_WRITEBACKFULL, dirty[k]));
    end
    foreach (holders[k]) while (!holders[k].got_data && holders[k].phase != RQ_DONE) @(posedge clk);
    cycles(20);
  endtask

  // the core pair's oldest CompAck, or the write-back's memory write
  function automatic void free_holder(tb_request r);
    if (r.opcode == OPC_WRITEBACKFULL) env.release_writes(r.line);
    else env.release_acks(r.core, 1);
  endfunction

  task automatic test_retry();
    tb_request holders[$];
    tb_request waiting[$];
    logic [37:0] dirty[4];
    logic [37:0] clean[4];
    tb_request extra;
    int released;

    // lines for write-backs and Evicts that will meet a full bank
    for (int k = 0; k < 4; k++) begin
      dirty[k] = fresh_line(0);
      clean[k] = fresh_line(0);
      void'(env.issue(20 + k, OPC_READUNIQUE, dirty[k], 1));
      void'(env.issue(24 + k, OPC_READSHARED, clean[k]));
    end
    wait_idle("retry set-up");
    cycles(300);

    // a request with AllowRetry clear and no grant is served as a normal one
    extra = env.issue(29, OPC_READSHARED, fresh_line(0), 0, 2);
    extra.allow_retry = 0;
    env.req_queue.push_back(extra);
    wait_idle("AllowRetry clear with no grant");
    cycles(300);
    u_regs.read_check(A_OCCUPANCY);

    // bank 0 full of reads that wait for their CompAck
    fill_bank(0, 0, holders);
    u_regs.read_expect(A_OCCUPANCY, ENTRIES);
    u_regs.read_check(A_REQUESTS);

    // every class refused, with PCrdType naming bank 0 and the class
    for (int k = 0; k < 4; k++) begin
      waiting.push_back(env.issue(20 + k, OPC_WRITEBACKFULL, dirty[k]));
      waiting.push_back(env.issue(24 + k, OPC_EVICT, clean[k]));
      waiting.push_back(env.issue(28 + k % 2, OPC_READSHARED, fresh_line(0)));
    end
    extra = env.issue(30, OPC_READUNIQUE, fresh_line(0), 0, 2);
    extra.allow_retry = 0;
    env.req_queue.push_back(extra);
    waiting.push_back(extra);
    foreach (waiting[k]) while (waiting[k].retries == 0) @(posedge clk);
    cycles(50);
    u_regs.read_check(A_RETRIES);

    // one entry at a time: a grant, and a new request racing the credited return
    released = 0;
    for (int k = 0; k < 12; k++) begin
      tb_request race;
      int waited;
      race = env.issue(30 + k % 2, OPC_READSHARED, fresh_line(0), 0, 2);
      env.race_request = race;
      free_holder(holders[released]);
      released++;
      waited = 0;
      while (env.race_request != null && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      // no core pair was waiting for this entry, so the request goes in on its own
      if (env.race_request != null) begin
        env.race_request = null;
        env.req_queue.push_back(race);
      end
      cycles(60);
    end
    while (released < holders.size()) begin
      free_holder(holders[released]);
      released++;
    end
    wait_idle("retried requests", 40000);
    drain("retry");
    check_counters();

    // a full bank of write-backs and Evicts, refused and granted by class
    holders.delete();
    waiting.delete();
    for (int k = 0; k < 16; k++) void'(env.issue(k, OPC_READUNIQUE, fresh_line(2), k % 2));
    wait_idle("class set-up");
    cycles(300);
    fill_bank(2, 12, holders);
    for (int p = 0; p < 16; p++) begin
      foreach (env.cores[p].held[i]) begin
        logic [37:0] line;
        line = env.cores[p].held[i];
        if (env.cores[p].busy.exists(line) || env.cores[p].line_state(line) == CS_I) continue;
        if (env.cores[p].line_state(line) == CS_UD) waiting.push_back(env.issue(p, OPC_WRITEBACKFULL, line));
        else waiting.push_back(env.issue(p, OPC_EVICT, line));
        waiting.push_back(env.issue(p, OPC_READSHARED, fresh_line(2)));
      end
    end
    foreach (waiting[k]) while (waiting[k].retries == 0 && waiting[k].phase != RQ_DONE) @(posedge clk);
    for (int k = 0; k < holders.size(); k++) begin
      free_holder(holders[k]);
      cycles(30);
    end
    wait_idle("retried write-backs and Evicts", 40000);
    drain("class retry");
    check_counters();
    refused_evicts();
    grant_rounds();
  endtask

  // Each line of a full set is shared by two core pairs, and the lines lie
  // in banks 0 to 2, which are full. The Evict of one holder of every line
  // is refused while the completion channel is stalled, so that its RetryAck
  // is held. A miss from bank 3 then evicts one of the lines, and the
  // eviction must snoop both holders, because the refused Evict left its
  // core pair in the filter. The RetryAck is seen only after the eviction
  // has finished, and the Evicts then return with their grants.
  task automatic refused_evicts();
    tb_request holders[$];
    tb_request fillers[$];
    tb_request evicts[8];
    logic [37:0] lines[8];
    tb_request miss;
    int credits;
    int seen;
    int victim;

    for (int k = 0; k < 8; k++) begin
      lines[k] = set_line(1, 60, 50 + k, k % 3);
      void'(env.issue(16 + k, OPC_READSHARED, lines[k]));
      void'(env.issue(24 + k, OPC_READSHARED, lines[k]));
    end
    wait_idle("lines shared by two core pairs");
    for (int bank = 0; bank < 3; bank++) fill_bank(bank, 0, holders);

    // reads that the full banks refuse take every completion credit
    env.out_limit[2] = 0;
    credits = env.out_view[2];
    for (int k = 0; k < credits; k++) fillers.push_back(env.issue(24 + k % 8, OPC_READSHARED, fresh_line(k % 3)));
    foreach (fillers[k]) wait_retried(fillers[k], "read that takes a completion credit");
    if (env.out_view[2] != 0) env.fail($sformatf("the slice kept %0d completion credits after its RetryAcks", env.out_view[2]));
    for (int k = 0; k < 8; k++) evicts[k] = env.issue(16 + k, OPC_EVICT, lines[k]);
    foreach (evicts[k]) wait_captured(evicts[k]);

    seen = env.victim_lines.size();
    miss = env.issue(31, OPC_READSHARED, set_line(1, 60, 58, 3));
    wait_request(miss, "miss to a set whose lines have refused Evicts", 2000);
    // one eviction snoop for each holder of the victim
    victim = -1;
    for (int k = 0; k < 8; k++) if (env.victim_lines.size() > seen && env.victim_lines[seen] == lines[k]) victim = k;
    for (int k = seen; k < env.victim_lines.size(); k++) if (victim >= 0 && env.victim_lines[k] != lines[victim]) victim = -1;
    if (victim < 0) env.fail("a miss to a full set of lines with refused Evicts did not evict exactly one of them");
    else if (evicts[victim].retries != 0) env.fail("the RetryAck of the evicted line's Evict left before the eviction finished");

    env.out_limit[2] = LINK_CREDIT_MAX;
    foreach (evicts[k]) wait_retried(evicts[k], "Evict to a full bank");
    foreach (holders[k]) free_holder(holders[k]);
    wait_idle("Evicts returned with their grants", 40000);
    drain("refused Evicts");
  endtask

  // Every bank stays full while one core pair at a time waits for a grant of
  // each class, from core pair 31 down to 0, so that each grant is the first
  // pick of the round robin. A grant to any other core pair leaves the waiting
  // request without its credit. Then every core pair waits in both classes of
  // every bank, its first requests with AllowRetry clear but no grant, and the
  // banks are emptied, so that the grants go round in order and alternate.
  task automatic grant_rounds();
    tb_request holders[4][$];
    tb_request kept[$];
    tb_request filled[$];
    tb_request waiters[$];
    logic [37:0] clean[2][4][32];
    int filler;

    for (int pass = 0; pass < 2; pass++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int core = 0; core < 32; core++) begin
          clean[pass][bank][core] = fresh_line(bank);
          void'(env.issue(core, OPC_READSHARED, clean[pass][bank][core]));
        end
      end
    end
    wait_idle("grant order set-up");
    // the write-backs in kept entries stay there until the banks are emptied
    for (int bank = 0; bank < 4; bank++) begin
      filled.delete();
      fill_bank(bank, 0, filled);
      foreach (filled[k]) begin
        if (filled[k].opcode == OPC_WRITEBACKFULL) kept.push_back(filled[k]);
        else holders[bank].push_back(filled[k]);
      end
    end
    filler = 0;

    for (int core = 31; core >= 0; core--) begin
      waiters.delete();
      for (int bank = 0; bank < 4; bank++) begin
        env.cores[core].hold_acks = 1;
        waiters.push_back(env.issue(core, OPC_READSHARED, fresh_line(bank)));
        env.cores[core].hold_acks = 0;
        waiters.push_back(env.issue(core, OPC_EVICT, clean[0][bank][core]));
      end
      foreach (waiters[k]) wait_retried(waiters[k], "request to a full bank");
      for (int bank = 0; bank < 4; bank++) begin
        env.release_request(holders[bank].pop_front());
        env.release_request(holders[bank].pop_front());
      end
      for (int bank = 0; bank < 4; bank++) begin
        tb_request refill;
        wait_data(waiters[2 * bank], "credited read");
        holders[bank].push_back(waiters[2 * bank]);
        wait_request(waiters[2 * bank + 1], "credited Evict", 2000);
        // the Evict leaves its entry, which a read that holds its CompAck takes again
        env.cores[filler].hold_acks = 1;
        refill = env.issue(filler, OPC_READSHARED, fresh_line(bank));
        env.cores[filler].hold_acks = 0;
        filler = (filler + 1) % 16;
        wait_data(refill, "read into the entry of a credited Evict");
        holders[bank].push_back(refill);
      end
    end

    waiters.delete();
    for (int core = 0; core < 32; core++) begin
      for (int bank = 0; bank < 4; bank++) begin
        tb_request read;
        tb_request evict;
        read = env.issue(core, OPC_READSHARED, fresh_line(bank), 0, 2);
        evict = env.issue(core, OPC_EVICT, clean[1][bank][core], 0, 2);
        if (core == 0) begin
          read.allow_retry = 0;
          evict.allow_retry = 0;
        end
        env.req_queue.push_back(read);
        env.req_queue.push_back(evict);
        waiters.push_back(read);
        waiters.push_back(evict);
      end
    end
    foreach (waiters[k]) wait_retried(waiters[k], "request to a full bank");
    for (int bank = 0; bank < 4; bank++) foreach (holders[bank][k]) env.release_request(holders[bank][k]);
    foreach (kept[k]) env.release_holder(kept[k]);
    // new requests meet the grants of the entries that free
    for (int k = 0; k < 16; k++) void'(env.issue(k, OPC_READSHARED, fresh_line(k % 4)));
    wait_idle("grant rounds", 40000);
    drain("grant rounds");
    check_counters();
  endtask

  task automatic wait_retried(tb_request r, string what);
    longint waited;
    waited = 0;
    while (r.retries == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        env.fail($sformatf("%s was not refused within 2000 cycles", what));
        env.report_state();
        finish_run();
      end
    end
  endtask

  task automatic wait_data(tb_request r, string what);
    longint waited;
    waited = 0;
    while (!r.got_data) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        env.fail($sformatf("%s received no data within 2000 cycles", what));
        env.report_state();
        finish_run();
      end
    end
  endtask

  // kept entries

  function automatic tb_request hold_read(int core, logic [37:0] line, int where = 0);
    tb_request r;
    env.cores[core].hold_acks = 1;
    r = env.issue(core, OPC_READSHARED, line, 0, where);
    env.cores[core].hold_acks = 0;
    return r;
  endfunction

  // the entry named by the slice tag of a read's CompData or a CompDBIDResp
  function automatic void expect_entry(tb_request r, int entry, string what);
    if (int'(tag_entry(r.ack_tag)) != entry)
      env.fail($sformatf("%s took entry %0d of bank %0d, expected %0d in %s", what, tag_entry(r.ack_tag), bank_of(r.line), entry, stepping));
  endfunction

  // One bank is filled to its last entry and taken through the cases of the
  // kept entries with the same requests in both steppings. In A0 every class
  // takes the lowest free entry. In A1 write-backs and Evicts take entries 30
  // and 31 first, reads never do, a read is refused while only those are
  // free, and their grants go to write-backs alone.
  task automatic test_kept();
    localparam int BANK = 1;
    logic [37:0] dirty[2];
    logic [37:0] clean[2];
    tb_request holders[$];
    tb_request writes[2];
    tb_request last_read;
    tb_request read;
    tb_request evict;
    tb_request late_evict;
    tb_request racer;
    longint grants;
    int waited;

    for (int k = 0; k < 2; k++) begin
      dirty[k] = fresh_line(BANK);
      clean[k] = fresh_line(BANK);
      void'(env.issue(20 + k, OPC_READUNIQUE, dirty[k], 1));
      void'(env.issue(22 + 2 * k, OPC_READSHARED, clean[k]));
    end
    wait_idle("kept entry set-up");
    cycles(40);

    // reads in entries 0 to 28, then two write-backs that keep their entries
    for (int k = 0; k < ENTRIES - 3; k++) holders.push_back(hold_read(k / 2, fresh_line(BANK)));
    foreach (holders[k]) wait_data(holders[k], "read into a free entry");
    for (int k = 0; k < 2; k++) begin
      env.hold_writes(dirty[k]);
      writes[k] = env.issue(20 + k, OPC_WRITEBACKFULL, dirty[k]);
      wait_request(writes[k], "WriteBackFull with a free entry", 300);
      expect_entry(writes[k], a1 ? ENTRIES - 2 + k : ENTRIES - 3 + k, "WriteBackFull");
    end

    // the last free entry is 31 in A0 and 29 in A1
    last_read = hold_read(14, fresh_line(BANK));
    wait_data(last_read, "read into the last free entry");
    expect_entry(last_read, a1 ? ENTRIES - 3 : ENTRIES - 1, "read into the last free entry");

    // the bank is full, so a read and an Evict wait for grants
    read = hold_read(23, fresh_line(BANK));
    evict = env.issue(24, OPC_EVICT, clean[1]);
    wait_retried(read, "read to a full bank");
    wait_retried(evict, "Evict to a full bank");

    // The first write-back's entry frees. A0 grants the Evict first, since
    // the alternation starts with write-backs after reset, and then the read.
    // In A1 the entry is a kept one, which only the Evict may use, so the
    // read gets no grant.
    grants = env.model.grants_seen;
    env.release_writes(dirty[0]);
    wait_request(evict, "credited Evict", 300);
    cycles(100);
    if (a1) begin
      if (read.got_data || read.phase != RQ_RETRY_WAIT) env.fail("A1: a read was granted a kept entry freed by a write-back");
      if (env.model.grants_seen - grants != 1) env.fail($sformatf("A1: %0d grants for one freed kept entry", env.model.grants_seen - grants));
    end else begin
      if (!read.got_data) env.fail("A0: a read waited while an entry was free");
      else expect_entry(read, ENTRIES - 3, "credited read");
    end

    // An Evict finds the bank full in A0 and takes the free kept entry in A1.
    late_evict = env.issue(22, OPC_EVICT, clean[0]);
    if (a1) begin
      wait_request(late_evict, "Evict with a kept entry free", 300);
      if (late_evict.retries != 0) env.fail("A1: an Evict was refused while a kept entry was free");
    end else begin
      wait_retried(late_evict, "Evict to a full bank");
    end

    // Entry 0 frees while a request waits for its grant, and a new read races
    // the credited return. In A0 the Evict has the grant and the new read is
    // refused for want of an entry. In A1 the waiting read has it, and the
    // new read is refused although entry 0 and a kept entry are free, because
    // the credited read cannot take the kept one.
    racer = env.issue(25, OPC_READSHARED, fresh_line(BANK), 0, 2);
    env.race_request = racer;
    env.release_request(holders[0]);
    for (waited = 0; env.race_request != null && waited < 300; waited++) @(posedge clk);
    if (env.race_request != null) begin
      env.fail($sformatf("%s: no grant after an entry freed in a full bank", stepping));
      env.race_request = null;
      env.req_queue.push_back(racer);
    end
    wait_retried(racer, "read racing a credited return");
    if (a1) begin
      wait_data(read, "credited read");
      expect_entry(read, 0, "credited read");
      cycles(100);
      if (racer.phase != RQ_RETRY_WAIT) env.fail("A1: a read was granted while only a kept entry was free");
    end else begin
      wait_request(late_evict, "credited Evict", 300);
      wait_request(racer, "read granted after a credited Evict", 300);
    end

    // the other write-back frees the last kept entry, which no read may take
    grants = env.model.grants_seen;
    env.release_writes(dirty[1]);
    cycles(100);
    if (env.model.grants_seen != grants) env.fail($sformatf("%s: %0d grants for a freed entry with no write-back waiting", stepping, env.model.grants_seen - grants));
    if (a1 && racer.phase != RQ_RETRY_WAIT) env.fail("A1: a read was granted while only the kept entries were free");

    for (int k = 1; k < holders.size(); k++) env.release_request(holders[k]);
    env.release_request(last_read);
    env.release_request(read);
    wait_request(racer, "read refused beside a credited return", 2000);
    wait_idle("kept entries");
    drain("kept entries");
    check_counters();
    grant_beside_accepts(BANK);
  endtask

  // The bank is filled again and the completion channel stalled, so that
  // the RetryAcks of 24 reads use it up and six entries free with no grant
  // sent. New reads then arrive one a cycle as the channel drains. The
  // retried reads must receive grants beside these accepts, because the six
  // free entries exceed the open kept entries (none) by two or more.
  task automatic grant_beside_accepts(int bank);
    localparam int FREED = 6;
    tb_request holders[$];
    tb_request waiters[$];
    tb_request stream[$];
    longint grants;

    fill_bank(bank, 0, holders);
    env.out_limit[2] = 0;
    for (int k = 0; k < 24; k++) waiters.push_back(env.issue(16 + k / 2, OPC_READSHARED, fresh_line(bank)));
    cycles(300);

    // reads left behind the stall are accepted, and give their entries back
    for (int k = 0; k < FREED; k++) begin
      env.release_request(holders[k]);
      cycles(20);
    end
    cycles(200);

    grants = env.model.grants_seen;
    env.out_limit[2] = LINK_CREDIT_MAX;
    for (int k = 0; k < FREED + 4; k++) stream.push_back(hold_read(k, fresh_line(bank)));
    cycles(300);
    if (env.model.grants_seen == grants)
      env.fail($sformatf("%s: retried reads got no grant while new reads took the %0d free entries", stepping, FREED));

    for (int k = FREED; k < holders.size(); k++) env.release_holder(holders[k]);
    foreach (stream[k]) begin
      wait_data(stream[k], "new read beside retried ones");
      env.release_request(stream[k]);
    end
    wait_idle("grants beside accepts");
    drain("grants beside accepts");
    check_counters();
  endtask

  // Update priority. Six reads of lines in one filter group keep their
  // CompAcks while every bank fills with misses to that group, whose lookups
  // and claims then keep the group busy for about two cycles each. Two more
  // reads to each bank are refused and wait for grants. The six updates are
  // let go while the lookups still wait, five first and then the sixth. Each
  // update that the group serves frees an entry, which its bank grants at
  // once. A0 serves no update while a lookup waits. A1 serves one when the
  // sixth arrives and none after it, since five are left.
  task automatic test_priority();
    localparam int GROUP = 2;
    tb_request owners[$];
    tb_request flood[$];
    tb_request waiters[$];
    int per_bank[4];
    longint grants;
    int served;
    int expected;
    int pending;

    for (int k = 0; k < 6; k++) owners.push_back(hold_read(k, env.line_in_set(GROUP, 8 + k, 28'h0C0_0000 + k, k / 2)));
    foreach (owners[k]) wait_data(owners[k], "read whose update will wait");

    // misses to the group fill every bank, a bank at a time in turn
    foreach (per_bank[bank]) per_bank[bank] = (a1 ? ENTRIES - KEPT_ENTRIES : ENTRIES) - (bank < 3 ? 2 : 0);
    for (int k = 0; k < ENTRIES; k++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (k < per_bank[bank]) flood.push_back(hold_read(6 + flood.size() % 26, env.line_in_set(GROUP, (flood.size() * 37 + 100) % 256, 28'h0D0_0000 + flood.size(), bank)));
      end
    end
    // a credited read keeps its entry, so that it frees none for the next grant
    for (int k = 0; k < 8; k++) waiters.push_back(hold_read(24 + k, env.line_in_set((GROUP + 2) % 4, 200 + k, 28'h0E0_0000 + k, k % 4)));
    grants = env.model.grants_seen;

    // five updates join the lookups that wait
    while (flood[23].phase == RQ_QUEUED) @(posedge clk);
    for (int k = 0; k < 5; k++) env.release_request(owners[k]);
    foreach (waiters[k]) wait_retried(waiters[k], "read to a bank full of misses");
    if (env.model.grants_seen != grants) env.fail($sformatf("%s: %0d updates served while five waited beside lookups", stepping, env.model.grants_seen - grants));

    // the sixth
    grants = env.model.grants_seen;
    env.release_request(owners[5]);
    cycles(80);
    served = int'(env.model.grants_seen - grants);
    pending = 0;
    foreach (flood[k]) if (flood[k].t_started == 0) pending++;
    expected = a1 ? 1 : 0;
    $display("bench: %0d updates served after the sixth, with %0d lookups still waiting", served, pending);
    if (pending == 0) env.fail("the lookups of the group ran out before the updates were judged, so the case was not reached");
    if (served != expected) env.fail($sformatf("%s: %0d updates served while six and then five waited beside lookups, expected %0d", stepping, served, expected));

    foreach (flood[k]) begin
      wait_data(flood[k], "miss to the busy group");
      env.release_request(flood[k]);
    end
    foreach (waiters[k]) begin
      wait_data(waiters[k], "credited read");
      env.release_request(waiters[k]);
    end
    wait_idle("update priority", 40000);
    drain("update priority");
    check_counters();
  endtask

  // resets

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] rdata;
    bit got;
    bit err;
    longint released;
    tb_request first;
    bit acked_before;

    // main reset in the middle of traffic, with the link partner reset with it
    setup_workload();
    env.generator = GEN_WORKLOAD;
    cycles(700);
    main_reset(30, 1);
    released = env.cycle;
    first = env.issue(3, OPC_READSHARED, fresh_line());
    wait_link_up(released);
    cycles(2);
    if (first.t_capture != 0 && first.t_capture > env.link_up_cycle + 1)
      env.fail($sformatf("first request after the main reset captured at %0d, first credit seen at %0d", first.t_capture, env.link_up_cycle));
    wait_idle("first request after the main reset");
    u_regs.read_check(A_REQUESTS);
    u_regs.read_check(A_NODE_CONFIG);
    u_regs.read_check(A_STATUS);
    setup_workload();
    env.generator = GEN_WORKLOAD;
    cycles(600);
    drain("traffic after the main reset");
    check_counters();

    // register access in flight across a main reset, after odd and even access counts
    for (int count = 1; count <= 2; count++) begin
      main_reset(20, 0);
      released = env.cycle;
      wait_link_up(released);
      for (int k = 0; k < count; k++) u_regs.read_check(A_SCRATCH);
      value = 32'h0000_1234 + count * 32'h0101;
      u_regs.raise(1, A_NODE_CONFIG, value);
      #15;
      acked_before = (reg_ack === 1'b1);
      main_reset(60, 0);
      released = env.cycle;
      u_regs.wait_ack(200, got, rdata, err);
      if (!got) env.fail("NODE_CONFIG write in flight across the main reset was never acknowledged");
      if (err) env.fail("NODE_CONFIG write across the main reset acknowledged with reg_err");
      u_regs.drop(100);
      env.model.config_pending = 0;
      // in flight when the reset came, so performed after it on the reset values
      if (!acked_before) env.model.apply_register_write(A_NODE_CONFIG, value);
      wait_link_up(released);
      u_regs.read_check(A_NODE_CONFIG);
      void'(env.issue(4, OPC_READSHARED, fresh_line()));
      wait_idle("request after NODE_CONFIG written across the main reset");

      u_regs.raise(0, A_NODE_CONFIG, 0);
      #12;
      acked_before = (reg_ack === 1'b1);
      main_reset(60, 0);
      released = env.cycle;
      u_regs.wait_ack(200, got, rdata, err);
      u_regs.drop(100);
      if (!got) env.fail("NODE_CONFIG read in flight across the main reset was never acknowledged");
      else if (!acked_before && rdata !== 32'h0000_6040) env.fail($sformatf("NODE_CONFIG read across the main reset gave 0x%08h, the reset value is 0x00006040", rdata));
      wait_link_up(released);

      // a reset with nothing in flight loses and invents no access
      for (int k = 0; k < count; k++) u_regs.read_check(A_ID);
      main_reset(20, 0);
      released = env.cycle;
      u_regs.read_value(A_STATUS, rdata);
      if (env.cycle - released < 250 && rdata !== 32'h0) env.fail($sformatf("STATUS reads 0x%08h during the filter sweep", rdata));
      // ID and SCRATCH are served while the main domain is in reset
      u_regs.write(A_SCRATCH, 32'hC0DE_0000 + count);
      u_regs.read_check(A_SCRATCH);
      u_regs.read_check(A_ID);
      wait_link_up(released);
      u_regs.write(A_NODE_CONFIG, 32'h0000_2A33 + count);
      u_regs.read_check(A_NODE_CONFIG);
      u_regs.write(A_NODE_CONFIG, 32'h0000_6040);
      u_regs.read_check(A_NODE_CONFIG);
    end

    // management reset alone, with traffic running
    setup_workload();
    env.generator = GEN_WORKLOAD;
    for (int count = 1; count <= 2; count++) begin
      for (int k = 0; k < count; k++) u_regs.read_check(A_ID);

      // the master keeps reg_req up across the reset, so the write is served once after it
      value = 32'h5A5A_0000 + count;
      u_regs.raise(1, A_SCRATCH, value);
      management_reset(37);
      u_regs.wait_ack(100, got, rdata, err);
      if (!got) env.fail("SCRATCH write held across the management reset was not served after it");
      u_regs.drop(100);
      env.model.apply_register_write(A_SCRATCH, value);
      u_regs.read_check(A_SCRATCH);

      for (int k = 0; k < count; k++) u_regs.read_check(A_SCRATCH);

      // the master drops its request in the reset; the write may or may not have happened
      value = 32'h0000_3B00 + count;
      u_regs.raise(1, A_NODE_CONFIG, value);
      #7;
      mgmt_rst_n = 1'b0;
      env.model.reset_management();
      #11;
      u_regs.abandon();
      #30.7;
      mgmt_rst_n = 1'b1;
      env.model.config_pending = 0;
      // an access in the first mgmt_clk cycle after the reset
      u_regs.read_value(A_NODE_CONFIG, rdata);
      if (rdata !== env.model.node_config && rdata !== (value & 32'h7F7F))
        env.fail($sformatf("NODE_CONFIG after a management reset during its write reads 0x%08h", rdata));
      env.model.apply_register_write(A_NODE_CONFIG, rdata);
      u_regs.read_check(A_SCRATCH);
      u_regs.write(A_NODE_CONFIG, 32'h0000_6040);
      u_regs.read_check(A_NODE_CONFIG);
    end
    drain("traffic across the management resets");
    check_counters();
  endtask

  // register block

  task automatic test_registers();
    logic [31:0] rdata;
    bit err;
    req_flit_t bad;
    rsp_flit_t stray;
    tb_request reads[$];
    longint flits_before;

    u_regs.read_check(A_ID);
    u_regs.read_check(A_SCRATCH);
    u_regs.read_check(A_NODE_CONFIG);
    u_regs.read_check(A_STATUS);
    check_counters();
    for (int k = 0; k < 4; k++) begin
      u_regs.write(A_SCRATCH, 32'h1 << (k * 9) ^ 32'hA5A5_5A5A);
      u_regs.read_check(A_SCRATCH);
    end
    for (int a = 0; a < 9; a++) begin
      if (a == 1 || a == 2 || a == 4) continue;
      u_regs.access(1, 8'(a * 4), 32'hFFFF_FFFF, 0, rdata, err);
      u_regs.read_check(8'(a * 4));
    end
    u_regs.access(0, 8'h01, 0, 1, rdata, err);
    u_regs.access(0, 8'h0A, 0, 1, rdata, err);
    u_regs.access(1, 8'h05, 32'hFFFF_FFFF, 1, rdata, err);
    u_regs.access(1, 8'h0B, 32'h0000_1111, 1, rdata, err);
    u_regs.read_check(A_NODE_CONFIG);
    u_regs.read_check(A_SCRATCH);
    u_regs.access(0, 8'h24, 0, 1, rdata, err);
    u_regs.access(1, 8'h24, 32'h1234_5678, 1, rdata, err);
    u_regs.access(0, 8'hFC, 0, 1, rdata, err);
    u_regs.access(1, 8'h80, 32'hFFFF_FFFF, 1, rdata, err);

    // new node IDs reach every flit
    u_regs.write(A_NODE_CONFIG, 32'h0000_5A23);
    u_regs.read_check(A_NODE_CONFIG);
    for (int k = 0; k < 8; k++) void'(env.issue(k, k % 2 ? OPC_READUNIQUE : OPC_READSHARED, fresh_line(k % 4), 1));
    wait_idle("requests with new node IDs");
    drain("requests with new node IDs");
    u_regs.write(A_NODE_CONFIG, 32'h0000_6040);

    // an unsupported opcode is dropped, its credit comes back and ERROR.UNSUPPORTED is set
    bad = env.junk_request();
    bad.opcode = 7'h02;
    bad.src = 7'h05;
    env.raw_request = bad;
    env.raw_request_valid = 1;
    cycles(60);
    if (env.req_credits != REQ_IN_CREDITS) env.fail($sformatf("credit of an unsupported request not returned (%0d held)", env.req_credits));
    u_regs.read_check(A_ERROR);
    u_regs.write(A_ERROR, 32'h0000_0001);
    u_regs.read_check(A_ERROR);
    u_regs.write(A_ERROR, 32'h0000_0002);
    u_regs.read_check(A_ERROR);

    // responses that no entry expects are dropped and set ERROR.UNEXPECTED
    stray = env.response_flit(RSP_COMPACK, 7'h03, make_tag(2'd3, 1'b0, 6'(ENTRIES - 1)), RESP_I, 3'b000);
    env.raw_response = stray;
    env.raw_response_valid = 1;
    cycles(60);
    u_regs.read_check(A_ERROR);
    u_regs.write(A_ERROR, 32'h0000_0004);
    u_regs.read_check(A_ERROR);
    stray = env.response_flit(RSP_SNPRESP, 7'h07, make_tag(2'd1, 1'b1, 6'd1), RESP_I, 3'b000);
    env.raw_response = stray;
    env.raw_response_valid = 1;
    cycles(60);
    u_regs.read_check(A_ERROR);
    u_regs.write(A_ERROR, 32'h0000_000F);
    u_regs.read_check(A_ERROR);
    if (env.rsp_credits != RSP_IN_CREDITS) env.fail($sformatf("credit of a stray response not returned (%0d held)", env.rsp_credits));
    wrong_snoop_states();
    stray_to_active();

    // a credit beyond 15 is lost: the memory-read channel gets three more, then no more
    env.extra_credits[1] = 3;
    cycles(10);
    env.out_limit[1] = 0;
    flits_before = env.flits[CH_REQ_OUT];
    for (int k = 0; k < 20; k++) reads.push_back(env.issue(k, OPC_READSHARED, fresh_line()));
    cycles(400);
    if (env.flits[CH_REQ_OUT] - flits_before != LINK_CREDIT_MAX)
      env.fail($sformatf("%0d memory reads left on 15 credits and 3 beyond the count", env.flits[CH_REQ_OUT] - flits_before));
    env.out_limit[1] = LINK_CREDIT_MAX;
    wait_idle("memory reads after the credit stall");
    drain("registers");
    check_counters();
  endtask

  // Every request entry of every bank waits for a CompAck, and each entry of
  // bank 0 and every eighth entry of the others is sent a response that it
  // does not expect. ERROR is read and cleared after each, so that each
  // entry's check is seen on its own.
  task automatic stray_to_active();
    tb_request holders[$];
    tb_request filled[$];
    rsp_flit_t stray;
    logic [4:0] opcodes[3];
    logic [4:0] opcode;
    opcodes = '{RSP_SNPRESP, RSP_COMP, RSP_SNPRESPFWDED};
    for (int bank = 0; bank < 4; bank++) begin
      filled.delete();
      fill_bank(bank, 0, filled);
      foreach (filled[k]) holders.push_back(filled[k]);
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (bank != 0 && entry % 8 != 2 * bank + 1) continue;
        opcode = opcodes[(entry + bank) % 3];
        // a write-back in a kept entry waits for a Comp, so it is sent a CompAck
        if (a1 && entry >= ENTRIES - KEPT_ENTRIES && opcode == RSP_COMP) opcode = RSP_COMPACK;
        stray = env.response_flit(opcode, 7'(entry), make_tag(2'(bank), 1'b0, 6'(entry)), 3'(entry % 8), 3'b000);
        env.raw_response = stray;
        env.raw_response_valid = 1;
        cycles(12);
        u_regs.read_check(A_ERROR);
        u_regs.write(A_ERROR, 32'h0000_0004);
      end
    end

    // a TxnID with bits above the slice tag names no entry
    stray = env.response_flit(RSP_COMPACK, 7'h01, 12'h200 | make_tag(2'd0, 1'b0, 6'd3), RESP_I, 3'b000);
    env.raw_response = stray;
    env.raw_response_valid = 1;
    cycles(12);
    u_regs.read_check(A_ERROR);
    u_regs.write(A_ERROR, 32'h0000_0004);
    foreach (holders[k]) env.release_holder(holders[k]);
    wait_idle("reads that were sent stray responses");
    u_regs.read_check(A_ERROR);
  endtask

  // Four snoops are answered first with states that they do not allow, while
  // their holders keep their own answers: SnpCleanInvalid for a ReadUnique,
  // SnpNotSharedDirtyFwd, SnpUniqueFwd, and SnpCleanInvalid for an eviction.
  // Each wrong answer is dropped and sets ERROR.UNEXPECTED, and no ReadNoSnp
  // leaves before the holders answer. Their own answers must then be taken
  // without a flag.
  task automatic wrong_snoop_states();
    logic [37:0] shared_line;
    logic [37:0] unique_line;
    logic [37:0] forward_line;
    logic [37:0] set_lines[$];
    int holders[4];
    longint reads_before;

    shared_line = fresh_line();
    unique_line = fresh_line();
    forward_line = fresh_line();
    void'(env.issue(1, OPC_READSHARED, shared_line));
    void'(env.issue(3, OPC_READUNIQUE, unique_line, 1));
    void'(env.issue(5, OPC_READUNIQUE, forward_line));
    for (int index = 1; index <= 8; index++) begin
      set_lines.push_back(set_line(2, 77, index, index % 4));
      void'(env.issue(7, OPC_READSHARED, set_lines[index - 1]));
    end
    wait_idle("lines for the snoops with wrong states");

    // snoops held at their holders
    holders = '{1, 3, 5, 7};
    foreach (holders[k]) env.cores[holders[k]].snoop_hold = 1;
    void'(env.issue(2, OPC_READUNIQUE, shared_line));
    void'(env.issue(4, OPC_READSHARED, unique_line));
    void'(env.issue(6, OPC_READUNIQUE, forward_line));
    void'(env.issue(8, OPC_READSHARED, set_line(2, 77, 9, 0)));
    foreach (holders[k]) begin
      for (int waited = 0; env.cores[holders[k]].held_snoop_responses.size() == 0; waited++) begin
        if (waited > 2000) begin
          env.fail($sformatf("core pair %0d was not snooped", holders[k]));
          finish_run();
        end
        @(posedge clk);
      end
    end
    reads_before = env.flits[CH_REQ_OUT];

    wrong_answer(1, "SnpCleanInvalid", RSP_SNPRESP, RESP_UC);
    wrong_answer(1, "SnpCleanInvalid", RSP_SNPRESP, RESP_SC);
    wrong_answer(3, "SnpNotSharedDirtyFwd", RSP_SNPRESPFWDED, RESP_UC);
    wrong_answer(3, "SnpNotSharedDirtyFwd", RSP_SNPRESP, RESP_UD_PD);
    wrong_answer(5, "SnpUniqueFwd", RSP_SNPRESP, RESP_SC_PD);
    wrong_answer(5, "SnpUniqueFwd", RSP_SNPRESPFWDED, RESP_UC);
    wrong_answer(7, "eviction's SnpCleanInvalid", RSP_SNPRESP, RESP_SC);
    wrong_answer(7, "eviction's SnpCleanInvalid", RSP_SNPRESP, RESP_UC);

    if (env.flits[CH_REQ_OUT] != reads_before)
      env.fail($sformatf("%0d ReadNoSnp left before the holders answered their snoops", env.flits[CH_REQ_OUT] - reads_before));
    foreach (holders[k]) begin
      env.cores[holders[k]].snoop_hold = 0;
      env.release_snoops(holders[k]);
    end
    wait_idle("reads after the holders' own answers");
    u_regs.read_check(A_ERROR);
    drain("snoops with wrong states");
  endtask

  // the held snoop response's tag with a wrong state, seen in ERROR on its own
  task automatic wrong_answer(int holder, string snoop, logic [4:0] opcode, logic [2:0] state);
    logic [11:0] tag;
    logic [31:0] error;
    tag = env.cores[holder].held_snoop_responses[0].flit.txn;
    env.raw_response = env.response_flit(opcode, 7'(holder), tag, state, opcode == RSP_SNPRESPFWDED ? RESP_SC : 3'b000);
    env.raw_response_valid = 1;
    cycles(12);
    u_regs.read_value(A_ERROR, error);
    if (error !== 32'h0000_0004)
      env.fail($sformatf("%s with Resp 0b%03b to the %s at core pair %0d left ERROR 0x%08h, expected UNEXPECTED alone",
                         opcode_name(1, opcode), state, snoop, holder, error));
    u_regs.write(A_ERROR, 32'h0000_0004);
  endtask

  // completion channel stalls

  // The bench's queued requests stop moving once every buffer between the
  // link and a stuck bank is full.
  task automatic wait_backed_up(string what);
    int still;
    int size;
    still = 0;
    size = env.req_queue.size();
    for (int t = 0; t < 4000 && still < 200; t++) begin
      @(posedge clk);
      if (env.req_queue.size() == size) begin
        still++;
      end else begin
        still = 0;
        size = env.req_queue.size();
      end
    end
    if (size == 0 || still < 200) env.fail($sformatf("%s: the request link did not back up (%0d requests queued)", what, size));
  endtask

  // Of the ReadUniques of a line shared by core pairs 0 and 1, the first that
  // sends ReadNoSnp without a retry is the one that invalidated them. One
  // captured before it must have been refused with its RetryAck still held
  // when core pair 1 was seen invalid.
  function automatic bit refused_before_invalidation(ref tb_request uniques[$], ref bit held[$]);
    tb_request first;
    first = null;
    foreach (uniques[k]) begin
      if (uniques[k].retries == 0 && uniques[k].t_started != 0 && (first == null || uniques[k].t_started < first.t_started)) first = uniques[k];
    end
    if (first == null) return 0;
    foreach (uniques[k]) begin
      if (held[k] && uniques[k].retries != 0 && uniques[k].t_first_capture < first.t_first_capture) return 1;
    end
    return 0;
  endfunction

  task automatic test_stalls();
    localparam int FIRST_UNIQUE = 16;
    localparam int UNIQUES = 8;
    tb_request holders[$];
    tb_request uniques[$];
    logic [37:0] lines[$];
    logic [37:0] shared;
    bit held[$];
    bit invalidated;

    // A bank is full of reads and its RetryAcks use up the stalled completion
    // channel, so a refused request waits in allocation with three more behind
    // it. Four entries then free while the channel is still stalled, and the
    // buffered requests are accepted as entries keep freeing. The fields that
    // the payload store keeps are all zero in every other request and all one
    // in the rest.
    for (int bank = 0; bank < 4; bank++) begin
      holders.delete();
      uniques.delete();
      held.delete();

      // In banks 0 and 1 eight of the requests are ReadUniques of a line that
      // core pairs 0 and 1 share. The first of them that is accepted
      // invalidates both holders while the RetryAcks of some refused before
      // it are still held. In bank 0 core pair 0 keeps its snoop response
      // until those RetryAcks have left, and in bank 1 the ReadNoSnp comes
      // first.
      if (bank < 2) begin
        tb_request readers[2];
        shared = fresh_line(bank);
        foreach (readers[k]) readers[k] = env.issue(k, OPC_READSHARED, shared);
        foreach (readers[k]) wait_request(readers[k], "read of a line to share", 2000);
      end
      fill_bank(bank, 0, holders);
      env.out_limit[2] = 0;
      env.cores[0].snoop_hold = bank == 0;
      for (int k = 0; k < 40; k++) begin
        tb_request r;
        if (bank < 2 && k >= FIRST_UNIQUE && k < FIRST_UNIQUE + UNIQUES) begin
          r = env.issue(16 + k % 16, OPC_READUNIQUE, shared);
          uniques.push_back(r);
        end else begin
          r = env.issue(16 + k % 16, OPC_READSHARED, fresh_line(bank));
        end
        r.qos = k % 2 ? 4'hF : 4'h0;
        r.ns = k % 2;
        r.mem_attr = k % 2 ? 4'hF : 4'h0;
        r.trace = k % 2;
      end
      wait_backed_up("requests behind a refused one");
      invalidated = bank < 2 && env.cores[1].line_state(shared) == CS_SC;
      for (int k = 0; k < 4; k++) env.release_holder(holders[k]);
      cycles(400);
      invalidated = invalidated && env.cores[1].line_state(shared) == CS_I;
      foreach (uniques[k]) held.push_back(uniques[k].phase == RQ_SENT);
      // the waiting grants then meet entries that free and new requests
      env.out_limit[2] = LINK_CREDIT_MAX;
      if (env.cores[0].snoop_hold) begin
        cycles(50);
        env.cores[0].snoop_hold = 0;
        env.release_snoops(0);
      end
      for (int k = 4; k < holders.size(); k++) env.release_holder(holders[k]);
      for (int k = 0; k < 8; k++) void'(env.issue(16 + k, OPC_READSHARED, fresh_line(bank)));
      wait_idle("requests behind a stalled completion channel", 40000);
      if (bank < 2 && !(invalidated && refused_before_invalidation(uniques, held)))
        env.fail($sformatf("bank %0d: no ReadUnique was refused, its RetryAck held, while a later one invalidated the holders", bank));
      drain("requests behind a stalled completion channel");
    end

    // Every request entry of a bank holds an Evict, and in bank 0 then a
    // WriteBackFull, whose completion waits for the stalled channel.
    for (int pass = 0; pass < 2; pass++) begin
      for (int bank = 0; bank < (pass ? 1 : 4); bank++) begin
        lines.delete();
        for (int k = 0; k < 72; k++) begin
          logic [37:0] line;
          line = fresh_line(bank);
          void'(env.issue(k % 32, pass ? OPC_READUNIQUE : OPC_READSHARED, line, pass));
          lines.push_back(line);
        end
        wait_idle("lines to give back");
        env.out_limit[2] = 0;
        foreach (lines[k]) void'(env.issue(k % 32, pass ? OPC_WRITEBACKFULL : OPC_EVICT, lines[k]));
        wait_backed_up(pass ? "WriteBackFulls behind a stalled completion channel" : "Evicts behind a stalled completion channel");
        u_regs.read_expect(A_OCCUPANCY, ENTRIES << (8 * bank));
        env.out_limit[2] = LINK_CREDIT_MAX;
        wait_idle("completions after the stall", 40000);
        drain("completions after the stall");
      end
    end
    check_counters();
  endtask

  // random traffic on a few crowded sets, from a main reset for each seed
  // after the first, so that each seed runs as it would alone

  task automatic test_stress();
    foreach (seeds[i]) begin
      if (i > 0) begin
        longint released;
        main_reset(20, 0);
        released = env.cycle;
        wait_link_up(released);
        cycles(20);
        region = REGION_START;
        seed = seeds[i];
        env.seed(seed);
        $display("bench: stress seed %0d", seed);
      end
      stress_traffic();
    end
  endtask

  task automatic stress_traffic();
    longint length;
    longint grants;
    longint victims;
    longint lone_holders;
    length = (run_cycles > 0) ? run_cycles : 6000;
    grants = env.model.grants_seen;
    victims = env.model.victims_seen;
    lone_holders = env.model.evicting_hits;
    env.shared_pool.delete();
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < 11; k++) env.shared_pool.push_back(env.line_in_set(s, 200 + seed + s * 9, 28'h0B0_0000 + k * 13 + s, (k + s) % 4));
    end
    for (int k = 0; k < 20; k++) env.shared_pool.push_back(fresh_line(k % 4));
    env.gen_pointer = 0;
    env.gen_count = 0;
    env.gen_limit = 0;
    env.gen_hold_target = 3;
    env.gen_max_outstanding = 2;
    env.gen_shared_percent = 100;
    env.gen_unique_percent = 50;
    env.gen_store_percent = 60;
    env.generator = GEN_STRESS;
    for (longint t = 0; t < length; t += 100) begin
      for (int k = 0; k < 3; k++) env.out_limit[k] = env.chance(70) ? LINK_CREDIT_MAX : env.random(3);
      env.memory_read_latency = 4 + env.random(30);
      env.memory_write_latency = 2 + env.random(40);
      env.data_latency = 1 + env.random(6);
      env.compack_delay = 1 + env.random(8);
      for (int c = 0; c < 32; c++) begin
        env.cores[c].snoop_delay = 1 + env.random(12);
        env.cores[c].write_first = env.chance(30);
      end
      cycles(100);
    end
    for (int k = 0; k < 3; k++) env.out_limit[k] = LINK_CREDIT_MAX;
    for (int c = 0; c < 32; c++) begin
      env.cores[c].snoop_delay = 1;
      env.cores[c].write_first = 0;
    end
    env.memory_read_latency = 8;
    env.memory_write_latency = 4;
    env.data_latency = 3;
    env.compack_delay = 1;
    $display("bench: stress run drew %0d RetryAcks, %0d grants, %0d evictions and %0d forwarding snoops to a lone shared holder",
             env.model.retry_acks, env.model.grants_seen - grants, env.model.victims_seen - victims, env.model.evicting_hits - lone_holders);
    drain("stress");
    check_counters();
  endtask

endmodule
