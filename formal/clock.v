// Global clock of the proofs, one phase per solver step.
module formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
