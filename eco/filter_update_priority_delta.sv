// A1 update priority as spare-cell logic on one A0 filter group (u_group0 to
// u_group3). Every input is a signal of the A0 group under its RTL name;
// every output takes over the loads of the A0 signal that it is named after.
module filter_update_priority_delta
  import hn_pkg::*;
(
  // registers
  input  logic [BANKS-1:0][1:0] update_count,
  input  logic [2:0]            ack_count,
  input  logic                  read_valid,
  input  logic                  read_update,
  input  logic                  write_update,

  // A0 nets
  input  logic [BANKS-1:0]      update_want,
  input  logic [BANKS-1:0]      lookup_want,

  // replacements
  output logic [BANKS-1:0]      lookup_want_a1
);

  localparam logic [2:0] OUT_DEPTH = 3'd4;

  logic [3:0] update_waiting;
  logic ack_room;
  logic update_ahead;

  always_comb begin
    update_waiting = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      update_waiting = update_waiting + 4'(update_count[bank]);
    end
  end

  // the A0 room check of the acknowledge queue, formed again from its
  // registers, since the A0 net comes late
  assign ack_room = ack_count + 3'(read_valid && read_update) + 3'(write_update) < OUT_DEPTH;

  assign update_ahead = update_waiting >= 4'd6 && ack_room && |update_want;
  assign lookup_want_a1 = lookup_want & {BANKS{!update_ahead}};

endmodule

// The same, with its ports in the polarity in which the routed A0 group holds
// each net. Registers are read at their flip-flops' QN pins, the update wants
// are held as complements, and a set bit of WANT_LOW marks a lookup want
// held as its complement.
module filter_update_priority_eco
  import hn_pkg::*;
#(
  parameter logic [BANKS-1:0] WANT_LOW = '0
) (
  input  logic [BANKS-1:0][1:0] update_count_n,
  input  logic [2:0]            ack_count_n,
  input  logic                  read_valid_n,
  input  logic                  read_update_n,
  input  logic                  write_update_n,
  input  logic [BANKS-1:0]      update_want_n,
  input  logic [BANKS-1:0]      lookup_want,
  output logic [BANKS-1:0]      lookup_want_a1
);

  logic [BANKS-1:0] want_a1;

  filter_update_priority_delta u_delta (
    .update_count   (~update_count_n),
    .ack_count      (~ack_count_n),
    .read_valid     (!read_valid_n),
    .read_update    (!read_update_n),
    .write_update   (!write_update_n),
    .update_want    (~update_want_n),
    .lookup_want    (lookup_want ^ WANT_LOW),
    .lookup_want_a1 (want_a1)
  );

  assign lookup_want_a1 = want_a1 ^ WANT_LOW;

endmodule
