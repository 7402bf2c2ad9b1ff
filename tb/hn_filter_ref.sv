package hn_filter_ref;
  import hn_pkg::*;

  // what a lookup's compare decides
  typedef struct {
    logic [1:0] code;
    logic [1:0] state;
    logic [CORE_PAIRS-1:0] presence;
    bit claim;
    int claim_way;
    bit mark;
    int victim_way;
    int victim_bank;
    logic [LINE_W-1:0] victim_line;
    bit replay_wake;
  } outcome_t;

  // Sets and ways of the filter as the banks see them through its lanes.
  // Lookups are applied in the order of their results, updates when they are
  // sent, which the bench allows only where the order cannot matter.
  class filter_model;
    logic [27:0] way_tag [1024][8];
    logic [1:0] way_state [1024][8];
    logic [CORE_PAIRS-1:0] way_presence [1024][8];
    bit parked [1024];
    int victim_pointer [GROUPS];
    int moved_pointer [GROUPS];
    longint moved_at [GROUPS];
    int credits [BANKS];
    int wakes_due [1024];

    function void reset();
      for (int set = 0; set < 1024; set++) begin
        for (int way = 0; way < 8; way++) begin
          way_tag[set][way] = '0;
          way_state[set][way] = WAY_INVALID;
          way_presence[set][way] = '0;
        end
        parked[set] = 0;
        wakes_due[set] = 0;
      end
      for (int group = 0; group < GROUPS; group++) begin
        victim_pointer[group] = 0;
        moved_at[group] = -1;
      end
      for (int bank = 0; bank < BANKS; bank++) credits[bank] = EVICT_ENTRIES;
    endfunction

    function int find(input logic [LINE_W-1:0] line);
      int set;
      set = int'(set_of(line));
      for (int way = 0; way < 8; way++) begin
        if (way_state[set][way] != WAY_INVALID && way_tag[set][way] == way_tag_of(line)) return way;
      end
      return -1;
    endfunction

    function logic [1:0] state_of(input logic [LINE_W-1:0] line);
      int way;
      way = find(line);
      return way < 0 ? WAY_INVALID : way_state[int'(set_of(line))][way];
    endfunction

    function logic [CORE_PAIRS-1:0] presence_of(input logic [LINE_W-1:0] line);
      int way;
      way = find(line);
      return way < 0 ? '0 : way_presence[int'(set_of(line))][way];
    endfunction

    // The compare, with the eviction credits that it sees. The victim
    // pointer moves a cycle after the mark, so the next compare of the group
    // still starts from the old one.
    function outcome_t compare(input logic [LINE_W-1:0] line, input bit replay, input int seen_credits [BANKS],
                               input longint now);
      outcome_t result;
      int set;
      int group;
      int hit_way;
      int free_way;
      bit evicting;
      bit behind;
      logic [LINE_W-1:0] held;

      set = int'(set_of(line));
      group = int'(group_of(line));
      if (moved_at[group] >= 0 && now >= moved_at[group]) begin
        victim_pointer[group] = moved_pointer[group];
        moved_at[group] = -1;
      end
      result.code = RESULT_PARK_CREDIT;
      result.state = WAY_INVALID;
      result.presence = '0;
      result.claim = 0;
      result.claim_way = -1;
      result.mark = 0;
      result.victim_way = -1;
      result.victim_bank = -1;
      result.victim_line = '0;
      result.replay_wake = 0;

      hit_way = find(line);
      free_way = -1;
      evicting = 0;
      for (int way = 7; way >= 0; way--) begin
        if (way_state[set][way] == WAY_INVALID) free_way = way;
        if (way_state[set][way] == WAY_EVICTING) evicting = 1;
      end
      behind = !replay && parked[set];

      // victim: the first shared or unique way at or after the pointer whose
      // bank has an eviction credit
      for (int step = 7; step >= 0; step--) begin
        int way;
        way = (victim_pointer[group] + step) % 8;
        if (way_state[set][way] == WAY_SHARED || way_state[set][way] == WAY_UNIQUE) begin
          held = line_of(way_tag[set][way], 10'(set));
          if (seen_credits[int'(bank_of(held))] > 0) begin
            result.victim_way = way;
            result.victim_bank = int'(bank_of(held));
            result.victim_line = held;
          end
        end
      end

      if (hit_way >= 0) begin
        result.code = RESULT_HIT;
        result.state = way_state[set][hit_way];
        result.presence = way_presence[set][hit_way];
      end else if (free_way >= 0 && !behind) begin
        result.code = RESULT_MISS;
        result.claim = 1;
        result.claim_way = free_way;
        result.replay_wake = replay && parked[set];
      end else if (evicting || result.victim_way >= 0 || behind) begin
        result.code = RESULT_PARK_SET;
        result.mark = free_way < 0 && !evicting && !behind && result.victim_way >= 0;
      end
      return result;
    endfunction

    // the compare's write and parked bit; a mark lost to a lower group writes
    // nothing and wakes the set
    function void commit(input logic [LINE_W-1:0] line, input bit replay, input outcome_t result, input bit mark_won,
                         input longint now);
      int set;
      set = int'(set_of(line));
      if (result.claim) begin
        way_tag[set][result.claim_way] = way_tag_of(line);
        way_state[set][result.claim_way] = WAY_SHARED;
        way_presence[set][result.claim_way] = '0;
        if (result.replay_wake) wakes_due[set]++;
      end
      if (result.mark && mark_won) begin
        way_state[set][result.victim_way] = WAY_EVICTING;
        moved_pointer[int'(group_of(line))] = (result.victim_way + 1) % 8;
        moved_at[int'(group_of(line))] = now + 2;
        credits[result.victim_bank]--;
      end
      if (result.mark && !mark_won) wakes_due[set]++;
      if (result.code == RESULT_PARK_SET) parked[set] = 1;
      else if (replay) parked[set] = 0;
    endfunction

    // an update, applied when it is sent; returns 1 when it frees its way
    function bit update(input logic [LINE_W-1:0] line, input logic [1:0] op, input int core,
                        input bit drop_valid, input int drop_core);
      int set;
      int way;
      logic [CORE_PAIRS-1:0] core_bit;
      logic [CORE_PAIRS-1:0] presence;
      logic [1:0] state;
      set = int'(set_of(line));
      way = find(line);
      if (way < 0) return 0;
      core_bit = CORE_PAIRS'(1) << core;
      presence = way_presence[set][way];
      state = way_state[set][way];
      case (op)
        UPDATE_SHARE: begin
          presence = presence | core_bit;
          if (drop_valid) presence = presence & ~(CORE_PAIRS'(1) << drop_core);
          if (state != WAY_EVICTING) state = WAY_SHARED;
        end
        UPDATE_UNIQUE: begin
          presence = core_bit;
          if (state != WAY_EVICTING) state = WAY_UNIQUE;
        end
        UPDATE_REMOVE: begin
          presence = presence & ~core_bit;
          if (state != WAY_EVICTING && presence == '0) state = WAY_INVALID;
        end
        default: state = WAY_INVALID;
      endcase
      if (state == WAY_INVALID) begin
        way_tag[set][way] = '0;
        way_state[set][way] = WAY_INVALID;
        way_presence[set][way] = '0;
        wakes_due[set]++;
        return 1;
      end
      way_state[set][way] = state;
      way_presence[set][way] = presence;
      return 0;
    endfunction
  endclass

endpackage
