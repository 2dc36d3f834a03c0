// Learner bench definitions

package vtep_tb_pkg;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_SWEEP_INTERVAL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_KEY_LO = 12'h010;
  localparam logic [11:0] ADDR_KEY_HI = 12'h014;
  localparam logic [11:0] ADDR_VALUE = 12'h018;
  localparam logic [11:0] ADDR_LOCATION = 12'h01C;
  localparam logic [11:0] ADDR_FLIP = 12'h020;
  localparam logic [11:0] ADDR_COMMAND = 12'h024;
  localparam logic [11:0] ADDR_RESULT0 = 12'h030;
  localparam logic [11:0] ADDR_RESULT_INFO = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h5654_4550;

  // commands and outcomes
  localparam int CMD_ADD = 1;
  localparam int CMD_DELETE = 2;
  localparam int CMD_LOOKUP = 3;
  localparam int CMD_READ_RAW = 4;
  localparam int CMD_WRITE_RAW = 5;

  localparam int OUTCOME_DONE = 1;
  localparam int OUTCOME_NOT_FOUND = 2;
  localparam int OUTCOME_TABLE_FULL = 3;

  // result status codes
  localparam int ST_HIT = 0;
  localparam int ST_MOVE = 1;
  localparam int ST_LEARN = 2;
  localparam int ST_STATIC_CONFLICT = 3;
  localparam int ST_LEARN_BLOCKED = 4;
  localparam int ST_VNI_MISS = 5;
  localparam int ST_MISS_NO_LEARN = 6;

  // notification events
  localparam int EV_MOVE = 1;
  localparam int EV_AGE = 2;
  localparam int EV_INSERT_FAIL = 3;
  localparam int EV_ECC_DELETE = 4;

  localparam logic KIND_VNI = 1'b0;
  localparam logic KIND_MAC = 1'b1;

  localparam int NUM_BANKS = vtep_pkg::NUM_BANKS;
  localparam int TABLE_ENTRIES = NUM_BANKS * 256 * 4;

  typedef logic [60:0] kkey_t;

  function automatic string status_name(int status);
    case (status)
      ST_HIT: return "HIT";
      ST_MOVE: return "MOVE";
      ST_LEARN: return "LEARN";
      ST_STATIC_CONFLICT: return "STATIC_CONFLICT";
      ST_LEARN_BLOCKED: return "LEARN_BLOCKED";
      ST_VNI_MISS: return "VNI_MISS";
      ST_MISS_NO_LEARN: return "MISS_NO_LEARN";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  function automatic string event_name(int ev);
    case (ev)
      EV_MOVE: return "MOVE";
      EV_AGE: return "AGE";
      EV_INSERT_FAIL: return "INSERT_FAIL";
      EV_ECC_DELETE: return "ECC_DELETE";
      default: return $sformatf("event%0d", ev);
    endcase
  endfunction

  // error count and progress output
  int error_count = 0;
  int error_limit = 20;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR %s", text);
    end
  endfunction

  // pseudo-random source, independent of $urandom so that runs repeat
  logic [63:0] rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void rng_seed(int unsigned seed);
    rng_state = 64'h2545_F491_4F6C_DD1D ^ {seed, ~seed};
    if (rng_state == 0) begin
      rng_state = 1;
    end
  endfunction

  function automatic logic [31:0] rng32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int unsigned rng_below(int unsigned limit);
    return rng32() % limit;
  endfunction

  // keep source MACs unicast
  function automatic logic [47:0] random_mac();
    logic [31:0] high;
    logic [31:0] low;
    high = rng32();
    low = rng32();
    return {high[15:9], 1'b0, high[7:0], low};
  endfunction

  // hash columns, written from the hash definition rather than taken from the RTL package
  logic [31:0] columns_a[64];
  logic [31:0] columns_b[64];

  function automatic void hash_init();
    logic [31:0] state_a;
    logic [31:0] state_b;
    state_a = 32'h9E37_79B9;
    state_b = 32'h85EB_CA6B;
    for (int i = 0; i < 64; i++) begin
      state_a = state_a ^ (state_a << 13);
      state_a = state_a ^ (state_a >> 17);
      state_a = state_a ^ (state_a << 5);
      state_b = state_b ^ (state_b << 13);
      state_b = state_b ^ (state_b >> 17);
      state_b = state_b ^ (state_b << 5);
      columns_a[i] = state_a;
      columns_b[i] = state_b;
    end
  endfunction

  function automatic logic [31:0] hash_of(logic select_b, logic kind, logic [59:0] key);
    logic [63:0] x;
    logic [31:0] h;
    x = {3'b000, kind, key};
    h = 0;
    for (int i = 0; i < 64; i++) begin
      if (x[i]) begin
        h = h ^ (select_b ? columns_b[i] : columns_a[i]);
      end
    end
    return h;
  endfunction

  typedef struct packed {
    logic [2:0] bank_a;
    logic [7:0] bucket_a;
    logic [2:0] bank_b;
    logic [7:0] bucket_b;
  } cand_t;

  function automatic cand_t candidates_of(logic kind, logic [59:0] key);
    logic [31:0] h_a;
    logic [31:0] h_b;
    int unsigned scaled_a;
    int unsigned scaled_b;
    cand_t c;
    h_a = hash_of(1'b0, kind, key);
    h_b = hash_of(1'b1, kind, key);
    scaled_a = (int'(h_a[31:16]) * NUM_BANKS) >> 16;
    scaled_b = (int'(h_b[31:16]) * (NUM_BANKS - 1)) >> 16;
    c.bank_a = 3'(scaled_a);
    c.bucket_a = h_a[7:0];
    c.bank_b = 3'((scaled_a + 1 + scaled_b) % NUM_BANKS);
    c.bucket_b = h_b[7:0];
    return c;
  endfunction

  // flat slot index of a bucket
  function automatic int bucket_index(logic [2:0] bank, logic [7:0] bucket);
    return int'(bank) * 256 + int'(bucket);
  endfunction

  function automatic bit has_bucket(cand_t c, int index);
    return bucket_index(c.bank_a, c.bucket_a) == index || bucket_index(c.bank_b, c.bucket_b) == index;
  endfunction

  function automatic bit has_bank(cand_t c, logic [2:0] bank);
    return c.bank_a == bank || c.bank_b == bank;
  endfunction

  // keys and entries
  function automatic logic [59:0] mac_key(logic [11:0] bd, logic [47:0] mac);
    return {bd, mac};
  endfunction

  function automatic logic [59:0] vni_key(logic [23:0] vni);
    return {36'd0, vni};
  endfunction

  function automatic logic [119:0] entry_data(logic kind, logic is_static, logic [2:0] age, logic [59:0] key, logic [31:0] value);
    return {1'b1, kind, is_static, age, key, value, 22'd0};
  endfunction

  function automatic logic [127:0] descriptor(logic [23:0] vni, logic [47:0] mac, logic [31:0] ip, logic [15:0] seq, logic learn_disable, logic [6:0] reserved);
    return {vni, mac, ip, seq, reserved, learn_disable};
  endfunction

  // Keys that share a candidate pair are built from the null space of the hash over the bits
  // that choose banks and buckets, since H3 is linear in the key.
  logic [59:0] null_basis[$];

  function automatic void null_space_init();
    logic [47:0] rows[60];
    logic [59:0] combo[60];
    int pivot_row[48];
    int used;
    null_basis.delete();
    for (int i = 0; i < 60; i++) begin
      rows[i] = {columns_a[i][31:16], columns_a[i][7:0], columns_b[i][31:16], columns_b[i][7:0]};
      combo[i] = 60'd1 << i;
    end
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      pivot_row[bit_index] = -1;
    end

    // eliminate column by column over GF(2)
    used = 0;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      int found;
      found = -1;
      for (int r = used; r < 60; r++) begin
        if (rows[r][bit_index] && found < 0) begin
          found = r;
        end
      end
      if (found >= 0) begin
        logic [47:0] row_swap;
        logic [59:0] combo_swap;
        row_swap = rows[used];
        rows[used] = rows[found];
        rows[found] = row_swap;
        combo_swap = combo[used];
        combo[used] = combo[found];
        combo[found] = combo_swap;
        for (int r = 0; r < 60; r++) begin
          if (r != used && rows[r][bit_index]) begin
            rows[r] = rows[r] ^ rows[used];
            combo[r] = combo[r] ^ combo[used];
          end
        end
        used++;
      end
    end
    for (int r = used; r < 60; r++) begin
      null_basis.push_back(combo[r]);
    end
  endfunction

  // the n-th key (n >= 1) that shares the candidate pair of key
  function automatic logic [59:0] sibling_key(logic [59:0] key, int n);
    logic [59:0] delta;
    delta = 0;
    for (int i = 0; i < null_basis.size(); i++) begin
      if (n[i % 32]) begin
        delta = delta ^ null_basis[i];
      end
    end
    return key ^ delta;
  endfunction

  // MACs with chosen candidates. A candidate is fixed by the top six bits and the low byte
  // of each hash, and the hash is linear, so each of those 28 bits has a MAC difference
  // that flips it alone.
  localparam int PINNED_BITS = 28;
  logic [47:0] pin_difference[PINNED_BITS];

  function automatic logic [PINNED_BITS-1:0] pinned_bits(logic [31:0] h_a, logic [31:0] h_b);
    return {h_a[31:26], h_a[7:0], h_b[31:26], h_b[7:0]};
  endfunction

  function automatic bit pin_init();
    logic [PINNED_BITS-1:0] rows[48];
    logic [47:0] combo[48];
    for (int i = 0; i < 48; i++) begin
      rows[i] = pinned_bits(columns_a[i], columns_b[i]);
      combo[i] = 48'd1 << i;
    end

    // reduce the MAC columns over GF(2) until row j flips pinned bit j alone
    for (int j = 0; j < PINNED_BITS; j++) begin
      int found;
      logic [PINNED_BITS-1:0] row_swap;
      logic [47:0] combo_swap;
      found = -1;
      for (int r = j; r < 48; r++) begin
        if (rows[r][j] && found < 0) begin
          found = r;
        end
      end
      if (found < 0) begin
        return 0;
      end
      row_swap = rows[j];
      rows[j] = rows[found];
      rows[found] = row_swap;
      combo_swap = combo[j];
      combo[j] = combo[found];
      combo[found] = combo_swap;
      for (int r = 0; r < 48; r++) begin
        if (r != j && rows[r][j]) begin
          rows[r] = rows[r] ^ rows[j];
          combo[r] = combo[r] ^ combo[j];
        end
      end
    end
    for (int j = 0; j < PINNED_BITS; j++) begin
      pin_difference[j] = combo[j];
    end
    return 1;
  endfunction

  // top six bits of a 16-bit value v for which (v * count) >> 16 is choice
  function automatic logic [5:0] choice_prefix(int choice, int count);
    for (int prefix = 0; prefix < 64; prefix++) begin
      if (((prefix * 1024) * count) >> 16 == choice && ((prefix * 1024 + 1023) * count) >> 16 == choice) begin
        return 6'(prefix);
      end
    end
    return 0;
  endfunction

  // a MAC of bridge domain bd whose candidates are exactly a (first) and b (second)
  function automatic logic [47:0] mac_with_candidates(logic [11:0] bd, int bank_a, int bucket_a, int bank_b, int bucket_b);
    logic [PINNED_BITS-1:0] wanted;
    logic [PINNED_BITS-1:0] base;
    logic [47:0] mac;
    int offset;
    offset = (bank_b - bank_a - 1 + NUM_BANKS) % NUM_BANKS;
    wanted = {choice_prefix(bank_a, NUM_BANKS), 8'(bucket_a), choice_prefix(offset, NUM_BANKS - 1), 8'(bucket_b)};
    base = pinned_bits(hash_of(1'b0, KIND_MAC, {bd, 48'd0}), hash_of(1'b1, KIND_MAC, {bd, 48'd0}));
    mac = 0;
    for (int j = 0; j < PINNED_BITS; j++) begin
      if (wanted[j] != base[j]) begin
        mac = mac ^ pin_difference[j];
      end
    end
    return mac;
  endfunction

  // a MAC key of bridge domain bd with index as one of its candidate buckets
  function automatic logic [47:0] mac_in_bucket(logic [11:0] bd, int index, int avoid_index);
    logic [47:0] mac;
    cand_t c;
    for (int tries = 0; tries < 200000; tries++) begin
      mac = random_mac();
      c = candidates_of(KIND_MAC, mac_key(bd, mac));
      if (has_bucket(c, index) && !has_bucket(c, avoid_index)) begin
        return mac;
      end
    end
    fail("no key found for a bucket");
    return 0;
  endfunction

  // scoreboard state of one key
  typedef struct {
    bit present;
    bit is_static;
    logic [31:0] value;
    bit from_learn;
  } state_t;

  class key_record;
    kkey_t name;
    state_t history[$];
    int first;
    int floor;
    bit loose;
    int inflight;
    longint touch;
    bit touched;
    bit failed;
    bit expect_fail;
    int fail_attempts;
    bit expect_ecc;
    logic [31:0] ecc_value;
    bit single_error;
    int single_error_version;
    int single_error_slot;
    bit deferred;
    bit deferred_age;
    longint touches[$];
    longint event_cycle;
    logic [31:0] values_seen[$];
    logic [31:0] moves[$];
    longint move_order[$];
    bit move_conditional[$];

    function new(kkey_t key_name);
      state_t absent;
      name = key_name;
      absent.present = 0;
      absent.is_static = 0;
      absent.value = 0;
      absent.from_learn = 0;
      history.push_back(absent);
      first = 0;
      floor = 0;
      loose = 0;
      inflight = 0;
      touch = 0;
      touched = 0;
      failed = 0;
      expect_fail = 0;
      fail_attempts = 0;
      expect_ecc = 0;
      ecc_value = 0;
      single_error = 0;
      single_error_version = 0;
      single_error_slot = 0;
      deferred = 0;
      deferred_age = 0;
      event_cycle = -1;
    endfunction

    function int last_index();
      return first + history.size() - 1;
    endfunction

    function state_t at(int index);
      return history[index - first];
    endfunction

    function state_t final_state();
      return history[history.size() - 1];
    endfunction

    function void append(state_t s);
      history.push_back(s);
    endfunction

    // keep only the final state
    function void collapse();
      state_t s;
      s = final_state();
      first = last_index();
      history.delete();
      history.push_back(s);
      floor = first;
    endfunction

    // keep the last few lookup times for the age-out check
    function void note_touch(longint now);
      touch = now;
      touched = 1;
      touches.push_back(now);
      if (touches.size() > 4) begin
        void'(touches.pop_front());
      end
    endfunction

    function void note_value(logic [31:0] value);
      foreach (values_seen[i]) begin
        if (values_seen[i] == value) begin
          return;
        end
      end
      values_seen.push_back(value);
    endfunction

    function bit value_seen(logic [31:0] value);
      foreach (values_seen[i]) begin
        if (values_seen[i] == value) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  typedef struct {
    longint id;
    logic [127:0] data;
    longint accepted;
    bit probe;
    bit timed;
    bit vni_loose;
    kkey_t vni_name;
    int vni_low;
    int vni_high;
    bit has_mac;
    kkey_t mac_name;
    int mac_low;
    int mac_high;
    bit filter_maybe;
    bit filter_sure;
  } flight_t;

  function automatic kkey_t name_of(logic kind, logic [59:0] key);
    return {kind, key};
  endfunction

  function automatic string name_text(kkey_t name);
    if (name[60] == KIND_VNI) begin
      return $sformatf("vni %06h", name[23:0]);
    end
    return $sformatf("bd %03h mac %012h", name[59:48], name[47:0]);
  endfunction

  function automatic state_t make_state(bit present, bit is_static, logic [31:0] value);
    state_t s;
    s.present = present;
    s.is_static = is_static;
    s.value = value;
    s.from_learn = 0;
    return s;
  endfunction

  function automatic int status_mask(state_t s, logic [31:0] ip, bit learn_disable, bit filter_maybe, bit filter_sure);
    int mask;
    if (s.present) begin
      if (s.value == ip) begin
        return 1 << ST_HIT;
      end
      return 1 << (s.is_static ? ST_STATIC_CONFLICT : ST_MOVE);
    end
    mask = 0;
    if (filter_maybe) begin
      mask = mask | (1 << ST_LEARN_BLOCKED);
    end
    if (!filter_sure) begin
      mask = mask | (1 << (learn_disable ? ST_MISS_NO_LEARN : ST_LEARN));
    end
    return mask;
  endfunction

  // expected table, results and notifications
  class scoreboard;

    longint now = 0;
    key_record records[kkey_t];
    flight_t flights[$];
    int probe_results[$];

    // configuration as the core sees it
    int age_limit = 7;
    int path_limit = 8;
    bit sweep_enable = 0;
    int sweep_interval = 4096;
    longint sweep_active_until = 0;
    longint age_guard_cycles = 0;
    longint held_guard_cycles = 0;
    longint held_guard_until = 0;

    // policy of the current test
    bit allow_insert_fail = 0;
    bit allow_late_miss = 0;
    int late_miss_count = 0;

    // statistics
    longint accept_count = 0;
    longint result_count = 0;
    longint notify_count = 0;
    longint status_count[16];
    longint event_count[8];
    longint max_latency = 0;
    longint max_timed_latency = 0;
    longint first_late_seq = -1;
    longint first_late_latency = 0;
    longint move_sequence = 0;
    longint last_move_order = -1;
    int insert_fail_count = 0;
    kkey_t filter_keys[$];

    function key_record record(kkey_t name);
      if (!records.exists(name)) begin
        records[name] = new(name);
      end
      return records[name];
    endfunction

    // sweep activity bounds used to judge an age-out
    function void update_age_guard(longint hold = 0);
      longint pass_cycles;
      longint previous;
      previous = age_guard();
      pass_cycles = longint'(NUM_BANKS) * 256 * longint'(sweep_interval);
      age_guard_cycles = longint'(age_limit) * pass_cycles - 64;
      if (age_guard_cycles < 0) begin
        age_guard_cycles = 0;
      end

      // A sweep step already under way, and its notifications, can still follow the old
      // settings, so a tighter guard only holds once they are through.
      if (hold > 0 && previous < age_guard_cycles) begin
        held_guard_cycles = previous;
        held_guard_until = now + hold;
      end
    endfunction

    function longint age_guard();
      if (now < held_guard_until && held_guard_cycles < age_guard_cycles) begin
        return held_guard_cycles;
      end
      return age_guard_cycles;
    endfunction

    function bit sweep_running();
      return sweep_enable || now < sweep_active_until;
    endfunction

    // failed-insert filter as seen through notifications
    function bit filter_has(kkey_t name);
      foreach (filter_keys[i]) begin
        if (filter_keys[i] == name) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit filter_exact();
      return !sweep_running() && filter_keys.size() < 8;
    endfunction

    function void filter_push(kkey_t name);
      kkey_t oldest;
      for (int i = filter_keys.size() - 1; i >= 0; i--) begin
        if (filter_keys[i] == name) begin
          filter_keys.delete(i);
        end
      end
      filter_keys.push_back(name);
      if (filter_keys.size() > 8) begin
        oldest = filter_keys.pop_front();
        records[oldest].failed = 0;
      end
    endfunction

    function void filter_clear();
      foreach (filter_keys[i]) begin
        records[filter_keys[i]].failed = 0;
      end
      filter_keys.delete();
    endfunction

    // change made outside the traffic order (CPU, sweep)
    function void outside_change(key_record r, state_t s);
      if (r.inflight > 0 || r.history.size() > 1) begin
        r.loose = 1;
      end
      r.append(s);
      if (!r.loose) begin
        r.collapse();
      end
    endfunction

    // statuses allowed for a lookup that saw state s
    // update the expected table for one accepted descriptor, in engine order
    function void traffic_effect(key_record r, logic [31:0] ip, bit learn_disable, bit filter_maybe, bit filter_sure);
      state_t s;
      state_t next;
      r.note_touch(now);
      r.note_value(ip);
      if (learn_disable || r.loose) begin
        return;
      end
      s = r.final_state();
      if (s.present) begin
        if (s.is_static || s.value == ip) begin
          return;
        end
        next = s;
        next.value = ip;
        next.from_learn = 0;
        r.append(next);
        r.moves.push_back(ip);
        r.move_order.push_back(move_sequence);
        move_sequence++;
        return;
      end
      if (filter_sure) begin
        return;
      end
      if (r.expect_fail) begin
        r.fail_attempts++;
        return;
      end
      if (filter_maybe) begin
        r.loose = 1;
        return;
      end
      next = make_state(1, 0, ip);
      next.from_learn = 1;
      r.append(next);
    endfunction

    function void on_accept(logic [127:0] data, bit probe, bit timed);
      flight_t f;
      key_record vni_record;
      key_record mac_record;
      state_t vni_state;
      f.id = accept_count;
      f.data = data;
      f.accepted = now;
      f.probe = probe;
      f.timed = timed;
      f.vni_loose = 0;
      f.has_mac = 0;
      f.mac_name = 0;
      f.mac_low = 0;
      f.mac_high = 0;
      f.filter_maybe = 0;
      f.filter_sure = 0;
      accept_count++;

      vni_record = record(name_of(KIND_VNI, vni_key(data[127:104])));
      vni_record.inflight++;
      f.vni_name = vni_record.name;
      f.vni_low = vni_record.floor;
      f.vni_high = vni_record.last_index();
      if (vni_record.loose || f.vni_low != f.vni_high) begin
        f.vni_loose = 1;
      end else begin
        vni_state = vni_record.at(f.vni_high);
        if (vni_state.present) begin
          mac_record = record(name_of(KIND_MAC, mac_key(vni_state.value[11:0], data[103:56])));
          mac_record.inflight++;
          f.has_mac = 1;
          f.mac_name = mac_record.name;
          f.mac_low = mac_record.floor;
          f.mac_high = mac_record.last_index();
          f.filter_maybe = mac_record.failed || mac_record.expect_fail;
          f.filter_sure = mac_record.failed && filter_has(mac_record.name) && filter_exact();
          traffic_effect(mac_record, data[55:24], data[0], f.filter_maybe, f.filter_sure);
        end
      end
      flights.push_back(f);
    endfunction

    function void on_result(logic [31:0] result);
      flight_t f;
      key_record vni_record;
      key_record mac_record;
      state_t vni_state;
      longint latency;
      int status;
      int mask;
      int earliest;
      bit learn_window;
      logic [11:0] bd;
      logic [31:0] ip;
      bit learn_disable;

      result_count++;
      status = int'(result[3:0]);
      status_count[status]++;
      if (flights.size() == 0) begin
        fail($sformatf("[%0d] result %08h with no descriptor outstanding", now, result));
        return;
      end
      f = flights.pop_front();
      if (f.probe) begin
        probe_results.push_back(status);
      end
      latency = now - f.accepted;
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (f.timed && latency > max_timed_latency) begin
        max_timed_latency = latency;
      end
      if (f.timed && latency > 12 && first_late_seq < 0) begin
        first_late_seq = longint'(f.data[23:8]);
        first_late_latency = latency;
      end
      if (result[31:16] != f.data[23:8]) begin
        fail($sformatf("[%0d] result seq %04h, expected %04h (results out of order or lost)", now, result[31:16], f.data[23:8]));
      end
      bd = result[15:4];
      ip = f.data[55:24];
      learn_disable = f.data[0];
      vni_record = records[f.vni_name];
      vni_record.inflight--;

      // unsettled VNI mapping: any bridge domain it held
      if (f.vni_loose) begin
        if (status == ST_VNI_MISS) begin
          if (bd != 0) begin
            fail($sformatf("[%0d] seq %04h VNI_MISS with bd %03h", now, result[31:16], bd));
          end
        end
        return;
      end

      vni_state = vni_record.at(f.vni_high);
      if (!vni_state.present) begin
        if (status != ST_VNI_MISS || bd != 0) begin
          fail($sformatf("[%0d] seq %04h %s: got %s bd %03h, expected VNI_MISS bd 000",
                         now, result[31:16], name_text(f.vni_name), status_name(status), bd));
        end
        return;
      end
      if (bd != vni_state.value[11:0]) begin
        fail($sformatf("[%0d] seq %04h %s: bd %03h, expected %03h", now, result[31:16],
                       name_text(f.vni_name), bd, vni_state.value[11:0]));
      end

      mac_record = records[f.mac_name];
      mac_record.inflight--;

      // statuses from every state the key may have held during the lookup
      mask = 0;
      earliest = -1;
      learn_window = 0;
      for (int i = f.mac_low; i <= f.mac_high; i++) begin
        int state_mask;
        state_mask = status_mask(mac_record.at(i), ip, learn_disable, f.filter_maybe, f.filter_sure);
        if ((state_mask & (1 << status)) != 0 && earliest < 0) begin
          earliest = i;
        end
        mask = mask | state_mask;
        if (mac_record.at(i).from_learn) begin
          learn_window = 1;
        end
      end

      if (mac_record.loose) begin
        if ((learn_disable && status == ST_LEARN) || (!learn_disable && status == ST_MISS_NO_LEARN) || status > ST_MISS_NO_LEARN || status == ST_VNI_MISS) begin
          fail($sformatf("[%0d] seq %04h %s: %s not allowed", now, result[31:16], name_text(f.mac_name), status_name(status)));
        end
        if (f.probe && mac_record.inflight == 0) begin
          resolve_by_probe(mac_record, status, ip);
        end
      end else if ((mask & (1 << status)) != 0) begin
        if (earliest > mac_record.floor) begin
          mac_record.floor = earliest;
        end
      end else if (learn_window && allow_insert_fail && (status == ST_LEARN || status == ST_LEARN_BLOCKED || status == ST_MISS_NO_LEARN)) begin
        mac_record.deferred = 1;
      end else if (sweep_running() && (status == ST_LEARN || status == ST_LEARN_BLOCKED || status == ST_MISS_NO_LEARN)
                   && present_dynamic_in(mac_record, f.mac_low, f.mac_high)) begin
        // The sweep may have deleted the key between its read and this lookup. Accept
        // the miss if an AGE comes, and let a probe settle the key.
        if (mac_record.event_cycle < f.accepted - 40) begin
          mac_record.deferred_age = 1;
        end
        mac_record.loose = 1;
      end else begin
        fail($sformatf("[%0d] seq %04h %s ip %08h%s: got %s, allowed mask %02h (states %0d..%0d)",
                       now, result[31:16], name_text(f.mac_name), ip, learn_disable ? " learn_disable" : "",
                       status_name(status), mask, f.mac_low, f.mac_high));
      end
    endfunction

    function bit present_dynamic_in(key_record r, int low, int high);
      for (int i = low; i <= high; i++) begin
        if (r.at(i).present && !r.at(i).is_static) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // a probe settles a key whose state was left open
    function void resolve_by_probe(key_record r, int status, logic [31:0] ip);
      state_t s;
      s = r.final_state();
      if (status == ST_HIT) begin
        s = make_state(1, s.is_static, ip);
      end else if (status == ST_MISS_NO_LEARN || status == ST_LEARN_BLOCKED) begin
        s = make_state(0, 0, 0);
      end else begin
        return;
      end
      r.append(s);
      r.collapse();
      r.loose = 0;
      r.moves.delete();
      r.move_order.delete();
    endfunction

    function void on_notification(logic [95:0] n);
      bit recent;
      logic kind;
      int event_code;
      logic [11:0] bd;
      logic [47:0] mac;
      logic [31:0] ip;
      kkey_t name;
      key_record r;
      state_t s;

      notify_count++;
      kind = n[95];
      event_code = int'(n[94:92]);
      bd = n[91:80];
      mac = n[79:32];
      ip = n[31:0];
      event_count[event_code]++;
      if (kind == KIND_VNI) begin
        name = name_of(KIND_VNI, vni_key(mac[23:0]));
        if (mac[47:24] != 0 || ip != 0) begin
          fail($sformatf("[%0d] notification %024h: VNI mapping with nonzero upper mac or ipv4", now, n));
        end
      end else begin
        name = name_of(KIND_MAC, mac_key(bd, mac));
      end
      if (!records.exists(name)) begin
        fail($sformatf("[%0d] %s notification for unknown %s", now, event_name(event_code), name_text(name)));
        return;
      end
      r = records[name];

      case (event_code)
        EV_MOVE: begin
          if (kind != KIND_MAC) begin
            fail($sformatf("[%0d] MOVE for a VNI mapping", now));
          end else if (r.loose) begin
            if (!r.value_seen(ip)) begin
              fail($sformatf("[%0d] MOVE %s to %08h, never offered", now, name_text(name), ip));
            end
            if (r.moves.size() > 0 && r.moves[0] == ip) begin
              void'(r.moves.pop_front());
              void'(r.move_order.pop_front());
            end
          end else if (r.moves.size() == 0) begin
            fail($sformatf("[%0d] unexpected MOVE %s to %08h", now, name_text(name), ip));
          end else if (r.moves[0] != ip) begin
            fail($sformatf("[%0d] MOVE %s to %08h, expected %08h", now, name_text(name), ip, r.moves[0]));
            void'(r.moves.pop_front());
            void'(r.move_order.pop_front());
          end else begin
            if (r.move_order[0] < last_move_order) begin
              fail($sformatf("[%0d] MOVE %s out of descriptor order", now, name_text(name)));
            end
            last_move_order = r.move_order[0];
            void'(r.moves.pop_front());
            void'(r.move_order.pop_front());
          end
        end

        EV_AGE: begin
          s = r.final_state();
          if (kind != KIND_MAC) begin
            fail($sformatf("[%0d] AGE for %s (VNI mappings are static)", now, name_text(name)));
          end
          if (!sweep_running()) begin
            fail($sformatf("[%0d] AGE for %s with the sweep off", now, name_text(name)));
          end
          if (!r.loose && !(s.present && !s.is_static && s.value == ip)) begin
            fail($sformatf("[%0d] AGE for %s ip %08h, not a present dynamic entry", now, name_text(name), ip));
          end
          // a lookup between the sweep read and the delete is allowed
          recent = 0;
          for (int i = r.touches.size() - 1; i >= 0; i--) begin
            if (now - r.touches[i] <= 40) begin
              recent = 1;
            end else begin
              if (now - r.touches[i] < age_guard()) begin
                fail($sformatf("[%0d] AGE for %s only %0d cycles after a lookup (at least %0d)",
                               now, name_text(name), now - r.touches[i], age_guard()));
              end
              break;
            end
          end
          if (r.inflight == 0 && !r.loose) begin
            r.collapse();
          end
          r.event_cycle = now;
          r.deferred_age = 0;
          outside_change(r, make_state(0, 0, 0));
          if (recent) begin
            r.loose = 1;
          end
          filter_clear();
        end

        EV_INSERT_FAIL: begin
          if (kind != KIND_MAC || !r.value_seen(ip)) begin
            fail($sformatf("[%0d] INSERT_FAIL %s ip %08h never offered", now, name_text(name), ip));
          end
          if (r.expect_fail) begin
            if (r.failed) begin
              fail($sformatf("[%0d] second INSERT_FAIL for %s while in the filter", now, name_text(name)));
            end
            r.failed = 1;
          end else if (allow_insert_fail) begin
            r.failed = 1;
            r.loose = 1;
            r.moves.delete();
            r.move_order.delete();
            insert_fail_count++;
          end else begin
            fail($sformatf("[%0d] unexpected INSERT_FAIL %s", now, name_text(name)));
          end
          filter_push(name);
        end

        EV_ECC_DELETE: begin
          s = r.final_state();
          if (!r.expect_ecc) begin
            fail($sformatf("[%0d] unexpected ECC_DELETE %s", now, name_text(name)));
          end
          if (kind == KIND_VNI && bd != r.ecc_value[11:0]) begin
            fail($sformatf("[%0d] ECC_DELETE %s bd %03h, expected %03h", now, name_text(name), bd, r.ecc_value[11:0]));
          end
          if (kind == KIND_MAC && ip != r.ecc_value) begin
            fail($sformatf("[%0d] ECC_DELETE %s ip %08h, expected %08h", now, name_text(name), ip, r.ecc_value));
          end
          r.expect_ecc = 0;
          r.event_cycle = now;
          outside_change(r, make_state(0, 0, 0));
          filter_clear();
        end

        default: begin
          fail($sformatf("[%0d] notification %024h with unknown event %0d", now, n, event_code));
        end
      endcase
    endfunction

    // close every open expectation once traffic and the engine are idle
    function void settle_model();
      foreach (records[name]) begin
        key_record r;
        r = records[name];
        if (r.inflight != 0) begin
          fail($sformatf("settle with %0d descriptors of %s in flight", r.inflight, name_text(name)));
        end
        if (r.moves.size() != 0 && !r.loose) begin
          fail($sformatf("[%0d] %0d MOVE notifications missing for %s (next %08h)", now, r.moves.size(), name_text(name), r.moves[0]));
        end
        r.moves.delete();
        r.move_order.delete();
        if (r.deferred && !r.failed) begin
          fail($sformatf("[%0d] %s missed although no insert failed", now, name_text(name)));
        end
        // A lookup between a sweep delete and its write-back misses with no AGE. Runs that
        // build this case allow it and prove afterwards that the key stayed resident.
        if (r.deferred_age && allow_late_miss) begin
          late_miss_count++;
        end else if (r.deferred_age) begin
          fail($sformatf("[%0d] %s missed although it never aged out", now, name_text(name)));
        end
        r.deferred = 0;
        r.deferred_age = 0;
        if (r.expect_fail && r.fail_attempts > 0 && !r.failed) begin
          fail($sformatf("[%0d] INSERT_FAIL missing for %s", now, name_text(name)));
        end
        r.fail_attempts = 0;
        r.collapse();
        r.values_seen.delete();
        if (r.final_state().present) begin
          r.values_seen.push_back(r.final_state().value);
        end
      end
      last_move_order = move_sequence - 1;
    endfunction

    // everything is forgotten at a core reset
    function void reset_model();
      records.delete();
      flights.delete();
      filter_keys.delete();
      last_move_order = move_sequence - 1;
    endfunction

    function void note_add(logic kind, logic [59:0] key, logic [31:0] value, logic is_static, int outcome, int expected);
      key_record r;
      if (outcome != expected) begin
        fail($sformatf("[%0d] ADD %s: outcome %0d, expected %0d", now, name_text(name_of(kind, key)), outcome, expected));
      end
      if (outcome == OUTCOME_DONE) begin
        r = record(name_of(kind, key));
        outside_change(r, make_state(1, kind == KIND_VNI ? 1'b1 : is_static, value));
        r.note_touch(now);
        r.note_value(value);
      end
    endfunction

    function void note_delete(logic kind, logic [59:0] key, int outcome, int expected);
      if (outcome != expected) begin
        fail($sformatf("[%0d] DELETE %s: outcome %0d, expected %0d", now, name_text(name_of(kind, key)), outcome, expected));
      end
      if (outcome == OUTCOME_DONE) begin
        outside_change(record(name_of(kind, key)), make_state(0, 0, 0));
        filter_clear();
      end
    endfunction

    function void check_lookup(logic kind, logic [59:0] key, int outcome, logic [119:0] entry, logic [31:0] info,
                               bit exact_age, bit expect_hit_bit, bit check_hit);
      key_record r;
      state_t s;
      cand_t c;
      logic [119:0] expected;
      int bank;
      int bucket;
      bit single_error;
      r = record(name_of(kind, key));
      s = r.final_state();
      if (r.loose) begin
        return;
      end
      if (!s.present) begin
        if (outcome != OUTCOME_NOT_FOUND || info[2]) begin
          fail($sformatf("[%0d] LOOKUP %s: outcome %0d found %0d, expected not found", now, name_text(r.name), outcome, info[2]));
        end
        return;
      end
      if (outcome != OUTCOME_DONE || !info[2]) begin
        fail($sformatf("[%0d] LOOKUP %s: outcome %0d found %0d, expected found", now, name_text(r.name), outcome, info[2]));
        return;
      end
      expected = entry_data(kind, s.is_static, entry[116:114], key, s.value);
      if (entry != expected) begin
        fail($sformatf("[%0d] LOOKUP %s: entry %030h, expected %030h", now, name_text(r.name), entry, expected));
      end
      if (exact_age && entry[116:114] != 0) begin
        fail($sformatf("[%0d] LOOKUP %s: age %0d with the sweep off", now, name_text(r.name), entry[116:114]));
      end
      if (!exact_age && int'(entry[116:114]) >= age_limit && age_limit > 0) begin
        fail($sformatf("[%0d] LOOKUP %s: age %0d at age limit %0d", now, name_text(r.name), entry[116:114], age_limit));
      end
      c = candidates_of(kind, key);
      bank = int'(info[10:8]);
      bucket = int'(info[23:16]);
      if (!has_bucket(c, bucket_index(3'(bank), 8'(bucket)))) begin
        fail($sformatf("[%0d] LOOKUP %s: found at bank %0d bucket %0d, not a candidate", now, name_text(r.name), bank, bucket));
      end

      // A raw write with one inverted bit stays corrected until the entry is rewritten or moved.
      // The sweep may scrub it too, so the flag is only required with the sweep unused.
      single_error = r.single_error && r.single_error_version == r.last_index()
                     && r.single_error_slot == bucket_index(3'(bank), 8'(bucket)) * 4 + int'(info[1:0]);
      if (info[4] || (info[3] && !single_error)) begin
        fail($sformatf("[%0d] LOOKUP %s: error flags %b on a clean entry", now, name_text(r.name), info[4:3]));
      end
      if (single_error && exact_age && !info[3]) begin
        fail($sformatf("[%0d] LOOKUP %s: corrected flag clear on an entry written with one inverted bit", now,
                       name_text(r.name)));
      end
      if (check_hit && info[5] != expect_hit_bit) begin
        fail($sformatf("[%0d] LOOKUP %s: hit bit %0d, expected %0d", now, name_text(r.name), info[5], expect_hit_bit));
      end
    endfunction

    function new();
      foreach (status_count[i]) begin
        status_count[i] = 0;
      end
      foreach (event_count[i]) begin
        event_count[i] = 0;
      end
    endfunction

  endclass

endpackage
