// Lookup pool

module vtep_lookup_pool
  import vtep_pkg::*;
#(
  parameter int KEY_WIDTH = 24,
  parameter int ANSWER_WIDTH = 13,
  parameter int PAYLOAD_WIDTH = 129,
  parameter int DEPTH = 6,
  parameter int TAG_BITS = 5
) (
  input  logic core_clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [KEY_WIDTH-1:0] in_key,
  input  logic [PAYLOAD_WIDTH-1:0] in_payload,
  input  logic [BUCKET_BITS-1:0] in_bucket_a,
  input  logic [BUCKET_BITS-1:0] in_bucket_b,
  input  logic [NUM_BANKS-1:0] in_mask_a,
  input  logic [NUM_BANKS-1:0] in_mask_b,
  output logic in_follow,
  input  logic next_valid,
  input  logic [KEY_WIDTH-1:0] next_key,

  input  logic flight_valid,
  input  logic [TAG_BITS-1:0] flight_tag,
  input  logic [KEY_WIDTH-1:0] flight_key,

  output logic [DEPTH-1:0] wait_valid,
  output logic [DEPTH-1:0][NUM_BANKS-1:0] wait_mask_a,
  output logic [DEPTH-1:0][NUM_BANKS-1:0] wait_mask_b,
  output logic [DEPTH-1:0][DEPTH-1:0] older,
  output logic [$clog2(DEPTH+1)-1:0] count,
  input  logic [DEPTH-1:0] choice,
  input  logic in_choice,
  input  logic [DEPTH-1:0] grant,
  input  logic in_grant,

  output logic [TAG_BITS-1:0] grant_tag,
  output logic [KEY_WIDTH-1:0] grant_key,
  output logic [PAYLOAD_WIDTH-1:0] grant_payload,
  output logic [BUCKET_BITS-1:0] grant_bucket_a,
  output logic [BUCKET_BITS-1:0] grant_bucket_b,

  input  logic answer_valid,
  input  logic [TAG_BITS-1:0] answer_tag,
  input  logic [ANSWER_WIDTH-1:0] answer,

  output logic ready_valid,
  output logic [TAG_BITS-1:0] ready_tag,
  output logic [KEY_WIDTH-1:0] ready_key,
  output logic [PAYLOAD_WIDTH-1:0] ready_payload,
  output logic [ANSWER_WIDTH-1:0] ready_answer,
  input  logic ready_take
);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_FOLLOW = 2'd2;
  localparam logic [1:0] STATE_ANSWERED = 2'd3;

  logic [DEPTH-1:0][1:0] state;
  logic [DEPTH-1:0][TAG_BITS-1:0] entry_tag;
  logic [DEPTH-1:0][KEY_WIDTH-1:0] entry_key;
  logic [DEPTH-1:0][PAYLOAD_WIDTH-1:0] entry_payload;
  logic [DEPTH-1:0][BUCKET_BITS-1:0] entry_bucket_a;
  logic [DEPTH-1:0][BUCKET_BITS-1:0] entry_bucket_b;
  logic [DEPTH-1:0][TAG_BITS-1:0] entry_leader;
  logic [DEPTH-1:0][ANSWER_WIDTH-1:0] entry_answer;

  logic [DEPTH-1:0] wait_match;
  logic input_match;
  logic flight_match;
  logic [TAG_BITS-1:0] next_leader;
  logic [TAG_BITS-1:0] leader_tag;
  logic [DEPTH-1:0] free_slot;
  logic [DEPTH-1:0] write_slot;
  logic write_enable;
  logic [DEPTH-1:0] answered;
  logic [DEPTH-1:0] ready_slot;
  logic [DEPTH-1:0] capture;
  logic [DEPTH-1:0] older_row;

  // The key arriving at the input register is compared one cycle ahead, so the grant
  // sees a registered follow flag. Every leader found now is still waiting or in flight
  // next cycle, with its answer at least one cycle after the follower enters the pool.
  // A follower in the input register is skipped, because its own leader may answer
  // next cycle; its leader is found directly if it is far enough away.
  always_comb begin
    next_leader = '0;
    for (int i = 0; i < DEPTH; i++) begin
      wait_match[i] = state[i] == STATE_WAIT && entry_key[i] == next_key;
      next_leader = next_leader | ({TAG_BITS{wait_match[i]}} & entry_tag[i]);
    end
    input_match = in_valid && !in_follow && in_key == next_key;
    next_leader = next_leader | ({TAG_BITS{input_match}} & in_tag);
    flight_match = flight_valid && flight_key == next_key;
    next_leader = next_leader | ({TAG_BITS{flight_match}} & flight_tag);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_follow <= 1'b0;
    end else begin
      in_follow <= next_valid && (|wait_match || input_match || flight_match);
    end
  end

  always_ff @(posedge core_clk) begin
    leader_tag <= next_leader;
  end

  // pick the lowest free entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      free_slot[i] = state[i] == STATE_FREE;
    end
    write_slot = free_slot & ~(free_slot - DEPTH'(1));
  end

  assign write_enable = in_valid && !in_grant;

  // oldest answered entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      answered[i] = state[i] == STATE_ANSWERED;
    end
    for (int i = 0; i < DEPTH; i++) begin
      ready_slot[i] = answered[i];
      for (int j = 0; j < DEPTH; j++) begin
        older_row = older[j];
        if (j != i && answered[j] && older_row[i]) begin
          ready_slot[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    ready_tag = '0;
    ready_key = '0;
    ready_payload = '0;
    ready_answer = '0;
    for (int i = 0; i < DEPTH; i++) begin
      ready_tag = ready_tag | ({TAG_BITS{ready_slot[i]}} & entry_tag[i]);
      ready_key = ready_key | ({KEY_WIDTH{ready_slot[i]}} & entry_key[i]);
      ready_payload = ready_payload | ({PAYLOAD_WIDTH{ready_slot[i]}} & entry_payload[i]);
      ready_answer = ready_answer | ({ANSWER_WIDTH{ready_slot[i]}} & entry_answer[i]);
    end
  end

  assign ready_valid = |answered;

  // followers take the answer of their leader
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      capture[i] = state[i] == STATE_FOLLOW && answer_valid && entry_leader[i] == answer_tag;
    end
  end

  // entry states
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        state[i] <= STATE_FREE;
      end else if (write_enable && write_slot[i]) begin
        state[i] <= in_follow ? STATE_FOLLOW : STATE_WAIT;
      end else if (grant[i] || (ready_take && ready_slot[i])) begin
        state[i] <= STATE_FREE;
      end else if (capture[i]) begin
        state[i] <= STATE_ANSWERED;
      end
    end
  end

  // entry fields
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (in_valid && write_slot[i]) begin
        entry_tag[i] <= in_tag;
        entry_key[i] <= in_key;
        entry_payload[i] <= in_payload;
        entry_bucket_a[i] <= in_bucket_a;
        entry_bucket_b[i] <= in_bucket_b;
        wait_mask_a[i] <= in_mask_a;
        wait_mask_b[i] <= in_mask_b;
        entry_leader[i] <= leader_tag;
      end
      if (capture[i]) begin
        entry_answer[i] <= answer;
      end
    end
  end

  // A new entry is younger than every other one. Row i marks the entries that entry i is
  // older than.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_enable && write_slot[i]) begin
        older[i] <= '0;
      end else if (write_enable) begin
        older[i] <= older[i] | write_slot;
      end
    end
  end

  // scheduler view
  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      wait_valid[i] = state[i] == STATE_WAIT;
      count = count + ($clog2(DEPTH+1))'(state[i] != STATE_FREE);
    end
  end

  // Fields of the chosen lookup, which are used only if it is granted. Taking them from
  // the choice keeps the late grant off these multiplexers.
  always_comb begin
    grant_tag = {TAG_BITS{in_choice}} & in_tag;
    grant_key = {KEY_WIDTH{in_choice}} & in_key;
    grant_payload = {PAYLOAD_WIDTH{in_choice}} & in_payload;
    grant_bucket_a = {BUCKET_BITS{in_choice}} & in_bucket_a;
    grant_bucket_b = {BUCKET_BITS{in_choice}} & in_bucket_b;
    for (int i = 0; i < DEPTH; i++) begin
      grant_tag = grant_tag | ({TAG_BITS{choice[i]}} & entry_tag[i]);
      grant_key = grant_key | ({KEY_WIDTH{choice[i]}} & entry_key[i]);
      grant_payload = grant_payload | ({PAYLOAD_WIDTH{choice[i]}} & entry_payload[i]);
      grant_bucket_a = grant_bucket_a | ({BUCKET_BITS{choice[i]}} & entry_bucket_a[i]);
      grant_bucket_b = grant_bucket_b | ({BUCKET_BITS{choice[i]}} & entry_bucket_b[i]);
    end
  end

endmodule
