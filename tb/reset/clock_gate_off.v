`timescale 1ns / 1ps

// the kit's clock gate, except that an enable that is not 1 keeps the clock off
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enabled;

  initial enabled = 1'b0;

  always @(CLK or ENA or SE)
    if (CLK === 1'b0) enabled = ENA === 1'b1 || SE === 1'b1;

  assign GCLK = CLK && enabled;
endmodule
