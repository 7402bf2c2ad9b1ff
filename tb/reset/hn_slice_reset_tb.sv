`timescale 1ns / 1ps

module hn_slice_reset_tb;
  import hn_pkg::*;

  localparam real MAIN_HALF_NS = 0.5555;
  localparam real MGMT_HALF_NS = 5.0;
  localparam int RESET_MGMT_CYCLES = 8;
  localparam int OBSERVE_CYCLES = 600;
  localparam int ACK_TIMEOUT = 64;

  logic clk;
  logic mgmt_clk;
  logic rst_n;
  logic mgmt_rst_n;

  logic chi_req_in_flitv;
  logic [REQ_FLIT_W-1:0] chi_req_in_flit;
  logic chi_req_in_lcrdv;
  logic chi_rsp_in_flitv;
  logic [RSP_FLIT_W-1:0] chi_rsp_in_flit;
  logic chi_rsp_in_lcrdv;
  logic chi_snp_out_flitv;
  logic [SNP_FLIT_W-1:0] chi_snp_out_flit;
  logic chi_snp_out_lcrdv;
  logic chi_req_out_flitv;
  logic [REQ_FLIT_W-1:0] chi_req_out_flit;
  logic chi_req_out_lcrdv;
  logic chi_rsp_out_flitv;
  logic [RSP_FLIT_W-1:0] chi_rsp_out_flit;
  logic chi_rsp_out_lcrdv;

  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_err;

  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  int errors;
  bit in_reset;
  bit watching;
  int req_credits;
  int rsp_credits;

  hn_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .chi_req_in_flitv  (chi_req_in_flitv),
    .chi_req_in_flit   (chi_req_in_flit),
    .chi_req_in_lcrdv  (chi_req_in_lcrdv),
    .chi_rsp_in_flitv  (chi_rsp_in_flitv),
    .chi_rsp_in_flit   (chi_rsp_in_flit),
    .chi_rsp_in_lcrdv  (chi_rsp_in_lcrdv),
    .chi_snp_out_flitv (chi_snp_out_flitv),
    .chi_snp_out_flit  (chi_snp_out_flit),
    .chi_snp_out_lcrdv (chi_snp_out_lcrdv),
    .chi_req_out_flitv (chi_req_out_flitv),
    .chi_req_out_flit  (chi_req_out_flit),
    .chi_req_out_lcrdv (chi_req_out_lcrdv),
    .chi_rsp_out_flitv (chi_rsp_out_flitv),
    .chi_rsp_out_flit  (chi_rsp_out_flit),
    .chi_rsp_out_lcrdv (chi_rsp_out_lcrdv),
    .mgmt_clk          (mgmt_clk),
    .mgmt_rst_n        (mgmt_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_err           (reg_err),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // 900 MHz, and 100 MHz from an odd phase
  initial begin
    clk = 1'b0;
    forever #(MAIN_HALF_NS) clk = ~clk;
  end

  initial begin
    mgmt_clk = 1'b0;
    #3.217;
    forever begin
      mgmt_clk = 1'b1;
      #(MGMT_HALF_NS) mgmt_clk = 1'b0;
      #(MGMT_HALF_NS);
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("reset: FAIL %s", message);
  endfunction

  // control outputs, read away from the edges that change them
  always @(negedge clk) begin
    logic [4:0] controls;
    controls = {chi_req_in_lcrdv, chi_rsp_in_lcrdv, chi_snp_out_flitv, chi_req_out_flitv, chi_rsp_out_flitv};
    if (watching && $isunknown(controls))
      fail($sformatf("CHI lcrdv or flitv unknown %s (req_in, rsp_in, snp_out, req_out, rsp_out = %b)",
                     in_reset ? "in reset" : "after reset", controls));
    else if (watching && in_reset && controls !== 5'b0)
      fail($sformatf("CHI lcrdv or flitv high in reset (%b)", controls));
    if (watching && !in_reset) begin
      req_credits += chi_req_in_lcrdv;
      rsp_credits += chi_rsp_in_lcrdv;
    end
  end

  always @(negedge mgmt_clk) begin
    if (watching && $isunknown({reg_ack, reg_err}))
      fail($sformatf("reg_ack or reg_err unknown %s (%b %b)", in_reset ? "in reset" : "after reset", reg_ack, reg_err));
    else if (watching && in_reset && reg_ack !== 1'b0)
      fail("reg_ack high in the management reset");
  end

  // four-phase read, inputs changed at the falling edge
  task automatic read_register(logic [7:0] address, logic [31:0] expected, string name);
    int waited;
    @(negedge mgmt_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("%s read: no acknowledge in %0d mgmt_clk cycles (reg_ack %b)", name, ACK_TIMEOUT, reg_ack));
    end else if (reg_err !== 1'b0 || reg_rdata !== expected) begin
      fail($sformatf("%s reads %h with reg_err %b, reset value %h", name, reg_rdata, reg_err, expected));
    end else begin
      $display("reset: %s reads %h", name, reg_rdata);
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b0) fail($sformatf("%s read: reg_ack still %b after reg_req fell", name, reg_ack));
  endtask

  initial begin
    errors = 0;
    watching = 1'b0;
    req_credits = 0;
    rsp_credits = 0;

    // idle inputs, both resets low from time zero
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    in_reset = 1'b1;
    chi_req_in_flitv = 1'b0;
    chi_req_in_flit = '0;
    chi_rsp_in_flitv = 1'b0;
    chi_rsp_in_flit = '0;
    chi_snp_out_lcrdv = 1'b0;
    chi_req_out_lcrdv = 1'b0;
    chi_rsp_out_lcrdv = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // the synchronizers need two edges of their clocks before outputs settle
    repeat (2) @(posedge mgmt_clk);
    repeat (4) @(posedge clk);
    watching = 1'b1;
    repeat (RESET_MGMT_CYCLES) @(posedge mgmt_clk);

    @(negedge clk);
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    in_reset = 1'b0;
    repeat (OBSERVE_CYCLES) @(posedge clk);
    if (req_credits != REQ_IN_CREDITS || rsp_credits != RSP_IN_CREDITS)
      fail($sformatf("%0d request and %0d response credits in %0d cycles after reset, %0d and %0d expected",
                     req_credits, rsp_credits, OBSERVE_CYCLES, REQ_IN_CREDITS, RSP_IN_CREDITS));

    // registers at their reset values, the sweep done and nothing counted
    read_register(8'h00, 32'h484E_0100, "ID");
    read_register(8'h04, 32'h0000_0000, "SCRATCH");
    read_register(8'h08, 32'h0000_6040, "NODE_CONFIG");
    read_register(8'h0C, 32'h0000_0001, "STATUS");
    read_register(8'h10, 32'h0000_0000, "ERROR");
    read_register(8'h14, 32'h0000_0000, "PARITY_LOG");
    read_register(8'h18, 32'h0000_0000, "REQUESTS");
    read_register(8'h1C, 32'h0000_0000, "RETRIES");
    read_register(8'h20, 32'h0000_0000, "OCCUPANCY");
    $display("reset: %0d request and %0d response credits granted after reset", req_credits, rsp_credits);

    if (errors) $error("RESET FAIL %0d errors", errors);
    else $display("RESET PASS");
    $finish;
  end

endmodule
