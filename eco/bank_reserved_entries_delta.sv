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
// each net (_n for a complement). Registers are read at their flip-flops'
// QN pins.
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
  input  logic               accept_new,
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
  output logic               alloc_30_a1_n,
  output logic               alloc_31_a1,
  output logic [3:0]         request_index_a1_n,
  output logic               request_index_4_a1,
  output logic               group3_enable_a1
);

  logic [1:0] alloc_kept;
  logic [ENTRY_W-2:0] index_a1;

  bank_reserved_entries_delta u_delta (
    .grants_margin                 (~grants_margin_n),
    .grants_unused_write           (~grants_unused_write_n),
    .entry_valid_kept              (~entry_valid_kept_n),
    .stage_class_write             (!stage_class_write_n),
    .reset                         (reset),
    .grants_unused_write_none      (!grants_unused_write_none_n),
    .grants_unused_write_one       (!grants_unused_write_one_n),
    .accept_new                    (accept_new),
    .grants_write_granted          (!grants_write_granted_n),
    .grants_write_used             (!grants_write_used_n),
    .accept                        (!accept_n),
    .grants_any_read               (!grants_any_read_n),
    .request_pick_kept             ({request_pick_31, !request_pick_30_n}),
    .request_index                 ({request_index_4, ~request_index_n}),
    .group3_enable                 (group3_enable),
    .grants_unused_write_none_next (grants_unused_write_none_next),
    .grants_unused_write_one_next  (grants_unused_write_one_next),
    .room_a1                       (),
    .grants_any_read_a1            (),
    .accept_low_a1                 (),
    .alloc_kept_a1                 (alloc_kept),
    .request_index_a1              (index_a1),
    .group3_enable_a1              (group3_enable_a1)
  );

  // The accept gate, the new-request term, the read grant request and the
  // allocation fanout come late in the cycle. Their last gates are placed by
  // hand, so that the kept entries' valid bits and accept_new pass through
  // two gates, and the rest of each function is formed early.
  logic [3:1] margin_least;
  logic none;
  logic one;
  logic kept_open_1;
  logic kept_open_2;
  logic read_short_1;
  logic read_short_2;
  logic read_grant_short_1;
  logic read_grant_short_2;
  logic read_room;
  logic read_grant_room;
  logic room_terms_n;
  logic read_now_n;
  logic read_now_late;
  logic read_ahead;
  logic kept_first;

  for (genvar least = 1; least <= 3; least++) begin : g_least
    assign margin_least[least] = ~grants_margin_n >= (ENTRY_W + 1)'(least);
  end

  assign none = !grants_unused_write_none_n;
  assign one = !grants_unused_write_one_n;
  assign kept_open_2 = &entry_valid_kept_n && none;
  assign kept_open_1 = |entry_valid_kept_n && none || &entry_valid_kept_n && one;
  assign read_short_1 = stage_class_write_n && !margin_least[2];
  assign read_short_2 = stage_class_write_n && !margin_least[3];

  AOI22x1_ASAP7_75t_R u_last_room_terms (.A1(kept_open_1), .A2(read_short_1), .B1(kept_open_2), .B2(read_short_2), .Y(room_terms_n));
  NAND2x1_ASAP7_75t_R u_last_room (.A(margin_least[1]), .B(room_terms_n), .Y(room_a1_n));

  // read grant request: any_read and (read_grant_room, or read_room while no
  // new request is accepted)
  assign read_grant_short_1 = !(~grants_margin_n >= (ENTRY_W + 1)'(3));
  assign read_grant_short_2 = !(~grants_margin_n >= (ENTRY_W + 1)'(4));
  assign read_room = margin_least[1] && !(kept_open_1 && !margin_least[2]) && !(kept_open_2 && !margin_least[3]);
  assign read_grant_room = margin_least[2] && !(kept_open_1 && read_grant_short_1) && !(kept_open_2 && read_grant_short_2);
  assign read_now_n = !(!grants_any_read_n && read_room);
  assign read_ahead = !grants_any_read_n && read_grant_room;

  NOR2x1_ASAP7_75t_R u_last_read_now (.A(read_now_n), .B(accept_new), .Y(read_now_late));
  NOR2x1_ASAP7_75t_R u_last_any_read (.A(read_ahead), .B(read_now_late), .Y(grants_any_read_a1_n));

  // a write-back takes a kept entry ahead of the allocation fanout
  assign kept_first = !stage_class_write_n && |entry_valid_kept_n;

  NOR2x1_ASAP7_75t_R u_last_accept_low (.A(accept_n), .B(kept_first), .Y(accept_low_a1));

  assign alloc_30_a1_n = !alloc_kept[0];
  assign alloc_31_a1 = alloc_kept[1];
  assign request_index_a1_n = ~index_a1[3:0];
  assign request_index_4_a1 = index_a1[ENTRY_W-2];

endmodule
