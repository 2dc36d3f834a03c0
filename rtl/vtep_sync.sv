// Two-flop synchronizer

module vtep_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic metastable;

  always_ff @(posedge clk) begin
    metastable <= d;
    q <= metastable;
  end

endmodule
