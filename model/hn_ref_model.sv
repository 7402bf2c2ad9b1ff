package hn_ref_model;
  import hn_pkg::*;
  import hn_ref_flits::*;

  localparam int ST_PENDING = 0;
  localparam int ST_ACTIVE = 1;
  localparam int ST_DONE = 2;
  localparam int ST_RETRIED = 3;

  localparam int K_NONE = 0;
  localparam int K_MEM = 1;
  localparam int K_FWD = 2;
  localparam int K_INVAL = 3;
  localparam int K_WB = 4;
  localparam int K_EV = 5;
  localparam int K_VICTIM = 6;

  localparam int F_INVALID = 0;
  localparam int F_SHARED = 1;
  localparam int F_UNIQUE = 2;

  localparam int STEPPING_A0 = 0;
  localparam int STEPPING_A1 = 1;

  // A1 keeps the last two request entries for write-backs and Evicts
  localparam int KEPT_ENTRIES = 2;

  // entries that finished this long ago are taken as freed
  localparam longint FREE_GRACE = 2000;
  // grants still in the egress when a RetryAck is judged
  localparam longint RETRY_JUDGE_DELAY = 64;
  // a victim's set must have been over-subscribed this recently
  localparam longint FULL_WINDOW = 4000;

  class ref_txn;
    int id = 0;
    bit victim = 0;
    req_flit_t req = '0;
    logic [37:0] line = '0;
    logic [1:0] bank = '0;
    bit cls = 0;
    logic [4:0] core = '0;
    longint t_in = 0;
    int status = 0;
    bit credited = 0;
    bit retry_expected = 0;
    bit passed = 0;
    ref_txn overtaken_by;
    ref_txn started_behind[$];
    bit must_accept = 0;
    bit must_retry = 0;
    bit guessed = 0;
    bit freed = 0;
    bit counted_done = 0;
    bit tag_valid = 0;
    logic [11:0] tag = '0;
    int kind = 0;
    logic [4:0] holder = '0;
    bit [31:0] snp_req = '0;
    bit [31:0] snp_opt = '0;
    bit [31:0] snp_sent = '0;
    bit [31:0] resp_wait = '0;
    bit [31:0] resp_i = '0;
    bit holder_answered = 0;
    bit mrd_allowed = 0;
    bit mrd_needed = 0;
    bit mrd_seen = 0;
    int comp_wait = 0;
    int early_comps = 0;
    bit compack_wait = 0;
    longint t_first = 0;
    longint t_done = 0;
    int snap_live_hi = 0;
    int snap_live_lo = 0;
    int snap_writebacks_hi = 0;
    int snap_unused = 0;
    int snap_returns = 0;
    int best_room = 0;

    function string name();
      if (victim) return $sformatf("eviction tag 0x%03h line 0x%010h", tag, line);
      return $sformatf("%s from 0x%02h txn 0x%03h line 0x%010h", opcode_name(0, req.opcode), req.src, req.txn, line);
    endfunction
  endclass

  class ref_line;
    logic [37:0] line = '0;
    ref_txn queue[$];
    bit [31:0] presence = '0;
    bit [31:0] maybe = '0;
    int state = 0;
    longint t_last_done = 0;
    ref_txn last_done;
  endclass

  class ref_retry_judge;
    ref_txn txn;
    longint due = 0;
  endclass

  class hn_ref;
    longint now = 0;
    int errors = 0;
    int max_messages = 0;
    int stepping = STEPPING_A0;

    logic [6:0] node_id = '0;
    logic [6:0] mem_node_id = '0;
    bit config_pending = 0;
    logic [31:0] config_pending_value = '0;

    ref_line lines[logic [37:0]];
    ref_txn by_request[logic [18:0]];
    ref_txn by_tag[logic [11:0]];
    ref_txn bank_list[4][$];
    ref_txn done_list[4][$];
    int done_live[4];
    int done_writebacks[4];
    int next_id = 0;

    int unused[4][2];
    int grants_total[4] = '{default: 0};
    int returns_total[4] = '{default: 0};
    int waiting[4][2][32];
    int early_grants[4][2][32];
    longint waiting_since[4][2][32];
    ref_retry_judge judges[$];
    int last_grant_class[4] = '{default: 0};
    int last_grant_core[4][2];
    bit both_classes_waited[4] = '{default: 0};

    logic [37:0] set_members[int][$];
    longint last_full[int];
    ref_txn set_victim[int];

    // register state
    logic [31:0] scratch = '0;
    logic [31:0] node_config = '0;
    bit error_parity = 0;
    bit error_unsupported = 0;
    bit error_unexpected = 0;
    bit error_lost_update = 0;
    longint accepted = 0;
    longint retry_acks = 0;
    bit sweep_done = 0;

    // channel counters, for the bench's figures
    longint grants_seen = 0;
    longint victims_seen = 0;
    longint evicting_hits = 0;
    int open_txns = 0;

    function new();
      max_messages = 40;
      errors = 0;
      reset_main();
      scratch = 32'h0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_messages) $display("BENCH FAIL: cycle %0d: model: %s", now, text);
    endfunction

    function void reset_main();
      lines.delete();
      by_request.delete();
      by_tag.delete();
      for (int b = 0; b < 4; b++) begin
        bank_list[b].delete();
        done_list[b].delete();
        done_live[b] = 0;
        done_writebacks[b] = 0;
        grants_total[b] = 0;
        returns_total[b] = 0;
        last_grant_class[b] = -1;
        both_classes_waited[b] = 0;
        for (int c = 0; c < 2; c++) begin
          unused[b][c] = 0;
          last_grant_core[b][c] = -1;
          for (int p = 0; p < 32; p++) begin
            waiting[b][c][p] = 0;
            early_grants[b][c][p] = 0;
            waiting_since[b][c][p] = 0;
          end
        end
      end
      judges.delete();
      set_members.delete();
      last_full.delete();
      set_victim.delete();
      node_config = 32'h0000_6040;
      node_id = 7'h40;
      mem_node_id = 7'h60;
      config_pending = 0;
      error_parity = 0;
      error_unsupported = 0;
      error_unexpected = 0;
      error_lost_update = 0;
      accepted = 0;
      retry_acks = 0;
      sweep_done = 0;
      next_id = 0;
      open_txns = 0;
    endfunction

    function void reset_management();
      scratch = 32'h0;
    endfunction

    // line and set bookkeeping

    function ref_line get_line(logic [37:0] line);
      ref_line l;
      int set_index = 0;
      if (lines.exists(line)) return lines[line];
      l = new();
      l.line = line;
      l.presence = 0;
      l.maybe = 0;
      l.state = F_INVALID;
      l.t_last_done = -100000;
      lines[line] = l;
      set_index = int'(set_of(line));
      set_members[set_index].push_back(line);
      return l;
    endfunction

    function bit line_in_demand(ref_line l);
      if (l.presence != 0 || l.maybe != 0) return 1;
      foreach (l.queue[i]) begin
        if (l.queue[i].status == ST_PENDING || l.queue[i].status == ST_ACTIVE) return 1;
      end
      if (now - l.t_last_done < FREE_GRACE) return 1;
      return 0;
    endfunction

    function void note_demand(logic [37:0] line);
      int set_index = 0;
      int demand = 0;
      set_index = int'(set_of(line));
      demand = 0;
      for (int i = 0; i < set_members[set_index].size(); i++) begin
        if (line_in_demand(lines[set_members[set_index][i]])) demand++;
      end
      if (demand > 8) last_full[set_index] = now;
    endfunction

    function bit set_recently_full(logic [37:0] line);
      int set_index;
      set_index = int'(set_of(line));
      note_demand(line);
      return last_full.exists(set_index) && now - last_full[set_index] <= FULL_WINDOW;
    endfunction

    // bank occupancy as far as the ports show it

    // Finished transactions move to a list of their own in the order they
    // finished, and are counted there until their entry is seen freed or
    // FREE_GRACE has passed, so that a count needs no walk over them.
    function void bank_counts(int bank, ref_txn except, output int live_hi, output int live_lo, output int writebacks_hi);
      int kept = 0;
      int size = 0;
      live_hi = 0;
      live_lo = 0;
      writebacks_hi = 0;
      while (done_list[bank].size() > 0 && (done_list[bank][0].freed || now - done_list[bank][0].t_done > FREE_GRACE)) begin
        ref_txn t;
        t = done_list[bank].pop_front();
        uncount_done(t);
      end
      size = bank_list[bank].size();
      for (int i = 0; i < size; i++) begin
        ref_txn t;
        t = bank_list[bank][i];
        if (t.status != ST_PENDING && t.status != ST_ACTIVE) continue;
        if (kept != i) bank_list[bank][kept] = t;
        kept++;
        if (t == except) continue;
        live_hi++;
        if (t.status == ST_ACTIVE) live_lo++;
        if (t.cls) writebacks_hi++;
      end
      for (int i = kept; i < size; i++) void'(bank_list[bank].pop_back());
      live_hi += done_live[bank];
      writebacks_hi += done_writebacks[bank];
    endfunction

    function void count_done(ref_txn t);
      if (t.victim || t.freed) return;
      t.counted_done = 1;
      done_list[t.bank].push_back(t);
      done_live[t.bank]++;
      if (t.cls) done_writebacks[t.bank]++;
    endfunction

    function void uncount_done(ref_txn t);
      if (!t.counted_done) return;
      t.counted_done = 0;
      done_live[t.bank]--;
      if (t.cls) done_writebacks[t.bank]--;
    endfunction

    // the entry of a finished transaction is known to be free
    function void release_entry(ref_txn t);
      if (t.freed) return;
      t.freed = 1;
      uncount_done(t);
    endfunction

    // A request waits in the bank's input buffer while the one ahead of it
    // cannot be refused, so it is judged by the most room that the bank had
    // at any time between its capture and its first flit.
    function void refresh_room(int bank);
      int live_hi = 0;
      int live_lo = 0;
      int writebacks_hi = 0;
      int room = 0;
      bank_counts(bank, null, live_hi, live_lo, writebacks_hi);
      room = ENTRIES - live_lo - unused[bank][0] - unused[bank][1];
      foreach (bank_list[bank][i]) begin
        if (bank_list[bank][i].status == ST_PENDING && bank_list[bank][i].best_room < room) bank_list[bank][i].best_room = room;
      end
    endfunction

    function void mark_all_freed();
      for (int b = 0; b < 4; b++) begin
        foreach (done_list[b][i]) release_entry(done_list[b][i]);
        done_list[b].delete();
      end
    endfunction

    // inbound flits, in the cycle the slice captures them

    function void on_request(req_flit_t f);
      ref_txn t;
      ref_line l;
      int live_hi = 0;
      int live_lo = 0;
      int writebacks_hi = 0;
      logic [18:0] key = '0;

      if (!(f.opcode inside {OPC_READSHARED, OPC_READUNIQUE, OPC_WRITEBACKFULL, OPC_EVICT})) begin
        error_unsupported = 1;
        return;
      end

      t = new();
      t.id = next_id++;
      t.req = f;
      t.line = f.line;
      t.bank = bank_of(f.line);
      t.core = f.src[4:0];
      t.cls = (f.opcode == OPC_WRITEBACKFULL || f.opcode == OPC_EVICT);
      t.t_in = now;
      t.status = ST_PENDING;
      t.kind = K_NONE;

      if (!f.allow_retry && unused[t.bank][t.cls] > 0) begin
        unused[t.bank][t.cls]--;
        returns_total[t.bank]++;
        t.credited = 1;
      end

      bank_counts(t.bank, null, live_hi, live_lo, writebacks_hi);
      t.snap_live_hi = live_hi;
      t.snap_live_lo = live_lo;
      t.snap_writebacks_hi = writebacks_hi;
      t.snap_unused = unused[t.bank][0] + unused[t.bank][1];
      t.snap_returns = returns_total[t.bank];
      t.best_room = ENTRIES - live_lo - t.snap_unused;
      bank_list[t.bank].push_back(t);

      key = {f.src, f.txn};
      if (by_request.exists(key)) begin
        ref_txn old;
        old = by_request[key];
        if (old.status == ST_PENDING || old.status == ST_ACTIVE) begin
          fail($sformatf("bench reused SrcID 0x%02h TxnID 0x%03h while in flight", f.src, f.txn));
        end
      end
      by_request[key] = t;

      l = get_line(f.line);
      l.queue.push_back(t);
      open_txns++;
      note_demand(f.line);
    endfunction

    function ref_txn tag_owner(logic [11:0] tag);
      if (!by_tag.exists(tag)) return null;
      return by_tag[tag];
    endfunction

    function void on_response(rsp_flit_t f);
      ref_txn t;
      logic [4:0] core = '0;
      core = f.src[4:0];
      t = tag_owner(f.txn);

      case (f.opcode)
        RSP_COMPACK: begin
          if (t == null || t.status != ST_ACTIVE || !t.compack_wait) begin
            error_unexpected = 1;
            return;
          end
          t.compack_wait = 0;
        end
        RSP_SNPRESP, RSP_SNPRESPFWDED: begin
          if (t == null || t.status != ST_ACTIVE || !t.resp_wait[core]) begin
            error_unexpected = 1;
            return;
          end
          // no snoop allows a unique state, and only SnpNotSharedDirtyFwd a shared one
          if (f.resp[1] || (f.resp[0] && !(t.kind == K_FWD && t.req.opcode == OPC_READSHARED))) begin
            error_unexpected = 1;
            return;
          end
          t.resp_wait[core] = 0;
          if (f.resp[RESP_PASSDIRTY_BIT]) begin
            if (t.early_comps > 0) t.early_comps--;
            else t.comp_wait++;
          end
          if (f.resp[1:0] == 2'b00) t.resp_i[core] = 1;
          if (t.kind == K_FWD) begin
            t.holder_answered = 1;
            if (f.opcode != RSP_SNPRESPFWDED) begin
              t.mrd_allowed = 1;
              t.mrd_needed = 1;
            end
          end else if (f.opcode == RSP_SNPRESPFWDED) begin
            fail($sformatf("bench: SnpRespFwded to SnpCleanInvalid of %s", t.name()));
          end
          if (t.kind == K_INVAL && t.snp_req == 0 && t.resp_wait == 0 && t.comp_wait == 0) t.mrd_allowed = 1;
        end
        RSP_COMP: begin
          // dirty data may reach memory before the snoop response that announces it
          if (t != null && t.status == ST_ACTIVE && t.comp_wait == 0 && t.resp_wait != 0 && t.kind != K_WB) begin
            t.early_comps++;
            return;
          end
          if (t == null || t.status != ST_ACTIVE || t.comp_wait == 0) begin
            error_unexpected = 1;
            return;
          end
          t.comp_wait--;
          if (t.kind == K_INVAL && t.snp_req == 0 && t.resp_wait == 0 && t.comp_wait == 0) t.mrd_allowed = 1;
        end
        default: begin
          error_unexpected = 1;
          return;
        end
      endcase
      check_done(t);
    endfunction

    // outbound flits, in the cycle the bench sees them

    function void on_snoop(snp_flit_t f);
      ref_txn t;
      ref_line l;
      logic [4:0] target = '0;
      bit guessed = 0;
      target = f.tgt[4:0];

      if (f.tgt[6:5] != 0) fail($sformatf("snoop TgtID 0x%02h is not a core pair", f.tgt));
      check_node(f.src, "snoop SrcID");
      if (!check_tag(f.txn, "snoop")) return;

      if (tag_evict(f.txn)) begin
        if (f.opcode != SNP_CLEANINVALID) begin
          fail($sformatf("eviction tag 0x%03h on %s", f.txn, opcode_name(2, f.opcode)));
          return;
        end
        t = tag_owner(f.txn);
        if (t != null && t.victim && t.line == f.line && (t.status == ST_ACTIVE || reopen_victim(t, target))) begin
          match_snoop(t, f);
        end else begin
          start_victim(f);
        end
        return;
      end

      if (f.opcode == SNP_NOTSHAREDDIRTYFWD || f.opcode == SNP_UNIQUEFWD) begin
        t = find_request(f.fwd_nid, f.fwd_txn);
        if (t == null) begin
          fail($sformatf("%s to 0x%02h for unknown request 0x%02h/0x%03h", opcode_name(2, f.opcode), f.tgt, f.fwd_nid, f.fwd_txn));
          return;
        end
        if (t.line != f.line) begin
          fail($sformatf("%s line 0x%010h for %s", opcode_name(2, f.opcode), f.line, t.name()));
          return;
        end
      end else if (f.opcode == SNP_CLEANINVALID) begin
        if (!lines.exists(f.line)) begin
          fail($sformatf("SnpCleanInvalid to 0x%02h for line 0x%010h with no request", f.tgt, f.line));
          return;
        end
        l = lines[f.line];
        t = null;
        foreach (l.queue[i]) begin
          if (t == null && l.queue[i].status == ST_ACTIVE && !l.queue[i].victim) t = l.queue[i];
        end
        if (t != null && t.guessed && !t.snp_req[target] && !t.snp_opt[target]) begin
          ref_txn other;
          other = move_invalidation(t, null, 32'h1 << target);
          if (other != null) t = other;
        end
        if (t == null) begin
          t = next_invalidation(l, null, f.qos, f.ns, f.trace, 32'h1 << target, now);
          guessed = t != null && next_invalidation(l, t, f.qos, f.ns, f.trace, 32'h1 << target, now) != null;
        end
        if (t == null) begin
          foreach (l.queue[i]) begin
            if (t == null && l.queue[i].status == ST_PENDING && l.queue[i].req.opcode == OPC_READUNIQUE) t = l.queue[i];
          end
        end
        if (t == null) begin
          fail($sformatf("SnpCleanInvalid to 0x%02h tag 0x%03h for line 0x%010h with no ReadUnique waiting", f.tgt, f.txn, f.line));
          return;
        end
      end else begin
        fail($sformatf("snoop opcode 0x%02h outside the subset", f.opcode));
        return;
      end

      if (t.status == ST_PENDING) begin
        if (!start_request(t, 2, f.opcode, target, f.txn)) return;
        t.guessed = guessed;
      end else if (t.status != ST_ACTIVE) begin
        fail($sformatf("%s to 0x%02h for %s, which is %s", opcode_name(2, f.opcode), f.tgt, t.name(), status_text(t)));
        return;
      end
      match_snoop(t, f);
    endfunction

    function void on_memory_read(req_flit_t f);
      ref_txn t;
      if (f.opcode != OPC_READNOSNP) begin
        fail($sformatf("REQ out opcode 0x%02h is not ReadNoSnp", f.opcode));
        return;
      end
      check_node(f.src, "ReadNoSnp SrcID");
      if (!check_tag(f.txn, "ReadNoSnp")) return;
      t = find_request(f.return_nid, f.return_txn);
      if (t == null) begin
        fail($sformatf("ReadNoSnp line 0x%010h for unknown request 0x%02h/0x%03h", f.line, f.return_nid, f.return_txn));
        return;
      end
      if (t.status == ST_PENDING && tag_owner(f.txn) != null) void'(move_invalidation(tag_owner(f.txn), t, 0));
      if (t.status == ST_PENDING) begin
        if (!start_request(t, 0, f.opcode, 0, f.txn)) return;
      end else if (t.status != ST_ACTIVE) begin
        fail($sformatf("ReadNoSnp for %s, which is %s", t.name(), status_text(t)));
        return;
      end else begin
        t.guessed = 0;
        if (!t.mrd_allowed || t.mrd_seen) begin
          fail($sformatf("ReadNoSnp for %s before its snoop responses or twice (allowed %0d, seen %0d, waiting responses 0x%08h, snoops unsent 0x%08h)",
                         t.name(), t.mrd_allowed, t.mrd_seen, t.resp_wait, t.snp_req));
          if (t.mrd_seen) return;
          t.snp_req = 0;
          t.mrd_needed = 1;
        end
        if (t.kind == K_INVAL) resolve_optional(t);
        t.mrd_seen = 1;
        if (f.txn != t.tag) fail($sformatf("ReadNoSnp tag 0x%03h, %s has tag 0x%03h", f.txn, t.name(), t.tag));
      end
      check_memory_read_fields(t, f);
      check_done(t);
    endfunction

    function void on_completion(rsp_flit_t f);
      ref_txn t;
      case (f.opcode)
        RSP_PCRDGRANT: begin
          on_grant(f);
          return;
        end
        RSP_COMPDBIDRESP, RSP_COMP, RSP_RETRYACK: ;
        default: begin
          fail($sformatf("RSP out opcode 0x%02h outside the subset", f.opcode));
          return;
        end
      endcase
      check_node(f.src, "completion SrcID");
      t = find_request(f.tgt, f.txn);
      if (t == null) begin
        fail($sformatf("%s to 0x%02h TxnID 0x%03h matches no request", opcode_name(1, f.opcode), f.tgt, f.txn));
        return;
      end
      if (f.opcode == RSP_RETRYACK) begin
        on_retry(t, f);
        return;
      end
      if (t.req.opcode == OPC_READSHARED || t.req.opcode == OPC_READUNIQUE) begin
        fail($sformatf("%s sent for %s: a read gets no completion from the slice", opcode_name(1, f.opcode), t.name()));
        return;
      end
      if ((t.req.opcode == OPC_WRITEBACKFULL) != (f.opcode == RSP_COMPDBIDRESP)) begin
        fail($sformatf("%s sent for %s", opcode_name(1, f.opcode), t.name()));
        return;
      end
      if (f.opcode == RSP_COMPDBIDRESP && !check_tag(f.dbid, "CompDBIDResp DBID")) return;
      check_completion_fields(t, f);
      if (t.status == ST_PENDING && t.req.opcode == OPC_EVICT && !t.passed && served_before_eviction(t)) t.passed = 1;
      if (t.status == ST_PENDING && t.passed && t.req.opcode == OPC_EVICT) begin
        if (t.overtaken_by != null) t.overtaken_by.snp_opt[t.core] = 0;
        resolve_floating(t, 1);
        return;
      end
      if (t.status != ST_PENDING) begin
        fail($sformatf("second %s for %s", opcode_name(1, f.opcode), t.name()));
        return;
      end
      void'(start_request(t, 1, f.opcode, 0, f.opcode == RSP_COMPDBIDRESP ? f.dbid : 12'h0));
      check_done(t);
    endfunction

    // starting a request at the head of its line

    function bit start_request(ref_txn t, int channel, int opcode, logic [4:0] target, logic [11:0] tag);
      ref_line l;
      int position = 0;
      bit [31:0] definite = '0;
      bit [31:0] optional = '0;
      bit [31:0] others = '0;
      logic [4:0] holder = '0;
      bit holder_valid = 0;
      bit holder_maybe = 0;

      l = lines[t.line];
      position = -1;
      foreach (l.queue[i]) if (l.queue[i] == t) position = i;
      if (position < 0) begin
        fail($sformatf("%s is not queued on its line", t.name()));
        return 0;
      end
      if (t.must_retry) fail($sformatf("%s was overtaken by a later request and must have been retried, but was served", t.name()));

      pass_earlier(l, t, 0, position);
      if (now - 1 <= l.t_last_done) fail($sformatf("%s started before the last flit of its predecessor was captured", t.name()));
      if (l.last_done != null) release_entry(l.last_done);

      t.status = ST_ACTIVE;
      t.t_first = now;
      accepted++;
      if (!t.credited && t.best_room <= 0) begin
        fail($sformatf("%s accepted while bank %0d had at most %0d free entries and %0d unused grants", t.name(), t.bank,
                       ENTRIES - t.snap_live_lo, t.snap_unused));
      end

      if (t.req.opcode == OPC_EVICT) begin
        t.kind = K_EV;
        if (!(channel == 1 && opcode == RSP_COMP)) begin
          fail($sformatf("%s answered first by %s", t.name(), opcode_name(channel, opcode)));
          return 0;
        end
        return 1;
      end

      if (!take_tag(t, tag)) return 0;
      check_entry(t);

      if (t.req.opcode == OPC_WRITEBACKFULL) begin
        t.kind = K_WB;
        if (!(channel == 1 && opcode == RSP_COMPDBIDRESP)) begin
          fail($sformatf("%s answered first by %s", t.name(), opcode_name(channel, opcode)));
          return 0;
        end
        t.comp_wait = 1;
        return 1;
      end

      // reads
      t.compack_wait = 1;
      definite = l.presence & ~l.maybe;
      optional = l.presence & l.maybe;
      holder_valid = 0;
      holder_maybe = 0;
      holder = 0;
      if (l.state == F_UNIQUE) begin
        for (int c = 0; c < 32; c++) begin
          if (l.presence[c]) begin
            holder = c[4:0];
            holder_valid = 1;
            holder_maybe = l.maybe[c];
          end
        end
        if (holder_valid && holder == t.core) holder_valid = 0;
      end
      others = l.presence & ~(32'h1 << t.core);

      if (channel == 0) begin
        // ReadNoSnp first
        if (holder_valid && !holder_maybe) begin
          fail($sformatf("%s sent ReadNoSnp while the filter shows it unique in core pair %0d", t.name(), holder));
        end else begin
          if (holder_valid && holder_maybe) decide_floating(l, holder, 1);
          if (t.req.opcode == OPC_READUNIQUE && l.state == F_SHARED) begin
            if ((definite & others) != 0) fail($sformatf("%s sent ReadNoSnp before invalidating holders 0x%08h", t.name(), definite & others));
            for (int c = 0; c < 32; c++) if (optional[c] && others[c]) decide_floating(l, c[4:0], 1);
          end
        end
        t.kind = K_MEM;
        t.mrd_allowed = 1;
        t.mrd_needed = 1;
        t.mrd_seen = 1;
        return 1;
      end

      if (channel == 2 && (opcode == SNP_NOTSHAREDDIRTYFWD || opcode == SNP_UNIQUEFWD)) begin
        int wanted = 0;
        wanted = (t.req.opcode == OPC_READSHARED) ? SNP_NOTSHAREDDIRTYFWD : SNP_UNIQUEFWD;
        // A way marked evicting keeps its holders but not shared or unique, and a lone holder may be dirty,
        // so a lookup that hits it may treat the holder as unique. An uncertain holder beside it may have
        // been removed already by its Evict, which must then have been served.
        if (opcode == wanted && !holder_valid && l.state == F_SHARED && others[target] &&
            (definite & others & ~(32'h1 << target)) == 0 && set_recently_full(t.line)) begin
          evicting_hits++;
          for (int c = 0; c < 32; c++) if (c != target && optional[c] && others[c]) decide_floating(l, c[4:0], 1);
          if (l.maybe[target]) decide_floating(l, target, 0);
        end else if (opcode != wanted || !holder_valid || target != holder) begin
          fail($sformatf("%s sent %s to core pair %0d; the filter shows %s", t.name(), opcode_name(2, opcode), target,
                         filter_text(l)));
        end else if (holder_maybe) begin
          decide_floating(l, holder, 0);
        end
        // what the slice did is followed from here on, so that one fault is reported once
        t.kind = K_FWD;
        t.holder = target;
        t.snp_req = 32'h1 << target;
        return 1;
      end

      if (channel == 2 && opcode == SNP_CLEANINVALID) begin
        t.kind = K_INVAL;
        if (t.req.opcode == OPC_READUNIQUE && l.state == F_SHARED && others[target]) begin
          t.snp_req = definite & others;
          t.snp_opt = optional & others;
        end else begin
          fail($sformatf("%s sent SnpCleanInvalid to core pair %0d first; the filter shows %s", t.name(), target, filter_text(l)));
          t.snp_opt = ~(32'h1 << t.core);
        end
        return 1;
      end

      fail($sformatf("%s sent %s first; the filter shows %s", t.name(), opcode_name(channel, opcode), filter_text(l)));
      return 0;
    endfunction

    // requests of the line from position first on, ahead of one that starts
    function void pass_earlier(ref_line l, ref_txn t, int first, int position);
      for (int i = first; i < position; i++) begin
        ref_txn p;
        p = l.queue[i];
        if (p.status == ST_ACTIVE) begin
          fail($sformatf("%s started while %s, accepted before it, was still in flight", t.name(), p.name()));
        end else if (p.status == ST_PENDING) begin
          if (p.req.opcode == OPC_EVICT && !p.victim) begin
            if (!p.passed) begin
              p.passed = 1;
              if (l.presence[p.core]) l.maybe[p.core] = 1;
            end
            p.started_behind.push_back(t);
          end else begin
            if (p.credited) fail($sformatf("credited return %s was overtaken by %s", p.name(), t.name()));
            p.retry_expected = 1;
          end
        end
      end
    endfunction

    // A SnpCleanInvalid names no request. It belongs to the first ReadUnique
    // of its line that the bank accepted, and those ahead of it were refused,
    // although their RetryAcks may still wait on the completion channel. The
    // snoop carries its request's QoS, NS and TraceTag and never goes to the
    // requester, so it is given to the first ReadUnique that fits, after the
    // given one and captured before the first snoop. A ReadUnique that its bank
    // cannot have accepted is passed over.
    function ref_txn next_invalidation(ref_line l, ref_txn after, logic [3:0] qos, logic ns, logic trace, bit [31:0] excluded,
                                       longint first_snoop);
      bit seen = 0;
      seen = (after == null);
      foreach (l.queue[i]) begin
        ref_txn p;
        p = l.queue[i];
        if (!seen) begin
          seen = (p == after);
          continue;
        end
        if (p.status != ST_PENDING || p.victim || p.req.opcode != OPC_READUNIQUE || p.must_retry || p.t_in >= first_snoop) continue;
        if (!p.credited && p.best_room <= 0) continue;
        if (p.req.qos != qos || p.req.ns != ns || p.req.trace != trace || excluded[p.core]) continue;
        return p;
      end
      return null;
    endfunction

    // While a later ReadUnique fits the snoops as well, the choice is a guess.
    // A RetryAck of the guessed request, a ReadNoSnp that names the later one,
    // or a snoop that the guessed one cannot send hands the entry over to the
    // named or next fitting request, and the guessed one has not started.
    function ref_txn move_invalidation(ref_txn t, ref_txn named, bit [31:0] excluded);
      ref_line l;
      ref_txn u;
      int from = -1;
      int position = -1;
      bit [31:0] others = '0;
      if (!t.guessed || t.status != ST_ACTIVE || t.kind != K_INVAL || t.victim) return null;
      l = lines[t.line];
      u = next_invalidation(l, t, t.req.qos, t.req.ns, t.req.trace, t.snp_sent | excluded, t.t_first);
      while (named != null && u != null && u != named)
        u = next_invalidation(l, u, t.req.qos, t.req.ns, t.req.trace, t.snp_sent | excluded, t.t_first);
      if (u == null) return null;

      u.status = ST_ACTIVE;
      u.t_first = t.t_first;
      u.kind = K_INVAL;
      u.compack_wait = 1;
      u.snp_sent = t.snp_sent;
      u.resp_wait = t.resp_wait;
      u.resp_i = t.resp_i;
      u.comp_wait = t.comp_wait;
      u.early_comps = t.early_comps;
      u.tag = t.tag;
      u.tag_valid = 1;
      by_tag[t.tag] = u;

      t.status = ST_PENDING;
      t.t_first = 0;
      t.kind = K_NONE;
      t.compack_wait = 0;
      t.snp_req = 0;
      t.snp_opt = 0;
      t.snp_sent = 0;
      t.resp_wait = 0;
      t.resp_i = 0;
      t.comp_wait = 0;
      t.early_comps = 0;
      t.mrd_allowed = 0;
      t.tag_valid = 0;
      t.guessed = 0;

      foreach (l.queue[i]) begin
        if (l.queue[i] == t) from = i;
        if (l.queue[i] == u) position = i;
        foreach (l.queue[i].started_behind[k]) if (l.queue[i].started_behind[k] == t) l.queue[i].started_behind[k] = u;
      end
      pass_earlier(l, u, from, position);

      others = l.presence & ~(32'h1 << u.core) & ~u.snp_sent;
      u.snp_req = others & ~l.maybe;
      u.snp_opt = others & l.maybe;
      u.mrd_allowed = u.snp_req == 0 && u.resp_wait == 0 && u.comp_wait == 0;
      u.guessed = next_invalidation(l, u, u.req.qos, u.req.ns, u.req.trace, u.snp_sent, u.t_first) != null;
      check_entry(u);
      return u;
    endfunction

    function void start_victim(snp_flit_t f);
      ref_txn t;
      ref_line l;
      int set_index = 0;
      bit [31:0] definite = '0;
      bit [31:0] optional = '0;

      t = new();
      t.id = next_id++;
      t.victim = 1;
      t.line = f.line;
      t.bank = bank_of(f.line);
      t.core = 0;
      t.t_in = now;
      t.kind = K_VICTIM;
      t.req = '0;
      victims_seen++;
      if (!take_tag(t, f.txn)) return;
      open_txns++;
      if (tag_bank(f.txn) != t.bank) fail($sformatf("eviction of line 0x%010h from bank %0d, its own bank is %0d", f.line, tag_bank(f.txn), t.bank));

      l = get_line(f.line);
      set_index = int'(set_of(f.line));
      if (!last_full.exists(set_index) || now - last_full[set_index] > FULL_WINDOW) begin
        note_demand(f.line);
        if (!last_full.exists(set_index) || now - last_full[set_index] > FULL_WINDOW) begin
          fail($sformatf("eviction of line 0x%010h, whose set 0x%03h has not had more than eight lines in use", f.line, set_index));
        end
      end
      if (set_victim.exists(set_index) && set_victim[set_index] != null && set_victim[set_index].status == ST_ACTIVE) begin
        fail($sformatf("eviction of line 0x%010h while %s is still in flight in the same set", f.line, set_victim[set_index].name()));
      end
      set_victim[set_index] = t;

      // the eviction goes ahead of every request of the line that has not started
      foreach (l.queue[i]) begin
        ref_txn p;
        p = l.queue[i];
        if (p.status == ST_ACTIVE) begin
          fail($sformatf("eviction of line 0x%010h started while %s was in flight", f.line, p.name()));
        end else if (p.status == ST_PENDING && p.req.opcode == OPC_EVICT) begin
          p.overtaken_by = t;
          p.started_behind.push_back(t);
          if (l.presence[p.core]) l.maybe[p.core] = 1;
        end
      end
      if (now - 1 <= l.t_last_done) fail($sformatf("eviction of line 0x%010h started before the last flit of its predecessor was captured", f.line));
      if (l.last_done != null) release_entry(l.last_done);
      l.queue.push_front(t);

      definite = l.presence & ~l.maybe;
      optional = l.presence & l.maybe;
      t.status = ST_ACTIVE;
      t.t_first = now;
      t.snp_req = definite;
      t.snp_opt = optional;
      if (!definite[f.tgt[4:0]] && !optional[f.tgt[4:0]]) begin
        fail($sformatf("eviction of line 0x%010h snoops core pair %0d; the filter shows %s", f.line, f.tgt[4:0], filter_text(l)));
        t.snp_opt[f.tgt[4:0]] = 1;
      end
      match_snoop(t, f);
    endfunction

    // an optional snoop of an eviction that seemed finished
    function bit reopen_victim(ref_txn t, logic [4:0] target);
      if (t.status != ST_DONE || t.freed) return 0;
      if (!t.snp_opt[target] || t.snp_sent[target]) return 0;
      t.status = ST_ACTIVE;
      open_txns++;
      return 1;
    endfunction

    function void match_snoop(ref_txn t, snp_flit_t f);
      logic [4:0] target = '0;
      target = f.tgt[4:0];
      if (f.txn != t.tag) fail($sformatf("%s to 0x%02h tag 0x%03h, %s has tag 0x%03h", opcode_name(2, f.opcode), f.tgt, f.txn, t.name(), t.tag));
      if (t.snp_sent[target]) begin
        fail($sformatf("second %s to core pair %0d for %s", opcode_name(2, f.opcode), target, t.name()));
        return;
      end
      if (!t.snp_req[target] && !t.snp_opt[target]) begin
        fail($sformatf("%s to core pair %0d for %s, which expects snoops to 0x%08h", opcode_name(2, f.opcode), target, t.name(),
                       t.snp_req | t.snp_opt));
        return;
      end
      if (t.kind == K_FWD) begin
        int wanted = 0;
        wanted = (t.req.opcode == OPC_READSHARED) ? SNP_NOTSHAREDDIRTYFWD : SNP_UNIQUEFWD;
        if (f.opcode != wanted) fail($sformatf("%s for %s", opcode_name(2, f.opcode), t.name()));
      end else if (f.opcode != SNP_CLEANINVALID) begin
        fail($sformatf("%s for %s", opcode_name(2, f.opcode), t.name()));
      end
      if (t.kind == K_INVAL && t.mrd_seen) fail($sformatf("SnpCleanInvalid after the ReadNoSnp of %s", t.name()));

      // an eviction that snoops an uncertain holder was looked up before that holder's Evict
      if (t.victim && lines[t.line].maybe[target]) decide_floating(lines[t.line], target, 0);
      t.snp_sent[target] = 1;
      t.snp_req[target] = 0;
      t.snp_opt[target] = 0;
      t.resp_wait[target] = 1;
      check_snoop_fields(t, f);
    endfunction

    // An Evict that was waiting when an eviction of its line started may have
    // been served ahead of it, with its Comp still in the egress. That holds
    // as long as the eviction has not snooped the Evict's core pair, which it
    // then never may.
    function bit served_before_eviction(ref_txn t);
      if (t.overtaken_by == null || t.overtaken_by.snp_sent[t.core]) return 0;
      if (!t.credited && t.best_room <= 0) begin
        fail($sformatf("%s accepted while bank %0d had at most %0d free entries and %0d unused grants", t.name(), t.bank,
                       ENTRIES - t.snap_live_lo, t.snap_unused));
      end
      return 1;
    endfunction

    // requests of a line that have been overtaken by a later start

    function ref_txn floating_evict(ref_line l, logic [4:0] core);
      foreach (l.queue[i]) begin
        if (l.queue[i].status == ST_PENDING && l.queue[i].passed && l.queue[i].core == core && l.queue[i].req.opcode == OPC_EVICT)
          return l.queue[i];
      end
      return null;
    endfunction

    function void decide_floating(ref_line l, logic [4:0] core, bit accepted_first);
      ref_txn v;
      v = floating_evict(l, core);
      l.maybe[core] = 0;
      if (accepted_first) l.presence[core] = 0;
      if (l.presence == 0) l.state = F_INVALID;
      if (v == null) return;
      if (accepted_first) v.must_accept = 1;
      else v.must_retry = 1;
    endfunction

    function void resolve_optional(ref_txn t);
      ref_line l;
      l = lines[t.line];
      for (int c = 0; c < 32; c++) begin
        if (t.snp_opt[c]) decide_floating(l, c[4:0], 1);
        else if (t.snp_sent[c] && l.maybe[c]) decide_floating(l, c[4:0], 0);
      end
      t.snp_opt = 0;
    endfunction

    function void resolve_floating(ref_txn v, bit accepted_flit);
      ref_line l;
      l = lines[v.line];
      if (accepted_flit) begin
        if (v.must_retry) fail($sformatf("%s was served after a later request took the line as if it had been retried", v.name()));
        v.status = ST_DONE;
        open_txns--;
        v.kind = K_EV;
        v.t_first = now;
        v.t_done = now;
        count_done(v);
        accepted++;
        if (l.maybe[v.core]) begin
          l.maybe[v.core] = 0;
          l.presence[v.core] = 0;
          if (l.presence == 0) l.state = F_INVALID;
        end
      end else begin
        if (v.must_accept) fail($sformatf("%s was retried after a later request took the line as if it had been served", v.name()));
        l.maybe[v.core] = 0;
      end
      clean_queue(l);
    endfunction

    function void clean_queue(ref_line l);
      ref_txn keep[$];
      foreach (l.queue[i]) begin
        if (l.queue[i].status == ST_PENDING || l.queue[i].status == ST_ACTIVE) keep.push_back(l.queue[i]);
      end
      l.queue = keep;
    endfunction

    // completion of a transaction and its filter update

    function void check_done(ref_txn t);
      ref_line l;
      if (t == null || t.status != ST_ACTIVE) return;
      if (t.snp_req != 0 || t.resp_wait != 0 || t.comp_wait != 0 || t.early_comps != 0 || t.compack_wait) return;
      if (t.mrd_needed && !t.mrd_seen) return;
      if (t.kind == K_FWD && !t.holder_answered) return;
      if (t.kind == K_INVAL && !t.mrd_seen) return;
      l = lines[t.line];
      t.status = ST_DONE;
      open_txns--;
      t.t_done = now;
      count_done(t);
      if (!t.victim) refresh_room(t.bank);
      // an Evict's Comp may wait in the egress after its entry has gone
      if (t.kind != K_EV) l.t_last_done = now;
      l.last_done = t;
      clean_queue(l);
      case (t.kind)
        K_MEM, K_FWD: begin
          if (t.req.opcode == OPC_READUNIQUE) begin
            l.presence = 32'h1 << t.core;
            l.maybe = 0;
            l.state = F_UNIQUE;
          end else begin
            l.presence[t.core] = 1;
            l.maybe[t.core] = 0;
            if (t.kind == K_FWD && t.resp_i[t.holder]) begin
              l.presence[t.holder] = 0;
              l.maybe[t.holder] = 0;
            end
            l.state = F_SHARED;
          end
        end
        K_INVAL: begin
          l.presence = 32'h1 << t.core;
          l.maybe = 0;
          l.state = F_UNIQUE;
        end
        K_WB, K_EV: begin
          l.presence[t.core] = 0;
          l.maybe[t.core] = 0;
          if (l.presence == 0) l.state = F_INVALID;
        end
        K_VICTIM: begin
          l.presence = 0;
          l.maybe = 0;
          l.state = F_INVALID;
        end
        default: ;
      endcase
    endfunction

    // retries and protocol credits

    function void on_retry(ref_txn t, rsp_flit_t f);
      ref_retry_judge j;
      rsp_flit_t expected;
      logic [3:0] wanted = '0;
      wanted = {1'b0, 1'(t.cls), t.bank};
      expected = '0;
      expected.qos = t.req.qos;
      expected.tgt = t.req.src;
      expected.src = f.src;
      expected.txn = t.req.txn;
      expected.opcode = RSP_RETRYACK;
      expected.pcrd = wanted;
      expected.trace = t.req.trace;
      if (f !== expected) fail($sformatf("RetryAck for %s is 0x%016h, expected 0x%016h apart from SrcID", t.name(), f, expected));
      if (t.status == ST_ACTIVE && t.guessed) void'(move_invalidation(t, null, 0));
      if (t.status != ST_PENDING || t.passed) begin
        if (t.status == ST_PENDING && t.passed) begin
          resolve_floating(t, 0);
        end else begin
          fail($sformatf("RetryAck for %s, which is %s", t.name(), status_text(t)));
          return;
        end
      end
      if (t.credited) fail($sformatf("credited return %s was refused with RetryAck", t.name()));
      t.status = ST_RETRIED;

      if (t.req.opcode == OPC_EVICT) keep_refused_holder(t);
      open_txns--;
      retry_acks++;
      clean_queue(lines[t.line]);
      if (early_grants[t.bank][t.cls][t.core] > 0) begin
        early_grants[t.bank][t.cls][t.core]--;
      end else begin
        if (waiting[t.bank][t.cls][t.core] == 0) waiting_since[t.bank][t.cls][t.core] = now;
        waiting[t.bank][t.cls][t.core]++;
        if (waiting[t.bank][t.cls][t.core] > 7) fail($sformatf("bench: core pair %0d has more than 7 retried requests in bank %0d", t.core, t.bank));
      end
      j = new();
      j.txn = t;
      j.due = now + RETRY_JUDGE_DELAY;
      judges.push_back(j);
    endfunction

    // A refused Evict reached its bank ahead of every request and eviction of
    // its line that started while it waited, and left its core pair in the
    // filter. Each of them that could still snoop that core pair must do so,
    // an eviction that seemed finished included.
    function void keep_refused_holder(ref_txn t);
      ref_line l;
      l = lines[t.line];
      foreach (t.started_behind[i]) begin
        ref_txn x;
        x = t.started_behind[i];
        if (!x.snp_opt[t.core] || x.snp_sent[t.core]) continue;
        if (x.status == ST_DONE && (x.freed || !x.victim)) begin
          fail($sformatf("%s was refused, but %s, which started after its capture, finished without snooping core pair %0d",
                         t.name(), x.name(), t.core));
          continue;
        end
        if (x.status == ST_DONE) begin
          x.status = ST_ACTIVE;
          open_txns++;
          l.queue.push_front(x);
        end
        x.snp_opt[t.core] = 0;
        x.snp_req[t.core] = 1;
        if (x.kind == K_INVAL && !x.mrd_seen) x.mrd_allowed = 0;
      end
      if (l.maybe[t.core] && floating_evict(l, t.core) == null) l.maybe[t.core] = 0;
    endfunction

    function void on_grant(rsp_flit_t f);
      int bank = 0;
      int cls = 0;
      int core = 0;
      int waiters_now[2] = '{default: 0};
      bank = f.pcrd[1:0];
      cls = f.pcrd[2];
      core = f.tgt[4:0];
      grants_seen++;
      check_node(f.src, "PCrdGrant SrcID");
      if (f.pcrd[3]) fail($sformatf("PCrdGrant to 0x%02h has PCrdType 0x%h", f.tgt, f.pcrd));
      if (f.tgt[6:5] != 0 || f.txn != 0 || f.qos != 0 || f.trace != 0 || f.dbid != 0 || f.resp != 0 || f.resp_err != 0 || f.fwd_state != 0 || f.reserved != 0)
        fail($sformatf("PCrdGrant 0x%016h has fields other than TgtID, SrcID, Opcode and PCrdType set", f));
      for (int c = 0; c < 2; c++) begin
        waiters_now[c] = 0;
        for (int p = 0; p < 32; p++) if (waiting[bank][c][p] > 0 && now - waiting_since[bank][c][p] > 2) waiters_now[c]++;
      end

      // Grants alternate between classes while both wait. In A1 a read waits
      // for a grant only while an entry outside the kept ones is open, which
      // the ports do not show, so write-backs may be granted several in a row.
      if (both_classes_waited[bank] && waiters_now[0] > 0 && waiters_now[1] > 0 && last_grant_class[bank] == cls
          && !(stepping == STEPPING_A1 && cls == 1)) begin
        fail($sformatf("bank %0d granted class %0d twice in a row while both classes waited", bank, cls));
      end

      // and go round the core pairs within a class
      if (waiting[bank][cls][core] > 0 && last_grant_core[bank][cls] >= 0) begin
        int from = 0;
        from = last_grant_core[bank][cls];
        for (int step = 1; step < 32; step++) begin
          int p = 0;
          p = (from + step) % 32;
          if (p == core) break;
          if (waiting[bank][cls][p] > 0 && now - waiting_since[bank][cls][p] > 2) begin
            fail($sformatf("bank %0d class %0d granted core pair %0d after %0d, skipping waiting core pair %0d", bank, cls, core, from, p));
            break;
          end
        end
      end

      if (waiting[bank][cls][core] > 0) begin
        waiting[bank][cls][core]--;
        waiting_since[bank][cls][core] = now;
      end else begin
        early_grants[bank][cls][core]++;
      end
      both_classes_waited[bank] = (waiters_now[0] > 0 && waiters_now[1] > 0);
      last_grant_class[bank] = cls;
      last_grant_core[bank][cls] = core;
      unused[bank][cls]++;
      grants_total[bank]++;
    endfunction

    function void judge_retries();
      while (judges.size() > 0 && judges[0].due <= now) begin
        ref_retry_judge j;
        int unused_hi = 0;
        int usable = 0;
        string counted;
        j = judges.pop_front();
        unused_hi = grants_total[j.txn.bank] - j.txn.snap_returns;
        // in A1 a read may be refused while only the kept entries are free
        usable = ENTRIES;
        counted = "";
        if (stepping == STEPPING_A1 && !j.txn.cls) begin
          usable = ENTRIES - KEPT_ENTRIES;
          counted = ", both kept ones counted,";
        end
        if (j.txn.snap_live_hi + unused_hi < usable) begin
          fail($sformatf("RetryAck for %s while bank %0d had at least %0d free entries%s and at most %0d unused grants",
                         j.txn.name(), j.txn.bank, ENTRIES - j.txn.snap_live_hi, counted, unused_hi));
        end
      end
    endfunction

    function void tick(longint cycle);
      now = cycle;
      judge_retries();
    endfunction

    // field checks

    function void check_node(logic [6:0] src, string what);
      if (src == node_id) return;
      if (config_pending && src == config_pending_value[6:0]) return;
      fail($sformatf("%s 0x%02h, NODE_ID is 0x%02h", what, src, node_id));
    endfunction

    function void check_mem_node(logic [6:0] tgt);
      if (tgt == mem_node_id) return;
      if (config_pending && tgt == config_pending_value[14:8]) return;
      fail($sformatf("ReadNoSnp TgtID 0x%02h, MEM_NODE_ID is 0x%02h", tgt, mem_node_id));
    endfunction

    function bit check_tag(logic [11:0] tag, string what);
      if (tag[11:9] != 0 || (!tag_evict(tag) && tag_entry(tag) >= ENTRIES) || (tag_evict(tag) && tag_entry(tag) >= EVICT_ENTRIES)) begin
        fail($sformatf("%s slice tag 0x%03h is not a valid entry", what, tag));
        return 0;
      end
      return 1;
    endfunction

    function bit take_tag(ref_txn t, logic [11:0] tag);
      ref_txn old;
      if (!check_tag(tag, "first flit")) return 0;
      if (!t.victim && tag_evict(tag)) fail($sformatf("%s uses eviction tag 0x%03h", t.name(), tag));
      if (!t.victim && tag_bank(tag) != t.bank) fail($sformatf("%s has tag 0x%03h of bank %0d, its line maps to bank %0d", t.name(), tag, tag_bank(tag), t.bank));
      old = tag_owner(tag);
      if (old != null && old != t) begin
        if (old.status == ST_ACTIVE) fail($sformatf("%s took tag 0x%03h while %s still holds it", t.name(), tag, old.name()));
        release_entry(old);
      end
      t.tag = tag;
      t.tag_valid = 1;
      by_tag[tag] = t;
      return 1;
    endfunction

    // A bank takes its lowest free entry, but in A1 a write-back or Evict takes
    // a kept entry first, and a read never does. Every entry that the pick
    // passed over was in use, by a request captured before this one, and only
    // write-backs and Evicts can hold kept entries.
    function void check_entry(ref_txn t);
      int entry = 0;
      int passed_over = 0;
      int kept_first = 0;
      entry = int'(tag_entry(t.tag));
      kept_first = ENTRIES - KEPT_ENTRIES;
      passed_over = entry;
      if (stepping == STEPPING_A1) begin
        if (!t.cls && entry >= kept_first) begin
          fail($sformatf("%s took kept entry %0d", t.name(), entry));
          return;
        end
        if (t.cls) begin
          int kept_in_use = 0;
          kept_in_use = entry >= kept_first ? entry - kept_first : KEPT_ENTRIES;
          passed_over = entry >= kept_first ? kept_in_use : entry + KEPT_ENTRIES;
          if (t.snap_writebacks_hi < kept_in_use)
            fail($sformatf("%s took entry %0d while a lower kept entry was free (at most %0d write-backs and Evicts in bank %0d)",
                           t.name(), entry, t.snap_writebacks_hi, t.bank));
        end
      end
      if (t.snap_live_hi < passed_over)
        fail($sformatf("%s took entry %0d of bank %0d, which had at most %0d entries in use, so a lower one was free",
                       t.name(), entry, t.bank, t.snap_live_hi));
    endfunction

    function void check_snoop_fields(ref_txn t, snp_flit_t f);
      bit forwarding = 0;
      forwarding = (t.kind == K_FWD);
      if (f.line != t.line) fail($sformatf("snoop line 0x%010h for %s", f.line, t.name()));
      if (forwarding) begin
        if (f.fwd_nid != t.req.src || f.fwd_txn != t.req.txn) fail($sformatf("snoop FwdNID/FwdTxnID 0x%02h/0x%03h for %s", f.fwd_nid, f.fwd_txn, t.name()));
        if (!f.do_not_go_to_sd) fail($sformatf("forwarding snoop for %s without DoNotGoToSD", t.name()));
      end else begin
        if (f.fwd_nid != 0 || f.fwd_txn != 0) fail($sformatf("SnpCleanInvalid for %s with FwdNID/FwdTxnID 0x%02h/0x%03h", t.name(), f.fwd_nid, f.fwd_txn));
        if (f.do_not_go_to_sd) fail($sformatf("SnpCleanInvalid for %s with DoNotGoToSD", t.name()));
      end
      if (f.ret_to_src) fail($sformatf("snoop for %s with RetToSrc", t.name()));
      if (!t.victim) begin
        if (f.qos != t.req.qos || f.ns != t.req.ns || f.trace != t.req.trace)
          fail($sformatf("snoop for %s does not copy QoS, NS or TraceTag (0x%h %0d %0d)", t.name(), f.qos, f.ns, f.trace));
      end else if (f.qos != 0 || f.ns != 0 || f.trace != 0) begin
        fail($sformatf("snoop for %s carries QoS, NS or TraceTag (0x%h %0d %0d)", t.name(), f.qos, f.ns, f.trace));
      end
    endfunction

    function void check_memory_read_fields(ref_txn t, req_flit_t f);
      req_flit_t e = '0;
      e = '0;
      e.qos = t.req.qos;
      e.tgt = f.tgt;
      e.src = f.src;
      e.txn = t.tag;
      e.return_nid = t.req.src;
      e.return_txn = t.req.txn;
      e.opcode = OPC_READNOSNP;
      e.size = 3'b110;
      e.line = t.line;
      e.ns = t.req.ns;
      e.mem_attr = t.req.mem_attr;
      e.trace = t.req.trace;
      check_mem_node(f.tgt);
      if (f !== e) fail($sformatf("ReadNoSnp for %s is 0x%032h, expected 0x%032h apart from node IDs", t.name(), f, e));
    endfunction

    function void check_completion_fields(ref_txn t, rsp_flit_t f);
      rsp_flit_t e = '0;
      e = '0;
      e.qos = t.req.qos;
      e.tgt = t.req.src;
      e.src = f.src;
      e.txn = t.req.txn;
      e.opcode = f.opcode;
      e.dbid = (f.opcode == RSP_COMPDBIDRESP) ? f.dbid : 12'h0;
      e.trace = t.req.trace;
      if (f !== e) fail($sformatf("%s for %s is 0x%016h, expected 0x%016h", opcode_name(1, f.opcode), t.name(), f, e));
    endfunction

    function ref_txn find_request(logic [6:0] src, logic [11:0] txn);
      logic [18:0] key = '0;
      key = {src, txn};
      if (!by_request.exists(key)) return null;
      return by_request[key];
    endfunction

    function string status_text(ref_txn t);
      case (t.status)
        ST_PENDING: return "not started";
        ST_ACTIVE: return "in flight";
        ST_DONE: return "finished";
        default: return "retried";
      endcase
    endfunction

    function string filter_text(ref_line l);
      string state_text;
      case (l.state)
        F_SHARED: state_text = "shared";
        F_UNIQUE: state_text = "unique";
        default: state_text = "invalid";
      endcase
      return $sformatf("%s in 0x%08h (uncertain 0x%08h)", state_text, l.presence, l.maybe);
    endfunction

    // the bench's view of the filter, for directed checks

    function bit [31:0] presence_of(logic [37:0] line);
      if (!lines.exists(line)) return 0;
      return lines[line].presence;
    endfunction

    // end of a phase: everything accepted has finished

    function int open_count();
      return open_txns;
    endfunction

    function int open_scan();
      int count = 0;
      count = 0;
      foreach (lines[key]) begin
        foreach (lines[key].queue[i]) begin
          if (lines[key].queue[i].status == ST_PENDING || lines[key].queue[i].status == ST_ACTIVE) count++;
        end
      end
      return count;
    endfunction

    function void report_open(int limit);
      int shown = 0;
      shown = 0;
      foreach (lines[key]) begin
        foreach (lines[key].queue[i]) begin
          ref_txn t;
          t = lines[key].queue[i];
          if ((t.status == ST_PENDING || t.status == ST_ACTIVE) && shown < limit) begin
            $display("  open: %s, %s, kind %0d, snoops unsent 0x%08h, responses due 0x%08h, Comps due %0d, CompAck due %0d, ReadNoSnp %0d/%0d, captured at %0d",
                     t.name(), status_text(t), t.kind, t.snp_req, t.resp_wait, t.comp_wait, t.compack_wait, t.mrd_needed, t.mrd_seen, t.t_in);
            shown++;
          end
        end
      end
    endfunction

    function void check_quiet();
      int open = 0;
      open = open_scan();
      if (open != open_txns) fail($sformatf("model count of open transactions %0d differs from its scan %0d", open_txns, open));
      if (open != 0) begin
        fail($sformatf("%0d transactions are still open when the bench is idle", open));
        report_open(8);
      end
      for (int b = 0; b < 4; b++) begin
        for (int c = 0; c < 2; c++) begin
          if (unused[b][c] != 0) fail($sformatf("bank %0d class %0d has %0d grants that no request used", b, c, unused[b][c]));
          for (int p = 0; p < 32; p++) begin
            if (waiting[b][c][p] != 0) fail($sformatf("core pair %0d still waits for %0d grants of bank %0d class %0d", p, waiting[b][c][p], b, c));
            if (early_grants[b][c][p] != 0) fail($sformatf("core pair %0d received %0d grants of bank %0d class %0d that match no RetryAck", p, early_grants[b][c][p], b, c));
          end
        end
      end
      mark_all_freed();
    endfunction

    // registers

    function void predict_register(logic [7:0] address, bit write, logic [31:0] wdata, output bit err, output logic [31:0] rdata);
      err = 0;
      rdata = 0;
      if (address[1:0] != 0) begin
        err = 1;
        return;
      end
      case (address)
        8'h00: begin
          rdata = 32'h484E_0100;
          err = write;
        end
        8'h04: rdata = scratch;
        8'h08: rdata = node_config;
        8'h0C: rdata = {31'b0, sweep_done};
        8'h10: rdata = {28'b0, error_lost_update, error_unexpected, error_unsupported, error_parity};
        8'h14: begin
          rdata = 0;
          err = write;
        end
        8'h18: begin
          rdata = accepted[31:0];
          err = write;
        end
        8'h1C: begin
          rdata = retry_acks[31:0];
          err = write;
        end
        8'h20: begin
          rdata = 0;
          err = write;
        end
        default: begin
          err = 1;
          rdata = 0;
        end
      endcase
      if (address == 8'h0C) err = write;
      if (write) rdata = 0;
    endfunction

    function void apply_register_write(logic [7:0] address, logic [31:0] wdata);
      case (address)
        8'h04: scratch = wdata;
        8'h08: begin
          node_config = wdata & 32'h0000_7F7F;
          node_id = node_config[6:0];
          mem_node_id = node_config[14:8];
        end
        8'h10: begin
          if (wdata[0]) error_parity = 0;
          if (wdata[1]) error_unsupported = 0;
          if (wdata[2]) error_unexpected = 0;
          if (wdata[3]) error_lost_update = 0;
        end
        default: ;
      endcase
    endfunction

  endclass

endpackage
