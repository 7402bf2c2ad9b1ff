module hn_tb_regs
  import hn_tb_env::*;
(
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  int errors;
  int accesses;
  int acks_seen;
  longint mgmt_cycle;
  longint mgmt_reset_cycles;
  longint main_reset_cycles;
  bit ack_seen_for_request;
  bit ack_was_high;
  bit main_access;
  bit reset_acted;
  realtime idle_since;

  initial begin
    errors = 0;
    accesses = 0;
    acks_seen = 0;
    mgmt_cycle = 0;
    mgmt_reset_cycles = 0;
    main_reset_cycles = 0;
    ack_seen_for_request = 0;
    ack_was_high = 0;
    main_access = 0;
    reset_acted = 0;
    idle_since = -1.0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL: mgmt cycle %0d: register port: %s", mgmt_cycle, text);
  endfunction

  function automatic bit is_main(logic [7:0] address);
    return address >= 8'h08 && address <= 8'h20 && address[1:0] == 0;
  endfunction

  // handshake monitor
  always @(posedge mgmt_clk) begin
    bit ack_now;
    mgmt_cycle++;
    if (!mgmt_rst_n) mgmt_reset_cycles++;
    else mgmt_reset_cycles = 0;
    if (!rst_n) main_reset_cycles++;
    else main_reset_cycles = 0;
    ack_now = (reg_ack === 1'b1);
    // a netlist starts from random values, so the port is judged only once the reset has acted
    if (mgmt_reset_cycles >= 2) reset_acted = 1;
    if (mgmt_reset_cycles >= 2 && reg_ack !== 1'b0) fail("reg_ack is not low during the management reset");
    if (mgmt_reset_cycles == 0 && mgmt_cycle > 4 && $isunknown(reg_ack)) fail("reg_ack is unknown");
    if (ack_now && !ack_was_high && reset_acted) begin
      acks_seen++;
      if (!reg_req) fail("reg_ack rose with no request");
      else if (ack_seen_for_request) fail("a second reg_ack for one request");
      if (reg_req && main_access && main_reset_cycles >= 4) fail($sformatf("main-domain access to 0x%02h acknowledged during the main reset", reg_addr));
      ack_seen_for_request = 1;
    end
    ack_was_high = ack_now;
  end

  // raise a request at the next mgmt_clk edge, or at once on the edge at
  // which the last access ended, and leave it up
  task automatic raise(input bit write, input logic [7:0] address, input logic [31:0] wdata);
    if ($realtime != idle_since) @(posedge mgmt_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    ack_seen_for_request = 0;
    main_access = is_main(address);
    if (write && address == 8'h08) begin
      env.model.config_pending = 1;
      env.model.config_pending_value = wdata & 32'h0000_7F7F;
    end
  endtask

  // wait for reg_ack; got is 0 after limit mgmt_clk cycles
  task automatic wait_ack(input int limit, output bit got, output logic [31:0] rdata, output bit err);
    got = 0;
    rdata = 0;
    err = 0;
    for (int i = 0; i < limit; i++) begin
      @(posedge mgmt_clk);
      if (reg_ack === 1'b1) begin
        got = 1;
        rdata = reg_rdata;
        err = reg_err;
        if ($isunknown(reg_rdata) || $isunknown(reg_err)) fail($sformatf("reg_rdata or reg_err unknown with reg_ack for 0x%02h", reg_addr));
        return;
      end
    end
  endtask

  // lower the request and wait for reg_ack to fall
  task automatic drop(input int limit);
    @(posedge mgmt_clk);
    reg_req <= 1'b0;
    for (int i = 0; i < limit; i++) begin
      @(posedge mgmt_clk);
      if (reg_ack !== 1'b1) begin
        ack_seen_for_request = 0;
        idle_since = $realtime;
        return;
      end
    end
    fail($sformatf("reg_ack stayed high after reg_req fell, address 0x%02h", reg_addr));
  endtask

  // the master gives up its request at once, as in its own reset
  task automatic abandon();
    reg_req = 1'b0;
    ack_seen_for_request = 0;
  endtask

  // one whole access, checked against the reference model
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] wdata, input bit check_value,
                        output logic [31:0] rdata, output bit err);
    bit got;
    bit expected_err;
    logic [31:0] expected;
    env.model.predict_register(address, write, wdata, expected_err, expected);
    raise(write, address, wdata);
    wait_ack(400, got, rdata, err);
    if (!got) begin
      fail($sformatf("no reg_ack for %s of 0x%02h", write ? "write" : "read", address));
      reg_req <= 1'b0;
      env.model.config_pending = 0;
      return;
    end
    accesses++;
    if (err != expected_err) fail($sformatf("%s of 0x%02h gave reg_err %0d, expected %0d", write ? "write" : "read", address, err, expected_err));
    if ((write || check_value || expected_err) && rdata !== expected)
      fail($sformatf("%s of 0x%02h gave reg_rdata 0x%08h, expected 0x%08h", write ? "write" : "read", address, rdata, expected));
    if (write && !expected_err) env.model.apply_register_write(address, wdata);
    env.model.config_pending = 0;
    drop(400);
  endtask

  task automatic read_check(input logic [7:0] address);
    logic [31:0] rdata;
    bit err;
    access(0, address, 0, 1, rdata, err);
  endtask

  task automatic read_value(input logic [7:0] address, output logic [31:0] rdata);
    bit err;
    access(0, address, 0, 0, rdata, err);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit err;
    access(1, address, wdata, 0, rdata, err);
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    bit err;
    access(0, address, 0, 0, rdata, err);
    if (rdata !== expected) fail($sformatf("read of 0x%02h gave 0x%08h, expected 0x%08h", address, rdata, expected));
  endtask

endmodule
