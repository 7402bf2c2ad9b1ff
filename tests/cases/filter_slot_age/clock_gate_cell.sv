module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_low;

  always_latch if (!CLK) open_low = ENA || SE;
  assign GCLK = CLK && open_low;

endmodule
