// Reset synchronizer

module vtep_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // In scan mode the reset comes straight from the pin, so the tester controls it.
  assign rst_out_n = scan_mode ? rst_in_n : stages[1];

endmodule
