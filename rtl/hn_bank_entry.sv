module hn_bank_entry
  import hn_pkg::*;
#(
  parameter int COUNT_W = 6
) (
  input  logic                  clk,
  input  logic                  group_clk,
  input  logic                  rst_n,
  // rst_n is registered, and the partition's port reset comes through registers
  // of the top; all start at random in simulation. The checks also wait for the
  // port reset, and for it to have been high two edges earlier, which no start
  // state can fake.
  input  logic                  port_rst_n,
  input  logic                  scan_en,

  // allocation and same-line compare
  input  logic [LINE_W-1:0]     compare_line,
  input  logic                  link_enable,
  input  logic                  alloc,
  input  logic [1:0]            alloc_class,
  input  logic [1:0]            alloc_group,
  input  logic                  alloc_linked,
  input  logic [ENTRY_W-1:0]    alloc_pred,
  input  logic                  alloc_lookup_sent,
  output logic                  match,

  // freeing and successor wake
  input  logic                  ack_hit,
  input  logic                  free_valid,
  input  logic [ENTRY_W-1:0]    free_index,
  output logic                  freeing,

  // filter result
  input  logic                  result_hit,
  input  logic                  result_park_set,
  input  logic                  result_park_credit,
  input  logic                  result_forward,
  input  logic                  result_snoop,
  input  logic                  result_snoop_pending,
  input  logic [CORE_PAIRS-1:0] result_targets,
  input  logic                  count_hit,
  input  logic [COUNT_W-1:0]    count_value,
  input  logic                  result_comp_wait,
  input  logic                  result_mrd_wanted,
  input  logic                  result_cmp_pending,
  input  logic                  result_compack_wait,

  // wakes of parked lookups
  input  logic                  wake_set_valid,
  input  logic [9:0]            wake_set,
  input  logic                  wake_credit,

  // responses
  input  logic                  rsp_hit,
  input  logic [4:0]            rsp_opcode,
  input  logic [2:0]            rsp_resp,
  output logic                  rsp_taken,

  // issue
  input  logic [GROUPS-1:0]     lookup_ok,
  input  logic [GROUPS-1:0]     update_ok,
  input  logic                  snoop_ok,
  input  logic                  mrd_ok,
  input  logic                  cmp_ok,
  input  logic [GROUPS-1:0]     lookup_hint,
  input  logic                  replay_waiting,
  input  logic [GROUPS-1:0]     update_hint,
  input  logic                  snoop_hint,
  input  logic                  mrd_hint,
  input  logic                  cmp_hint,
  input  logic                  select,
  output logic                  candidate,
  output logic                  request,
  output logic [4:0]            kind,
  output logic                  snoop_waiting,
  output logic                  replay,
  output logic                  replay_ready,

  // state read by the issue mux and the checks
  output logic                  valid,
  output logic                  tail,
  output logic                  linked,
  output logic [ENTRY_W-1:0]    pred,
  output logic [LINE_W-1:0]     line,
  output logic [1:0]            entry_class,
  output logic [1:0]            group,
  output logic [CORE_PAIRS-1:0] presence,
  output logic                  forward,
  output logic                  drop_valid
);

  localparam int KIND_LOOKUP = 0;
  localparam int KIND_UPDATE = 1;
  localparam int KIND_SNOOP = 2;
  localparam int KIND_MRD = 3;
  localparam int KIND_CMP = 4;

  typedef enum logic [2:0] {
    PH_IDLE,
    PH_WAIT,
    PH_LOOKUP,
    PH_INFLIGHT,
    PH_PARK_SET,
    PH_PARK_CREDIT,
    PH_ACTIVE,
    PH_UPDATE
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  // fields written at allocation only
  logic alloc_clk;

  hn_clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (alloc),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    line <= compare_line;
    entry_class <= alloc_class;
    group <= alloc_group;
    pred <= alloc_pred;
  end

  // Holders to snoop, kept while the snoop engine is busy. A forwarding
  // snoop has one target, which is also the core pair that an update drops.
  logic presence_clk;

  hn_clock_gate u_presence_gate (
    .clk         (clk),
    .enable      (result_hit),
    .test_enable (scan_en),
    .gated_clk   (presence_clk)
  );

  always_ff @(posedge presence_clk) begin
    presence <= result_targets;
  end

  // work loaded by the result
  logic snoop_pending;
  logic [COUNT_W-1:0] snoop_count;
  logic signed [COUNT_W:0] comp_count;
  logic mrd_wanted;
  logic cmp_pending;
  logic compack_wait;

  // compare, leaving out an entry that frees in this cycle
  assign freeing = valid && phase == PH_UPDATE && ack_hit;
  assign match = valid && tail && !freeing && line == compare_line;
  assign linked = phase == PH_WAIT;

  // wakes
  logic pred_freed;
  logic set_woken;

  assign pred_freed = free_valid && pred == free_index;
  assign set_woken = wake_set_valid && {group, line[7:0]} == wake_set;

  // responses
  logic active;
  logic state_allowed;
  logic snoop_response;
  logic expect_snoop;
  logic expect_compack;
  logic expect_comp;
  logic take_snoop;
  logic take_compack;
  logic take_comp;

  assign active = valid && phase == PH_ACTIVE;
  // The state must be one that the entry's snoop allows: no unique state for
  // any of them, and a shared one only for SnpNotSharedDirtyFwd.
  assign state_allowed = !rsp_resp[1] && (!rsp_resp[0] || (forward && entry_class == CLASS_READSHARED));
  assign snoop_response = state_allowed && (rsp_opcode == RSP_SNPRESP || (forward && rsp_opcode == RSP_SNPRESPFWDED));
  assign expect_snoop = snoop_response && snoop_count != '0;
  assign expect_compack = rsp_opcode == RSP_COMPACK && compack_wait;
  // The memory side's Comp for passed dirty data may overtake the snoop
  // response that announces it, so it is counted ahead while snoops are out.
  assign expect_comp = rsp_opcode == RSP_COMP && (comp_count > 0 || snoop_count != '0);
  assign rsp_taken = rsp_hit && active && (expect_snoop || expect_compack || expect_comp);
  assign take_snoop = rsp_taken && expect_snoop;
  assign take_compack = rsp_taken && expect_compack;
  assign take_comp = rsp_taken && expect_comp;

  // pending work
  logic counts_clear;
  logic done;

  assign counts_clear = snoop_count == '0 && comp_count == '0;
  assign done = !snoop_pending && counts_clear && !mrd_wanted && !cmp_pending && !compack_wait;

  assign kind[KIND_LOOKUP] = phase == PH_LOOKUP;
  assign kind[KIND_UPDATE] = phase == PH_ACTIVE && done;
  assign kind[KIND_SNOOP] = phase == PH_ACTIVE && snoop_pending;
  assign kind[KIND_MRD] = phase == PH_ACTIVE && mrd_wanted && !snoop_pending && counts_clear;
  assign kind[KIND_CMP] = phase == PH_ACTIVE && cmp_pending;

  assign snoop_waiting = valid && kind[KIND_SNOOP];

  // a first lookup waits while a replay of the bank waits with a credit
  logic lookup_turn;

  assign replay_ready = valid && kind[KIND_LOOKUP] && replay && lookup_hint[group];
  assign lookup_turn = kind[KIND_LOOKUP] && (replay || !replay_waiting);

  // The arbiter sees the credits of the previous cycle, and the pick is
  // taken only if the credits of this cycle allow it.
  assign candidate = valid && (
      (lookup_turn && lookup_hint[group])
    || (kind[KIND_UPDATE] && update_hint[group])
    || (kind[KIND_SNOOP] && snoop_hint)
    || (kind[KIND_MRD] && mrd_hint)
    || (kind[KIND_CMP] && cmp_hint));

  assign request = valid && (
      (lookup_turn && lookup_ok[group])
    || (kind[KIND_UPDATE] && update_ok[group])
    || (kind[KIND_SNOOP] && snoop_ok)
    || (kind[KIND_MRD] && mrd_ok)
    || (kind[KIND_CMP] && cmp_ok));

  // phase
  always_comb begin
    phase_next = phase;
    if (alloc) begin
      if (alloc_linked) begin
        phase_next = PH_WAIT;
      end else if (alloc_lookup_sent) begin
        phase_next = PH_INFLIGHT;
      end else begin
        phase_next = PH_LOOKUP;
      end
    end else begin
      case (phase)
        PH_WAIT: begin
          if (pred_freed) begin
            phase_next = PH_LOOKUP;
          end
        end
        PH_LOOKUP: begin
          if (select) begin
            phase_next = PH_INFLIGHT;
          end
        end
        PH_INFLIGHT: begin
          if (result_hit) begin
            if (result_park_set) begin
              phase_next = set_woken ? PH_LOOKUP : PH_PARK_SET;
            end else if (result_park_credit) begin
              phase_next = (set_woken || wake_credit) ? PH_LOOKUP : PH_PARK_CREDIT;
            end else begin
              phase_next = PH_ACTIVE;
            end
          end
        end
        PH_PARK_SET: begin
          if (set_woken) begin
            phase_next = PH_LOOKUP;
          end
        end
        PH_PARK_CREDIT: begin
          if (set_woken || wake_credit) begin
            phase_next = PH_LOOKUP;
          end
        end
        PH_ACTIVE: begin
          if (select && kind[KIND_UPDATE]) begin
            phase_next = PH_UPDATE;
          end
        end
        PH_UPDATE: begin
          if (ack_hit) begin
            phase_next = PH_IDLE;
          end
        end
        default: begin
          phase_next = phase;
        end
      endcase
    end
  end

  // every lookup after a parking result follows a wake, so it is a replay
  always_ff @(posedge group_clk) begin
    replay <= !alloc && (replay || (result_hit && (result_park_set || result_park_credit)));
  end

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      phase <= PH_IDLE;
      tail <= 1'b0;
    end else begin
      valid <= alloc || (valid && !freeing);
      phase <= phase_next;
      tail <= alloc || (tail && !(link_enable && match) && !freeing);
    end
  end

  // counted down by responses and issue
  logic result_active;

  assign result_active = result_hit && !result_park_set && !result_park_credit;

  always_ff @(posedge group_clk) begin
    if (result_active) begin
      forward <= result_forward;
      snoop_pending <= result_snoop_pending;
      snoop_count <= COUNT_W'(result_snoop);
      comp_count <= (COUNT_W + 1)'(result_comp_wait);
      mrd_wanted <= result_mrd_wanted;
      cmp_pending <= result_cmp_pending;
      compack_wait <= result_compack_wait;
      drop_valid <= 1'b0;
    end else begin
      if (select && kind[KIND_SNOOP]) begin
        snoop_pending <= 1'b0;
      end
      if (count_hit) begin
        snoop_count <= count_value;
      end else if (take_snoop) begin
        snoop_count <= snoop_count - 1'b1;
      end
      if (take_snoop && rsp_resp[RESP_PASSDIRTY_BIT]) begin
        comp_count <= comp_count + 1'b1;
      end else if (take_comp) begin
        comp_count <= comp_count - 1'b1;
      end
      if (take_snoop && forward && rsp_opcode == RSP_SNPRESP) begin
        mrd_wanted <= 1'b1;
      end else if (select && kind[KIND_MRD]) begin
        mrd_wanted <= 1'b0;
      end
      if (select && kind[KIND_CMP]) begin
        cmp_pending <= 1'b0;
      end
      if (take_compack) begin
        compack_wait <= 1'b0;
      end
      if (take_snoop && forward && rsp_resp[1:0] == RESP_I[1:0]) begin
        drop_valid <= 1'b1;
      end
    end
  end

  // an entry is selected only for the work that it asked for
  selected_request: assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
    $past(port_rst_n, 2) && select |-> request);
  one_kind: assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
    $past(port_rst_n, 2) && valid |-> $onehot0(kind));
  count_alone: assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
    $past(port_rst_n, 2) && count_hit |-> !take_snoop && snoop_count == COUNT_W'(1));
  result_inflight: assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
    $past(port_rst_n, 2) && result_hit |-> valid && phase == PH_INFLIGHT);

endmodule
