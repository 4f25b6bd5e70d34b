// Kit clock gate for the formal runs
// The kit's own model is built on a UDP, which Yosys does not read. This one
// follows its function, a latch that is open while CLK is low, then an AND.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enabled;

  always_latch
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
