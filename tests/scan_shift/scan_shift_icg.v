// Clock gate model for the kit's ICG cells, which read_liberty leaves out.
module scan_shift_icg (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
