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

endpackage
