package hn_tb_env;
  import hn_pkg::*;
  import hn_ref_flits::*;
  import hn_ref_model::*;

  // core pair line states
  localparam int CS_I = 0;
  localparam int CS_SC = 1;
  localparam int CS_UC = 2;
  localparam int CS_UD = 3;

  // request phases at the core pair
  localparam int RQ_QUEUED = 0;
  localparam int RQ_SENT = 1;
  localparam int RQ_RETRY_WAIT = 2;
  localparam int RQ_DONE = 3;

  // timed events
  localparam int EV_DATA_TO_CORE = 0;
  localparam int EV_DATA_TO_MEMORY = 1;
  localparam int EV_MEMORY_READ = 2;
  localparam int EV_MEMORY_WRITE = 3;
  localparam int EV_RESPONSE = 4;
  localparam int EV_COMPACK = 5;

  // traffic generators
  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_STREAM = 2;
  localparam int GEN_STRESS = 3;

  localparam int CH_REQ_IN = 0;
  localparam int CH_RSP_IN = 1;
  localparam int CH_SNP_OUT = 2;
  localparam int CH_REQ_OUT = 3;
  localparam int CH_RSP_OUT = 4;

  class tb_request;
    int id = 0;
    int core = 0;
    logic [6:0] src = '0;
    logic [11:0] txn = '0;
    logic [6:0] opcode = '0;
    logic [37:0] line = '0;
    logic [3:0] qos = '0;
    bit ns = 0;
    logic [3:0] mem_attr = '0;
    bit trace = 0;
    bit allow_retry = 0;
    logic [3:0] pcrd = '0;
    int phase = 0;
    bit store = 0;
    bit hold_ack = 0;
    bit got_data = 0;
    bit acked = 0;
    int retries = 0;
    longint t_queued = 0;
    longint t_capture = 0;
    longint t_first_capture = 0;
    longint t_done = 0;
    longint t_started = 0;
    bit in_window = 0;
    bit probe = 0;
    logic [11:0] ack_tag = '0;
  endclass

  class tb_event;
    int kind = 0;
    int core = 0;
    logic [37:0] line = '0;
    int version = 0;
    int grant_state = 0;
    logic [11:0] tag = '0;
    logic [11:0] txn = '0;
    bit cancelled = 0;
    rsp_flit_t flit = '0;
    bit write_on_send = 0;
    tb_request request;
  endclass

  class tb_response;
    rsp_flit_t flit = '0;
    bit write_on_send = 0;
    logic [37:0] line = '0;
    int version = 0;
    logic [11:0] tag = '0;
  endclass

  class tb_core;
    int id = 0;
    int state[logic [37:0]];
    int version[logic [37:0]];
    tb_request busy[logic [37:0]];
    tb_request by_txn[logic [11:0]];
    logic [37:0] held[$];
    int held_count = 0;
    int outstanding = 0;
    int next_txn = 0;
    tb_request retry_wait[2][4][$];
    int stash[2][4];
    tb_request held_acks[$];
    bit hold_acks = 0;
    bit alias_src = 0;
    int snoop_delay = 0;
    bit snoop_hold = 0;
    bit write_first = 0;
    tb_event held_snoop_responses[$];

    // traffic stream
    logic [37:0] stream_base = '0;
    longint stream_position = 0;
    int stride = 0;
    int stream_kind = 0;

    function new(int index);
      id = index;
      next_txn = index * 97;
      held_count = 0;
      outstanding = 0;
      hold_acks = 0;
      alias_src = 0;
      snoop_delay = 1;
      snoop_hold = 0;
      for (int c = 0; c < 2; c++) for (int b = 0; b < 4; b++) stash[c][b] = 0;
    endfunction

    function int line_state(logic [37:0] line);
      if (!state.exists(line)) return CS_I;
      return state[line];
    endfunction
  endclass

  class hn_tb;
    hn_ref model;
    longint cycle = 0;
    int errors = 0;
    int max_messages = 0;
    longint unsigned random_state = 0;
    longint unsigned noise_state = 0;

    // latencies in clk cycles
    int memory_read_latency = 0;
    int memory_write_latency = 0;
    int data_latency = 0;
    int compack_delay = 0;
    int slow_write[logic [37:0]];
    int slow_read[logic [37:0]];
    bit write_held[logic [37:0]];
    tb_event held_writes[$];

    // link partner
    bit link_reset = 0;
    bit link_up = 0;
    int req_credits = 0;
    int rsp_credits = 0;
    int rsp_initial_left = 0;
    longint rsp_captures[$];
    int req_credits_granted = 0;
    int rsp_credits_granted = 0;
    tb_request req_queue[$];
    tb_response rsp_queue[$];
    int out_view[3] = '{default: 0};
    int out_limit[3] = '{default: 0};
    int out_return_delay = 0;
    bit pending_req_valid = 0;
    req_flit_t pending_req = '0;
    bit pending_rsp_valid = 0;
    rsp_flit_t pending_rsp = '0;
    req_flit_t raw_request = '0;
    bit raw_request_valid = 0;
    bit raw_response_valid = 0;
    rsp_flit_t raw_response = '0;
    bit trace = 0;
    logic [37:0] trace_line = '0;
    bit trace_one_line = 0;
    bit junk_during_reset = 0;
    int extra_credits[3] = '{default: 0};
    longint link_up_cycle = 0;
    logic [37:0] stream_base = '0;
    int stream_stride = 0;
    longint stream_position = 0;
    longint window_reads = 0;
    longint window_writebacks = 0;
    longint window_evicts = 0;
    bit hold_watchdog = 0;
    tb_request race_request;

    // core pairs and memory
    tb_core cores[32];
    int memory_version[logic [37:0]];
    int latest[logic [37:0]];
    int holders_of[logic [37:0]];
    int uniques_of[logic [37:0]];
    tb_event wheel[longint][$];
    int events_pending = 0;
    int next_request_id = 0;

    // traffic
    int generator = 0;
    int gen_pointer = 0;
    int gen_hold_target = 0;
    int gen_max_outstanding = 0;
    int gen_shared_percent = 0;
    int gen_unique_percent = 0;
    int gen_store_percent = 0;
    logic [37:0] shared_pool[$];
    longint gen_count = 0;
    longint gen_limit = 0;

    // figures
    longint flits[5] = '{default: 0};
    bit window_open = 0;
    longint window_start = 0;
    longint window_end = 0;
    longint window_flits[5] = '{default: 0};
    longint window_sent = 0;
    longint window_retried = 0;
    int group_count[4] = '{default: 0};
    int victim_snoops[32] = '{default: 0};
    logic [37:0] victim_lines[$];
    int bank_count[4] = '{default: 0};
    longint last_progress = 0;

    // latency probe
    bit probe_armed = 0;
    logic [37:0] probe_line = '0;
    longint probe_capture = 0;
    int probe_latency = 0;
    int latency_max = 0;

    function new();
      model = new();
      max_messages = 40;
      errors = 0;
      cycle = 0;
      random_state = 64'h9E37_79B9_7F4A_7C15;
      noise_state = 64'h2545_F491_4F6C_DD1D;
      memory_read_latency = 8;
      memory_write_latency = 4;
      data_latency = 3;
      compack_delay = 1;
      out_return_delay = 0;
      for (int c = 0; c < 32; c++) cores[c] = new(c);
      for (int k = 0; k < 3; k++) out_limit[k] = LINK_CREDIT_MAX;
      generator = GEN_NONE;
      gen_hold_target = 6;
      gen_max_outstanding = 4;
      gen_shared_percent = 10;
      gen_unique_percent = 50;
      gen_store_percent = 80;
      latency_max = 0;
      reset_link();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_messages) $display("BENCH FAIL: cycle %0d: %s", cycle, text);
    endfunction

    function void seed(int value);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(value) * 64'h0000_0100_0000_01B3);
      if (random_state == 0) random_state = 1;
      void'(random(1));
      noise_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(value) * 64'h0000_0001_0000_0193);
      if (noise_state == 0) noise_state = 1;
    endfunction

    // xorshift, so that a run repeats on any simulator
    function int random(int range);
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      if (range <= 1) return 0;
      return int'(random_state % longint'(range));
    endfunction

    // fields that the slice stores or ignores draw from their own generator,
    // so that the traffic of a seed stays the same whatever they carry
    function int noise(int range);
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 7;
      noise_state ^= noise_state << 17;
      if (range <= 1) return 0;
      return int'(noise_state % longint'(range));
    endfunction

    function bit chance(int percent);
      return random(100) < percent;
    endfunction

    // main reset of the link partner, the core pairs and the memory side, with the slice
    function void reset_link();
      req_credits = 0;
      rsp_credits = 0;
      req_credits_granted = 0;
      rsp_credits_granted = 0;
      rsp_initial_left = RSP_IN_CREDITS;
      rsp_captures.delete();
      req_queue.delete();
      rsp_queue.delete();
      for (int k = 0; k < 3; k++) begin
        out_view[k] = 0;
        extra_credits[k] = 0;
      end
      pending_req_valid = 0;
      pending_rsp_valid = 0;
      raw_request_valid = 0;
      raw_response_valid = 0;
      link_up = 0;
      wheel.delete();
      events_pending = 0;
      slow_write.delete();
      slow_read.delete();
      write_held.delete();
      held_writes.delete();
      for (int c = 0; c < 32; c++) begin
        cores[c] = new(c);
      end
      holders_of.delete();
      uniques_of.delete();
      // lines in the core pairs are lost with the filter, so memory becomes the latest copy
      foreach (latest[line]) latest[line] = memory_version.exists(line) ? memory_version[line] : 0;
      probe_armed = 0;
      generator = GEN_NONE;
    endfunction

    // addresses

    function logic [37:0] line_in_set(int group, int row, int tag, int bank);
      logic [37:0] line = '0;
      logic [1:0] fold = '0;
      line = '0;
      line[7:0] = row[7:0];
      line[37:10] = tag[27:0];
      line[9:8] = 2'b00;
      line[9:8] = 2'(group) ^ group_of(line);
      fold = bank_of(line) ^ 2'(bank);
      line[11:10] = line[11:10] ^ fold;
      return line;
    endfunction

    function logic [37:0] line_in_bank(logic [37:0] base, int bank);
      logic [37:0] line = '0;
      line = base;
      line[37:36] = line[37:36] ^ (bank_of(line) ^ 2'(bank));
      return line;
    endfunction

    // core pair requests

    function tb_request issue(int core, logic [6:0] opcode, logic [37:0] line, bit store = 0, int where = 0);
      tb_request r;
      tb_core c;
      int s = 0;
      c = cores[core];
      s = c.line_state(line);
      if (c.busy.exists(line)) begin
        fail($sformatf("bench: core pair %0d issues %s on line 0x%010h with a request in flight", core, opcode_name(0, opcode), line));
        return null;
      end
      case (opcode)
        OPC_READSHARED: if (s != CS_I) fail($sformatf("bench: core pair %0d ReadShared of a line it holds", core));
        OPC_READUNIQUE: if (s != CS_I && s != CS_SC) fail($sformatf("bench: core pair %0d ReadUnique of a line it holds unique", core));
        OPC_WRITEBACKFULL: if (s != CS_UD) fail($sformatf("bench: core pair %0d WriteBackFull of a line not dirty", core));
        OPC_EVICT: if (s != CS_SC && s != CS_UC) fail($sformatf("bench: core pair %0d Evict of a line not clean", core));
        default: ;
      endcase
      r = new();
      r.id = next_request_id++;
      r.core = core;
      r.src = {c.alias_src ? 2'(1 + random(3)) : 2'b00, 5'(core)};
      do begin
        c.next_txn = (c.next_txn + 1) % 4096;
      end while (c.by_txn.exists(12'(c.next_txn)));
      r.txn = 12'(c.next_txn);
      r.opcode = opcode;
      r.line = line;
      r.qos = 4'(random(16));
      r.ns = (random(8) == 0);
      r.mem_attr = 4'(random(16));
      r.trace = (random(4) == 0);
      r.allow_retry = 1;
      r.pcrd = 0;
      r.store = store;
      r.hold_ack = c.hold_acks;
      r.phase = RQ_QUEUED;
      r.t_queued = cycle;
      c.busy[line] = r;
      c.by_txn[r.txn] = r;
      c.outstanding++;
      if (opcode == OPC_EVICT) set_state(core, line, CS_I, 0);
      // where: 0 at the back of the link queue, 1 at its front, 2 kept by the caller
      if (where == 1) req_queue.push_front(r);
      else if (where == 0) req_queue.push_back(r);
      return r;
    endfunction

    function req_flit_t request_flit(tb_request r);
      req_flit_t f = '0;
      f = '0;
      f.qos = r.qos;
      f.tgt = 7'(noise(128));
      f.src = r.src;
      f.txn = r.txn;
      f.return_nid = 7'(noise(128));
      f.return_txn = 12'(noise(4096));
      f.opcode = r.opcode;
      f.size = 3'(noise(8));
      f.offset = 6'(noise(64));
      f.line = r.line;
      f.ns = r.ns;
      f.likely_shared = 1'(noise(2));
      f.allow_retry = r.allow_retry;
      f.order = 2'(noise(4));
      // a credited return may name any PCrdType, since the bank of its address decides
      if (r.allow_retry) f.pcrd = 4'(noise(16));
      else f.pcrd = noise(4) == 0 ? 4'(noise(16)) : r.pcrd;
      f.mem_attr = r.mem_attr;
      f.snp_attr = 1'(noise(2));
      f.excl = 1'(noise(2));
      f.exp_comp_ack = (r.opcode == OPC_READSHARED || r.opcode == OPC_READUNIQUE);
      f.trace = r.trace;
      f.reserved = 8'(noise(256));
      return f;
    endfunction

    function void finish_request(tb_request r);
      tb_core c;
      c = cores[r.core];
      r.phase = RQ_DONE;
      r.t_done = cycle;
      if (c.busy.exists(r.line) && c.busy[r.line] == r) c.busy.delete(r.line);
      if (c.by_txn.exists(r.txn) && c.by_txn[r.txn] == r) c.by_txn.delete(r.txn);
      c.outstanding--;
    endfunction

    // line state and the single-owner check

    function void set_state(int core, logic [37:0] line, int new_state, int version);
      tb_core c;
      int old = 0;
      c = cores[core];
      old = c.line_state(line);
      count_holder(line, old, -1);
      count_holder(line, new_state, 1);
      if (new_state == CS_I) begin
        c.state.delete(line);
        c.version.delete(line);
        if (old != CS_I) c.held_count--;
      end else begin
        c.state[line] = new_state;
        c.version[line] = version;
        if (old == CS_I) begin
          c.held_count++;
          c.held.push_back(line);
        end
      end
      check_owners(line);
    endfunction

    // copies of each line over all core pairs, kept with every state change
    function void count_holder(logic [37:0] line, int state, int step);
      if (state == CS_I) return;
      if (!holders_of.exists(line)) begin
        holders_of[line] = 0;
        uniques_of[line] = 0;
      end
      holders_of[line] += step;
      if (state == CS_UC || state == CS_UD) uniques_of[line] += step;
    endfunction

    function void check_owners(logic [37:0] line);
      int unique_holders = 0;
      int holders = 0;
      holders = holders_of.exists(line) ? holders_of[line] : 0;
      unique_holders = uniques_of.exists(line) ? uniques_of[line] : 0;
      if (unique_holders > 1 || (unique_holders == 1 && holders > 1)) begin
        string text;
        text = "";
        for (int p = 0; p < 32; p++) if (cores[p].line_state(line) != CS_I) text = {text, $sformatf(" %0d:%0d", p, cores[p].line_state(line))};
        fail($sformatf("line 0x%010h has a unique copy beside other copies (core pair:state%s)", line, text));
      end
    endfunction

    // timed events

    function void schedule(tb_event e, int delay);
      longint due = 0;
      due = cycle + (delay < 1 ? 1 : delay);
      wheel[due].push_back(e);
      events_pending++;
    endfunction

    function void queue_response(rsp_flit_t f, bit write_on_send = 0, logic [37:0] line = '0, int version = 0, logic [11:0] tag = '0);
      tb_response r;
      r = new();
      r.flit = f;
      r.write_on_send = write_on_send;
      r.line = line;
      r.version = version;
      r.tag = tag;
      rsp_queue.push_back(r);
    endfunction

    function rsp_flit_t response_flit(logic [4:0] opcode, logic [6:0] src, logic [11:0] txn, logic [2:0] resp, logic [2:0] fwd_state);
      rsp_flit_t f = '0;
      f = '0;
      f.tgt = model.node_id;
      f.src = src;
      f.txn = txn;
      f.opcode = opcode;
      f.resp = resp;
      f.fwd_state = fwd_state;
      f.qos = 4'(random(16));
      f.dbid = 12'(noise(4096));
      f.pcrd = 4'(noise(16));
      f.trace = 1'(noise(2));
      f.reserved = 4'(noise(16));
      return f;
    endfunction

    // snoops at a core pair

    function void on_snoop(snp_flit_t f);
      tb_core c;
      int s = 0;
      int v = 0;
      int fwd_core = 0;
      logic [2:0] resp = '0;
      logic [2:0] fwd_state = '0;
      bit passdirty = 0;
      bit forward = 0;
      int grant_state = 0;
      tb_event e;
      c = cores[f.tgt[4:0]];
      s = c.line_state(f.line);
      v = c.version.exists(f.line) ? c.version[f.line] : 0;
      fwd_core = f.fwd_nid[4:0];
      passdirty = 0;
      forward = 0;
      resp = RESP_I;
      fwd_state = 3'b000;
      grant_state = CS_I;

      case (f.opcode)
        SNP_NOTSHAREDDIRTYFWD: begin
          if (s != CS_I) begin
            bit keep = 0;
            keep = chance(70);
            forward = 1;
            passdirty = (s == CS_UD);
            fwd_state = RESP_SC;
            grant_state = CS_SC;
            resp = passdirty ? (keep ? RESP_SC_PD : RESP_I_PD) : (keep ? RESP_SC : RESP_I);
            set_state(c.id, f.line, keep ? CS_SC : CS_I, v);
          end
        end
        SNP_UNIQUEFWD: begin
          if (s != CS_I) begin
            forward = 1;
            fwd_state = (s == CS_UD) ? RESP_UD_PD : RESP_UC;
            grant_state = (s == CS_UD) ? CS_UD : CS_UC;
            resp = RESP_I;
            set_state(c.id, f.line, CS_I, 0);
          end
        end
        SNP_CLEANINVALID: begin
          passdirty = (s == CS_UD);
          resp = passdirty ? RESP_I_PD : RESP_I;
          if (s != CS_I) set_state(c.id, f.line, CS_I, 0);
        end
        default: fail($sformatf("bench: snoop opcode 0x%02h", f.opcode));
      endcase

      if (forward) begin
        e = new();
        e.kind = EV_DATA_TO_CORE;
        e.core = fwd_core;
        e.line = f.line;
        e.version = v;
        e.grant_state = grant_state;
        e.tag = f.txn;
        e.txn = f.fwd_txn;
        schedule(e, data_latency);
      end

      // a core pair may send its dirty data before its snoop response
      if (passdirty && c.write_first) begin
        tb_event w;
        w = new();
        w.kind = EV_DATA_TO_MEMORY;
        w.line = f.line;
        w.version = v;
        w.tag = f.txn;
        w.cancelled = 0;
        schedule(w, data_latency);
      end

      e = new();
      e.kind = EV_RESPONSE;
      e.flit = response_flit(forward ? RSP_SNPRESPFWDED : RSP_SNPRESP, {2'b00, f.tgt[4:0]}, f.txn, resp, forward ? fwd_state : 3'b000);
      e.write_on_send = passdirty && !c.write_first;
      e.line = f.line;
      e.version = v;
      e.tag = f.txn;
      if (c.snoop_hold) c.held_snoop_responses.push_back(e);
      else schedule(e, c.snoop_delay);
    endfunction

    function void release_snoops(int core);
      tb_core c;
      c = cores[core];
      while (c.held_snoop_responses.size() > 0) schedule(c.held_snoop_responses.pop_front(), 1);
    endfunction

    // data arriving at a core pair

    function void on_data(tb_event e);
      tb_core c;
      tb_request r;
      int new_state = 0;
      int version = 0;
      c = cores[e.core];
      if (!c.by_txn.exists(e.txn)) begin
        fail($sformatf("core pair %0d received CompData with TxnID 0x%03h that it has not asked for", e.core, e.txn));
        return;
      end
      r = c.by_txn[e.txn];
      if (r.opcode != OPC_READSHARED && r.opcode != OPC_READUNIQUE) begin
        fail($sformatf("core pair %0d received CompData for its %s", e.core, opcode_name(0, r.opcode)));
        return;
      end
      if (r.got_data) begin
        fail($sformatf("core pair %0d received a second CompData for its %s of line 0x%010h", e.core, opcode_name(0, r.opcode), r.line));
        return;
      end
      if (r.line != e.line) fail($sformatf("core pair %0d received data of line 0x%010h for line 0x%010h", e.core, e.line, r.line));
      r.got_data = 1;
      version = e.version;
      if (!latest.exists(r.line)) latest[r.line] = 0;
      if (version != latest[r.line]) begin
        fail($sformatf("core pair %0d read stale data of line 0x%010h: version %0d, latest %0d (%s)", e.core, r.line, version,
                       latest[r.line], e.grant_state < 0 ? "from memory" : "forwarded"));
      end
      if (r.opcode == OPC_READSHARED) new_state = CS_SC;
      else new_state = (e.grant_state == CS_UD) ? CS_UD : CS_UC;
      set_state(e.core, r.line, new_state, version);
      if (r.opcode == OPC_READUNIQUE && r.store) begin
        latest[r.line] = latest[r.line] + 1;
        set_state(e.core, r.line, CS_UD, latest[r.line]);
      end

      r.ack_tag = e.tag;
      if (r.hold_ack) begin
        c.held_acks.push_back(r);
      end else begin
        tb_event a;
        a = new();
        a.kind = EV_COMPACK;
        a.core = e.core;
        a.request = r;
        schedule(a, compack_delay);
      end
    endfunction

    function void send_compack(tb_request r);
      queue_response(response_flit(RSP_COMPACK, r.src, r.ack_tag, RESP_I, 3'b000));
      r.acked = 1;
      finish_request(r);
    endfunction

    function void release_acks(int core, int count = 1000);
      tb_core c;
      c = cores[core];
      while (c.held_acks.size() > 0 && count > 0) begin
        send_compack(c.held_acks.pop_front());
        count--;
      end
    endfunction

    function void release_request(tb_request r);
      tb_core c;
      c = cores[r.core];
      foreach (c.held_acks[i]) begin
        if (c.held_acks[i] == r) begin
          c.held_acks.delete(i);
          send_compack(r);
          return;
        end
      end
      fail($sformatf("bench: core pair %0d holds no CompAck for its request of line 0x%010h", r.core, r.line));
    endfunction

    // completions at a core pair

    function void on_completion(rsp_flit_t f);
      tb_core c;
      tb_request r;
      int bank = 0;
      int cls = 0;
      c = cores[f.tgt[4:0]];
      if (f.opcode == RSP_PCRDGRANT) begin
        bank = f.pcrd[1:0];
        cls = f.pcrd[2];
        // a new request to race the credited return into the bank
        if (race_request != null) begin
          req_queue.push_front(race_request);
          race_request = null;
        end
        if (c.retry_wait[cls][bank].size() > 0) resend(c.retry_wait[cls][bank].pop_front(), f.pcrd);
        else c.stash[cls][bank]++;
        return;
      end
      if (!c.by_txn.exists(f.txn)) begin
        fail($sformatf("core pair %0d received %s for TxnID 0x%03h that is not in flight", f.tgt[4:0], opcode_name(1, f.opcode), f.txn));
        return;
      end
      r = c.by_txn[f.txn];
      case (f.opcode)
        RSP_RETRYACK: begin
          if (r.phase != RQ_SENT) begin
            fail($sformatf("core pair %0d received RetryAck for a request that is not waiting", f.tgt[4:0]));
            return;
          end
          r.retries++;
          r.phase = RQ_RETRY_WAIT;
          if (r.in_window) window_retried++;
          bank = bank_of(r.line);
          cls = (r.opcode == OPC_WRITEBACKFULL || r.opcode == OPC_EVICT);
          if (c.stash[cls][bank] > 0) begin
            c.stash[cls][bank]--;
            resend(r, {1'b0, 1'(cls), 2'(bank)});
          end else begin
            c.retry_wait[cls][bank].push_back(r);
          end
        end
        RSP_COMPDBIDRESP: begin
          tb_event e;
          int s = 0;
          if (r.opcode != OPC_WRITEBACKFULL) begin
            fail($sformatf("core pair %0d received CompDBIDResp for its %s", f.tgt[4:0], opcode_name(0, r.opcode)));
            return;
          end
          s = c.line_state(r.line);
          r.ack_tag = f.dbid;
          e = new();
          e.kind = EV_DATA_TO_MEMORY;
          e.line = r.line;
          e.tag = f.dbid;
          e.cancelled = (s != CS_UD);
          e.version = c.version.exists(r.line) ? c.version[r.line] : 0;
          schedule(e, data_latency);
          if (s != CS_I) set_state(c.id, r.line, CS_I, 0);
          finish_request(r);
        end
        RSP_COMP: begin
          if (r.opcode != OPC_EVICT) begin
            fail($sformatf("core pair %0d received Comp for its %s", f.tgt[4:0], opcode_name(0, r.opcode)));
            return;
          end
          finish_request(r);
        end
        default: fail($sformatf("core pair %0d received %s", f.tgt[4:0], opcode_name(1, f.opcode)));
      endcase
    endfunction

    function void resend(tb_request r, logic [3:0] pcrd);
      r.allow_retry = 0;
      r.pcrd = pcrd;
      r.phase = RQ_QUEUED;
      req_queue.push_back(r);
    endfunction

    // memory side

    function void on_memory_read(req_flit_t f);
      tb_event e;
      int delay = 0;
      if (cores[f.return_nid[4:0]].by_txn.exists(f.return_txn)) begin
        tb_request r;
        r = cores[f.return_nid[4:0]].by_txn[f.return_txn];
        if (r.t_started == 0) r.t_started = cycle;
      end
      e = new();
      e.kind = EV_MEMORY_READ;
      e.core = f.return_nid[4:0];
      e.line = f.line;
      e.tag = f.txn;
      e.txn = f.return_txn;
      delay = slow_read.exists(f.line) ? slow_read[f.line] : memory_read_latency;
      schedule(e, delay);
    endfunction

    function void memory_read(tb_event e);
      tb_event d;
      d = new();
      d.kind = EV_DATA_TO_CORE;
      d.core = e.core;
      d.line = e.line;
      d.version = memory_version.exists(e.line) ? memory_version[e.line] : 0;
      d.grant_state = -1;
      d.tag = e.tag;
      d.txn = e.txn;
      schedule(d, data_latency);
    endfunction

    function void memory_data(tb_event e);
      tb_event w;
      int delay = 0;
      w = new();
      w.kind = EV_MEMORY_WRITE;
      w.line = e.line;
      w.version = e.version;
      w.cancelled = e.cancelled;
      w.tag = e.tag;
      delay = slow_write.exists(e.line) ? slow_write[e.line] : memory_write_latency;
      schedule(w, delay);
    endfunction

    function void memory_write(tb_event e);
      if (write_held.exists(e.line)) begin
        held_writes.push_back(e);
        return;
      end
      if (!e.cancelled) begin
        int old = 0;
        old = memory_version.exists(e.line) ? memory_version[e.line] : 0;
        if (!latest.exists(e.line)) latest[e.line] = 0;
        if (e.version != latest[e.line]) fail($sformatf("memory written with version %0d of line 0x%010h, latest is %0d", e.version, e.line, latest[e.line]));
        if (e.version < old) fail($sformatf("memory of line 0x%010h went back from version %0d to %0d", e.line, old, e.version));
        memory_version[e.line] = e.version;
      end
      queue_response(response_flit(RSP_COMP, model.mem_node_id, e.tag, RESP_I, 3'b000));
    endfunction

    // The memory side keeps the writes of a held line, and so its Comps,
    // until the line is let go. A write-back then keeps its entry.
    function void hold_writes(logic [37:0] line);
      write_held[line] = 1;
    endfunction

    function void release_writes(logic [37:0] line);
      tb_event keep[$];
      write_held.delete(line);
      foreach (held_writes[i]) begin
        if (held_writes[i].line == line) schedule(held_writes[i], 1);
        else keep.push_back(held_writes[i]);
      end
      held_writes = keep;
    endfunction

    // a read that keeps its CompAck, or a write-back whose write is held
    function void release_holder(tb_request r);
      if (r.opcode == OPC_WRITEBACKFULL) release_writes(r.line);
      else release_request(r);
    endfunction

    function void run_events();
      tb_event list[$];
      if (!wheel.exists(cycle)) return;
      list = wheel[cycle];
      wheel.delete(cycle);
      foreach (list[i]) begin
        tb_event e;
        e = list[i];
        events_pending--;
        case (e.kind)
          EV_DATA_TO_CORE: on_data(e);
          EV_DATA_TO_MEMORY: memory_data(e);
          EV_MEMORY_READ: memory_read(e);
          EV_MEMORY_WRITE: memory_write(e);
          EV_RESPONSE: queue_response(e.flit, e.write_on_send, e.line, e.version, e.tag);
          EV_COMPACK: send_compack(e.request);
          default: ;
        endcase
      end
    endfunction

    // traffic generators

    function logic [37:0] next_stream_line(tb_core c);
      logic [37:0] line = '0;
      case (c.stream_kind)
        2: line = c.stream_base + 38'(random(4096));
        default: line = c.stream_base + 38'(c.stream_position * c.stride);
      endcase
      c.stream_position++;
      return line;
    endfunction

    function bit release_one(tb_core c);
      int tries = 0;
      tries = c.held.size();
      while (tries > 0) begin
        logic [37:0] line = '0;
        int s = 0;
        tries--;
        line = c.held.pop_front();
        s = c.line_state(line);
        if (s == CS_I) continue;
        if (c.busy.exists(line)) begin
          c.held.push_back(line);
          continue;
        end
        if (s == CS_UD) void'(issue(c.id, OPC_WRITEBACKFULL, line));
        else void'(issue(c.id, OPC_EVICT, line));
        return 1;
      end
      return 0;
    endfunction

    function bit read_one(tb_core c, bit from_pool);
      logic [37:0] line = '0;
      int s = 0;
      bit unique_read = 0;
      for (int attempt = 0; attempt < 4; attempt++) begin
        if (from_pool) line = shared_pool[random(shared_pool.size())];
        else line = next_stream_line(c);
        if (c.busy.exists(line)) continue;
        s = c.line_state(line);
        unique_read = chance(gen_unique_percent);
        if (s == CS_UC || s == CS_UD) continue;
        if (s == CS_SC && !unique_read) continue;
        void'(issue(c.id, unique_read ? OPC_READUNIQUE : OPC_READSHARED, line, chance(gen_store_percent)));
        return 1;
      end
      return 0;
    endfunction

    function bit generate_for(tb_core c);
      if (c.outstanding >= gen_max_outstanding) return 0;
      if (generator == GEN_STREAM) begin
        if (c.held_count >= gen_hold_target) return release_one(c);
        void'(issue(c.id, OPC_READSHARED, stream_base + 38'(stream_position * stream_stride)));
        stream_position++;
        return 1;
      end
      if (c.held_count >= gen_hold_target) return release_one(c);
      if (c.held_count > 0 && chance(generator == GEN_STRESS ? 45 : 20)) begin
        if (release_one(c)) return 1;
      end
      return read_one(c, shared_pool.size() > 0 && chance(gen_shared_percent));
    endfunction

    function void generate_request();
      if (gen_limit > 0 && gen_count >= gen_limit) return;
      for (int tries = 0; tries < 32; tries++) begin
        tb_core c;
        c = cores[gen_pointer];
        gen_pointer = (gen_pointer + 1 + (generator == GEN_STRESS ? random(5) : 0)) % 32;
        if (generate_for(c)) begin
          gen_count++;
          return;
        end
      end
    endfunction

    // Held lines go back, dirty ones by WriteBackFull and clean ones by Evict,
    // at most limit from each core pair at a time, so that no core pair can
    // have more than seven requests retried in one bank.
    function int flush_all(int limit);
      int issued = 0;
      issued = 0;
      for (int p = 0; p < 32; p++) begin
        tb_core c;
        int sent = 0;
        c = cores[p];
        sent = 0;
        foreach (c.held[i]) begin
          logic [37:0] line = '0;
          line = c.held[i];
          if (sent < limit && c.line_state(line) != CS_I && !c.busy.exists(line)) begin
            if (c.line_state(line) == CS_UD) void'(issue(p, OPC_WRITEBACKFULL, line));
            else void'(issue(p, OPC_EVICT, line));
            sent++;
          end
        end
        issued += sent;
      end
      return issued;
    endfunction

    // a flit that the mesh sends while the link is in reset, which the slice must ignore
    function req_flit_t junk_request();
      req_flit_t f = '0;
      f = '0;
      f.opcode = OPC_READSHARED;
      f.src = 7'(random(32));
      f.txn = 12'(random(4096));
      f.line = {8'hA5, 30'(random(1 << 30))};
      f.size = 3'b110;
      f.allow_retry = 1;
      f.exp_comp_ack = 1;
      return f;
    endfunction

    // work the bench holds back on purpose is not a hang
    function bit holding();
      if (hold_watchdog || held_writes.size() > 0) return 1;
      for (int p = 0; p < 32; p++) begin
        if (cores[p].held_acks.size() > 0 || cores[p].held_snoop_responses.size() > 0) return 1;
      end
      return 0;
    endfunction

    function int outstanding();
      int count = 0;
      count = 0;
      for (int p = 0; p < 32; p++) count += cores[p].outstanding;
      return count;
    endfunction

    function bit idle();
      if (req_queue.size() != 0 || rsp_queue.size() != 0 || events_pending != 0) return 0;
      if (pending_req_valid || pending_rsp_valid) return 0;
      if (outstanding() != 0) return 0;
      if (model.open_count() != 0) return 0;
      return 1;
    endfunction

    function void report_state();
      $display("  bench: %0d requests queued, %0d responses queued, %0d events, %0d outstanding, credits req %0d rsp %0d, out %0d/%0d/%0d",
               req_queue.size(), rsp_queue.size(), events_pending, outstanding(), req_credits, rsp_credits, out_view[0], out_view[1], out_view[2]);
      for (int p = 0; p < 32; p++) begin
        tb_core c;
        c = cores[p];
        foreach (c.by_txn[t]) begin
          tb_request r;
          r = c.by_txn[t];
          $display("  core pair %0d: %s line 0x%010h txn 0x%03h phase %0d retries %0d data %0d queued at %0d",
                   p, opcode_name(0, r.opcode), r.line, r.txn, r.phase, r.retries, r.got_data, r.t_queued);
        end
      end
      model.report_open(12);
    endfunction

    function void open_window();
      window_open = 1;
      window_start = cycle;
      for (int k = 0; k < 5; k++) window_flits[k] = 0;
      window_sent = 0;
      window_retried = 0;
      window_reads = 0;
      window_writebacks = 0;
      window_evicts = 0;
      for (int g = 0; g < 4; g++) begin
        group_count[g] = 0;
        bank_count[g] = 0;
      end
    endfunction

    function void close_window();
      window_open = 0;
      window_end = cycle;
    endfunction

    // one clk cycle: outputs seen at this edge, then inputs for the next one

    function void step(input bit req_in_lcrdv, input bit rsp_in_lcrdv,
                       input bit snp_valid, input logic [95:0] snp_bits,
                       input bit req_out_valid, input logic [127:0] req_out_bits,
                       input bit rsp_out_valid, input logic [63:0] rsp_out_bits,
                       output bit req_in_valid, output logic [127:0] req_in_bits,
                       output bit rsp_in_valid, output logic [63:0] rsp_in_bits,
                       output bit [2:0] out_lcrdv);
      cycle++;
      model.tick(cycle);
      req_in_valid = 0;
      req_in_bits = '0;
      rsp_in_valid = 0;
      rsp_in_bits = '0;
      out_lcrdv = 3'b000;
      if (link_reset) return;

      // outbound flits, in the order snoop, memory read, completion
      if (snp_valid) begin
        snp_flit_t f = '0;
        f = snp_flit_t'(snp_bits);
        count_flit(CH_SNP_OUT);
        take_out_credit(0, "SNP");
        note_probe(f.line);
        if (tag_evict(f.txn)) begin
          victim_snoops[f.tgt[4:0]]++;
          victim_lines.push_back(f.line);
        end
        if (traced(f.line)) $display("trace %0d snp-out %s tgt 0x%02h txn 0x%03h fwd 0x%02h/0x%03h line 0x%010h",
                                     cycle, opcode_name(2, f.opcode), f.tgt, f.txn, f.fwd_nid, f.fwd_txn, f.line);
        model.on_snoop(f);
        on_snoop(f);
      end
      if (req_out_valid) begin
        req_flit_t f = '0;
        f = req_flit_t'(req_out_bits);
        count_flit(CH_REQ_OUT);
        take_out_credit(1, "REQ");
        note_probe(f.line);
        show_request("req-out", f);
        model.on_memory_read(f);
        if (f.opcode == OPC_READNOSNP) on_memory_read(f);
      end
      if (rsp_out_valid) begin
        rsp_flit_t f = '0;
        f = rsp_flit_t'(rsp_out_bits);
        count_flit(CH_RSP_OUT);
        take_out_credit(2, "RSP");
        show_response("rsp-out", f);
        model.on_completion(f);
        on_completion(f);
      end

      // inbound flits driven at the last edge are captured now
      if (pending_req_valid) begin
        count_flit(CH_REQ_IN);
        show_request("req-in", pending_req);
        model.on_request(pending_req);
        pending_req_valid = 0;
      end
      if (pending_rsp_valid) begin
        count_flit(CH_RSP_IN);
        rsp_captures.push_back(cycle);
        show_response("rsp-in", pending_rsp);
        model.on_response(pending_rsp);
        pending_rsp_valid = 0;
      end

      // inbound link credits
      if (req_in_lcrdv) begin
        req_credits++;
        req_credits_granted++;
        if (!link_up) begin
          link_up = 1;
          link_up_cycle = cycle;
          model.sweep_done = 1;
        end
        if (req_credits > REQ_IN_CREDITS) fail($sformatf("the slice granted %0d request credits, more than its %0d buffers", req_credits, REQ_IN_CREDITS));
        last_progress = cycle;
      end
      if (rsp_in_lcrdv) begin
        rsp_credits++;
        rsp_credits_granted++;
        if (rsp_initial_left > 0) begin
          rsp_initial_left--;
        end else if (rsp_captures.size() == 0) begin
          fail("response credit returned with no response flit in the slice");
        end else begin
          longint captured;
          captured = rsp_captures.pop_front();
          if (cycle - captured > 4) fail($sformatf("response credit returned %0d cycles after its flit was captured", cycle - captured));
        end
        if (rsp_credits > RSP_IN_CREDITS) fail($sformatf("the slice granted %0d response credits, more than its %0d buffers", rsp_credits, RSP_IN_CREDITS));
        last_progress = cycle;
      end

      run_events();

      if (generator != GEN_NONE && req_queue.size() == 0 && req_credits > 0) generate_request();

      // request channel: one flit for one credit
      if (raw_request_valid && req_credits > 0) begin
        req_in_valid = 1;
        req_in_bits = raw_request;
        req_credits--;
        raw_request_valid = 0;
        pending_req_valid = 1;
        pending_req = raw_request;
      end else if (req_queue.size() > 0 && req_credits > 0) begin
        tb_request r;
        req_flit_t f = '0;
        r = req_queue.pop_front();
        f = request_flit(r);
        req_in_valid = 1;
        req_in_bits = f;
        req_credits--;
        r.phase = RQ_SENT;
        r.t_capture = cycle + 1;
        if (r.retries == 0) r.t_first_capture = cycle + 1;
        r.in_window = window_open;
        if (window_open) begin
          window_sent++;
          if (r.opcode == OPC_WRITEBACKFULL) window_writebacks++;
          else if (r.opcode == OPC_EVICT) window_evicts++;
          else window_reads++;
          group_count[group_of(r.line)]++;
          bank_count[bank_of(r.line)]++;
        end
        if (r.probe) begin
          probe_armed = 1;
          probe_line = r.line;
          probe_capture = cycle + 1;
        end
        pending_req_valid = 1;
        pending_req = f;
      end

      if (raw_response_valid && rsp_credits > 0) begin
        rsp_in_valid = 1;
        rsp_in_bits = raw_response;
        rsp_credits--;
        raw_response_valid = 0;
        pending_rsp_valid = 1;
        pending_rsp = raw_response;
      end else if (rsp_queue.size() > 0 && rsp_credits > 0) begin
        tb_response r;
        r = rsp_queue.pop_front();
        rsp_in_valid = 1;
        rsp_in_bits = r.flit;
        rsp_credits--;
        pending_rsp_valid = 1;
        pending_rsp = r.flit;
        if (r.write_on_send) begin
          tb_event e;
          e = new();
          e.kind = EV_DATA_TO_MEMORY;
          e.line = r.line;
          e.version = r.version;
          e.tag = r.tag;
          e.cancelled = 0;
          schedule(e, data_latency);
        end
      end

      // outbound link credits, once the slice has finished its sweep
      if (link_up) begin
        for (int k = 0; k < 3; k++) begin
          if (out_view[k] < out_limit[k]) begin
            out_lcrdv[k] = 1;
            out_view[k]++;
          end else if (extra_credits[k] > 0 && out_view[k] == LINK_CREDIT_MAX) begin
            // beyond the slice's count, so it must be lost
            out_lcrdv[k] = 1;
            extra_credits[k]--;
          end
        end
      end
    endfunction

    function bit traced(logic [37:0] line);
      return trace && (!trace_one_line || line == trace_line);
    endfunction

    function void show_request(string where, req_flit_t f);
      if (traced(f.line)) $display("trace %0d %s %s src 0x%02h txn 0x%03h line 0x%010h retry %0d pcrd 0x%h ret 0x%02h/0x%03h",
                                  cycle, where, opcode_name(0, f.opcode), f.src, f.txn, f.line, f.allow_retry, f.pcrd, f.return_nid, f.return_txn);
    endfunction

    function void show_response(string where, rsp_flit_t f);
      if (trace && !trace_one_line) $display("trace %0d %s %s src 0x%02h tgt 0x%02h txn 0x%03h resp %0d fwd %0d dbid 0x%03h pcrd 0x%h",
                                            cycle, where, opcode_name(1, f.opcode), f.src, f.tgt, f.txn, f.resp, f.fwd_state, f.dbid, f.pcrd);
      if (trace && trace_one_line && model.tag_owner(f.txn) != null && model.tag_owner(f.txn).line == trace_line)
        $display("trace %0d %s %s src 0x%02h txn 0x%03h resp %0d", cycle, where, opcode_name(1, f.opcode), f.src, f.txn, f.resp);
    endfunction

    function void take_out_credit(int channel, string name);
      last_progress = cycle;
      if (out_view[channel] == 0) begin
        fail($sformatf("%s flit sent without a link credit", name));
        return;
      end
      out_view[channel]--;
    endfunction

    function void count_flit(int channel);
      flits[channel]++;
      if (window_open) window_flits[channel]++;
      last_progress = cycle;
    endfunction

    function void note_probe(logic [37:0] line);
      if (probe_armed && line == probe_line) begin
        probe_latency = int'(cycle - 1 - probe_capture);
        probe_armed = 0;
        if (probe_latency > latency_max) latency_max = probe_latency;
      end
    endfunction

  endclass

  // the one bench, shared by the top, the tests and the register driver
  hn_tb env;

endpackage
