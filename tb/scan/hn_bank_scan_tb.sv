`timescale 1ns / 1ps

module hn_bank_scan_tb;
  import hn_pkg::*;

  logic clk;
  logic scan_en;
  logic [BANK_CHAINS-1:0] scan_in;
  logic [BANK_CHAINS-1:0] scan_out;

  scan_shift #(.CHAINS(BANK_CHAINS)) u_shift (
    .clock    (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  hn_bank dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
