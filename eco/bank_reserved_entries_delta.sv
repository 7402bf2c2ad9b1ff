// A1 kept entries as spare-cell logic on the A0 bank. Every input is a
// signal of the A0 bank under its RTL name (u_grants. for those inside the
// grant counter), and every output takes over the loads of the A0 signal
// that it is named after. The A1 registers, the flags of the unused
// write-back grants, are spare flip-flops.
module bank_reserved_entries_delta
  import hn_pkg::*;
#(
  parameter int ROOM_W = ENTRY_W + 1
) (
  // registers
  input  logic [ROOM_W-1:0]  grants_margin,
  input  logic [ROOM_W-1:0]  grants_unused_write,
  input  logic [1:0]         entry_valid_kept,
  input  logic               stage_class_write,
  input  logic               reset,

  // A1 registers
  input  logic               grants_unused_write_none,
  input  logic               grants_unused_write_one,

  // A0 nets
  input  logic               accept_new,
  input  logic               grants_write_granted,
  input  logic               grants_write_used,
  input  logic               accept,
  input  logic               grants_any_read,
  input  logic [1:0]         request_pick_kept,
  input  logic [ENTRY_W-2:0] request_index,
  input  logic               group3_enable,

  // A1 registers' next state
  output logic               grants_unused_write_none_next,
  output logic               grants_unused_write_one_next,

  // replacements
  output logic               room_a1,
  output logic               grants_any_read_a1,
  output logic               accept_low_a1,
  output logic [1:0]         alloc_kept_a1,
  output logic [ENTRY_W-2:0] request_index_a1,
  output logic               group3_enable_a1
);

  // the margin is compared only with small numbers, each decoded flat
  logic [4:1] margin_least;

  for (genvar least = 1; least <= 4; least++) begin : g_least
    assign margin_least[least] = grants_margin >= ROOM_W'(least);
  end

  // the flags follow the unused write-back grants' steps
  always_comb begin
    grants_unused_write_none_next = grants_unused_write_none;
    grants_unused_write_one_next = grants_unused_write_one;
    if (grants_write_granted && !grants_write_used) begin
      grants_unused_write_none_next = 1'b0;
      grants_unused_write_one_next = grants_unused_write_none;
    end else if (grants_write_used && !grants_write_granted) begin
      grants_unused_write_none_next = grants_unused_write_one;
      grants_unused_write_one_next = grants_unused_write == ROOM_W'(2);
    end
    grants_unused_write_none_next = grants_unused_write_none_next || reset;
    grants_unused_write_one_next = grants_unused_write_one_next && !reset;
  end

  // kept entries that no unused write-back grant will take, at most two
  logic [1:0] kept_free;
  logic kept_open_1;
  logic kept_open_2;
  logic read_room;
  logic read_grant_room;

  assign kept_free = ~entry_valid_kept;
  assign kept_open_2 = &kept_free && grants_unused_write_none;
  assign kept_open_1 = |kept_free && grants_unused_write_none || &kept_free && grants_unused_write_one;
  assign read_room = margin_least[1] && !(kept_open_1 && !margin_least[2]) && !(kept_open_2 && !margin_least[3]);
  assign read_grant_room = margin_least[2] && !(kept_open_1 && !margin_least[3]) && !(kept_open_2 && !margin_least[4]);

  // accept and grant
  assign room_a1 = stage_class_write ? margin_least[1] : read_room;
  assign grants_any_read_a1 = grants_any_read && (read_grant_room || read_room && !accept_new);

  // pick: a write-back takes a kept entry first
  logic kept_first;

  assign kept_first = stage_class_write && |kept_free;
  assign accept_low_a1 = accept && !kept_first;
  assign alloc_kept_a1[0] = accept && (request_pick_kept[0] || (stage_class_write && kept_free[0]));
  assign alloc_kept_a1[1] = accept && (request_pick_kept[1] || (stage_class_write && entry_valid_kept[0] && kept_free[1]));
  assign request_index_a1[ENTRY_W-2:1] = request_index[ENTRY_W-2:1] | {(ENTRY_W-2){kept_first}};
  assign request_index_a1[0] = kept_first ? entry_valid_kept[0] : request_index[0];

  // A0 opens the clock gate of entries 24 to 31 for the lowest free pick
  // only, so the allocation of a kept entry joins its enable.
  assign group3_enable_a1 = group3_enable || |alloc_kept_a1;

endmodule

// The same, with its ports in the polarity in which the routed A0 bank holds
// each net (_n for a complement). Registers are read at their flip-flops' QN
// pins.
module bank_reserved_entries_eco
  import hn_pkg::*;
(
  input  logic [ENTRY_W:0]   grants_margin_n,
  input  logic [ENTRY_W:0]   grants_unused_write_n,
  input  logic [1:0]         entry_valid_kept_n,
  input  logic               stage_class_write_n,
  input  logic               reset,
  input  logic               grants_unused_write_none_n,
  input  logic               grants_unused_write_one_n,
  input  logic               request_n,
  input  logic               credited_request_n,
  input  logic               grants_write_granted_n,
  input  logic               grants_write_used_n,
  input  logic               accept_n,
  input  logic               grants_any_read_n,
  input  logic               request_pick_30_n,
  input  logic               request_pick_31,
  input  logic [3:0]         request_index_n,
  input  logic               request_index_4,
  input  logic               group3_enable,
  output logic               grants_unused_write_none_next,
  output logic               grants_unused_write_one_next,
  output logic               room_a1_n,
  output logic               grants_any_read_a1_n,
  output logic               accept_low_a1,
  output logic               accept_low_a1_n,
  output logic               alloc_30_a1_n,
  output logic               alloc_31_a1,
  output logic [3:0]         request_index_a1_n,
  output logic               request_index_4_a1,
  output logic               group3_enable_a1
);

  // The patch reads each far register and accept_n through gates beside
  // it, so that its wires load no A0 net, and keeps the room's wires apart
  // from the allocation's. The gates are named for the spare cluster that
  // holds them (u_last_CLUSTER_*).
  logic write;
  logic write_room;
  logic [1:0] valid;
  logic [1:0] valid_room;
  logic both_free_n;
  logic accept;

  INVx2_ASAP7_75t_R   u_last_stage_write      (.A(stage_class_write_n), .Y(write));
  INVx4_ASAP7_75t_R   u_last_stage_write_room (.A(stage_class_write_n), .Y(write_room));
  INVx2_ASAP7_75t_R   u_last_kept_alloc_30    (.A(entry_valid_kept_n[0]), .Y(valid[0]));
  INVx2_ASAP7_75t_R   u_last_kept_alloc_31    (.A(entry_valid_kept_n[1]), .Y(valid[1]));
  INVx3_ASAP7_75t_R   u_last_kept_valid_30    (.A(entry_valid_kept_n[0]), .Y(valid_room[0]));
  INVx3_ASAP7_75t_R   u_last_kept_valid_31    (.A(entry_valid_kept_n[1]), .Y(valid_room[1]));
  NAND2x2_ASAP7_75t_R u_last_kept_both_free_n (.A(entry_valid_kept_n[0]), .B(entry_valid_kept_n[1]), .Y(both_free_n));
  INVx2_ASAP7_75t_R   u_last_alloc_accept_p   (.A(accept_n), .Y(accept));

  bank_reserved_entries_delta u_delta (
    .grants_margin                 (~grants_margin_n),
    .grants_unused_write           (~grants_unused_write_n),
    .entry_valid_kept              (valid),
    .stage_class_write             (write),
    .reset                         (reset),
    .grants_unused_write_none      (!grants_unused_write_none_n),
    .grants_unused_write_one       (!grants_unused_write_one_n),
    .accept_new                    (1'b0),
    .grants_write_granted          (!grants_write_granted_n),
    .grants_write_used             (!grants_write_used_n),
    .accept                        (accept),
    .grants_any_read               (1'b0),
    .request_pick_kept             ({request_pick_31, !request_pick_30_n}),
    .request_index                 ({request_index_4, ~request_index_n}),
    .group3_enable                 (group3_enable),
    .grants_unused_write_none_next (grants_unused_write_none_next),
    .grants_unused_write_one_next  (grants_unused_write_one_next),
    .room_a1                       (),
    .grants_any_read_a1            (),
    .accept_low_a1                 (),
    .alloc_kept_a1                 (),
    .request_index_a1              (),
    .group3_enable_a1              ()
  );


  // The accept gate's room, the read grant request and the allocation's
  // accept are gates of their own. The room and the read rooms are formed
  // from registers in four levels: with h = margin >= 4, q = margin >= 3 and
  // kept_open_1 and _2 as in the delta,
  //   room            = h | q | (m1 | m0) & !(write_n & kept_open_1) | m1 & !(write_n & kept_open_2)
  //   read_room       = h | q | (m1 | m0) & !kept_open_1 | m1 & !kept_open_2
  //   read_grant_room = h | m1 & !kept_open_1 | q & !kept_open_2

  // margin terms, beside the margin's flip-flops and the accept gate
  logic m23;
  logic m45;
  logic m2345_n;
  logic m6;
  logic m1;
  logic m10;
  logic m10_any;
  logic m6_q_n;
  logic at_least_3;
  logic at_least_4;

  NAND2x2_ASAP7_75t_R u_last_room_m23          (.A(grants_margin_n[2]), .B(grants_margin_n[3]), .Y(m23));
  NAND2x2_ASAP7_75t_R u_last_room_m45          (.A(grants_margin_n[4]), .B(grants_margin_n[5]), .Y(m45));
  NOR2x2_ASAP7_75t_R  u_last_room_m2345_n      (.A(m23), .B(m45), .Y(m2345_n));
  INVx2_ASAP7_75t_R   u_last_room_m6           (.A(grants_margin_n[6]), .Y(m6));
  INVx2_ASAP7_75t_R   u_last_room_m1           (.A(grants_margin_n[1]), .Y(m1));
  NOR2x2_ASAP7_75t_R  u_last_room_m10          (.A(grants_margin_n[1]), .B(grants_margin_n[0]), .Y(m10));
  NAND2x2_ASAP7_75t_R u_last_room_m10_any      (.A(grants_margin_n[1]), .B(grants_margin_n[0]), .Y(m10_any));
  NOR2x2_ASAP7_75t_R  u_last_room_m6_q_n       (.A(m6), .B(m10), .Y(m6_q_n));
  NAND2x2_ASAP7_75t_R u_last_room_at_least_3   (.A(m2345_n), .B(m6_q_n), .Y(at_least_3));
  NAND2x2_ASAP7_75t_R u_last_room_at_least_4   (.A(m2345_n), .B(grants_margin_n[6]), .Y(at_least_4));

  // the unused write-back grant flags and the kept entries that they leave
  // open, for reads and for the request in the stage
  logic any_free;
  logic both_free;
  logic none;
  logic one;
  logic open_1_n;
  logic open_2_n;
  logic read_any_free;
  logic read_both_free;
  logic write_open_1_n;
  logic write_open_2_n;

  NAND2x2_ASAP7_75t_R u_last_room_any_free     (.A(valid_room[0]), .B(valid_room[1]), .Y(any_free));
  INVx2_ASAP7_75t_R   u_last_room_both_free    (.A(both_free_n), .Y(both_free));
  INVx2_ASAP7_75t_R   u_last_room_none         (.A(grants_unused_write_none_n), .Y(none));
  INVx2_ASAP7_75t_R   u_last_room_one          (.A(grants_unused_write_one_n), .Y(one));
  AOI22x1_ASAP7_75t_R u_last_room_open_1_n     (.A1(any_free), .A2(none), .B1(both_free), .B2(one), .Y(open_1_n));
  NAND2x2_ASAP7_75t_R u_last_room_open_2_n     (.A(both_free), .B(none), .Y(open_2_n));
  AOI21x1_ASAP7_75t_R u_last_room_read_any     (.A1(valid_room[0]), .A2(valid_room[1]), .B(write_room), .Y(read_any_free));
  NOR2x2_ASAP7_75t_R  u_last_room_read_both    (.A(write_room), .B(both_free_n), .Y(read_both_free));
  AOI22x1_ASAP7_75t_R u_last_room_w_open_1_n   (.A1(read_any_free), .A2(none), .B1(read_both_free), .B2(one), .Y(write_open_1_n));
  NAND2x2_ASAP7_75t_R u_last_room_w_open_2_n   (.A(read_both_free), .B(none), .Y(write_open_2_n));

  // the accept gate's room and the read rooms
  logic read_room_n;
  logic read_grant_room_n;

  AOI221x1_ASAP7_75t_R u_last_room_room       (.A1(m10_any), .A2(write_open_1_n), .B1(m1), .B2(write_open_2_n), .C(at_least_3), .Y(room_a1_n));
  AOI221x1_ASAP7_75t_R u_last_room_read       (.A1(m10_any), .A2(open_1_n), .B1(m1), .B2(open_2_n), .C(at_least_3), .Y(read_room_n));
  AOI221x1_ASAP7_75t_R u_last_room_read_grant (.A1(m1), .A2(open_1_n), .B1(m10), .B2(open_2_n), .C(at_least_4), .Y(read_grant_room_n));

  // Read grant request: any_read and (read_grant_room, or read_room while no
  // new request is accepted). A read room implies the accept gate's room, so
  // a new request is then one that the accept gate takes without a credit,
  // (request & !credited), and accept_new itself, which waits for the room,
  // is not read.
  logic any_read;
  logic read_room;
  logic request;
  logic fresh_n;
  logic read_now_n;
  logic read_any;

  INVx2_ASAP7_75t_R   u_last_request_any      (.A(grants_any_read_n), .Y(any_read));
  INVx2_ASAP7_75t_R   u_last_read_room        (.A(read_room_n), .Y(read_room));
  INVx2_ASAP7_75t_R   u_last_read_request     (.A(request_n), .Y(request));
  NAND2x2_ASAP7_75t_R u_last_read_fresh_n     (.A(credited_request_n), .B(request), .Y(fresh_n));
  NAND2x2_ASAP7_75t_R u_last_read_now_n       (.A(read_room), .B(fresh_n), .Y(read_now_n));
  NAND2x2_ASAP7_75t_R u_last_read_any         (.A(read_grant_room_n), .B(read_now_n), .Y(read_any));
  NAND2x2_ASAP7_75t_R u_last_read_grant       (.A(any_read), .B(read_any), .Y(grants_any_read_a1_n));

  // accept for the allocation of entries 0 to 29: a write-back takes a kept
  // entry ahead of them
  logic write_n;
  logic kept_first;

  INVx2_ASAP7_75t_R   u_last_alloc_write_n    (.A(write), .Y(write_n));
  AOI21x1_ASAP7_75t_R u_last_alloc_kept_first (.A1(valid[0]), .A2(valid[1]), .B(write_n), .Y(kept_first));
  NOR2x2_ASAP7_75t_R  u_last_alloc_accept     (.A(accept_n), .B(kept_first), .Y(accept_low_a1));
  INVx2_ASAP7_75t_R   u_last_alloc_accept_n   (.A(accept_low_a1), .Y(accept_low_a1_n));

  // payload write index: a write-back that takes a kept entry writes at
  // index 30 or 31, beside the index's roots
  logic kept_first_n;
  logic [3:0] index;
  logic index_4_n;

  INVx2_ASAP7_75t_R   u_last_index_kept_first_n (.A(kept_first), .Y(kept_first_n));
  INVx2_ASAP7_75t_R   u_last_index_0          (.A(request_index_n[0]), .Y(index[0]));
  INVx2_ASAP7_75t_R   u_last_index_1          (.A(request_index_n[1]), .Y(index[1]));
  INVx2_ASAP7_75t_R   u_last_index_2          (.A(request_index_n[2]), .Y(index[2]));
  INVx2_ASAP7_75t_R   u_last_index_3          (.A(request_index_n[3]), .Y(index[3]));
  INVx2_ASAP7_75t_R   u_last_index_4_n        (.A(request_index_4), .Y(index_4_n));
  AOI22x1_ASAP7_75t_R u_last_index_a1_0       (.A1(kept_first), .A2(valid[0]), .B1(kept_first_n), .B2(index[0]), .Y(request_index_a1_n[0]));
  NOR2x2_ASAP7_75t_R  u_last_index_a1_1       (.A(index[1]), .B(kept_first), .Y(request_index_a1_n[1]));
  NOR2x2_ASAP7_75t_R  u_last_index_a1_2       (.A(index[2]), .B(kept_first), .Y(request_index_a1_n[2]));
  NOR2x2_ASAP7_75t_R  u_last_index_a1_3       (.A(index[3]), .B(kept_first), .Y(request_index_a1_n[3]));
  NAND2x2_ASAP7_75t_R u_last_index_a1_4       (.A(index_4_n), .B(kept_first_n), .Y(request_index_4_a1));

  // allocation of the kept entries: a write-back takes entry 30, else 31,
  // and the clock gate of entries 24 to 31 opens for either
  logic [1:0] free;
  logic write_free_30_n;
  logic pick_30;
  logic write_free_31_n;
  logic write_free_31;
  logic pick_31_n;
  logic alloc_30;
  logic alloc_any_n;
  logic group3_enable_n;

  INVx2_ASAP7_75t_R   u_last_index_free_30    (.A(valid[0]), .Y(free[0]));
  INVx2_ASAP7_75t_R   u_last_index_free_31    (.A(valid[1]), .Y(free[1]));
  NAND2x2_ASAP7_75t_R u_last_index_w_free_30  (.A(write), .B(free[0]), .Y(write_free_30_n));
  NAND2x2_ASAP7_75t_R u_last_index_pick_30    (.A(request_pick_30_n), .B(write_free_30_n), .Y(pick_30));
  NAND2x2_ASAP7_75t_R u_last_index_alloc_30_n (.A(accept), .B(pick_30), .Y(alloc_30_a1_n));
  NAND2x2_ASAP7_75t_R u_last_index_w_free_31_n (.A(valid[0]), .B(free[1]), .Y(write_free_31_n));
  NOR2x2_ASAP7_75t_R  u_last_index_w_free_31  (.A(write_n), .B(write_free_31_n), .Y(write_free_31));
  NOR2x2_ASAP7_75t_R  u_last_index_pick_31_n  (.A(request_pick_31), .B(write_free_31), .Y(pick_31_n));
  NOR2x2_ASAP7_75t_R  u_last_index_alloc_31   (.A(accept_n), .B(pick_31_n), .Y(alloc_31_a1));
  INVx2_ASAP7_75t_R   u_last_index_alloc_30   (.A(alloc_30_a1_n), .Y(alloc_30));
  NOR2x2_ASAP7_75t_R  u_last_index_alloc_any_n (.A(alloc_30), .B(alloc_31_a1), .Y(alloc_any_n));
  INVx2_ASAP7_75t_R   u_last_index_group3_n   (.A(group3_enable), .Y(group3_enable_n));
  NAND2x2_ASAP7_75t_R u_last_index_group3     (.A(group3_enable_n), .B(alloc_any_n), .Y(group3_enable_a1));

endmodule
