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

// The same on the routed A0 group, built for the clusters of spares at its
// points. Registers are read at their flip-flops' QN pins. The waiting
// count is mapped by synthesis beside the update counts. The acknowledge
// room is formed in three kept parts: the room for each count of
// acknowledges to come (0, 1 or 2) beside the acknowledge queue, that count
// beside the read stage, and the choice beside the roots. Each root of a
// lookup want is gated by one kept gate beside it, which reads the late
// root, the early part of the priority and the update wants joined by
// pairs. The names of the kept gates say which cluster each takes
// (eco/filter_update_priority.tcl). A set bit of WANT_LOW marks a root that
// holds its want as the complement, and of UPDATE_LOW an update want held so.
module filter_update_priority_eco
  import hn_pkg::*;
#(
  parameter int ROOTS = BANKS,
  parameter logic [7:0] WANT_LOW = '0,
  parameter logic [BANKS-1:0] UPDATE_LOW = '0
) (
  input  logic [BANKS-1:0][1:0] update_count_n,
  input  logic [2:0]            ack_count_n,
  input  logic                  read_valid_n,
  input  logic                  read_update_n,
  input  logic                  write_update_n,
  input  logic [BANKS-1:0]      update_want_x,
  input  logic [ROOTS-1:0]      lookup_want,
  output logic [ROOTS-1:0]      lookup_want_a1
);

  localparam logic ANY_LOW = |WANT_LOW[ROOTS-1:0];
  localparam logic ANY_HIGH = |(~WANT_LOW[ROOTS-1:0]);

  logic [3:0] update_waiting;
  logic enough;
  logic ack_low_full;
  logic room_one_near;
  logic room_one;
  logic room_two_near;
  logic room_two;
  logic ack_top_near;
  logic ack_top;
  logic acks_two_near;
  logic acks_two;
  logic acks_any_near;
  logic acks_any;
  logic room_none;
  logic room_below;
  logic acks_below_two;
  logic ack_room;
  logic early;
  logic early_n;
  logic [1:0] any_want;
  logic [1:0] no_want;

  // waiting count
  always_comb begin
    update_waiting = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      update_waiting = update_waiting + 4'(~update_count_n[bank]);
    end
  end

  assign enough = update_waiting >= 4'd6;

  // Acknowledge room, ack_count + acks < 4 in three bits as the A0 arbiter
  // has it: with no acknowledge to come while ack_count[2] is low, with one
  // while ack_count is 0, 1, 2 or 7, and with two while ack_count[2] equals
  // ack_count[1]. Each part crosses to the roots, 100 um and more, behind a
  // strong buffer: an x2 gate there left the wire at 300 ps of slew.
  NOR2x2_ASAP7_75t_SL u_last_ack_full (.A(ack_count_n[1]), .B(ack_count_n[0]), .Y(ack_low_full));
  XOR2x2_ASAP7_75t_SL u_last_ack_one (.A(ack_count_n[2]), .B(ack_low_full), .Y(room_one_near));
  BUFx6f_ASAP7_75t_SL u_last_ack_one_drive (.A(room_one_near), .Y(room_one));
  XNOR2x2_ASAP7_75t_SL u_last_ack_two (.A(ack_count_n[2]), .B(ack_count_n[1]), .Y(room_two_near));
  BUFx6f_ASAP7_75t_SL u_last_ack_two_drive (.A(room_two_near), .Y(room_two));
  INVx2_ASAP7_75t_SL u_last_ack_top (.A(ack_count_n[2]), .Y(ack_top_near));
  BUFx6f_ASAP7_75t_SL u_last_ack_top_drive (.A(ack_top_near), .Y(ack_top));

  // acknowledges to come: an update in the read stage and one in the write
  // stage, each count in one gate, since synthesis buffered a net shared
  // between two kept gates here
  NOR3x2_ASAP7_75t_SL u_last_read_two (.A(read_valid_n), .B(read_update_n), .C(write_update_n), .Y(acks_two_near));
  BUFx6f_ASAP7_75t_SL u_last_read_two_drive (.A(acks_two_near), .Y(acks_two));
  OAI21x1_ASAP7_75t_SL u_last_read_any (.A1(read_valid_n), .A2(read_update_n), .B(write_update_n), .Y(acks_any_near));
  BUFx6f_ASAP7_75t_SL u_last_read_any_drive (.A(acks_any_near), .Y(acks_any));

  // the choice beside the roots
  NOR2x2_ASAP7_75t_SL u_last_join_none (.A(acks_any), .B(ack_top), .Y(room_none));
  AO21x2_ASAP7_75t_SL u_last_join_one (.A1(acks_any), .A2(room_one), .B(room_none), .Y(room_below));
  INVx2_ASAP7_75t_SL u_last_join_below (.A(acks_two), .Y(acks_below_two));
  AO22x2_ASAP7_75t_SL u_last_join_room (.A1(acks_two), .A2(room_two), .B1(acks_below_two), .B2(room_below), .Y(ack_room));
  if (ANY_LOW) begin : g_early
    AND2x2_ASAP7_75t_SL u_last_join_early (.A(enough), .B(ack_room), .Y(early));
  end
  if (ANY_HIGH) begin : g_early_n
    NAND2x2_ASAP7_75t_SL u_last_join_early_n (.A(enough), .B(ack_room), .Y(early_n));
  end

  // update wants by pairs
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    localparam logic [1:0] LOW = UPDATE_LOW[2 * pair +: 2];
    if (LOW == 2'b11) begin : g_low
      if (ANY_LOW) begin : g_any
        NAND2x2_ASAP7_75t_SL u_last_any (.A(update_want_x[2 * pair]), .B(update_want_x[2 * pair + 1]), .Y(any_want[pair]));
      end
      if (ANY_HIGH) begin : g_none
        AND2x2_ASAP7_75t_SL u_last_none (.A(update_want_x[2 * pair]), .B(update_want_x[2 * pair + 1]), .Y(no_want[pair]));
      end
    end else if (LOW == 2'b00) begin : g_high
      if (ANY_LOW) begin : g_any
        OR2x2_ASAP7_75t_SL u_last_any (.A(update_want_x[2 * pair]), .B(update_want_x[2 * pair + 1]), .Y(any_want[pair]));
      end
      if (ANY_HIGH) begin : g_none
        NOR2x2_ASAP7_75t_SL u_last_none (.A(update_want_x[2 * pair]), .B(update_want_x[2 * pair + 1]), .Y(no_want[pair]));
      end
    end else begin : g_mixed
      assign any_want[pair] = |(update_want_x[2 * pair +: 2] ^ LOW);
      assign no_want[pair] = !any_want[pair];
    end
  end

  // one gate on each root
  for (genvar root = 0; root < ROOTS; root++) begin : g_root
    if (WANT_LOW[root]) begin : g_low
      AO221x2_ASAP7_75t_SL u_last_want (.A1(early), .A2(any_want[0]), .B1(early), .B2(any_want[1]),
        .C(lookup_want[root]), .Y(lookup_want_a1[root]));
    end else begin : g_high
      OA221x2_ASAP7_75t_SL u_last_want (.A1(early_n), .A2(no_want[0]), .B1(early_n), .B2(no_want[1]),
        .C(lookup_want[root]), .Y(lookup_want_a1[root]));
    end
  end

endmodule
