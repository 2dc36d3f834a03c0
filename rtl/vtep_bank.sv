// Table bank partition

module vtep_bank
  import vtep_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  // scan_in is connected by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic scan_out,
  input  logic req_valid,
  input  logic [2:0] req_op,
  input  logic [BUCKET_BITS-1:0] req_bucket,
  input  logic [WAY_BITS-1:0] req_way,
  input  logic req_kind,
  input  logic [KEY_BITS-1:0] req_key,
  input  logic [DATA_BITS-1:0] req_data,
  input  logic [CHECK_BITS-1:0] req_check_flip,
  input  logic [1:0] req_hit,
  output logic rsp_valid,
  output logic [WAYS*WAY_INFO_BITS-1:0] rsp_ways,
  output logic [WAY_BITS-1:0] rsp_way,
  output logic [DATA_BITS-1:0] rsp_data,
  output logic rsp_cleared
);

  // Tie the scan output until the flow stitches the chain
  assign scan_out = 1'b0;

  // Register the reset once, because it arrives as late as the other inputs and fans out
  logic bank_rst_n;

  always_ff @(posedge core_clk) begin
    bank_rst_n <= rst_n;
  end

  // Clearing after reset. Bucket 0 is written while the reset is held, so rsp_cleared rises 256 cycles after
  // rst_n does. The last bucket is written in the cycle in which rsp_cleared first reads high.
  logic clear_active;
  logic [BUCKET_BITS-1:0] clear_bucket;

  always_ff @(posedge core_clk) begin
    if (!bank_rst_n) begin
      clear_active <= 1'b1;
      clear_bucket <= '0;
      rsp_cleared <= 1'b0;
    end else if (clear_active) begin
      clear_bucket <= clear_bucket + 1'b1;
      if (clear_bucket == BUCKET_BITS'(BUCKETS - 2)) begin
        rsp_cleared <= 1'b1;
      end
      if (clear_bucket == BUCKET_BITS'(BUCKETS - 1)) begin
        clear_active <= 1'b0;
      end
    end
  end

  // Request register
  logic request_valid;
  logic [2:0] request_op;
  logic [BUCKET_BITS-1:0] request_bucket;
  logic [WAY_BITS-1:0] request_way;
  logic request_kind;
  logic [KEY_BITS-1:0] request_key;
  logic [DATA_BITS-1:0] request_data;
  logic [CHECK_BITS-1:0] request_check_flip;
  logic [1:0] request_hit;

  always_ff @(posedge core_clk) begin
    if (!bank_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid & rsp_cleared;
    end
  end

  always_ff @(posedge core_clk) begin
    request_op <= req_op;
    request_bucket <= req_bucket;
    request_way <= req_way;
    request_kind <= req_kind;
    request_key <= req_key;
    request_data <= req_data;
    request_check_flip <= req_check_flip;
    request_hit <= req_hit;
  end

  // Decode the operation
  logic request_lookup;
  logic request_read;
  logic request_sweep;
  logic request_write;
  logic request_hitset;
  logic [WAYS-1:0] request_way_hot;

  assign request_lookup = request_valid & (request_op == OP_LOOKUP);
  assign request_sweep = request_valid & (request_op == OP_SWEEP);
  assign request_read = request_lookup | request_sweep | (request_valid & (request_op == OP_READ));
  assign request_write = request_valid & (request_op == OP_WRITE);
  assign request_hitset = request_valid & (request_op == OP_HITSET);

  for (genvar w = 0; w < WAYS; w++) begin : gen_way_hot
    assign request_way_hot[w] = request_way == WAY_BITS'(w);
  end

  // Encode the write word
  logic [CHECK_BITS-1:0] request_check;
  logic [WORD_BITS-1:0] write_word;
  logic [BUCKET_BITS-1:0] sram_address;

  vtep_secded_encode u_encode (
    .data(request_data),
    .check(request_check)
  );

  // Clearing writes the all-zero codeword, which is a clean entry with valid low
  assign write_word = clear_active ? '0 : {request_check ^ request_check_flip, request_data};
  assign sram_address = clear_active ? clear_bucket : request_bucket;

  // Entry SRAMs, one per way
  logic [WAYS-1:0] sram_select;
  logic [WAYS-1:0] sram_write;
  logic [WORD_BITS-1:0] read_word [WAYS];

  assign sram_write = {WAYS{clear_active}} | ({WAYS{request_write}} & request_way_hot);
  assign sram_select = sram_write | {WAYS{request_read}};

  vtep_sram u_way0 (
    .clk(core_clk),
    .select(sram_select[0]),
    .write(sram_write[0]),
    .address(sram_address),
    .write_data(write_word),
    .read_data(read_word[0])
  );

  vtep_sram u_way1 (
    .clk(core_clk),
    .select(sram_select[1]),
    .write(sram_write[1]),
    .address(sram_address),
    .write_data(write_word),
    .read_data(read_word[1])
  );

  vtep_sram u_way2 (
    .clk(core_clk),
    .select(sram_select[2]),
    .write(sram_write[2]),
    .address(sram_address),
    .write_data(write_word),
    .read_data(read_word[2])
  );

  vtep_sram u_way3 (
    .clk(core_clk),
    .select(sram_select[3]),
    .write(sram_write[3]),
    .address(sram_address),
    .write_data(write_word),
    .read_data(read_word[3])
  );

  // Compare stage control
  logic compare_valid;
  logic compare_lookup;
  logic compare_read;
  logic [WAY_BITS-1:0] compare_way;
  logic [WAYS-1:0] compare_way_hot;
  logic compare_kind;
  logic [KEY_BITS-1:0] compare_key;

  always_ff @(posedge core_clk) begin
    if (!bank_rst_n) begin
      compare_valid <= 1'b0;
      compare_lookup <= 1'b0;
      compare_read <= 1'b0;
    end else begin
      compare_valid <= request_valid;
      compare_lookup <= request_lookup;
      compare_read <= request_read;
    end
  end

  // Precompute the compared field's share of the syndrome and parity. The field's overall check bit is not used,
  // because its parity is taken directly.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHECK_BITS-1:0] field_check;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0] compare_syndrome;
  logic compare_parity;

  vtep_secded_encode u_field_encode (
    .data({1'b1, request_kind, 4'b0000, request_key, 54'd0}),
    .check(field_check)
  );

  always_ff @(posedge core_clk) begin
    compare_way <= request_way;
    compare_way_hot <= request_way_hot;
    compare_kind <= request_kind;
    compare_key <= request_key;
    compare_syndrome <= field_check[6:0];
    compare_parity <= ~(request_kind ^ (^request_key));
  end

  // Decode the bucket one stage ahead of the hit bits. Clearing selects every bucket.
  logic [15:0] group_select;
  logic [15:0] index_select;
  logic hit_update;
  logic [WAYS-1:0] fixed_set;
  logic [WAYS-1:0] way_clear;
  logic request_hit_set;
  logic request_hit_clear;

  assign request_hit_set = request_hitset | (request_write & (request_hit == HIT_SET));
  assign request_hit_clear = request_write & (request_hit == HIT_CLEAR);

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < 16; g++) begin
      group_select[g] <= clear_active | (request_bucket[7:4] == 4'(g));
      index_select[g] <= clear_active | (request_bucket[3:0] == 4'(g));
    end
    hit_update <= clear_active | request_lookup | request_sweep | request_hit_set | request_hit_clear;
    fixed_set <= {WAYS{request_hit_set}} & request_way_hot;
    way_clear <= {WAYS{clear_active | request_sweep}} | ({WAYS{request_hit_clear}} & request_way_hot);
  end

  // Correct and compare each way
  logic [DATA_BITS-1:0] way_data [WAYS];
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_corrected;
  logic [WAYS-1:0] way_uncorrectable;

  for (genvar w = 0; w < WAYS; w++) begin : gen_check
    vtep_way_check u_way_check (
      .word(read_word[w]),
      .compare_kind(compare_kind),
      .compare_key(compare_key),
      .compare_syndrome(compare_syndrome),
      .compare_parity(compare_parity),
      .data(way_data[w]),
      .match(way_match[w]),
      .corrected(way_corrected[w]),
      .uncorrectable(way_uncorrectable[w])
    );
  end

  // Sample and update the hit bits in one step
  logic [WAYS-1:0] old_hit;

  vtep_hit_bits u_hit_bits (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .update(hit_update),
    .group_select(group_select),
    .index_select(index_select),
    .way_set(fixed_set | ({WAYS{compare_lookup}} & way_match)),
    .way_clear(way_clear),
    .hit(old_hit)
  );

  // Choose the lowest matching way on a lookup, else the requested one
  logic lookup_found;
  logic [WAYS-1:0] lowest_match;
  logic [WAYS-1:0] pick;
  logic [WAY_BITS-1:0] lowest_way;

  assign lookup_found = compare_lookup & (|way_match);
  assign lowest_match[0] = way_match[0];
  assign lowest_match[1] = way_match[1] & ~way_match[0];
  assign lowest_match[2] = way_match[2] & ~(|way_match[1:0]);
  assign lowest_match[3] = way_match[3] & ~(|way_match[2:0]);
  assign lowest_way[0] = lowest_match[1] | lowest_match[3];
  assign lowest_way[1] = lowest_match[2] | lowest_match[3];
  assign pick = {WAYS{compare_read}} & (lookup_found ? lowest_match : compare_way_hot);

  // Build the response. Only the hit bits are reported for a write or a hitset.
  logic [WAYS*WAY_INFO_BITS-1:0] ways_next;
  logic [DATA_BITS-1:0] picked_data [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : gen_summary
    assign ways_next[w*WAY_INFO_BITS + INFO_VALID] = compare_read & way_data[w][ENTRY_VALID];
    assign ways_next[w*WAY_INFO_BITS + INFO_STATIC] = compare_read & way_data[w][ENTRY_STATIC];
    assign ways_next[w*WAY_INFO_BITS + INFO_AGE_LO +: AGE_BITS] =
      {AGE_BITS{compare_read}} & way_data[w][ENTRY_AGE_LO +: AGE_BITS];
    assign ways_next[w*WAY_INFO_BITS + INFO_HIT] = compare_valid & old_hit[w];
    assign ways_next[w*WAY_INFO_BITS + INFO_MATCH] = compare_read & way_match[w];
    assign ways_next[w*WAY_INFO_BITS + INFO_CORRECTED] = compare_read & way_corrected[w];
    assign ways_next[w*WAY_INFO_BITS + INFO_UNCORRECTABLE] = compare_read & way_uncorrectable[w];
    assign picked_data[w] = {DATA_BITS{pick[w]}} & way_data[w];
  end

  // Response register
  always_ff @(posedge core_clk) begin
    if (!bank_rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= compare_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    rsp_ways <= ways_next;
    rsp_way <= {WAY_BITS{compare_valid}} & (lookup_found ? lowest_way : compare_way);
    rsp_data <= picked_data[0] | picked_data[1] | picked_data[2] | picked_data[3];
  end

endmodule
