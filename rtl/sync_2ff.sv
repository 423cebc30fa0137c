// Two-flop synchronizer for a single level crossing into clk.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset, so the synchronized level is real from the first edge after either side's reset.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
