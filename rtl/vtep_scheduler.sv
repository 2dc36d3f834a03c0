// Bank scheduler

module vtep_scheduler
  import vtep_pkg::*;
#(
  parameter int DEPTH = 6
) (
  input  logic core_clk,
  input  logic rst_n,

  input  logic [1:0] eop_valid,
  input  logic [1:0][BANK_BITS-1:0] eop_bank,

  input  logic [DEPTH-1:0] l2_wait,
  input  logic [DEPTH-1:0][NUM_BANKS-1:0] l2_mask_a,
  input  logic [DEPTH-1:0][NUM_BANKS-1:0] l2_mask_b,
  input  logic [DEPTH-1:0][DEPTH-1:0] l2_older,
  input  logic l2_in_valid,
  input  logic l2_in_follow,
  input  logic [NUM_BANKS-1:0] l2_in_mask_a,
  input  logic [NUM_BANKS-1:0] l2_in_mask_b,

  input  logic [DEPTH-1:0] l1_wait,
  input  logic [DEPTH-1:0][NUM_BANKS-1:0] l1_mask_a,
  input  logic [DEPTH-1:0][NUM_BANKS-1:0] l1_mask_b,
  input  logic [DEPTH-1:0][DEPTH-1:0] l1_older,
  input  logic l1_in_valid,
  input  logic l1_in_follow,
  input  logic [NUM_BANKS-1:0] l1_in_mask_a,
  input  logic [NUM_BANKS-1:0] l1_in_mask_b,
  input  logic l1_answer_busy,
  input  logic l1_ready_valid,
  input  logic l2_next_valid,
  input  logic l2_take,

  output logic [DEPTH-1:0] l2_choice,
  output logic l2_in_choice,
  output logic [DEPTH-1:0] l2_grant,
  output logic l2_in_grant,
  output logic [DEPTH-1:0] l1_choice,
  output logic l1_in_choice,
  output logic [DEPTH-1:0] l1_grant,
  output logic l1_in_grant,
  output logic l1_granted,
  output logic l2_granted,
  output logic l1_migrate,

  output logic [1:0][NUM_BANKS-1:0] engine_select,
  output logic [NUM_BANKS-1:0] l2_choice_a,
  output logic [NUM_BANKS-1:0] l2_choice_b,
  output logic [NUM_BANKS-1:0] l1_choice_a,
  output logic [NUM_BANKS-1:0] l1_choice_b,
  output logic [NUM_BANKS-1:0] l2_select_a,
  output logic [NUM_BANKS-1:0] l2_select_b,
  output logic [NUM_BANKS-1:0] l1_select_a,
  output logic [NUM_BANKS-1:0] l1_select_b
);

  localparam int DEMAND_BITS = $clog2(DEPTH + 1) + 1;

  logic [NUM_BANKS-1:0] engine_busy;
  logic [NUM_BANKS-1:0] lookup2_claim;
  logic [NUM_BANKS-1:0] waiting2_banks;
  logic [NUM_BANKS-1:0] waiting2_banks_next;
  logic [DEPTH-1:0] l2_clear;
  logic l2_in_clear;
  logic [DEPTH-1:0] l1_ready;
  logic l1_in_ready;
  logic [DEPTH-1:0] l1_clear;
  logic l1_in_clear;
  logic [DEMAND_BITS-1:0] demand;
  logic [DEMAND_BITS-1:0] demand_added;
  logic [DEMAND_BITS-1:0] demand_removed;
  logic l1_credit;
  logic [DEPTH-1:0] l2_older_row;
  logic [DEPTH-1:0] l1_older_row;

  // The lookups are chosen from registered state alone, and the engine, which always
  // wins, can only hold a choice back for a cycle. This keeps the engine's bank decode
  // off the choice and the field multiplexers that follow it.

  // engine lanes first, always granted
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      engine_select[lane] = {NUM_BANKS{eop_valid[lane]}} & (NUM_BANKS'(1) << eop_bank[lane]);
    end
  end

  assign engine_busy = engine_select[0] | engine_select[1];

  // oldest waiting lookup-2; the input entry is the youngest
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      l2_choice[i] = l2_wait[i];
      for (int j = 0; j < DEPTH; j++) begin
        l2_older_row = l2_older[j];
        if (j != i && l2_wait[j] && l2_older_row[i]) begin
          l2_choice[i] = 1'b0;
        end
      end
    end
  end

  assign l2_in_choice = l2_in_valid && !l2_in_follow && l2_wait == '0;

  always_comb begin
    l2_choice_a = {NUM_BANKS{l2_in_choice}} & l2_in_mask_a;
    l2_choice_b = {NUM_BANKS{l2_in_choice}} & l2_in_mask_b;
    for (int i = 0; i < DEPTH; i++) begin
      l2_choice_a = l2_choice_a | ({NUM_BANKS{l2_choice[i]}} & l2_mask_a[i]);
      l2_choice_b = l2_choice_b | ({NUM_BANKS{l2_choice[i]}} & l2_mask_b[i]);
    end
  end

  // The engine check runs beside the choice, once per candidate.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      l2_clear[i] = ((l2_mask_a[i] | l2_mask_b[i]) & engine_busy) == '0;
    end
  end

  assign l2_in_clear = ((l2_in_mask_a | l2_in_mask_b) & engine_busy) == '0;
  assign l2_grant = l2_choice & l2_clear;
  assign l2_in_grant = l2_in_choice && l2_in_clear;

  always_comb begin
    l2_select_a = {NUM_BANKS{l2_in_grant}} & l2_in_mask_a;
    l2_select_b = {NUM_BANKS{l2_in_grant}} & l2_in_mask_b;
    for (int i = 0; i < DEPTH; i++) begin
      l2_select_a = l2_select_a | ({NUM_BANKS{l2_grant[i]}} & l2_mask_a[i]);
      l2_select_b = l2_select_b | ({NUM_BANKS{l2_grant[i]}} & l2_mask_b[i]);
    end
  end

  // Lookup-1 keeps off the banks of every waiting lookup-2, granted or not, so the two
  // choices never meet and are made side by side. The banks of the pool's waiting
  // entries are registered from the pool's next state.
  always_comb begin
    waiting2_banks_next = {NUM_BANKS{l2_in_valid && !l2_in_grant && !l2_in_follow}} & (l2_in_mask_a | l2_in_mask_b);
    for (int i = 0; i < DEPTH; i++) begin
      waiting2_banks_next = waiting2_banks_next | ({NUM_BANKS{l2_wait[i] && !l2_grant[i]}} & (l2_mask_a[i] | l2_mask_b[i]));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      waiting2_banks <= '0;
    end else begin
      waiting2_banks <= waiting2_banks_next;
    end
  end

  assign lookup2_claim = waiting2_banks | ({NUM_BANKS{l2_in_valid && !l2_in_follow}} & (l2_in_mask_a | l2_in_mask_b));

  // Lookup-2 room: the demand counts lookup-2 pool entries, the lookup-2 input register
  // and every lookup-1 in flight, each of which may need a pool entry. It is kept as a
  // register so the choice compares a flop with a constant.
  assign l1_granted = l1_in_grant || l1_grant != '0;
  assign l2_granted = l2_in_grant || l2_grant != '0;
  assign demand_added = DEMAND_BITS'(l1_granted) + DEMAND_BITS'(l2_next_valid);
  assign demand_removed = DEMAND_BITS'(l1_answer_busy) + DEMAND_BITS'(l2_granted) + DEMAND_BITS'(l2_take);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      demand <= '0;
    end else begin
      demand <= demand + demand_added - demand_removed;
    end
  end

  // Answered followers move first and keep one entry spare for a new lookup-1 grant.
  assign l1_migrate = l1_ready_valid && !l1_answer_busy && demand <= DEMAND_BITS'(DEPTH - 2);
  assign l1_credit = demand + DEMAND_BITS'(l1_migrate) <= DEMAND_BITS'(DEPTH - 1);

  // oldest waiting lookup-1 clear of lookup-2
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      l1_ready[i] = l1_credit && l1_wait[i] && ((l1_mask_a[i] | l1_mask_b[i]) & lookup2_claim) == '0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      l1_choice[i] = l1_ready[i];
      for (int j = 0; j < DEPTH; j++) begin
        l1_older_row = l1_older[j];
        if (j != i && l1_ready[j] && l1_older_row[i]) begin
          l1_choice[i] = 1'b0;
        end
      end
    end
  end

  assign l1_in_ready = l1_credit && l1_in_valid && !l1_in_follow && ((l1_in_mask_a | l1_in_mask_b) & lookup2_claim) == '0;
  assign l1_in_choice = l1_in_ready && l1_ready == '0;

  always_comb begin
    l1_choice_a = {NUM_BANKS{l1_in_choice}} & l1_in_mask_a;
    l1_choice_b = {NUM_BANKS{l1_in_choice}} & l1_in_mask_b;
    for (int i = 0; i < DEPTH; i++) begin
      l1_choice_a = l1_choice_a | ({NUM_BANKS{l1_choice[i]}} & l1_mask_a[i]);
      l1_choice_b = l1_choice_b | ({NUM_BANKS{l1_choice[i]}} & l1_mask_b[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      l1_clear[i] = ((l1_mask_a[i] | l1_mask_b[i]) & engine_busy) == '0;
    end
  end

  assign l1_in_clear = ((l1_in_mask_a | l1_in_mask_b) & engine_busy) == '0;
  assign l1_grant = l1_choice & l1_clear;
  assign l1_in_grant = l1_in_choice && l1_in_clear;

  always_comb begin
    l1_select_a = {NUM_BANKS{l1_in_grant}} & l1_in_mask_a;
    l1_select_b = {NUM_BANKS{l1_in_grant}} & l1_in_mask_b;
    for (int i = 0; i < DEPTH; i++) begin
      l1_select_a = l1_select_a | ({NUM_BANKS{l1_grant[i]}} & l1_mask_a[i]);
      l1_select_b = l1_select_b | ({NUM_BANKS{l1_grant[i]}} & l1_mask_b[i]);
    end
  end

endmodule
