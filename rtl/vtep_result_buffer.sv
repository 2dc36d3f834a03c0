// Result buffer

module vtep_result_buffer
  import vtep_pkg::*;
#(
  parameter int SLOTS = 32,
  parameter int TAG_BITS = 5
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic alloc_valid,
  input  logic [15:0] alloc_seq,
  input  logic [47:0] alloc_mac,
  input  logic [VALUE_BITS-1:0] alloc_ipv4,
  input  logic alloc_learn_disable,
  output logic [TAG_BITS-1:0] alloc_tag,
  output logic [TAG_BITS:0] slot_count,

  input  logic lookup_valid,
  input  logic [TAG_BITS-1:0] lookup_tag,
  input  logic lookup_found,
  input  logic [11:0] lookup_bd,
  input  logic [2*(BANK_BITS+BUCKET_BITS)-1:0] lookup_candidates,

  input  logic decide_valid,
  input  logic [TAG_BITS-1:0] decide_tag,
  input  logic [3:0] decide_status,
  input  logic decide_update,
  input  logic decide_recheck,
  input  logic [FILTER_COUNT_BITS-1:0] decide_evict_count,
  input  logic [FILTER_COUNT_BITS-1:0] filter_insert_count,
  input  logic filter_clear,

  input  logic [TAG_BITS-1:0] recheck_tag,
  output logic recheck,

  output logic res_valid,
  output logic [31:0] res_data,

  output logic upd_valid,
  input  logic upd_ready,
  output logic upd_recheck,
  output logic [KEY_BITS-1:0] upd_key,
  output logic [VALUE_BITS-1:0] upd_value,
  output logic [2*(BANK_BITS+BUCKET_BITS)-1:0] upd_candidates,
  output logic upd_blocked,
  output logic [FILTER_COUNT_BITS-1:0] upd_stamp,
  output logic upd_cleared,
  input  logic eng_key_valid,
  input  logic [KEY_BITS-1:0] eng_key,
  input  logic bcast_valid,
  input  logic bcast_kind,
  input  logic [KEY_BITS-1:0] bcast_key
);

  localparam int CANDIDATE_BITS = 2 * (BANK_BITS + BUCKET_BITS);
  localparam int HEAD_BITS = 1 + 16 + 12 + 4;
  localparam int FILTER_BITS = 1 + FILTER_COUNT_BITS;
  localparam int HANDOFF_BITS = 4 + 12 + 48 + VALUE_BITS + CANDIDATE_BITS + FILTER_BITS;

  // Slots are kept in groups of eight, each read by its own share of the word selects, so that
  // a group and its read logic can be placed together.
  localparam int GROUP_SLOTS = 8;
  localparam int GROUPS = SLOTS / GROUP_SLOTS;

  // pointers carry a wrap bit
  logic [TAG_BITS:0] tail;
  logic [TAG_BITS:0] tail_seen;
  logic [TAG_BITS:0] head;
  logic [TAG_BITS:0] handoff;
  logic [TAG_BITS:0] free;
  logic [SLOTS-1:0] head_select;
  logic [SLOTS-1:0] handoff_select;

  logic [SLOTS-1:0] alloc_hit;
  logic [SLOTS-1:0] lookup_hit;
  logic [SLOTS-1:0] decide_hit;
  logic [SLOTS-1:0] recheck_select;
  logic [GROUPS-1:0] group_recheck;

  // engine signals, registered on arrival
  logic engine_busy;
  logic [KEY_BITS-1:0] engine_key;
  logic broadcast_valid;
  logic [KEY_BITS-1:0] broadcast_key;
  logic [KEY_BITS-1:0] recent_key;
  logic broadcast_prev_valid;
  logic [KEY_BITS-1:0] broadcast_prev_key;
  logic taken;
  logic filter_cleared;
  logic filter_cleared_prev;
  logic engine_blocked;
  logic [FILTER_COUNT_BITS-1:0] engine_stamp;

  // slot events of the last cycle, which the prefetched words do not show yet
  logic decide_seen;
  logic [TAG_BITS-1:0] decide_seen_tag;
  logic [3:0] decide_seen_status;
  logic decide_seen_update;
  logic decide_seen_recheck;
  logic [FILTER_COUNT_BITS-1:0] decide_seen_evict_count;
  logic miss_seen;
  logic [TAG_BITS-1:0] miss_seen_tag;

  assign alloc_tag = tail[TAG_BITS-1:0];
  assign slot_count = tail - free;

  // slot write enables
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      alloc_hit[i] = alloc_valid && tail[TAG_BITS-1:0] == TAG_BITS'(i);
      lookup_hit[i] = lookup_valid && lookup_tag == TAG_BITS'(i);
      decide_hit[i] = decide_valid && decide_tag == TAG_BITS'(i);
    end
  end

  // engine signals
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      broadcast_valid <= 1'b0;
      broadcast_prev_valid <= 1'b0;
      taken <= 1'b0;
      engine_blocked <= 1'b0;
      filter_cleared <= 1'b0;
      filter_cleared_prev <= 1'b0;
    end else begin
      engine_busy <= eng_key_valid;
      broadcast_valid <= bcast_valid && bcast_kind == KIND_MAC;
      broadcast_prev_valid <= broadcast_valid;
      taken <= upd_ready;
      if (taken) begin
        engine_blocked <= upd_blocked;
      end
      filter_cleared <= filter_clear;
      filter_cleared_prev <= filter_cleared;
    end
  end

  // The slot flags take the broadcast key only with a broadcast, and the hand-off compares keep
  // their own copy, so neither compare tree carries the load of the other.
  always_ff @(posedge core_clk) begin
    engine_key <= eng_key;
    if (taken) begin
      engine_stamp <= upd_stamp;
    end
    recent_key <= bcast_key;
    broadcast_prev_key <= recent_key;
    if (bcast_valid) begin
      broadcast_key <= bcast_key;
    end
  end

  // The leader's flag is read a cycle ahead, with this cycle's broadcast, and given out
  // from a register beside the decision.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      recheck_select[i] = recheck_tag == TAG_BITS'(i);
    end
  end

  always_ff @(posedge core_clk) begin
    recheck <= |group_recheck;
  end

  // slot events of this cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      decide_seen <= 1'b0;
      miss_seen <= 1'b0;
      tail_seen <= '0;
    end else begin
      decide_seen <= decide_valid;
      miss_seen <= lookup_valid && !lookup_found;
      tail_seen <= tail;
    end
  end

  always_ff @(posedge core_clk) begin
    decide_seen_tag <= decide_tag;
    decide_seen_status <= decide_status;
    decide_seen_update <= decide_update;
    decide_seen_recheck <= decide_recheck;
    decide_seen_evict_count <= decide_evict_count;
    miss_seen_tag <= lookup_tag;
  end

  // Each pointer advances by at most one slot a cycle, so the words of its slot and of the next
  // one are read into registers every cycle, and a 2:1 choice gives the current word. A word shows
  // the slot as it was a cycle earlier. The decision and VNI miss of that cycle come from the
  // event registers above, and the broadcasts from the compares at the hand-off. A slot is counted
  // against tail_seen, so its word never shows the flags of the slot's previous descriptor.
  logic [SLOTS-1:0] head_select_next;
  logic [SLOTS-1:0] handoff_select_next;
  logic [HEAD_BITS-1:0] head_read_here;
  logic [HEAD_BITS-1:0] head_read_next;
  logic [HANDOFF_BITS-1:0] handoff_read_here;
  logic [HANDOFF_BITS-1:0] handoff_read_next;

  assign head_select_next = {head_select[SLOTS-2:0], head_select[SLOTS-1]};
  assign handoff_select_next = {handoff_select[SLOTS-2:0], handoff_select[SLOTS-1]};

  logic [GROUPS-1:0][HEAD_BITS-1:0] group_head_here;
  logic [GROUPS-1:0][HEAD_BITS-1:0] group_head_next;
  logic [GROUPS-1:0][HANDOFF_BITS-1:0] group_handoff_here;
  logic [GROUPS-1:0][HANDOFF_BITS-1:0] group_handoff_next;

  // The groups pass their shares of the words along a chain that runs from each end of the
  // buffer to its middle, so that no cut between groups carries more than one share. Group 0
  // feeds group 1 and group 3 feeds group 2 with four groups.
  logic [GROUPS-1:0][HEAD_BITS-1:0] group_head_share_here;
  logic [GROUPS-1:0][HEAD_BITS-1:0] group_head_share_next;
  logic [GROUPS-1:0][HANDOFF_BITS-1:0] group_handoff_share_here;
  logic [GROUPS-1:0][HANDOFF_BITS-1:0] group_handoff_share_next;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_head_share_here[g] = '0;
      group_head_share_next[g] = '0;
      group_handoff_share_here[g] = '0;
      group_handoff_share_next[g] = '0;
      if (g > 0 && g < GROUPS / 2) begin
        group_head_share_here[g] = group_head_here[g-1];
        group_head_share_next[g] = group_head_next[g-1];
        group_handoff_share_here[g] = group_handoff_here[g-1];
        group_handoff_share_next[g] = group_handoff_next[g-1];
      end else if (g >= GROUPS / 2 && g < GROUPS - 1) begin
        group_head_share_here[g] = group_head_here[g+1];
        group_head_share_next[g] = group_head_next[g+1];
        group_handoff_share_here[g] = group_handoff_here[g+1];
        group_handoff_share_next[g] = group_handoff_next[g+1];
      end
    end
  end

  // The broadcast arrives one cycle after its write is granted. A slot that learns its key in
  // that cycle or later has its lookup-2 granted after the write, so only known slots are flagged.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    vtep_result_group #(
      .SLOTS(GROUP_SLOTS)
    ) u_group (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .alloc_hit(alloc_hit[g*GROUP_SLOTS +: GROUP_SLOTS]),
      .alloc_seq(alloc_seq),
      .alloc_mac(alloc_mac),
      .alloc_ipv4(alloc_ipv4),
      .alloc_learn_disable(alloc_learn_disable),
      .lookup_hit(lookup_hit[g*GROUP_SLOTS +: GROUP_SLOTS]),
      .lookup_found(lookup_found),
      .lookup_bd(lookup_bd),
      .lookup_candidates(lookup_candidates),
      .decide_hit(decide_hit[g*GROUP_SLOTS +: GROUP_SLOTS]),
      .decide_status(decide_status),
      .decide_update(decide_update),
      .decide_recheck(decide_recheck),
      .decide_evict_count(decide_evict_count),
      .filter_cleared(filter_cleared),
      .broadcast_valid(broadcast_valid),
      .broadcast_key(broadcast_key),
      .recheck_select(recheck_select[g*GROUP_SLOTS +: GROUP_SLOTS]),
      .recheck_any(group_recheck[g]),
      .head_select(head_select[g*GROUP_SLOTS +: GROUP_SLOTS]),
      .head_select_next(head_select_next[g*GROUP_SLOTS +: GROUP_SLOTS]),
      .handoff_select(handoff_select[g*GROUP_SLOTS +: GROUP_SLOTS]),
      .handoff_select_next(handoff_select_next[g*GROUP_SLOTS +: GROUP_SLOTS]),
      .head_share_here(group_head_share_here[g]),
      .head_share_next(group_head_share_next[g]),
      .handoff_share_here(group_handoff_share_here[g]),
      .handoff_share_next(group_handoff_share_next[g]),
      .head_read_here(group_head_here[g]),
      .head_read_next(group_head_next[g]),
      .handoff_read_here(group_handoff_here[g]),
      .handoff_read_next(group_handoff_next[g])
    );
  end

  // join the two chains
  assign head_read_here = group_head_here[GROUPS/2-1] | group_head_here[GROUPS/2];
  assign head_read_next = group_head_next[GROUPS/2-1] | group_head_next[GROUPS/2];
  assign handoff_read_here = group_handoff_here[GROUPS/2-1] | group_handoff_here[GROUPS/2];
  assign handoff_read_next = group_handoff_next[GROUPS/2-1] | group_handoff_next[GROUPS/2];

  logic [HEAD_BITS-1:0] head_here;
  logic [HEAD_BITS-1:0] head_next;
  logic [HANDOFF_BITS-1:0] handoff_here;
  logic [HANDOFF_BITS-1:0] handoff_next;
  logic head_moved;
  logic handoff_moved;

  always_ff @(posedge core_clk) begin
    head_here <= head_read_here;
    head_next <= head_read_next;
    handoff_here <= handoff_read_here;
    handoff_next <= handoff_read_next;
  end

  // head word
  logic head_decided;
  logic [15:0] head_seq;
  logic [11:0] head_bd;
  logic [3:0] head_status;
  logic head_decide_now;
  logic head_miss_now;
  logic head_ready;
  logic [31:0] head_result;

  assign {head_decided, head_seq, head_bd, head_status} = head_moved ? head_next : head_here;
  assign head_decide_now = decide_seen && decide_seen_tag == head[TAG_BITS-1:0];
  assign head_miss_now = miss_seen && miss_seen_tag == head[TAG_BITS-1:0];
  assign head_ready = head != tail_seen && (head_decided || head_decide_now || head_miss_now);

  always_comb begin
    if (head_miss_now) begin
      head_result = {head_seq, 12'd0, STATUS_VNI_MISS};
    end else if (head_decide_now) begin
      head_result = {head_seq, head_bd, decide_seen_status};
    end else begin
      head_result = {head_seq, head_bd, head_status};
    end
  end

  // results leave in order
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= head_ready;
      if (head_ready) begin
        res_data <= head_result;
      end
    end
  end

  // hand-off words
  logic handoff_decide_now;
  logic handoff_miss_now;
  logic handoff_slot;

  assign handoff_decide_now = decide_seen && decide_seen_tag == handoff[TAG_BITS-1:0];
  assign handoff_miss_now = miss_seen && miss_seen_tag == handoff[TAG_BITS-1:0];
  assign handoff_slot = handoff != tail_seen;

  // Updates go to the engine in order through a queue of four copies of their slots, the oldest in
  // the upd_ register until the engine's upd_ready comes back, so a slot is released as soon as its
  // update is queued. While the queue is full, the pointer passes every slot that needs no update,
  // so engine time does not hold result slots. A checkable slot is handed off as a key operation,
  // whatever its decision, if its key may be written after its lookup read: its flag is set, or
  // its key is in the queue, in the engine or in a broadcast that has not reached the flags yet.
  // MISS_NO_LEARN and every learn_disable slot are left out. For a LEARN_BLOCKED slot the queued
  // operations of its key that were themselves handed off for their filter entry are left out of
  // the key compare, since they cannot write the key while that entry stays. Both prefetched words are judged in
  // parallel and the result is picked afterwards, to keep the compares short.
  localparam int QUEUE_DEPTH = 4;
  localparam int BEHIND = QUEUE_DEPTH - 1;

  logic pending;
  logic handoff_offer;
  logic update_from_queue;
  logic behind_push;
  logic behind_pop;
  logic [2:0] queued;
  logic [BEHIND-1:0] behind_valid;
  logic [BEHIND-1:0] behind_recheck;
  logic [BEHIND-1:0][KEY_BITS-1:0] behind_key;
  logic [BEHIND-1:0][VALUE_BITS-1:0] behind_value;
  logic [BEHIND-1:0][CANDIDATE_BITS-1:0] behind_candidates;
  logic [BEHIND-1:0] behind_blocked;
  logic [BEHIND-1:0][FILTER_COUNT_BITS-1:0] behind_stamp;
  logic [BEHIND-1:0] behind_cleared;
  logic [1:0] behind_read;
  logic [1:0] behind_write;
  logic [1:0][HANDOFF_BITS-1:0] handoff_words;
  logic [1:0] word_decided;
  logic [1:0] word_update;
  logic [1:0] word_needs;
  logic [1:0] word_held;
  logic [1:0][FILTER_COUNT_BITS-1:0] word_stamp;

  assign handoff_words = {handoff_next, handoff_here};

  // A LEARN_BLOCKED slot is handed off as a key operation too once the filter entry that blocked
  // it has left or may leave before the slot's turn in the engine. An entry leaves when the
  // filter's insert count reaches the stamp that the decision read, and each queued or running
  // operation of another key that may still insert counts once. An operation handed off for its
  // stamp alone may insert only if its own entry can leave through the operations ahead of it,
  // so these are judged in queue order, the engine's first. An operation of the slot's own key
  // never inserts while the entry stays, so it is not counted. A clear marks every blocked slot
  // that was decided before it, and the two words read before the mark reaches them are marked
  // here. An operation handed off for its stamp alone carries the stamp, and if a clear comes
  // while it is queued, the engine judges it by the stamp, since the blocked slots behind it
  // were passed.
  logic [FILTER_COUNT_BITS-1:0] filter_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      filter_count <= '0;
    end else begin
      filter_count <= filter_insert_count;
    end
  end

  function automatic logic stamp_reached(input logic [FILTER_COUNT_BITS-1:0] stamp,
                                         input logic [FILTER_COUNT_BITS-1:0] count,
                                         input logic [2:0] inserts);
    logic [FILTER_COUNT_BITS-1:0] distance;
    distance = stamp - count;
    return distance[FILTER_COUNT_BITS-1] || distance <= FILTER_COUNT_BITS'(inserts);
  endfunction

  // The engine shows a taken update as its key in the cycle its upd_ready arrives, a cycle before
  // engine_blocked and engine_stamp follow, so in that cycle they are read from the update register.
  logic engine_held;
  logic [FILTER_COUNT_BITS-1:0] engine_held_stamp;

  assign engine_held = taken ? upd_blocked : engine_blocked;
  assign engine_held_stamp = taken ? upd_stamp : engine_stamp;

  // find the operations that may insert
  // The judgement of the engine's operation, the update register and the queue entries is made a
  // cycle ahead from their next state, which the registers, the engine's signals as they arrive
  // and the filter's count as it arrives all give, and is kept in registers. Only an operation
  // handed off in the last cycle is judged in its own cycle: it is last in the order, so its
  // judgement reads the registered count of the others. The engine takes an update no earlier
  // than the third cycle after its upd_valid, so the engine's operation is never one handed off
  // in the last cycle.
  logic engine_may_insert;
  logic upd_may_insert;
  logic [BEHIND-1:0] behind_may_insert;
  logic next_engine_may_insert;
  logic next_upd_may_insert;
  logic [BEHIND-1:0] next_behind_may_insert;
  logic [2:0] next_ahead;
  logic early_engine;
  logic early_upd;
  logic [BEHIND-1:0] early_behind;
  logic [2:0] early_ahead;
  logic new_upd;
  logic [BEHIND-1:0] new_behind;
  logic new_may_insert;

  always_comb begin
    logic next_taken;
    logic next_engine_blocked;
    logic [FILTER_COUNT_BITS-1:0] next_engine_stamp;
    logic next_upd_valid;
    logic next_upd_blocked;
    logic [FILTER_COUNT_BITS-1:0] next_upd_stamp;
    logic next_held;
    logic [FILTER_COUNT_BITS-1:0] next_held_stamp;
    logic [BEHIND-1:0] next_behind_valid;
    logic [1:0] next_read;
    logic [2:0] ahead;
    logic [BEHIND-1:0] order_may_insert;
    next_taken = upd_ready;
    next_engine_blocked = taken ? upd_blocked : engine_blocked;
    next_engine_stamp = taken ? upd_stamp : engine_stamp;
    next_upd_valid = (pending && !taken) || behind_pop;
    next_upd_blocked = behind_pop ? behind_blocked[behind_read] : upd_blocked;
    next_upd_stamp = behind_pop ? behind_stamp[behind_read] : upd_stamp;
    next_held = next_taken ? next_upd_blocked : next_engine_blocked;
    next_held_stamp = next_taken ? next_upd_stamp : next_engine_stamp;
    next_read = behind_read;
    next_behind_valid = behind_valid;
    if (behind_pop) begin
      next_behind_valid[behind_read] = 1'b0;
      next_read = behind_read == 2'(BEHIND - 1) ? '0 : behind_read + 2'd1;
    end
    next_engine_may_insert = eng_key_valid
                             && (!next_held || stamp_reached(next_held_stamp, filter_insert_count, 3'd0));
    ahead = 3'(next_engine_may_insert);
    next_upd_may_insert = next_upd_valid
                          && (!next_upd_blocked || stamp_reached(next_upd_stamp, filter_insert_count, ahead));
    ahead = ahead + 3'(next_upd_may_insert);
    for (int p = 0; p < BEHIND; p++) begin
      logic [2:0] entry;
      entry = 3'(next_read) + 3'(p);
      if (entry >= 3'(BEHIND)) begin
        entry = entry - 3'(BEHIND);
      end
      order_may_insert[p] = next_behind_valid[entry[1:0]]
                            && (!behind_blocked[entry[1:0]]
                                || stamp_reached(behind_stamp[entry[1:0]], filter_insert_count, ahead));
      ahead = ahead + 3'(order_may_insert[p]);
    end
    for (int i = 0; i < BEHIND; i++) begin
      logic [1:0] order;
      order = 2'(i) >= next_read ? 2'(i) - next_read : 2'(i + BEHIND) - next_read;
      next_behind_may_insert[i] = order_may_insert[order];
    end
    next_ahead = ahead;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      early_engine <= 1'b0;
      early_upd <= 1'b0;
      early_behind <= '0;
      early_ahead <= '0;
      new_upd <= 1'b0;
      new_behind <= '0;
    end else begin
      early_engine <= next_engine_may_insert;
      early_upd <= next_upd_may_insert;
      early_behind <= next_behind_may_insert;
      early_ahead <= next_ahead;
      new_upd <= handoff_offer && !update_from_queue && (!pending || taken);
      for (int i = 0; i < BEHIND; i++) begin
        new_behind[i] <= behind_push && behind_write == 2'(i);
      end
    end
  end

  // the operation handed off in the last cycle
  always_comb begin
    logic held;
    logic [FILTER_COUNT_BITS-1:0] stamp;
    held = new_upd && upd_blocked;
    stamp = new_upd ? upd_stamp : '0;
    for (int i = 0; i < BEHIND; i++) begin
      held = held || (new_behind[i] && behind_blocked[i]);
      stamp = stamp | (new_behind[i] ? behind_stamp[i] : '0);
    end
    new_may_insert = !held || stamp_reached(stamp, filter_count, early_ahead);
  end

  assign engine_may_insert = early_engine;
  assign upd_may_insert = new_upd ? new_may_insert : early_upd;
  for (genvar i = 0; i < BEHIND; i++) begin : gen_may_insert
    assign behind_may_insert[i] = new_behind[i] ? new_may_insert : early_behind[i];
  end

`ifdef VERILATOR
  // Simulation check: the flags equal the in-order judgement of this cycle's state.
  logic check_engine;
  logic check_upd;
  logic [BEHIND-1:0] check_behind;

  always_comb begin
    logic [2:0] ahead;
    logic [BEHIND-1:0] order_may_insert;
    check_engine = engine_busy && (!engine_held || stamp_reached(engine_held_stamp, filter_count, 3'd0));
    ahead = 3'(check_engine);
    check_upd = pending && (!upd_blocked || stamp_reached(upd_stamp, filter_count, ahead));
    ahead = ahead + 3'(check_upd);
    for (int p = 0; p < BEHIND; p++) begin
      logic [2:0] entry;
      entry = 3'(behind_read) + 3'(p);
      if (entry >= 3'(BEHIND)) begin
        entry = entry - 3'(BEHIND);
      end
      order_may_insert[p] = behind_valid[entry[1:0]]
                            && (!behind_blocked[entry[1:0]] || stamp_reached(behind_stamp[entry[1:0]], filter_count, ahead));
      ahead = ahead + 3'(order_may_insert[p]);
    end
    for (int i = 0; i < BEHIND; i++) begin
      logic [1:0] order;
      order = 2'(i) >= behind_read ? 2'(i) - behind_read : 2'(i + BEHIND) - behind_read;
      check_behind[i] = order_may_insert[order];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && {engine_may_insert, upd_may_insert, behind_may_insert} != {check_engine, check_upd, check_behind}) begin
      $display("ERROR: result buffer possible inserts %b, in-order judgement %b",
               {engine_may_insert, upd_may_insert, behind_may_insert}, {check_engine, check_upd, check_behind});
      $fatal(1, "result buffer: registered possible inserts differ from the in-order judgement");
    end
  end
`endif

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [HANDOFF_BITS-1:0] word;
      logic [KEY_BITS-1:0] key;
      logic flagged;
      logic in_flight;
      logic blocked;
      logic in_flight_open;
      logic marked;
      logic reached;
      logic [2:0] others;
      logic [FILTER_COUNT_BITS-1:0] evict_count;
      logic [FILTER_COUNT_BITS-1:0] evict_distance;
      word = handoff_words[w];
      key = word[HANDOFF_BITS-5 -: KEY_BITS];
      in_flight_open = (pending && key == upd_key && !upd_blocked) || (engine_busy && key == engine_key && !engine_held)
                     || (broadcast_valid && key == recent_key) || (broadcast_prev_valid && key == broadcast_prev_key);
      in_flight = in_flight_open || (pending && key == upd_key) || (engine_busy && key == engine_key);
      others = 3'(upd_may_insert && key != upd_key) + 3'(engine_may_insert && key != engine_key);
      for (int i = 0; i < BEHIND; i++) begin
        in_flight_open = in_flight_open || (behind_valid[i] && key == behind_key[i] && !behind_blocked[i]);
        in_flight = in_flight || (behind_valid[i] && key == behind_key[i]);
        others = others + 3'(behind_may_insert[i] && key != behind_key[i]);
      end
      blocked = handoff_decide_now ? decide_seen_status == STATUS_LEARN_BLOCKED : word[FILTER_BITS-1] && !handoff_miss_now;
      evict_count = handoff_decide_now ? decide_seen_evict_count : word[FILTER_COUNT_BITS-1:0];
      evict_distance = evict_count - filter_count;
      marked = word[HANDOFF_BITS-3] || (handoff_decide_now && decide_seen_recheck) || (blocked && (filter_cleared || filter_cleared_prev));
      reached = blocked && (evict_distance[FILTER_COUNT_BITS-1] || evict_distance <= FILTER_COUNT_BITS'(others));
      flagged = marked || reached;
      word_decided[w] = word[HANDOFF_BITS-1] || handoff_decide_now || handoff_miss_now;
      word_update[w] = handoff_decide_now ? decide_seen_update : word[HANDOFF_BITS-4] && !handoff_miss_now;
      word_needs[w] = word_update[w] || (word[HANDOFF_BITS-2] && !handoff_miss_now && (flagged || (blocked ? in_flight_open : in_flight)));
      word_held[w] = reached && !marked && !in_flight_open;
      word_stamp[w] = evict_count;
    end
  end

  logic handoff_valid;
  logic handoff_needs;
  logic handoff_advance;
  logic handoff_update_now;
  logic [HANDOFF_BITS-5:FILTER_BITS] handoff_fields;
  logic [11:0] handoff_bd;
  logic [47:0] handoff_mac;
  logic [VALUE_BITS-1:0] handoff_ipv4;
  logic [CANDIDATE_BITS-1:0] handoff_candidates;
  logic handoff_held;
  logic [FILTER_COUNT_BITS-1:0] handoff_stamp;

  assign handoff_held = word_held[handoff_moved];
  assign handoff_stamp = word_stamp[handoff_moved];
  assign handoff_valid = handoff_slot && word_decided[handoff_moved];
  assign handoff_needs = word_needs[handoff_moved];
  assign handoff_update_now = word_update[handoff_moved];
  assign handoff_fields = handoff_moved ? handoff_next[HANDOFF_BITS-5:FILTER_BITS] : handoff_here[HANDOFF_BITS-5:FILTER_BITS];
  assign {handoff_bd, handoff_mac, handoff_ipv4, handoff_candidates} = handoff_fields;
  assign handoff_offer = handoff_valid && handoff_needs && queued != 3'(QUEUE_DEPTH);
  assign handoff_advance = handoff_valid && (!handoff_needs || handoff_offer);
  assign pending = queued != '0;

  // The engine sees one upd_valid pulse for each queued update, when it reaches the upd_ register.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      queued <= '0;
    end else begin
      upd_valid <= (handoff_offer && !pending) || (taken && (queued > 3'd1 || handoff_offer));
      queued <= queued + 3'(handoff_offer) - 3'(taken);
    end
  end

  // The register loads while it is free or taken, from the queue or from the hand-off. The fields
  // load while their entry is free, so the late offer drives only the counts and pointers.
  logic update_clk;

  assign update_from_queue = queued > 3'd1;

  vtep_clock_gate u_update_gate (
    .clk(core_clk),
    .enable(!pending || taken),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (update_from_queue) begin
      upd_recheck <= behind_recheck[behind_read];
      upd_key <= behind_key[behind_read];
      upd_value <= behind_value[behind_read];
      upd_candidates <= behind_candidates[behind_read];
      upd_blocked <= behind_blocked[behind_read];
      upd_stamp <= behind_stamp[behind_read];
    end else begin
      upd_recheck <= !handoff_update_now;
      upd_key <= {handoff_bd, handoff_mac};
      upd_value <= handoff_ipv4;
      upd_candidates <= handoff_candidates;
      upd_blocked <= handoff_held;
      upd_stamp <= handoff_stamp;
    end
  end

  // mark the queued operations that a clear follows
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      upd_cleared <= 1'b0;
    end else if (!pending || taken) begin
      upd_cleared <= update_from_queue && behind_cleared[behind_read];
    end else if (filter_cleared) begin
      upd_cleared <= 1'b1;
    end
  end

  // queue behind the register
  assign behind_push = handoff_offer && pending && !(taken && queued == 3'd1);
  assign behind_pop = taken && update_from_queue;

  for (genvar i = 0; i < BEHIND; i++) begin : gen_behind
    logic entry_clk;
    logic entry_recheck;
    logic [KEY_BITS-1:0] entry_key;
    logic [VALUE_BITS-1:0] entry_value;
    logic [CANDIDATE_BITS-1:0] entry_candidates;
    logic entry_blocked;
    logic [FILTER_COUNT_BITS-1:0] entry_stamp;

    vtep_clock_gate u_entry_gate (
      .clk(core_clk),
      .enable(!behind_valid[i] && behind_write == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_recheck <= !handoff_update_now;
      entry_key <= {handoff_bd, handoff_mac};
      entry_value <= handoff_ipv4;
      entry_candidates <= handoff_candidates;
      entry_blocked <= handoff_held;
      entry_stamp <= handoff_stamp;
    end

    assign behind_recheck[i] = entry_recheck;
    assign behind_blocked[i] = entry_blocked;
    assign behind_stamp[i] = entry_stamp;
    assign behind_key[i] = entry_key;
    assign behind_value[i] = entry_value;
    assign behind_candidates[i] = entry_candidates;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      behind_valid <= '0;
      behind_cleared <= '0;
      behind_read <= '0;
      behind_write <= '0;
    end else begin
      for (int i = 0; i < BEHIND; i++) begin
        if (behind_push && behind_write == 2'(i)) begin
          behind_valid[i] <= 1'b1;
          behind_cleared[i] <= 1'b0;
        end else if (behind_pop && behind_read == 2'(i)) begin
          behind_valid[i] <= 1'b0;
        end else if (filter_cleared && behind_valid[i]) begin
          behind_cleared[i] <= 1'b1;
        end
      end
      if (behind_push) begin
        behind_write <= behind_write == 2'(BEHIND - 1) ? '0 : behind_write + 2'd1;
      end
      if (behind_pop) begin
        behind_read <= behind_read == 2'(BEHIND - 1) ? '0 : behind_read + 2'd1;
      end
    end
  end

  // The engine shows a taken update as its current key in the cycle its upd_ready arrives. Icarus
  // cannot parse the property, so it is left out there.
`ifndef __ICARUS__
  taken_is_current: assert property (@(posedge core_clk) disable iff (!rst_n)
    taken |-> pending && engine_busy && engine_key == upd_key);
`endif

  // The head and hand-off pointers also run as one-hot rings, which select the slot
  // without a decoder.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_select <= SLOTS'(1);
      handoff_select <= SLOTS'(1);
      head_moved <= 1'b0;
      handoff_moved <= 1'b0;
    end else begin
      head_moved <= head_ready;
      handoff_moved <= handoff_advance;
      if (head_ready) begin
        head_select <= head_select_next;
      end
      if (handoff_advance) begin
        handoff_select <= handoff_select_next;
      end
    end
  end

  // pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      handoff <= '0;
      free <= '0;
    end else begin
      if (alloc_valid) begin
        tail <= tail + 1'b1;
      end
      if (head_ready) begin
        head <= head + 1'b1;
      end
      if (handoff_advance) begin
        handoff <= handoff + 1'b1;
      end
      if (free != head && free != handoff) begin
        free <= free + 1'b1;
      end
    end
  end

endmodule
