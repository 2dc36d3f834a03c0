// Learner definitions

package vtep_pkg;

  // table size
  localparam int NUM_BANKS = 8;
  localparam int BANK_BITS = 3;
  localparam int BUCKETS = 256;
  localparam int BUCKET_BITS = 8;
  localparam int WAYS = 4;
  localparam int WAY_BITS = 2;

  // entry data fields, 120 bits before the check bits
  localparam int DATA_BITS = 120;
  localparam int CHECK_BITS = 8;
  localparam int WORD_BITS = DATA_BITS + CHECK_BITS;
  localparam int KEY_BITS = 60;
  localparam int VALUE_BITS = 32;
  localparam int AGE_BITS = 3;

  localparam int ENTRY_VALID = 119;
  localparam int ENTRY_KIND = 118;
  localparam int ENTRY_STATIC = 117;
  localparam int ENTRY_AGE_HI = 116;
  localparam int ENTRY_AGE_LO = 114;
  localparam int ENTRY_KEY_HI = 113;
  localparam int ENTRY_KEY_LO = 54;
  localparam int ENTRY_VALUE_HI = 53;
  localparam int ENTRY_VALUE_LO = 22;

  localparam logic KIND_VNI = 1'b0;
  localparam logic KIND_MAC = 1'b1;

  // bank operations
  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_SWEEP = 3'd2;
  localparam logic [2:0] OP_WRITE = 3'd3;
  localparam logic [2:0] OP_HITSET = 3'd4;

  // hit bit action of a write
  localparam logic [1:0] HIT_KEEP = 2'd0;
  localparam logic [1:0] HIT_SET = 2'd1;
  localparam logic [1:0] HIT_CLEAR = 2'd2;

  // per-way summary in a bank response
  localparam int WAY_INFO_BITS = 9;
  localparam int INFO_VALID = 8;
  localparam int INFO_STATIC = 7;
  localparam int INFO_AGE_HI = 6;
  localparam int INFO_AGE_LO = 4;
  localparam int INFO_HIT = 3;
  localparam int INFO_MATCH = 2;
  localparam int INFO_CORRECTED = 1;
  localparam int INFO_UNCORRECTABLE = 0;

  // result status
  localparam logic [3:0] STATUS_HIT = 4'd0;
  localparam logic [3:0] STATUS_MOVE = 4'd1;
  localparam logic [3:0] STATUS_LEARN = 4'd2;
  localparam logic [3:0] STATUS_STATIC_CONFLICT = 4'd3;
  localparam logic [3:0] STATUS_LEARN_BLOCKED = 4'd4;
  localparam logic [3:0] STATUS_VNI_MISS = 4'd5;
  localparam logic [3:0] STATUS_MISS_NO_LEARN = 4'd6;

  // Failed-insert filter count. Its signed distance must span the inserts that can fall between a
  // decision and its hand-off, at most one for each result slot, queued update and running operation.
  localparam int FILTER_COUNT_BITS = 7;

  // notification events, bits 94:92 of a notification
  localparam logic [2:0] EVENT_MOVE = 3'd1;
  localparam logic [2:0] EVENT_AGE = 3'd2;
  localparam logic [2:0] EVENT_INSERT_FAIL = 3'd3;
  localparam logic [2:0] EVENT_ECC_DELETE = 3'd4;

  // hash columns: xorshift32 stepped once per input bit
  localparam logic [31:0] HASH_SEED_A = 32'h9E3779B9;
  localparam logic [31:0] HASH_SEED_B = 32'h85EBCA6B;

  function automatic logic [64*32-1:0] hash_columns(input logic [31:0] seed);
    logic [31:0] state;
    logic [64*32-1:0] columns;
    state = seed;
    for (int i = 0; i < 64; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      columns[i*32 +: 32] = state;
    end
    return columns;
  endfunction

  localparam logic [64*32-1:0] HASH_COLUMNS_A = hash_columns(HASH_SEED_A);
  localparam logic [64*32-1:0] HASH_COLUMNS_B = hash_columns(HASH_SEED_B);

  function automatic logic [31:0] hash_word(input logic [64*32-1:0] columns, input logic kind, input logic [KEY_BITS-1:0] key);
    logic [63:0] x;
    logic [31:0] h;
    x = {3'b000, kind, key};
    h = '0;
    for (int i = 0; i < 64; i++) begin
      if (x[i]) begin
        h = h ^ columns[i*32 +: 32];
      end
    end
    return h;
  endfunction

  localparam logic [BANK_BITS:0] BANK_LIMIT = (BANK_BITS+1)'(NUM_BANKS);

  // candidate buckets of a key: {bank_a, bucket_a, bank_b, bucket_b}
  function automatic logic [2*(BANK_BITS+BUCKET_BITS)-1:0] candidates(input logic kind, input logic [KEY_BITS-1:0] key);
    // Hash bits 15:8 and the fraction of each scaled product are left unused on purpose.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] hash_a;
    logic [31:0] hash_b;
    logic [BANK_BITS+16:0] scaled_a;
    logic [BANK_BITS+16:0] scaled_b;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [BANK_BITS:0] sum;
    logic [BANK_BITS-1:0] bank_a;
    logic [BANK_BITS-1:0] bank_b;
    hash_a = hash_word(HASH_COLUMNS_A, kind, key);
    hash_b = hash_word(HASH_COLUMNS_B, kind, key);
    scaled_a = {{(BANK_BITS+1){1'b0}}, hash_a[31:16]} * (BANK_BITS+17)'(NUM_BANKS);
    scaled_b = {{(BANK_BITS+1){1'b0}}, hash_b[31:16]} * (BANK_BITS+17)'(NUM_BANKS - 1);
    bank_a = scaled_a[16 +: BANK_BITS];
    sum = {1'b0, bank_a} + 1'b1 + scaled_b[16 +: BANK_BITS+1];
    if (sum >= BANK_LIMIT) begin
      sum = sum - BANK_LIMIT;
    end
    bank_b = sum[BANK_BITS-1:0];
    return {bank_a, hash_a[7:0], bank_b, hash_b[7:0]};
  endfunction

  // Hash bits that the candidates use, {h[31:16], h[7:0]} of one hash, each bit written as
  // one balanced XOR tree.
  function automatic logic [23:0] hash_bits(input logic [64*32-1:0] columns, input logic [63:0] x);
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

  // used bits of both hashes: {h_a[31:16], h_a[7:0], h_b[31:16], h_b[7:0]}
  localparam int KEY_HASH_BITS = 48;

  function automatic logic [KEY_HASH_BITS-1:0] key_hash(input logic kind, input logic [KEY_BITS-1:0] key);
    return {hash_bits(HASH_COLUMNS_A, {3'b000, kind, key}), hash_bits(HASH_COLUMNS_B, {3'b000, kind, key})};
  endfunction

  // Split form of a MAC binding's hash. Both hashes are linear over GF(2), so the hash of
  // {bd, mac} is the hash of the MAC part, kind bit included, XOR the hash of the bridge
  // domain bits alone.
  function automatic logic [KEY_HASH_BITS-1:0] mac_hash(input logic [47:0] mac);
    return key_hash(KIND_MAC, {12'd0, mac});
  endfunction

  function automatic logic [KEY_HASH_BITS-1:0] bd_hash(input logic [11:0] bd);
    return {hash_bits(HASH_COLUMNS_A, {4'd0, bd, 48'd0}), hash_bits(HASH_COLUMNS_B, {4'd0, bd, 48'd0})};
  endfunction

  // Candidate banks of a hashed key as one-hot masks {mask_a, mask_b}, the same function as
  // candidates. Each scaled product is compared with its constant steps, so no multiplier
  // or carry chain is left: (high * n) >> 16 is at least k exactly when high is at least
  // ceil(k * 2^16 / n). Bank b lies one plus its offset above bank a.
  // The bucket bits of the hash are not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2*NUM_BANKS-1:0] bank_masks(input logic [KEY_HASH_BITS-1:0] hash);
  /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] high_a;
    logic [15:0] high_b;
    logic [NUM_BANKS:0] a_at_least;
    logic [NUM_BANKS-1:0] b_at_least;
    logic [NUM_BANKS-1:0] mask_a;
    logic [NUM_BANKS-2:0] offset;
    logic [NUM_BANKS-1:0] mask_b;
    high_a = hash[47:32];
    high_b = hash[23:8];
    for (int k = 0; k < NUM_BANKS; k++) begin
      a_at_least[k] = 17'(high_a) >= 17'((k * 65536 + NUM_BANKS - 1) / NUM_BANKS);
    end
    a_at_least[NUM_BANKS] = 1'b0;
    for (int k = 0; k < NUM_BANKS - 1; k++) begin
      b_at_least[k] = 17'(high_b) >= 17'((k * 65536 + NUM_BANKS - 2) / (NUM_BANKS - 1));
    end
    b_at_least[NUM_BANKS-1] = 1'b0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      mask_a[k] = a_at_least[k] && !a_at_least[k+1];
    end
    for (int k = 0; k < NUM_BANKS - 1; k++) begin
      offset[k] = b_at_least[k] && !b_at_least[k+1];
    end
    mask_b = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      for (int step = 0; step < NUM_BANKS - 1; step++) begin
        mask_b[(k + 1 + step) % NUM_BANKS] = mask_b[(k + 1 + step) % NUM_BANKS] | (mask_a[k] & offset[step]);
      end
    end
    return {mask_a, mask_b};
  endfunction

  function automatic logic [BANK_BITS-1:0] bank_number(input logic [NUM_BANKS-1:0] mask);
    logic [BANK_BITS-1:0] number;
    number = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      number = number | ({BANK_BITS{mask[bank]}} & BANK_BITS'(bank));
    end
    return number;
  endfunction

  // candidates of a hashed key, in the layout of candidates
  function automatic logic [2*(BANK_BITS+BUCKET_BITS)-1:0] hash_candidates(input logic [KEY_HASH_BITS-1:0] hash);
    logic [NUM_BANKS-1:0] mask_a;
    logic [NUM_BANKS-1:0] mask_b;
    {mask_a, mask_b} = bank_masks(hash);
    return {bank_number(mask_a), hash[31:24], bank_number(mask_b), hash[7:0]};
  endfunction

endpackage
