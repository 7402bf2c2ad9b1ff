// A1 update priority as spare-cell logic on one A0 filter group (u_group0 to
// u_group3). Every input is a signal of the A0 group under its RTL name;
// every output takes over the loads of the A0 signal that it is named after.
module filter_update_priority_delta
  import hn_pkg::*;
(
  // registers
  input  logic [BANKS-1:0][1:0] update_count,

  // A0 nets
  input  logic                  ack_room,
  input  logic                  update_want_any,
  input  logic [BANKS-1:0]      lookup_want,

  // replacements
  output logic [BANKS-1:0]      lookup_want_a1
);

  logic [3:0] update_waiting;
  logic update_ahead;

  always_comb begin
    update_waiting = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      update_waiting = update_waiting + 4'(update_count[bank]);
    end
  end

  assign update_ahead = update_waiting >= 4'd6 && ack_room && update_want_any;
  assign lookup_want_a1 = lookup_want & {BANKS{!update_ahead}};

endmodule

// The same, with its ports in the polarity in which the routed A0 group holds
// each net. A set bit of a _LOW parameter marks a net held only as its
// complement.
module filter_update_priority_eco
  import hn_pkg::*;
#(
  parameter logic             COUNT_HIGH_LOW = 1'b0,
  parameter logic             ACK_ROOM_LOW = 1'b0,
  parameter logic             WANT_ANY_LOW = 1'b0,
  parameter logic [BANKS-1:0] WANT_LOW = '0
) (
  input  logic [BANKS-1:0][1:0] update_count,
  input  logic                  ack_room,
  input  logic                  update_want_any,
  input  logic [BANKS-1:0]      lookup_want,
  output logic [BANKS-1:0]      lookup_want_a1
);

  logic [BANKS-1:0][1:0] count;
  logic [BANKS-1:0] want_a1;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_count
    assign count[bank] = {update_count[bank][1] ^ COUNT_HIGH_LOW, update_count[bank][0]};
  end

  filter_update_priority_delta u_delta (
    .update_count    (count),
    .ack_room        (ack_room ^ ACK_ROOM_LOW),
    .update_want_any (update_want_any ^ WANT_ANY_LOW),
    .lookup_want     (lookup_want ^ WANT_LOW),
    .lookup_want_a1  (want_a1)
  );

  assign lookup_want_a1 = want_a1 ^ WANT_LOW;

endmodule
