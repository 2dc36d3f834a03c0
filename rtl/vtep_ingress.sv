// Descriptor input stage

module vtep_ingress
  import vtep_pkg::*;
#(
  parameter int POOL_DEPTH = 6,
  parameter int SLOTS = 32,
  parameter int TAG_BITS = 5
) (
  input  logic core_clk,
  input  logic rst_n,

  input  logic desc_valid,
  output logic desc_ready,
  input  logic [127:0] desc_data,

  input  logic [NUM_BANKS-1:0] bank_cleared,
  output logic tables_ready,
  input  logic [$clog2(POOL_DEPTH+1)-1:0] pool_count,
  input  logic [TAG_BITS:0] slot_count,
  input  logic [TAG_BITS-1:0] alloc_tag,

  output logic alloc_valid,
  output logic [23:0] alloc_vni,
  output logic [15:0] alloc_seq,
  output logic [47:0] alloc_mac,
  output logic [VALUE_BITS-1:0] alloc_ipv4,
  output logic alloc_learn_disable,

  output logic in_valid,
  output logic [TAG_BITS-1:0] in_tag,
  output logic [23:0] in_vni,
  output logic [95+VALUE_BITS+1:0] in_payload,
  output logic [BUCKET_BITS-1:0] in_bucket_a,
  output logic [BUCKET_BITS-1:0] in_bucket_b,
  output logic [NUM_BANKS-1:0] in_mask_a,
  output logic [NUM_BANKS-1:0] in_mask_b
);

  localparam int POOL_COUNT_BITS = $clog2(POOL_DEPTH + 1);

  logic [23:0] vni;
  logic [15:0] hash_a_high;
  logic [15:0] hash_b_high;
  logic [47:0] mac_hash;
  logic [BUCKET_BITS-1:0] bucket_a;
  logic [BUCKET_BITS-1:0] bucket_b;
  logic [NUM_BANKS-1:0] mask_a;
  logic [NUM_BANKS-1:0] mask_b;
  logic [POOL_COUNT_BITS:0] pool_demand;
  logic [TAG_BITS+1:0] slot_demand;
  logic ready_next;
  logic [6:0] unused_flags;

  // descriptor fields
  assign vni = desc_data[127:104];
  assign alloc_vni = vni;
  assign alloc_mac = desc_data[103:56];
  assign alloc_ipv4 = desc_data[55:24];
  assign alloc_seq = desc_data[23:8];
  assign alloc_learn_disable = desc_data[0];
  assign alloc_valid = desc_valid && desc_ready;

  // Flags 7:1 are reserved and ignored.
  assign unused_flags = desc_data[7:1];

  // Candidate banks as one-hot masks, the same function as vtep_pkg::candidates. The
  // product for bank b is split into its high part and a borrow from the low part, so
  // the only carry chain left is the three-bit sum.
  function automatic logic [2*NUM_BANKS-1:0] bank_masks(input logic [15:0] high_a, input logic [15:0] high_b);
    logic [16+BANK_BITS-1:0] scaled_b;
    logic [BANK_BITS-1:0] bank_a;
    logic [BANK_BITS:0] base;
    logic borrow;
    logic [NUM_BANKS-1:0] base_mask;
    logic [NUM_BANKS-1:0] lower_mask;
    bank_a = BANK_BITS'(((16+BANK_BITS)'(high_a) * (16+BANK_BITS)'(NUM_BANKS)) >> 16);
    scaled_b = (16+BANK_BITS)'(high_b) * (16+BANK_BITS)'(NUM_BANKS);
    borrow = scaled_b[15:0] < high_b;
    base = (BANK_BITS+1)'(bank_a) + (BANK_BITS+1)'(1) + (BANK_BITS+1)'(scaled_b[16 +: BANK_BITS]);
    if (base >= (BANK_BITS+1)'(NUM_BANKS)) begin
      base = base - (BANK_BITS+1)'(NUM_BANKS);
    end
    base_mask = NUM_BANKS'(1) << base;
    lower_mask = {base_mask[0], base_mask[NUM_BANKS-1:1]};
    return {NUM_BANKS'(1) << bank_a, borrow ? lower_mask : base_mask};
  endfunction

  // Bits 31:16 and 7:0 of the H3 hash vtep_pkg::hash_word, the only ones the candidates
  // use, each written as one balanced XOR tree so synthesis does not build a long chain.
  function automatic logic [23:0] hash_used(input logic [64*32-1:0] columns, input logic [63:0] x);
    logic [23:0] hash;
    logic [63:0] taps;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      for (int i = 0; i < 64; i++) begin
        taps[i] = columns[i*32 + (bit_index < 8 ? bit_index : bit_index + 8)];
      end
      hash[bit_index] = ^(x & taps);
    end
    return hash;
  endfunction

  // hash the VNI on the input path
  assign {hash_a_high, bucket_a} = hash_used(HASH_COLUMNS_A, {4'd0, KIND_VNI, 35'd0, vni});
  assign {hash_b_high, bucket_b} = hash_used(HASH_COLUMNS_B, {4'd0, KIND_VNI, 35'd0, vni});
  assign {mask_a, mask_b} = bank_masks(hash_a_high, hash_b_high);

  // The MAC part of the later MAC binding hash is formed here, beside the VNI hash, and
  // travels with the lookup, so the lookup-1 answer only adds the bridge domain part.
  assign mac_hash = {hash_used(HASH_COLUMNS_A, {3'd0, KIND_MAC, 12'd0, alloc_mac}), hash_used(HASH_COLUMNS_B, {3'd0, KIND_MAC, 12'd0, alloc_mac})};

  // input register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= alloc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_tag <= alloc_tag;
    in_vni <= vni;
    in_payload <= {mac_hash, alloc_mac, alloc_ipv4, alloc_learn_disable};
    in_bucket_a <= bucket_a;
    in_bucket_b <= bucket_b;
    in_mask_a <= mask_a;
    in_mask_b <= mask_b;
  end

  // table clearing done in every partition
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tables_ready <= 1'b0;
    end else begin
      tables_ready <= &bank_cleared;
    end
  end

  // The count ignores entries that leave this cycle, which keeps desc_ready a register.
  // A descriptor accepted now reaches the pool two cycles later, behind the one in the
  // input register.
  assign pool_demand = {1'b0, pool_count} + (POOL_COUNT_BITS+1)'(in_valid) + (POOL_COUNT_BITS+1)'(alloc_valid);
  assign slot_demand = {1'b0, slot_count} + (TAG_BITS+2)'(alloc_valid);
  assign ready_next = tables_ready && pool_demand < (POOL_COUNT_BITS+1)'(POOL_DEPTH) && slot_demand < (TAG_BITS+2)'(SLOTS);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ready_next;
    end
  end

endmodule
