// Failed-insert filter

module vtep_insert_filter
  import vtep_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic clear,
  input  logic insert_valid,
  input  logic [KEY_BITS-1:0] insert_key,
  input  logic [KEY_BITS-1:0] query_key,
  output logic query_hit,
  output logic [FILTER_COUNT_BITS-1:0] query_evict_count,
  output logic [FILTER_COUNT_BITS-1:0] insert_count,
  input  logic [KEY_BITS-1:0] engine_key,
  output logic engine_hit
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][KEY_BITS-1:0] entry_key;
  logic [ENTRIES-1:0][FILTER_COUNT_BITS-1:0] entry_evict_count;
  logic [2:0] oldest;

  // Replace the oldest entry. The insert count runs on by one per insert, so an entry leaves
  // when the count reaches the stamp it was given. A clear leaves the count alone, because the
  // result buffer marks the blocked slots that it empties.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      oldest <= '0;
      insert_count <= '0;
    end else if (clear) begin
      entry_valid <= '0;
      oldest <= '0;
    end else if (insert_valid) begin
      entry_valid[oldest] <= 1'b1;
      oldest <= oldest + 3'd1;
      insert_count <= insert_count + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (insert_valid) begin
      entry_key[oldest] <= insert_key;
      entry_evict_count[oldest] <= insert_count + FILTER_COUNT_BITS'(ENTRIES + 1);
    end
  end

  // compare both queries against every entry
  always_comb begin
    query_hit = 1'b0;
    query_evict_count = '0;
    engine_hit = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && entry_key[i] == query_key) begin
        query_hit = 1'b1;
        query_evict_count = query_evict_count | entry_evict_count[i];
      end
      if (entry_valid[i] && entry_key[i] == engine_key) begin
        engine_hit = 1'b1;
      end
    end
  end

endmodule
