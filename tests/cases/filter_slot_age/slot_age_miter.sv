module slot_age_miter (
  input logic       clk,
  input logic       rst_n,
  input logic       in_valid,
  input logic [8:0] in_data,
  input logic       in_replay,
  input logic       grant,
  input logic       sent,
  input logic [7:0] lock_row
);

  logic true_valid, true_replay, true_locked;
  logic mutated_valid, mutated_replay, mutated_locked;
  logic [8:0] true_data, mutated_data;

  // one record bit above the row stands for the rest of the record
  hn_filter_lookup_slots u_true (
    .clk, .rst_n, .port_rst_n (rst_n), .scan_en (1'b0), .in_valid, .in_data, .in_replay, .grant, .sent, .lock_row,
    .head_valid (true_valid), .head_data (true_data), .head_replay (true_replay), .head_locked (true_locked)
  );

  hn_filter_lookup_slots_mutated u_mutated (
    .clk, .rst_n, .port_rst_n (rst_n), .scan_en (1'b0), .in_valid, .in_data, .in_replay, .grant, .sent, .lock_row,
    .head_valid (mutated_valid), .head_data (mutated_data), .head_replay (mutated_replay), .head_locked (mutated_locked)
  );

  // the group's side: a grant only for a head, a result only in the cycle after a grant
  logic started = 1'b0;
  logic granted = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    granted <= rst_n && grant;
  end

  always @* begin
    if (!started) assume (!rst_n);
    if (grant) assume (true_valid);
    if (sent) assume (granted);

    if (started && rst_n) begin
      assert (mutated_valid == true_valid);
      if (true_valid) assert (mutated_data == true_data && mutated_replay == true_replay && mutated_locked == true_locked);
    end
  end

endmodule
