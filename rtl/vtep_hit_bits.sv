// Entry hit bits

module vtep_hit_bits (
  input  logic core_clk,
  input  logic scan_en,
  input  logic update,
  input  logic [15:0] group_select,
  input  logic [15:0] index_select,
  input  logic [3:0] way_set,
  input  logic [3:0] way_clear,
  output logic [3:0] hit
);

  logic [255:0] bucket_select;
  logic [3:0] bits [256];
  logic [3:0] selected_bits [256];

  // Combine the two one-hot selects
  for (genvar b = 0; b < 256; b++) begin : gen_select
    assign bucket_select[b] = group_select[b / 16] & index_select[b % 16];
  end

  // Gate each group of 16 buckets
  for (genvar g = 0; g < 16; g++) begin : gen_group
    logic group_clk;

    vtep_clock_gate u_group_gate (
      .clk(core_clk),
      .enable(update & group_select[g]),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    for (genvar k = 0; k < 16; k++) begin : gen_bucket
      localparam int BUCKET = g * 16 + k;
      logic [3:0] bucket_bits;

      // Set wins over clear, though no operation asks for both
      always_ff @(posedge group_clk) begin
        bucket_bits <= (bucket_bits & ~({4{bucket_select[BUCKET]}} & way_clear)) | ({4{bucket_select[BUCKET]}} & way_set);
      end

      assign bits[BUCKET] = bucket_bits;
    end
  end

  // Read the selected bucket before its update
  for (genvar b = 0; b < 256; b++) begin : gen_read
    assign selected_bits[b] = bits[b] & {4{bucket_select[b]}};
  end

  always_comb begin
    hit = '0;
    for (int b = 0; b < 256; b++) begin
      hit = hit | selected_bits[b];
    end
  end

endmodule
