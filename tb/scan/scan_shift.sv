`timescale 1ns / 1ps

module scan_shift #(
  parameter int CHAINS = 1
) (
  output logic              clock,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 10.0;
  localparam int TAIL = 40;

  int length[CHAINS];
  bit invert[CHAINS];
  string where[CHAINS];
  logic flushed[CHAINS];
  int seen[CHAINS];
  int errors[CHAINS];
  int first_error[CHAINS];
  bit stream[];
  int flush;
  int cycles;

  initial begin
    clock = 1'b0;
    forever #(PERIOD_NS / 2.0) clock = ~clock;
  end

  // chains: index, length, inversion, then the trace's own figures
  task automatic read_chains();
    string path;
    int file;
    int index;
    int expected;
    int inverted;
    int traced;
    int inverters;
    string name;
    int count;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan shift: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan shift: cannot read %s", path);
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = 0;
    count = 0;
    while ($fscanf(file, "%d %d %d %d %d %s\n", index, expected, inverted, traced, inverters, name) == 6) begin
      if (index < 0 || index >= CHAINS || expected <= 0) $fatal(1, "scan shift: bad line for chain %0d in %s", index, path);
      length[index] = expected;
      invert[index] = inverted[0];
      where[index] = name;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) $fatal(1, "scan shift: %s gives %0d chains, the design has %0d", path, count, CHAINS);
  endtask

  // zeros through the longest chain, a single one, then 0011 repeated
  task automatic build_stream();
    int longest;
    longest = 0;
    foreach (length[chain]) if (length[chain] > longest) longest = length[chain];
    flush = longest + 8;
    cycles = flush + 1 + longest + TAIL;
    stream = new[cycles];
    foreach (stream[t]) stream[t] = (t == flush) || (t > flush && ((t - flush - 1) % 4) >= 2);
  endtask

  initial begin
    read_chains();
    build_stream();
    foreach (seen[chain]) begin
      seen[chain] = -1;
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // scan_out is read and scan_in changes at the falling edge; bit t of the
    // stream is taken at rising edge t, counted from zero
    scan_en = 1'b1;
    scan_in = {CHAINS{stream[0]}};
    for (int t = 1; t < cycles; t++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (t == flush) flushed[chain] = scan_out[chain];
        if (t > flush && seen[chain] < 0 && !$isunknown(flushed[chain]) && scan_out[chain] !== flushed[chain]) seen[chain] = t - flush;
        if (t < length[chain]) continue;
        expected = stream[t - length[chain]] ^ invert[chain];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0) first_error[chain] = t;
          errors[chain]++;
        end
      end
      scan_in = {CHAINS{stream[t]}};
    end

    report();
    $finish;
  end

  task automatic report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string measured;
      if ($isunknown(flushed[chain])) measured = $sformatf("%b after the flush", flushed[chain]);
      else if (seen[chain] < 0) measured = "no marker";
      else measured = $sformatf("marker after %0d", seen[chain]);
      if (errors[chain] == 0) begin
        $display("scan chain %0d (%s): %0d flops, %s, %s, pass", chain, where[chain], length[chain],
                 invert[chain] ? "inverted" : "not inverted", measured);
      end else begin
        failed++;
        $display("scan chain %0d (%s): %0d flops expected, %s, %0d wrong bits from cycle %0d, FAIL", chain, where[chain],
                 length[chain], measured, errors[chain], first_error[chain]);
      end
    end
    if (failed) $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    else $display("SCAN PASS %0d chains, %0d cycles at %0.1f ns", CHAINS, cycles, PERIOD_NS);
  endtask

endmodule
