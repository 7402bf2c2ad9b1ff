// A1 kept entries as spare-cell logic on the A0 bank. Every input is a
// signal of the A0 bank under its RTL name (u_grants. for those inside the
// grant counter); every output takes over the loads of the A0 signal that it
// is named after.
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

  // A0 nets
  input  logic               room,
  input  logic               accept,
  input  logic               accept_new,
  input  logic               grants_any_read,
  input  logic [1:0]         request_pick_kept,
  input  logic [ENTRY_W-2:0] request_index,
  input  logic               group3_enable,

  // replacements
  output logic               room_a1,
  output logic               grants_any_read_a1,
  output logic               accept_low_a1,
  output logic [1:0]         alloc_kept_a1,
  output logic [ENTRY_W-2:0] request_index_a1,
  output logic               group3_enable_a1
);

  // kept entries that no unused write-back grant will take
  logic [1:0] kept_free;
  logic [1:0] kept_count;
  logic [1:0] kept_open;
  logic read_room;

  assign kept_free = ~entry_valid_kept;
  assign kept_count = 2'(kept_free[0]) + 2'(kept_free[1]);
  assign kept_open = grants_unused_write >= ROOM_W'(kept_count) ? 2'd0 : kept_count - 2'(grants_unused_write);
  assign read_room = grants_margin > ROOM_W'(kept_open);

  // accept and grant
  assign room_a1 = room && (stage_class_write || read_room);
  assign grants_any_read_a1 = grants_any_read && (grants_margin > ROOM_W'(kept_open) + ROOM_W'(1)
    || (grants_margin == ROOM_W'(kept_open) + ROOM_W'(1) && !accept_new));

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
// each net (_n for a complement). accept_low_a1 goes to loads of both.
module bank_reserved_entries_eco
  import hn_pkg::*;
(
  input  logic [ENTRY_W:0]   grants_margin,
  input  logic [ENTRY_W:0]   grants_unused_write,
  input  logic [1:0]         entry_valid_kept,
  input  logic               stage_class_write,
  input  logic               room,
  input  logic               accept,
  input  logic               accept_new,
  input  logic               grants_any_read_n,
  input  logic               request_pick_30_n,
  input  logic               request_pick_31,
  input  logic [3:0]         request_index_n,
  input  logic               request_index_4,
  input  logic               group3_enable,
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

  logic room_a1;
  logic any_read_a1;
  logic [1:0] alloc_kept;
  logic [ENTRY_W-2:0] index_a1;

  bank_reserved_entries_delta u_delta (
    .grants_margin       (grants_margin),
    .grants_unused_write (grants_unused_write),
    .entry_valid_kept    (entry_valid_kept),
    .stage_class_write   (stage_class_write),
    .room                (room),
    .accept              (accept),
    .accept_new          (accept_new),
    .grants_any_read     (!grants_any_read_n),
    .request_pick_kept   ({request_pick_31, !request_pick_30_n}),
    .request_index       ({request_index_4, ~request_index_n}),
    .group3_enable       (group3_enable),
    .room_a1             (room_a1),
    .grants_any_read_a1  (any_read_a1),
    .accept_low_a1       (accept_low_a1),
    .alloc_kept_a1       (alloc_kept),
    .request_index_a1    (index_a1),
    .group3_enable_a1    (group3_enable_a1)
  );

  assign room_a1_n = !room_a1;
  assign grants_any_read_a1_n = !any_read_a1;
  assign accept_low_a1_n = !accept_low_a1;
  assign alloc_30_a1_n = !alloc_kept[0];
  assign alloc_31_a1 = alloc_kept[1];
  assign request_index_a1_n = ~index_a1[3:0];
  assign request_index_4_a1 = index_a1[ENTRY_W-2];

endmodule
