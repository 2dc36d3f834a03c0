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
  input  logic l2_head_valid,
  input  logic [DEPTH-1:0] l2_head_slot,
  input  logic [NUM_BANKS-1:0] l2_head_mask_a,
  input  logic [NUM_BANKS-1:0] l2_head_mask_b,
  input  logic l2_in_claim,
  input  logic [NUM_BANKS-1:0] l2_in_mask_a,
  input  logic [NUM_BANKS-1:0] l2_in_mask_b,

  input  logic [DEPTH-1:0] l1_wait_ready,
  input  logic [DEPTH-1:0] l1_wait_clash,
  input  logic [DEPTH-1:0][NUM_BANKS-1:0] l1_mask_a,
  input  logic [DEPTH-1:0][NUM_BANKS-1:0] l1_mask_b,
  input  logic [DEPTH-1:0][DEPTH-1:0] l1_older,
  input  logic l1_in_valid,
  input  logic l1_in_ready,
  input  logic l1_in_clash,
  input  logic [NUM_BANKS-1:0] l1_in_mask_a,
  input  logic [NUM_BANKS-1:0] l1_in_mask_b,
  input  logic l1_answer_busy,
  input  logic l1_ready_valid,
  input  logic l2_next_valid,
  input  logic l2_ready_valid,
  input  logic l2_take,

  input  logic desc_valid,
  output logic desc_ready,
  input  logic tables_ready,
  input  logic slot_room,
  input  logic slot_room_after_accept,
  input  logic raw_valid,
  input  logic [$clog2(DEPTH+1)-1:0] l1_count,

  output logic [NUM_BANKS-1:0] l1_block_next,

  output logic [DEPTH-1:0] l2_choice,
  output logic l2_choice_none,
  output logic [DEPTH-1:0] l2_grant,
  output logic l2_in_grant,
  output logic [DEPTH-1:0] l1_choice,
  output logic l1_choice_none,
  output logic [DEPTH-1:0] l1_grant,
  output logic l1_in_grant,
  output logic l1_granted,
  output logic l2_granted,
  output logic l1_migrate,

  output logic [1:0][NUM_BANKS-1:0] engine_select,
  output logic [NUM_BANKS-1:0] l2_choice_a,
  output logic [NUM_BANKS-1:0] l2_choice_b,
  output logic [NUM_BANKS-1:0] l1_choice_a,
  output logic [NUM_BANKS-1:0] l2_select_a,
  output logic [NUM_BANKS-1:0] l2_select_b,
  output logic [NUM_BANKS-1:0] l1_select_a,
  output logic [NUM_BANKS-1:0] l1_select_b
);

  localparam int DEMAND_BITS = $clog2(DEPTH + 1) + 1;
  localparam int ROOM_BITS = $clog2(DEPTH + 1) + 2;

  logic [NUM_BANKS-1:0] engine_busy;
  logic [NUM_BANKS-1:0] l2_in_banks;
  logic l2_in_choice;
  logic l1_in_choice;
  logic l2_head_clear;
  logic l2_in_clear;
  logic [DEPTH-1:0] l1_ready;
  logic l1_in_eligible;
  logic [DEPTH-1:0] l1_clear;
  logic l1_in_clear;
  logic [DEMAND_BITS-1:0] demand;
  logic [DEMAND_BITS-1:0] demand_next;
  logic [DEMAND_BITS-1:0] demand_added;
  logic [DEMAND_BITS-1:0] demand_removed;
  logic migrate_room;
  logic l1_credit;
  logic [DEPTH-1:0] l1_older_row;
  logic accept;
  logic [ROOM_BITS-1:0] l1_held;
  logic [ROOM_BITS-1:0] l1_held_next;
  logic pool_room;
  logic ready_next;
  logic [2:0] l1_history;
  logic [2:0] l2_history;
  logic l1_hold;
  logic l2_hold;
  logic l1_open;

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

  // Oldest waiting lookup-2, which the pool keeps registered; the input register is the
  // youngest.
  assign l2_in_banks = l2_in_mask_a | l2_in_mask_b;
  assign l2_choice = l2_head_slot;
  assign l2_choice_none = !l2_head_valid;
  assign l2_in_choice = l2_in_claim && !l2_head_valid;
  assign l2_choice_a = l2_head_valid ? l2_head_mask_a : {NUM_BANKS{l2_in_claim}} & l2_in_mask_a;
  assign l2_choice_b = l2_head_valid ? l2_head_mask_b : {NUM_BANKS{l2_in_claim}} & l2_in_mask_b;

  // The engine check runs beside the choice.
  assign l2_head_clear = ((l2_head_mask_a | l2_head_mask_b) & engine_busy) == '0;
  assign l2_in_clear = (l2_in_banks & engine_busy) == '0;
  assign l2_grant = {DEPTH{l2_head_clear && !l2_hold}} & l2_head_slot;
  assign l2_in_grant = l2_in_choice && l2_in_clear && !l2_hold;
  assign l2_select_a = {NUM_BANKS{l2_grant != '0 || l2_in_grant}} & l2_choice_a;
  assign l2_select_b = {NUM_BANKS{l2_grant != '0 || l2_in_grant}} & l2_choice_b;

  // Lookup-1 keeps off the banks of every waiting lookup-2, granted or not, so the two
  // choices never meet and are made side by side. The banks of the lookup-2 entries that
  // wait next cycle go to the lookup-1 pool, which registers each entry's ready flag. The
  // lookup-1 pool also registers each entry's overlap with the lookup-2 input register,
  // and only that register's claim flag gates it here.
  always_comb begin
    l1_block_next = {NUM_BANKS{l2_in_claim && !l2_in_grant}} & l2_in_banks;
    for (int i = 0; i < DEPTH; i++) begin
      l1_block_next = l1_block_next | ({NUM_BANKS{l2_wait[i] && !l2_grant[i]}} & (l2_mask_a[i] | l2_mask_b[i]));
    end
  end

  // Lookup-2 room: the demand counts lookup-2 pool entries, the lookup-2 input register
  // and every lookup-1 in flight, each of which may need a pool entry. Its two limits are
  // registered beside it.
  assign l1_granted = l1_in_grant || l1_grant != '0;
  assign l2_granted = l2_in_grant || l2_grant != '0;
  assign demand_added = DEMAND_BITS'(l1_granted) + DEMAND_BITS'(l2_next_valid);
  assign demand_removed = DEMAND_BITS'(l1_answer_busy) + DEMAND_BITS'(l2_granted) + DEMAND_BITS'(l2_take);
  assign demand_next = demand + demand_added - demand_removed;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      demand <= '0;
      migrate_room <= 1'b1;
      l1_credit <= 1'b1;
    end else begin
      demand <= demand_next;
      migrate_room <= demand_next <= DEMAND_BITS'(DEPTH - 2);
      l1_credit <= demand_next <= DEMAND_BITS'(DEPTH - 1);
    end
  end

  // Answered followers move first and keep one entry spare for a new lookup-1 grant, so a
  // lookup-1 grant needs only the demand below the pool size.
  assign l1_migrate = l1_ready_valid && !l1_answer_busy && migrate_room;

  // Grants of the last three cycles, whose answers take the answer stage now and in the
  // next two cycles
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      l1_history <= '0;
      l2_history <= '0;
    end else begin
      l1_history <= {l1_history[1:0], l1_granted};
      l2_history <= {l2_history[1:0], l2_granted};
    end
  end

  // An answered follower shares the answer stage with the leaders' answers, which arrive a
  // fixed three cycles after their grants. When the stage is taken in this cycle and the
  // next two, a follower is waiting, so the grant is held for one cycle to free the stage
  // after them. Otherwise a steady stream of leaders would keep an answered follower, and
  // every younger result behind it, waiting.
  assign l1_hold = l1_ready_valid && migrate_room && &l1_history;
  assign l2_hold = l2_ready_valid && &l2_history;
  assign l1_open = l1_credit && !l1_hold;

  // oldest waiting lookup-1 clear of lookup-2
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      l1_ready[i] = l1_open && l1_wait_ready[i] && !(l2_in_claim && l1_wait_clash[i]);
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

  assign l1_in_eligible = l1_open && l1_in_ready && !(l2_in_claim && l1_in_clash);
  assign l1_choice_none = l1_ready == '0;
  assign l1_in_choice = l1_in_eligible && l1_choice_none;

  // The request crossbar needs only bank a of the lookup-1 choice, to pick its bucket. The
  // input register's bank stands in when no entry is chosen, whatever its own choice.
  always_comb begin
    l1_choice_a = {NUM_BANKS{l1_choice_none}} & l1_in_mask_a;
    for (int i = 0; i < DEPTH; i++) begin
      l1_choice_a = l1_choice_a | ({NUM_BANKS{l1_choice[i]}} & l1_mask_a[i]);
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

  // Descriptor credit. A descriptor accepted next cycle is written into the lookup-1 pool
  // three cycles later at the earliest, behind the pool's input register and the raw
  // register. The pool's occupancy next cycle is exact, counting this cycle's grant and
  // migration, so desc_ready is registered here beside the grant. Every input crossing
  // from the south strip comes from a register there.
  assign accept = desc_valid && desc_ready;
  assign l1_held = ROOM_BITS'(l1_count) + ROOM_BITS'(l1_in_valid) + ROOM_BITS'(raw_valid) + ROOM_BITS'(accept);
  assign l1_held_next = l1_held - ROOM_BITS'(l1_granted) - ROOM_BITS'(l1_migrate);
  assign pool_room = l1_held_next < ROOM_BITS'(DEPTH);
  assign ready_next = tables_ready && pool_room && (accept ? slot_room_after_accept : slot_room);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ready_next;
    end
  end

endmodule
