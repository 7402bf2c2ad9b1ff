`timescale 1ns / 1ps

module hn_slice_scan_tb;
  import hn_pkg::*;

  logic clk;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  scan_shift #(.CHAINS(SCAN_CHAINS)) u_shift (
    .clock    (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // both clocks shift at 10 ns, as in the shift constraints
  hn_slice dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .mgmt_clk   (clk),
    .mgmt_rst_n (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
