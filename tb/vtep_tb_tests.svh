// Learner bench runs

  // ---------------------------------------------------------------------------------------
  // shared steps
  // ---------------------------------------------------------------------------------------

  typedef struct packed {
    logic [23:0] vni;
    logic [47:0] mac;
    logic [31:0] ip;
  } flow_t;

  // compare the bench hash with the package and with the worked example
  task automatic check_hash();
    cand_t mine;
    logic [21:0] theirs;
    logic [59:0] key;
    if (hash_of(0, KIND_VNI, 60'd1) != 32'h510C_4619 || hash_of(1, KIND_VNI, 60'd1) != 32'h687C_5338) begin
      fail($sformatf("hash of VNI 1 is %08h %08h", hash_of(0, KIND_VNI, 60'd1), hash_of(1, KIND_VNI, 60'd1)));
    end
    for (int i = 0; i < 500; i++) begin
      key[59:32] = 28'(rng32());
      key[31:0] = rng32();
      mine = candidates_of(1'(i), key);
      theirs = vtep_pkg::candidates(1'(i), key);
      if (mine != theirs) begin
        fail($sformatf("candidates of %015h differ: bench %06h, package %06h", key, mine, theirs));
      end
    end
    for (int i = 1; i < 16; i++) begin
      if (candidates_of(KIND_MAC, sibling_key(60'h123_4567_89AB_CDEF, i)) != candidates_of(KIND_MAC, 60'h123_4567_89AB_CDEF)) begin
        fail("sibling keys do not share their candidates");
      end
    end
    // keys built for given candidates, with targets that leave the run's stimulus alone
    for (int i = 0; i < 64; i++) begin
      int bank_a;
      int bank_b;
      logic [11:0] bd;
      logic [7:0] bucket_a;
      logic [7:0] bucket_b;
      bd = 12'(i * 677 + 5);
      bank_a = i % NUM_BANKS;
      bank_b = (bank_a + 1 + (i / NUM_BANKS) % (NUM_BANKS - 1)) % NUM_BANKS;
      bucket_a = 8'(i * 37);
      bucket_b = 8'(i * 91 + 13);
      mine = candidates_of(KIND_MAC, mac_key(bd, mac_with_candidates(bd, bank_a, bucket_a, bank_b, bucket_b)));
      if (mine != {3'(bank_a), bucket_a, 3'(bank_b), bucket_b}) begin
        fail($sformatf("a key built for %0d/%0d and %0d/%0d has candidates %06h", bank_a, bucket_a, bank_b, bucket_b, mine));
      end
    end
  endtask

  // both resets from power-up, released at random phases
  task automatic start_up();
    ntf_policy = 0;

    // Drive both resets high for 1 ps before asserting them. A random start state that
    // already holds a reset low gives no falling edge, and the synchronizers would keep
    // their random state until the first clock edge.
    core_rst_n = 1;
    cfg_rst_n = 1;
    #0.001;
    core_rst_n = 0;
    cfg_rst_n = 0;

    // hold both past the longer minimum
    #(cfg_reset_min_ns + 10.0);
    fork
      begin
        #(clear_delay(core_period_ns, 0.0));
        core_rst_n = 1;
      end
      begin
        #(clear_delay(cfg_period_ns, 0.0));
        cfg_rst_n = 1;
      end
    join
    wait_core_ready();
    progress("out of reset, tables cleared");
  endtask

  // a MAC binding of vni that the run has not used yet
  function automatic flow_t new_flow(logic [23:0] vni);
    flow_t f;
    key_record r;
    f.vni = vni;
    do begin
      f.mac = random_mac();
      r = sb.record(name_of(KIND_MAC, mac_key(vni_bd[vni], f.mac)));
    end while (r.history.size() > 1 || r.final_state().present || r.touched);
    f.ip = rng32();
    return f;
  endfunction

  task automatic learn_flows(ref flow_t flows[$], input int count, input int gap = 0);
    for (int i = 0; i < count; i++) begin
      flow_t f;
      f = new_flow(vni_list[rng_below(vni_list.size())]);
      flows.push_back(f);
      send(f.vni, f.mac, f.ip, 0, gap);
    end
    wait_results();
  endtask

  task automatic add_vnis(int count);
    logic [23:0] vni;
    logic [11:0] bd;
    for (int i = 0; i < count; i++) begin
      new_vni(vni, bd);
    end
  endtask

  // STATUS.ready follows the core through a synchronizer, a few cfg_clk cycles late
  task automatic wait_status_ready(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      reg_rd(ADDR_STATUS, status);
      polls++;
    end while (!status[1] && polls < 10);
  endtask

  // a VNI with no mapping
  function automatic logic [23:0] unknown_vni();
    logic [23:0] vni;
    do begin
      vni = 24'(rng32());
    end while (vni_bd.exists(vni));
    return vni;
  endfunction

  logic [11:0] unmapped_addresses[$] = '{12'h028, 12'h02C, 12'h044, 12'h048, 12'h100, 12'hFFC};
  int smoke_statuses[$] = '{ST_HIT, ST_MOVE, ST_LEARN, ST_STATIC_CONFLICT, ST_VNI_MISS, ST_MISS_NO_LEARN};
  logic [7:0] second_buckets[8] = '{8'h00, 8'hFF, 8'h55, 8'hAA, 8'h0F, 8'hF0, 8'h33, 8'hCC};

  // ---------------------------------------------------------------------------------------
  // smoke: register map, every status, every command (DR-7, DR-13)
  // ---------------------------------------------------------------------------------------

  task automatic test_smoke();
    flow_t flows[$];
    logic [23:0] vni_a;
    logic [11:0] bd_a;
    logic [23:0] vni_b;
    logic [11:0] bd_b;
    logic [47:0] mac_learn;
    logic [47:0] mac_static;
    logic [47:0] mac_probe;
    logic [47:0] mac_raw;
    logic [31:0] word;
    int outcome;
    cand_t c;
    bit placed;
    logic [23:0] second_vnis[$];

    // a descriptor waits for desc_ready from power-up
    send(24'h00_0001, 48'h0000_0000_0001, 32'h0A00_0001);
    start_up();
    wait_results();
    if (first_accept_cycle != desc_ready_rise_cycle) begin
      fail($sformatf("waiting descriptor accepted in cycle %0d, desc_ready rose in %0d", first_accept_cycle, desc_ready_rise_cycle));
    end
    if (sb.status_count[ST_VNI_MISS] != 1) begin
      fail("first descriptor did not report VNI_MISS");
    end

    // register map and reset values
    progress("register map");
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(12'h003, 32'hFFFF_FFFF, ID_VALUE, "ID with address bits 1:0 set");
    reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0000_0807, "CONTROL reset");
    reg_expect(ADDR_SWEEP_INTERVAL, 32'hFFFF_FFFF, 32'd4096, "SWEEP_INTERVAL reset");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0002, "STATUS after reset");
    reg_expect(ADDR_KEY_LO, 32'hFFFF_FFFF, 0, "KEY_LO reset");
    reg_expect(ADDR_KEY_HI, 32'hFFFF_FFFF, 0, "KEY_HI reset");
    reg_expect(ADDR_VALUE, 32'hFFFF_FFFF, 0, "VALUE reset");
    reg_expect(ADDR_LOCATION, 32'hFFFF_FFFF, 0, "LOCATION reset");
    reg_expect(ADDR_FLIP, 32'hFFFF_FFFF, 0, "FLIP reset");
    reg_expect(ADDR_RESULT_INFO, 32'hFFFF_FFFF, 0, "RESULT_INFO reset");
    foreach (unmapped_addresses[i]) begin
      reg_expect(unmapped_addresses[i], 32'hFFFF_FFFF, 0, "unmapped address");
    end
    reg_wr(12'h02C, 32'hFFFF_FFFF);
    reg_expect(12'h02C, 32'hFFFF_FFFF, 0, "unmapped address after a write");
    reg_wr(ADDR_ID, 32'h1234_5678);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(ADDR_COMMAND, 32'hFFFF_FFFF, 0, "COMMAND read");

    // read-write fields, unused bits read 0
    reg_wr(ADDR_KEY_LO, 32'hA5A5_5A5A);
    reg_wr(ADDR_KEY_HI, 32'hFFFF_FFFF);
    reg_wr(ADDR_VALUE, 32'h5A5A_A5A5);
    reg_wr(ADDR_LOCATION, 32'hFFFF_FFFF);
    reg_wr(ADDR_FLIP, 32'hFFFF_FFFF);
    reg_expect(ADDR_KEY_LO, 32'hFFFF_FFFF, 32'hA5A5_5A5A, "KEY_LO");
    reg_expect(ADDR_KEY_HI, 32'hFFFF_FFFF, 32'h3FFF_FFFF, "KEY_HI");
    reg_expect(ADDR_VALUE, 32'hFFFF_FFFF, 32'h5A5A_A5A5, "VALUE");
    reg_expect(ADDR_LOCATION, 32'hFFFF_FFFF, 32'h0000_37FF, "LOCATION");
    reg_expect(ADDR_FLIP, 32'hFFFF_FFFF, 32'h0000_FFFF, "FLIP");
    reg_wr(ADDR_FLIP, 0);
    reg_wr(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0001_0F07, "CONTROL all ones");
    reg_wr(ADDR_SWEEP_INTERVAL, 32'hFFFF_FFFF);
    reg_expect(ADDR_SWEEP_INTERVAL, 32'hFFFF_FFFF, 32'h00FF_FFFF, "SWEEP_INTERVAL all ones");
    set_sweep_interval(4096);
    set_control(7, 8, 0);
    reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0000_0807, "CONTROL restored");

    // op codes with no command complete with outcome 0
    reg_wr(ADDR_COMMAND, 0);
    run_command(7, outcome);
    if (outcome != 0) begin
      fail($sformatf("op 7 gave outcome %0d", outcome));
    end

    // VNI mappings and the first learn-then-hit
    progress("statuses");
    new_vni(vni_a, bd_a);
    new_vni(vni_b, bd_b);
    mac_learn = random_mac();
    send(vni_a, mac_learn, 32'h0A01_0101);
    send(vni_a, mac_learn, 32'h0A01_0101, 0, 30);
    send(vni_a, mac_learn, 32'h0A01_0102, 0, 30);
    send(vni_a, mac_learn, 32'h0A01_0102, 1, 30);
    send(vni_a, mac_learn, 32'h0A01_0103, 1, 30);
    send(vni_b, mac_learn, 32'h0A01_0104, 1, 30);
    send(vni_b, mac_learn, 32'h0A01_0104, 1, 30);
    send(unknown_vni(), mac_learn, 32'h0A01_0101, 0, 30);
    wait_results();
    settle();
    cpu_lookup_check(KIND_MAC, mac_key(bd_a, mac_learn), 1, 1, 1);
    cpu_lookup_check(KIND_MAC, mac_key(bd_b, mac_learn));
    cpu_lookup_check(KIND_VNI, vni_key(vni_a), 1, 1, 1);

    // static binding against traffic (DR-7)
    progress("static binding");
    mac_static = random_mac();
    cpu_add(KIND_MAC, mac_key(bd_a, mac_static), 32'hC0A8_0001, 1, OUTCOME_DONE, 1);
    if (result_info[2] != 0 || result_entry != entry_data(KIND_MAC, 1, 0, mac_key(bd_a, mac_static), 32'hC0A8_0001)) begin
      fail($sformatf("ADD of a new key: RESULT_INFO %08h entry %030h", result_info, result_entry));
    end
    send(vni_a, mac_static, 32'hC0A8_0001);
    send(vni_a, mac_static, 32'hC0A8_0002);
    send(vni_a, mac_static, 32'hC0A8_0003, 0, 5);
    send(vni_a, mac_static, 32'hC0A8_0001, 0, 5);
    settle();
    if (sb.status_count[ST_STATIC_CONFLICT] < 2) begin
      fail("static binding did not report STATIC_CONFLICT");
    end
    cpu_lookup_check(KIND_MAC, mac_key(bd_a, mac_static), 1, 1, 1);

    // ADD over a dynamic binding rewrites it in place
    progress("CPU commands");
    cpu_add(KIND_MAC, mac_key(bd_a, mac_learn), 32'h0B0B_0B0B, 0, OUTCOME_DONE, 1);
    if (result_info[2] != 1) begin
      fail("ADD of a present key does not report found");
    end
    send(vni_a, mac_learn, 32'h0B0B_0B0B);
    settle();
    cpu_lookup_check(KIND_MAC, mac_key(bd_a, mac_learn), 1, 1, 1);

    // DELETE, then traffic learns it again
    cpu_delete(KIND_MAC, mac_key(bd_a, mac_learn), OUTCOME_DONE);
    cpu_lookup_check(KIND_MAC, mac_key(bd_a, mac_learn));
    cpu_delete(KIND_MAC, mac_key(bd_a, mac_learn), OUTCOME_NOT_FOUND);
    send(vni_a, mac_learn, 32'h0C0C_0C0C);
    settle();
    cpu_lookup_check(KIND_MAC, mac_key(bd_a, mac_learn), 1, 1, 1);

    // READ_RAW and WRITE_RAW on a free way of a new key's bucket
    mac_raw = random_mac();
    c = candidates_of(KIND_MAC, mac_key(bd_b, mac_raw));
    placed = 0;
    for (int way = 0; way < 4 && !placed; way++) begin
      cpu_read_raw(c.bank_b, c.bucket_b, way);
      if (result_info[2]) begin
        continue;
      end
      if (result_info != {8'd0, c.bucket_b, 5'd0, c.bank_b, 6'd0, 2'(way)}) begin
        fail($sformatf("READ_RAW of an empty way: RESULT_INFO %08h", result_info));
      end
      if (result_entry != 0) begin
        fail($sformatf("READ_RAW of an empty way: entry %030h", result_entry));
      end
      cpu_write_raw(c.bank_b, c.bucket_b, way, KIND_MAC, mac_key(bd_b, mac_raw), 32'h0D0D_0D0D, 0, -1, -1, 1, 1);
      if (result_entry != entry_data(KIND_MAC, 0, 0, mac_key(bd_b, mac_raw), 32'h0D0D_0D0D)) begin
        fail($sformatf("WRITE_RAW result %030h", result_entry));
      end
      cpu_read_raw(c.bank_b, c.bucket_b, way);
      if (result_entry != entry_data(KIND_MAC, 0, 0, mac_key(bd_b, mac_raw), 32'h0D0D_0D0D)) begin
        fail($sformatf("READ_RAW after WRITE_RAW: entry %030h", result_entry));
      end
      if (result_info[5:2] != 4'b0001) begin
        fail($sformatf("READ_RAW after WRITE_RAW: flags %b", result_info[5:2]));
      end
      placed = 1;
    end
    send(vni_b, mac_raw, 32'h0D0D_0D0D);
    send(vni_b, mac_raw, 32'h0D0D_0D0E, 1, 5);
    settle();
    cpu_lookup_check(KIND_MAC, mac_key(bd_b, mac_raw), 1, 1, 1);
    if (!placed || result_info[10:8] != c.bank_b || result_info[23:16] != c.bucket_b) begin
      fail("LOOKUP did not find the raw entry where it was written");
    end

    // check the result registers after done and not-done commands
    progress("result registers");
    cpu_lookup_check(KIND_MAC, mac_key(bd_a, mac_static));
    command(key_request(CMD_DELETE, KIND_MAC, mac_key(bd_a, mac_learn), 0, 0, 1), outcome);
    sb.note_delete(KIND_MAC, mac_key(bd_a, mac_learn), outcome, OUTCOME_DONE);
    if (result_entry != 0 || result_info[5:2] != 4'b0001) begin
      fail($sformatf("after DELETE: entry %030h info %08h", result_entry, result_info));
    end
    cpu_lookup_check(KIND_MAC, mac_key(bd_a, mac_static));
    cpu_lookup_check(KIND_MAC, mac_key(bd_a, mac_learn));
    if (result_entry != 0 || result_info != 0) begin
      fail($sformatf("after LOOKUP of an absent key: entry %030h info %08h", result_entry, result_info));
    end
    cpu_lookup_check(KIND_MAC, mac_key(bd_a, mac_static));
    run_command(6, outcome, 1);
    if (outcome != 0 || result_entry != 0 || result_info != 0) begin
      fail($sformatf("after op 6: outcome %0d entry %030h info %08h", outcome, result_entry, result_info));
    end

    // entries whose key bits match but whose kind differs never match, in every bank
    progress("kind compare");
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic [23:0] vni;
      logic [47:0] mac;
      cand_t vc;
      cand_t mc;
      do begin
        vni = unknown_vni();
        vc = candidates_of(KIND_VNI, vni_key(vni));
      end while (int'(vc.bank_a) != bank);
      forget_way(index_a(vc), 3);
      cpu_write_raw(vc.bank_a, vc.bucket_a, 3, KIND_MAC, vni_key(vni), {20'd0, bd_a}, 1, -1, -1, 0);
      send(vni, random_mac(), rng32(), 1);
      do begin
        mac = random_mac();
        mc = candidates_of(KIND_MAC, mac_key(bd_a, mac));
      end while (int'(mc.bank_a) != bank);
      forget_way(index_a(mc), 3);
      cpu_write_raw(mc.bank_a, mc.bucket_a, 3, KIND_VNI, mac_key(bd_a, mac), 32'h0E0E_0E0E, 1, -1, -1, 0);
      send(vni_a, mac, 32'h0E0E_0E0E, 1);

      // A single error in a compared field must still match. The kind of a VNI lookup
      // then differs from the trial word only through the corrected bit.
      do begin
        vni = unknown_vni();
        vc = candidates_of(KIND_VNI, vni_key(vni));
      end while (int'(vc.bank_a) != bank || index_a(vc) == index_a(mc));
      forget_way(index_a(vc), 2);
      cpu_write_raw(vc.bank_a, vc.bucket_a, 2, KIND_VNI, vni_key(vni), {20'd0, bd_a}, 1, 54 + bank);
      send(vni, random_mac(), rng32(), 1);
      forget_way(index_a(mc), 2);
      cpu_write_raw(mc.bank_a, mc.bucket_a, 2, KIND_MAC, mac_key(bd_a, mac), 32'h0D0D_0D0D, 0, 118);
      send(vni_a, mac, 32'h0D0D_0D0D, 1);
    end
    settle();

    // VNI mappings held in their second candidate bucket, at bucket numbers that give every
    // bit both values, map their descriptors like any other
    progress("VNI mappings in bucket b");
    foreach (second_buckets[j]) begin
      logic [23:0] vni;
      logic [11:0] bd;
      cand_t vc;
      do begin
        vni = unknown_vni();
        bd = 12'(rng32());
        vc = candidates_of(KIND_VNI, vni_key(vni));
      end while (vc.bucket_b != second_buckets[j] || bd_vni.exists(bd) || bd == 0);
      forget_way(index_b(vc), 3);
      cpu_write_raw(vc.bank_b, vc.bucket_b, 3, KIND_VNI, vni_key(vni), {20'd0, bd}, 1);
      vni_bd[vni] = bd;
      bd_vni[bd] = vni;
      second_vnis.push_back(vni);
    end
    for (int rep = 0; rep < 3; rep++) begin
      foreach (second_vnis[j]) begin
        send(second_vnis[j], random_mac(), rng32(), 1, rng_below(3));
      end
    end
    settle();

    // a short stream of new and known keys
    progress("short stream");
    learn_flows(flows, 64);
    for (int i = 0; i < 256; i++) begin
      flow_t f;
      f = flows[rng_below(flows.size())];
      send(f.vni, f.mac, (rng_below(8) == 0) ? rng32() : f.ip, rng_below(4) == 0, rng_below(3));
    end
    settle();
    probe_table(4);
    foreach (smoke_statuses[i]) begin
      if (sb.status_count[smoke_statuses[i]] == 0) begin
        fail($sformatf("status %s never seen", status_name(smoke_statuses[i])));
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // burst: peak rate and latency with free banks
  // ---------------------------------------------------------------------------------------

  // Several VNIs of one new bridge domain, each on banks away from the binding's pair, take
  // turns with one MAC at one descriptor per cycle. Every descriptor is timed.
  task automatic rotate_one_mac(input int vni_count, input int count, output longint worst);
    logic [23:0] vnis[$];
    logic [23:0] vni;
    logic [11:0] bd;
    logic [47:0] mac;
    logic [31:0] ip;
    cand_t binding;
    cand_t mapping;
    longint accepted_before;
    longint cycles;
    logic [15:0] first_seq;

    // the bridge domain, its binding and VNIs clear of the binding's banks
    new_vni(vni, bd);
    vnis.push_back(vni);
    do begin
      mac = random_mac();
      binding = candidates_of(KIND_MAC, mac_key(bd, mac));
      mapping = candidates_of(KIND_VNI, vni_key(vni));
    end while (has_bank(mapping, binding.bank_a) || has_bank(mapping, binding.bank_b));
    while (vnis.size() < vni_count) begin
      vni = unknown_vni();
      mapping = candidates_of(KIND_VNI, vni_key(vni));
      if (!has_bank(mapping, binding.bank_a) && !has_bank(mapping, binding.bank_b)) begin
        add_vni(vni, bd);
        vnis.push_back(vni);
      end
    end
    ip = rng32();
    send(vnis[0], mac, ip);
    settle();

    // back to back, timed from acceptance
    sb.max_timed_latency = 0;
    sb.first_late_seq = -1;
    first_seq = next_seq;
    for (int i = 0; i < count; i++) begin
      send(vnis[i % vni_count], mac, ip, 0, 0, 0, 1);
    end
    accepted_before = sb.accept_count;
    mark_first_accept = 1;
    while (sb.accept_count - accepted_before < count) begin
      @(posedge core_clk);
    end
    cycles = last_accept_cycle - marked_accept_cycle + 1;
    wait_results();
    worst = sb.max_timed_latency;
    progress($sformatf("%0d VNIs, one MAC: %0d descriptors in %0d cycles, longest result %0d cycles", vni_count, count,
                       cycles, worst));
    if (cycles != count) begin
      fail($sformatf("desc_ready fell while %0d VNIs of one bridge domain took turns with one MAC", vni_count));
    end
    if (sb.first_late_seq >= 0) begin
      fail($sformatf("descriptor %0d of %0d (seq %04h, %0d VNIs of one bridge domain, one MAC): result %0d cycles after it with free banks",
                     16'(sb.first_late_seq) - first_seq + 1, count, 16'(sb.first_late_seq), vni_count, sb.first_late_latency));
    end
  endtask

  task automatic test_burst();
    flow_t flows[$];
    flow_t burst_flows[$];
    longint start_cycle;
    longint accepted_before;
    longint burst_cycles;
    longint worst;
    longint rotation_worst;
    int peak;
    int burst_count;
    cand_t vni_banks;

    start_up();
    add_vnis(8);
    learn_flows(flows, 512);
    settle();

    // isolated descriptors: banks free and nothing older waiting
    progress("isolated descriptors");
    for (int i = 0; i < 96; i++) begin
      flow_t f;
      f = flows[rng_below(flows.size())];
      case (i % 4)
        0: send(f.vni, f.mac, f.ip, 0, 24, 0, 1);
        1: send(f.vni, f.mac, rng32(), 1, 24, 0, 1);
        2: send(f.vni, random_mac(), rng32(), 1, 24, 0, 1);
        default: send(unknown_vni(), f.mac, f.ip, 0, 24, 0, 1);
      endcase
    end
    wait_results();
    worst = sb.max_timed_latency;
    if (worst > 12) begin
      fail($sformatf("result %0d cycles after its descriptor with free banks", worst));
    end

    // Three VNIs of one bridge domain with one MAC give three lookup-1 leaders in flight
    // and followers of one lookup-2 key, which fills the lookup-2 credit. Two and four
    // VNIs shift the pattern.
    for (int vni_count = 2; vni_count <= 4; vni_count++) begin
      progress($sformatf("%0d VNIs of one bridge domain with one MAC", vni_count));
      rotate_one_mac(vni_count, 48, rotation_worst);
      if (rotation_worst > worst) begin
        worst = rotation_worst;
      end
    end

    // burst of hits on one VNI, on keys whose banks avoid the VNI's own pair
    progress("burst");
    vni_banks = candidates_of(KIND_VNI, vni_key(flows[0].vni));
    for (int i = 0; i < 320; i++) begin
      flow_t f;
      cand_t c;
      f = new_flow(flows[0].vni);
      c = candidates_of(KIND_MAC, mac_key(vni_bd[f.vni], f.mac));
      if (c.bank_a != vni_banks.bank_a && c.bank_a != vni_banks.bank_b && c.bank_b != vni_banks.bank_a && c.bank_b != vni_banks.bank_b) begin
        burst_flows.push_back(f);
        send(f.vni, f.mac, f.ip);
      end
    end
    settle();

    // A learn in the burst's own bridge domain is the last table write before the burst.
    // Hits need no update after a write of another key, so the burst must still go at one
    // descriptor per cycle.
    begin
      flow_t f;
      f = new_flow(flows[0].vni);
      send(f.vni, f.mac, f.ip);
      wait_results();
      wait_cycles(60);
    end
    burst_count = 0;
    wait_cycles(20);
    for (int round = 0; round < 2; round++) begin
      foreach (burst_flows[i]) begin
        send(burst_flows[i].vni, burst_flows[i].mac, burst_flows[i].ip);
        burst_count++;
      end
    end
    accepted_before = sb.accept_count;
    mark_first_accept = 1;
    while (sb.accept_count - accepted_before < burst_count) begin
      @(posedge core_clk);
    end
    start_cycle = marked_accept_cycle;
    burst_cycles = last_accept_cycle - start_cycle + 1;
    peak = int'((longint'(burst_count) * 1000) / burst_cycles);
    wait_results();
    progress($sformatf("%0d descriptors in %0d cycles", burst_count, burst_cycles));
    if (burst_cycles != burst_count) begin
      fail($sformatf("desc_ready fell in a burst with free banks (%0d descriptors in %0d cycles)", burst_count, burst_cycles));
    end
    $display("FIGURE peak_permille %0d", peak);
    $display("FIGURE bd_latency_cycles %0d", worst);

    settle();
    probe_table(4);
  endtask

  // ---------------------------------------------------------------------------------------
  // workload: sustained rate at 85% occupancy, the activity for power
  // ---------------------------------------------------------------------------------------

  task automatic test_workload();
    flow_t flows[$];
    flow_t residents[$];
    flow_t active[$];
    kkey_t idle[$];
    longint phase_start;
    int pass_cycles;
    int aged;
    int remaining;
    int warmup;
    int window;
    int target;
    int held;
    int start_expected;
    int end_expected;
    longint accepted_before;
    int sustained;
    flow_t every[$];
    logic [11:0] fence_bd;
    logic [23:0] table_vnis[8];
    logic [11:0] table_bds[8];
    int taken[int];

    start_up();
    sb.allow_insert_fail = 1;
    set_control(7, 8, 1);

    // The fence VNI goes in first, while the table is empty, and counts as one of the 256
    // mappings. Added at 85% occupancy, its mapping can find both buckets full.
    new_vni(fence_vni, fence_bd);
    fence_vni_valid = 1;
    add_vnis_at_port_rate(255);
    progress($sformatf("%0d VNI mappings added", vni_list.size()));

    // Fill to 85% less half of the new stations that the run will offer, so that the
    // measured window is centred on 85%. Failed learns and fence keys are counted as the
    // table holds them.
    warmup = 1000;
    window = 10000;
    target = (TABLE_ENTRIES * 85) / 100 - (warmup + window) / 64 / 2;
    held = table_entries_held();
    progress($sformatf("filling the table to %0d entries", target));
    while (held < target) begin
      int chunk;
      chunk = target - held;
      if (chunk > 1024) begin
        chunk = 1024;
      end
      learn_flows(flows, chunk);
      settle();
      held = table_entries_held();
      progress($sformatf("%0d entries held, %0d inserts failed", held, sb.insert_fail_count));
    end

    // offer a resident station, or a new station of a random VNI with probability 1/64
    foreach (flows[i]) begin
      key_record r;
      r = sb.records[name_of(KIND_MAC, mac_key(vni_bd[flows[i].vni], flows[i].mac))];
      if (r.final_state().present && !r.loose) begin
        residents.push_back(flows[i]);
      end
    end
    progress($sformatf("warm-up of %0d cycles, then measuring over %0d cycles", warmup, window));
    accepted_before = sb.accept_count;
    for (int i = 0; i < warmup + window + 64; i++) begin
      flow_t f;
      if (rng_below(64) == 0) begin
        f = new_flow(vni_list[rng_below(vni_list.size())]);
        residents.push_back(f);
      end else begin
        f = residents[rng_below(residents.size())];
      end
      send(f.vni, f.mac, f.ip);
    end
    measure_window(window, sustained, 1, warmup);
    $display("FIGURE sustained_permille %0d", sustained);

    // the sustained target is 0.9 descriptors per cycle, 0.85 at six banks
    if (sustained < ((NUM_BANKS == 6) ? 850 : 900)) begin
      fail($sformatf("sustained rate %0d per 1,000 cycles, below the target", sustained));
    end

    // One accepted descriptor in 64 is a new station. Allow half a percent of the table
    // either way for the draw and for failed inserts.
    start_expected = held + int'((window_start_accept_count - accepted_before) / 64);
    end_expected = start_expected + int'(window_accepts / 64);
    progress($sformatf("occupancy %s at the start of the window, %s at its end (expected %s and %s)",
                       percent_of_table(window_start_entries), percent_of_table(window_end_entries),
                       percent_of_table(start_expected), percent_of_table(end_expected)));
    if (window_start_entries < start_expected - TABLE_ENTRIES / 200 || window_start_entries > start_expected + TABLE_ENTRIES / 200
        || window_end_entries < end_expected - TABLE_ENTRIES / 200 || window_end_entries > end_expected + TABLE_ENTRIES / 200) begin
      fail($sformatf("occupancy %s to %s over the window, expected about %s to %s", percent_of_table(window_start_entries),
                     percent_of_table(window_end_entries), percent_of_table(start_expected), percent_of_table(end_expected)));
    end
    $display("FIGURE insert_fail_count %0d", sb.insert_fail_count);

    settle();
    probe_table(8);

    // Every way of the table, through keys with chosen candidates. After a core reset the
    // table is empty, and the pair of buckets at one index of banks 2m and 2m+1 takes eight
    // learns, one per bridge domain, alternately into bucket a and bucket b. An odd bank
    // count leaves its last bank out.
    progress("core reset, then a learn into every way of the table");
    sweep_off();
    core_reset_pulse(core_reset_min_ns);
    wait_core_ready();
    fence_vni_valid = 0;
    vni_list.delete();
    for (int k = 0; k < 8; k++) begin
      new_vni(table_vnis[k], table_bds[k]);
    end

    // slots that the VNI mappings took, by the placement rule on an empty table
    foreach (table_vnis[k]) begin
      cand_t c;
      int first;
      int second;
      c = candidates_of(KIND_VNI, vni_key(table_vnis[k]));
      first = index_a(c);
      second = index_b(c);
      if (!taken.exists(first)) begin
        taken[first] = 0;
      end
      if (!taken.exists(second)) begin
        taken[second] = 0;
      end
      if (taken[second] < taken[first]) begin
        taken[second]++;
      end else begin
        taken[first]++;
      end
    end

    // queue the learns
    for (int pair = 0; pair < NUM_BANKS / 2; pair++) begin
      for (int bucket = 0; bucket < 256; bucket++) begin
        int room;
        room = 8;
        if (taken.exists(bucket_index(3'(2 * pair), 8'(bucket)))) begin
          room -= taken[bucket_index(3'(2 * pair), 8'(bucket))];
        end
        if (taken.exists(bucket_index(3'(2 * pair + 1), 8'(bucket)))) begin
          room -= taken[bucket_index(3'(2 * pair + 1), 8'(bucket))];
        end
        for (int k = 0; k < room; k++) begin
          flow_t f;
          f.vni = table_vnis[k];
          f.mac = mac_with_candidates(table_bds[k], 2 * pair, bucket, 2 * pair + 1, bucket);
          f.ip = rng32();
          if (candidates_of(KIND_MAC, mac_key(table_bds[k], f.mac)) != {3'(2 * pair), 8'(bucket), 3'(2 * pair + 1), 8'(bucket)}) begin
            fail($sformatf("constructed key %012h misses bucket %0d of banks %0d and %0d", f.mac, bucket, 2 * pair, 2 * pair + 1));
          end
          if (bucket % 16 == 0) begin
            active.push_back(f);
          end else begin
            idle.push_back(name_of(KIND_MAC, mac_key(table_bds[k], f.mac)));
          end
          every.push_back(f);
          send(f.vni, f.mac, f.ip);
        end
      end
    end
    wait_results();

    // The engine takes at most one update per result slot beyond the results, so this
    // leaves it idle.
    wait_cycles(2000);
    progress($sformatf("%0d bindings learned, %0d inserts failed", every.size(), sb.insert_fail_count));

    // Sweep at interval 16 and age limit 1, and look every binding up once. The bindings
    // of one bucket in sixteen stay active, so every group of hit bits sees sets while the
    // rest age out. Those must age out no earlier than a pass after their lookup, which the
    // scoreboard checks, and none of the active ones may.
    progress("aging over the full table");
    set_sweep_interval(9);
    set_control(1, 8, 1);
    foreach (every[i]) begin
      send(every[i].vni, every[i].mac, every[i].ip, 1);
    end
    wait_results();

    // Steps start at least 10 cycles apart, so at interval 9 the first pass takes about
    // NUM_BANKS x 256 x 10 cycles, inside the wait below. The pass that deletes is several
    // times longer.
    pass_cycles = NUM_BANKS * 256 * 9;
    phase_start = cycle;
    remaining = idle.size();
    while (remaining > 0 && cycle < phase_start + 12 * pass_cycles) begin
      longint round_start;
      round_start = cycle;
      foreach (active[i]) begin
        send(active[i].vni, active[i].mac, active[i].ip, 1);
      end
      wait_results();
      while (cycle < round_start + pass_cycles / 4) begin
        @(posedge core_clk);
      end
      remaining = 0;
      foreach (idle[i]) begin
        if (sb.records[idle[i]].final_state().present && !sb.records[idle[i]].loose) begin
          remaining++;
        end
      end
      progress($sformatf("%0d idle bindings left", remaining));
    end
    sweep_off();
    aged = 0;
    foreach (idle[i]) begin
      if (sb.records[idle[i]].final_state().present && !sb.records[idle[i]].loose) begin
        fail($sformatf("idle %s not aged out in twelve passes of 9-cycle steps", name_text(idle[i])));
      end else begin
        aged++;
      end
    end
    foreach (active[i]) begin
      kkey_t name;
      name = name_of(KIND_MAC, mac_key(vni_bd[active[i].vni], active[i].mac));
      if (!sb.records[name].final_state().present) begin
        fail($sformatf("active %s aged out", name_text(name)));
      end
    end
    progress($sformatf("%0d idle bindings aged out, %0d active ones kept", aged, active.size()));
    settle();
  endtask

  // ---------------------------------------------------------------------------------------
  // helpers for constructed cases
  // ---------------------------------------------------------------------------------------

  // Add VNI mappings with no CPU delay between transfers. KEY_HI is the same for every
  // mapping and the port keeps its staging registers, so it is written once.
  task automatic add_vnis_at_port_rate(int count);
    int saved_delay;
    saved_delay = cpu_delay_max;
    cpu_delay_max = 0;
    reg_wr(ADDR_KEY_HI, key_hi_word(KIND_VNI, 60'd0, 1));
    for (int i = 0; i < count; i++) begin
      logic [23:0] vni;
      logic [11:0] bd;
      int outcome;
      do begin
        vni = 24'(rng32());
        bd = 12'(rng32());
      end while (vni_bd.exists(vni) || bd_vni.exists(bd) || bd == 0);
      reg_wr(ADDR_KEY_LO, {8'd0, vni});
      reg_wr(ADDR_VALUE, {20'd0, bd});
      run_command(CMD_ADD, outcome);
      sb.note_add(KIND_VNI, vni_key(vni), {20'd0, bd}, 1, outcome, OUTCOME_DONE);
      vni_bd[vni] = bd;
      bd_vni[bd] = vni;
      vni_list.push_back(vni);
    end
    cpu_delay_max = saved_delay;
  endtask

  // entries that the model holds, with open keys left out
  function automatic int table_entries_held();
    int held;
    held = 0;
    foreach (sb.records[name]) begin
      if (sb.records[name].final_state().present && !sb.records[name].loose) begin
        held++;
      end
    end
    return held;
  endfunction

  function automatic string percent_of_table(int entries);
    return $sformatf("%0.2f%%", 100.0 * real'(entries) / real'(TABLE_ENTRIES));
  endfunction

  int window_start_entries;
  int window_end_entries;
  longint window_start_accept_count;

  // accepted descriptors per 1,000 cycles with desc_valid held high, after a warm-up
  task automatic measure_window(input int window, output int permille, input bit mark_power = 0, input int warmup = 0);
    while (!desc_valid) begin
      @(posedge core_clk);
    end
    window_valid_dropped = 0;
    repeat (warmup) begin
      @(posedge core_clk);
      if (!desc_valid) begin
        window_valid_dropped = 1;
      end
    end
    window_accepts = 0;
    window_cycles = 0;
    window_open = 1;
    window_start_entries = table_entries_held();
    window_start_accept_count = sb.accept_count;
    if (mark_power) begin
      $display("FIGURE window_start_ns %0d", $time);
    end
    while (window_cycles < window) begin
      @(posedge core_clk);
    end
    window_open = 0;
    window_end_entries = table_entries_held();
    if (mark_power) begin
      $display("FIGURE window_end_ns %0d", $time);
    end
    send_queue.delete();
    if (window_valid_dropped) begin
      fail("desc_valid dropped inside the measured window or its warm-up");
    end
    permille = int'((window_accepts * 1000) / window_cycles);
    progress($sformatf("%0d descriptors accepted in %0d cycles", window_accepts, window_cycles));
  endtask

  // a MAC of bridge domain bd whose two candidates lie in banks pa and pb
  function automatic logic [47:0] mac_on_banks(logic [11:0] bd, int pa, int pb);
    logic [47:0] mac;
    cand_t c;
    for (int tries = 0; tries < 100000; tries++) begin
      mac = random_mac();
      c = candidates_of(KIND_MAC, mac_key(bd, mac));
      if ((int'(c.bank_a) == pa && int'(c.bank_b) == pb) || (int'(c.bank_a) == pb && int'(c.bank_b) == pa)) begin
        return mac;
      end
    end
    fail("no key found for a bank pair");
    return 0;
  endfunction

  // a MAC whose two candidate buckets are close in sweep order
  function automatic logic [47:0] mac_close_pair(logic [11:0] bd, int max_distance);
    logic [47:0] mac;
    cand_t c;
    int distance;
    for (int tries = 0; tries < 100000; tries++) begin
      mac = random_mac();
      c = candidates_of(KIND_MAC, mac_key(bd, mac));
      distance = bucket_index(c.bank_a, c.bucket_a) - bucket_index(c.bank_b, c.bucket_b);
      if (distance < 0) begin
        distance = -distance;
      end
      if (distance <= max_distance && !sb.record(name_of(KIND_MAC, mac_key(bd, mac))).touched) begin
        return mac;
      end
    end
    fail("no key found with close candidates");
    return 0;
  endfunction

  function automatic int index_a(cand_t c);
    return bucket_index(c.bank_a, c.bucket_a);
  endfunction

  function automatic int index_b(cand_t c);
    return bucket_index(c.bank_b, c.bucket_b);
  endfunction

  function automatic int other_index(cand_t c, int index);
    return (index_a(c) == index) ? index_b(c) : index_a(c);
  endfunction

  function automatic void set_expect_fail(logic [59:0] key, bit value);
    key_record r;
    r = sb.record(name_of(KIND_MAC, key));
    r.expect_fail = value;
  endfunction

  // a way that a raw write has used, or a bucket that a key of the model may occupy
  function automatic bit way_in_use(int index, int way);
    if (raw_ways.exists(index * 4 + way)) begin
      return 1;
    end
    foreach (sb.records[name]) begin
      key_record r;
      bit held;
      r = sb.records[name];
      held = r.loose || r.inflight > 0;
      foreach (r.history[i]) begin
        held = held || r.history[i].present;
      end
      if (held && has_bucket(candidates_of(name[60], name[59:0]), index)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A raw write replaces whatever the way held, so the model forgets that entry first.
  // A way that is not in use still holds the zero codeword from the clearing, so it is
  // not read.
  task automatic forget_way(int index, int way);
    if (!way_in_use(index, way)) begin
      return;
    end
    cpu_read_raw(index / 256, index % 256, way);
    if (result_info[2] && !result_info[4]) begin
      sb.outside_change(sb.record(name_of(result_entry[118], result_entry[113:54])), make_state(0, 0, 0));
    end
  endtask

  // buckets that constructed cases have filled or need free
  bit reserved[int];

  // a MAC with index as one candidate and its other candidate in no reserved bucket
  function automatic logic [47:0] victim_mac(logic [11:0] bd, int index, int avoid);
    logic [47:0] mac;
    int other;
    for (int tries = 0; tries < 64; tries++) begin
      mac = mac_in_bucket(bd, index, avoid);
      other = other_index(candidates_of(KIND_MAC, mac_key(bd, mac)), index);
      if (!reserved.exists(other)) begin
        reserved[other] = 1;
        return mac;
      end
    end
    fail("no free bucket for a displaced entry");
    return mac;
  endfunction

  // a new binding of vni whose two candidates are not reserved
  function automatic logic [47:0] pair_mac(logic [23:0] vni, int max_distance);
    logic [47:0] mac;
    cand_t c;
    for (int tries = 0; tries < 64; tries++) begin
      mac = (max_distance > 0) ? mac_close_pair(vni_bd[vni], max_distance) : new_flow(vni).mac;
      c = candidates_of(KIND_MAC, mac_key(vni_bd[vni], mac));
      if (!reserved.exists(index_a(c)) && !reserved.exists(index_b(c))) begin
        return mac;
      end
    end
    fail("no free bucket pair for a constructed case");
    return mac;
  endfunction

  // the VNI that maps to bd, added when there is none
  task automatic vni_of_bd(input logic [11:0] bd, output logic [23:0] vni);
    if (bd_vni.exists(bd)) begin
      vni = bd_vni[bd];
    end else begin
      vni = unknown_vni();
      add_vni(vni, bd);
    end
  endtask

  // Eight new keys that share one empty bucket pair, each with a VNI for its bridge
  // domain. The VNI mappings are added first, so none of them can land in the pair.
  task automatic empty_pair_keys(input logic [23:0] vni, output int buckets[2], ref logic [59:0] keys[$]);
    bit clear;
    do begin
      logic [59:0] key;
      cand_t c;
      int n;
      reserve_used_buckets();
      key = mac_key(vni_bd[vni], pair_mac(vni, 0));
      c = candidates_of(KIND_MAC, key);
      buckets[0] = index_a(c);
      buckets[1] = index_b(c);
      keys.delete();
      n = 1;
      while (keys.size() < 8 && n < 4096) begin
        logic [59:0] sibling;
        sibling = sibling_key(key, n);
        if (sibling[59:48] != 0 && !sb.records.exists(name_of(KIND_MAC, sibling))) begin
          keys.push_back(sibling);
        end
        n++;
      end
      foreach (keys[i]) begin
        logic [23:0] unused;
        vni_of_bd(keys[i][59:48], unused);
      end
      clear = 1;
      foreach (sb.records[name]) begin
        if (sb.records[name].final_state().present && has_bucket(candidates_of(name[60], name[59:0]), buckets[0])) begin
          clear = 0;
        end
        if (sb.records[name].final_state().present && has_bucket(candidates_of(name[60], name[59:0]), buckets[1])) begin
          clear = 0;
        end
      end
    end while (!clear);
    reserved[buckets[0]] = 1;
    reserved[buckets[1]] = 1;
  endtask

  task automatic place(int index, int way, logic kind, logic [59:0] key, logic [31:0] value, bit is_static);
    reserved[index] = 1;
    forget_way(index, way);
    cpu_write_raw(index / 256, index % 256, way, kind, key, value, is_static);
  endtask

  // two full buckets for key: three static residents and one dynamic binding each
  typedef struct {
    logic [47:0] mac;
    logic [59:0] key;
    int bucket[2];
    logic [47:0] victim_mac[2];
    logic [31:0] victim_ip[2];
    int victim_other[2];
  } pair_t;

  task automatic build_pair(input logic [23:0] vni, input int max_distance, output pair_t p);
    logic [11:0] bd;
    cand_t c;
    bd = vni_bd[vni];
    p.mac = pair_mac(vni, max_distance);
    p.key = mac_key(bd, p.mac);
    c = candidates_of(KIND_MAC, p.key);
    p.bucket[0] = index_a(c);
    p.bucket[1] = index_b(c);
    for (int side = 0; side < 2; side++) begin
      for (int way = 0; way < 3; way++) begin
        place(p.bucket[side], way, KIND_MAC, sibling_key(p.key, side * 3 + way + 1), rng32(), 1);
      end
      p.victim_mac[side] = victim_mac(bd, p.bucket[side], p.bucket[1 - side]);
      p.victim_ip[side] = rng32();
      p.victim_other[side] = other_index(candidates_of(KIND_MAC, mac_key(bd, p.victim_mac[side])), p.bucket[side]);
      place(p.bucket[side], 3, KIND_MAC, mac_key(bd, p.victim_mac[side]), p.victim_ip[side], 0);
    end
  endtask

  // corrected entries of both buckets of a pair, slot = side * 4 + way
  task automatic snapshot(input int buckets[2], output logic [119:0] entries[8]);
    for (int slot = 0; slot < 8; slot++) begin
      cpu_read_raw(buckets[slot / 4] / 256, buckets[slot / 4] % 256, slot % 4);
      entries[slot] = result_entry;
    end
  endtask

  // age of a binding through LOOKUP, -1 when absent
  task automatic lookup_age(input logic [59:0] key, output int age);
    int outcome;
    command(key_request(CMD_LOOKUP, KIND_MAC, key, 0, 0, 1), outcome);
    age = (outcome == OUTCOME_DONE) ? int'(result_entry[116:114]) : -1;
  endtask

  // copies of a binding in its two candidate buckets, through READ_RAW
  task automatic count_copies(input logic [59:0] key, output int copies);
    cand_t c;
    copies = 0;
    c = candidates_of(KIND_MAC, key);
    for (int side = 0; side < 2; side++) begin
      for (int way = 0; way < 4; way++) begin
        cpu_read_raw(side ? c.bank_b : c.bank_a, side ? c.bucket_b : c.bucket_a, way);
        if (result_info[2] && result_entry[118] == KIND_MAC && result_entry[113:54] == key) begin
          copies++;
        end
      end
    end
  endtask

  task automatic expect_copies(logic [59:0] key, int expected, string what);
    int copies;
    count_copies(key, copies);
    if (copies != expected) begin
      fail($sformatf("[%0d] %s: %0d copies of %s, expected %0d", cycle, what, copies, name_text(name_of(KIND_MAC, key)), expected));
    end
  endtask

  // LOOKUP straight from the port, for keys the model has left open
  task automatic expect_binding(logic [59:0] key, logic [31:0] value, string what);
    int outcome;
    command(key_request(CMD_LOOKUP, KIND_MAC, key, 0, 0, 1), outcome);
    if (outcome != OUTCOME_DONE || result_entry[119] != 1 || result_entry[117] != 0 || result_entry[53:22] != value) begin
      fail($sformatf("[%0d] %s: LOOKUP outcome %0d entry %030h, expected a dynamic binding to %08h", cycle, what, outcome,
                     result_entry, value));
    end
  endtask

  // wait until the model has seen a binding deleted
  task automatic wait_deleted(input kkey_t name, input int limit, output bit deleted);
    int waited;
    waited = 0;
    while (sb.records[name].final_state().present && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    deleted = !sb.records[name].final_state().present;
  endtask

  task automatic sweep_off();
    set_control(sb.age_limit, sb.path_limit, 0);
    wait_cycles(500);
    sb.sweep_active_until = 0;
  endtask

  // re-add every VNI after a core reset cleared the table
  task automatic restore_vnis();
    logic [23:0] saved[$];
    saved = vni_list;
    vni_list.delete();
    foreach (saved[i]) begin
      add_vni(saved[i], vni_bd[saved[i]]);
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // coalesce: few VNIs and one dominant flow (DR-8), followers and credit (review case 1)
  // ---------------------------------------------------------------------------------------

  task automatic test_coalesce();
    flow_t flows[$];
    flow_t conflict_flows[$];
    flow_t waiting_flows[$];
    flow_t dominant;
    logic [23:0] waiting_vni;
    logic [11:0] waiting_bd;
    cand_t c;
    int permille;

    start_up();
    add_vnis(2);
    learn_flows(flows, 128);
    settle();
    dominant = flows[0];

    // 70% of the descriptors from one flow
    progress("dominant flow");
    for (int i = 0; i < 8000; i++) begin
      flow_t f;
      f = (rng_below(10) < 7) ? dominant : flows[rng_below(flows.size())];
      send(f.vni, f.mac, f.ip);
    end
    measure_window(6000, permille);
    $display("FIGURE dominant_flow_permille %0d", permille);
    if (permille < 900) begin
      fail($sformatf("rate with one dominant flow is %0d per 1,000 cycles", permille));
    end
    settle();

    // a single flow alone
    for (int i = 0; i < 3000; i++) begin
      send(dominant.vni, dominant.mac, dominant.ip);
    end
    measure_window(2000, permille);
    progress($sformatf("single flow: %0d per 1,000 cycles", permille));
    if (permille < 900) begin
      fail($sformatf("rate with a single flow is %0d per 1,000 cycles", permille));
    end
    settle();

    // a VNI whose lookup waits behind lookup-2s and engine writes on its own two banks
    progress("waiting VNI lookup with followers");
    new_vni(waiting_vni, waiting_bd);
    c = candidates_of(KIND_VNI, vni_key(waiting_vni));
    for (int i = 0; i < 24; i++) begin
      flow_t f;
      f.vni = flows[0].vni;
      f.mac = mac_on_banks(vni_bd[f.vni], c.bank_a, c.bank_b);
      f.ip = rng32();
      conflict_flows.push_back(f);
      if (i < 12) begin
        send(f.vni, f.mac, f.ip);
      end
    end
    for (int i = 0; i < 12; i++) begin
      flow_t f;
      f.vni = waiting_vni;
      f.mac = random_mac();
      f.ip = rng32();
      waiting_flows.push_back(f);
      if (i < 6) begin
        send(f.vni, f.mac, f.ip);
      end
    end
    settle();
    for (int round = 0; round < 12; round++) begin
      for (int i = 0; i < 3; i++) begin
        flow_t f;
        f = conflict_flows[rng_below(12)];
        send(f.vni, f.mac, f.ip);
      end
      for (int i = 0; i < 2; i++) begin
        flow_t f;
        f = conflict_flows[12 + (round * 2 + i) % 12];
        send(f.vni, f.mac, (round < 6) ? f.ip : rng32());
      end
      for (int i = 0; i < 6; i++) begin
        flow_t f;
        f = waiting_flows[(round + i) % 12];
        send(f.vni, f.mac, f.ip);
      end
      if (round % 4 == 3) begin
        wait_results();
      end
    end
    settle();
    probe_table(4);
  endtask

  // ---------------------------------------------------------------------------------------
  // moves: station moves at line rate (DR-2), a hit overtaking a move (review case 2)
  // ---------------------------------------------------------------------------------------

  task automatic test_moves();
    flow_t flows[$];
    flow_t f;
    logic [31:0] other;
    logic [47:0] mac_static;
    longint moves_before;

    start_up();
    add_vnis(4);
    learn_flows(flows, 140);
    settle();

    // a station moves while its flow runs at line rate: one MOVE notification
    progress("station moves at line rate");
    for (int rep = 0; rep < 4; rep++) begin
      f = flows[rep];
      other = rng32();
      moves_before = sb.event_count[EV_MOVE];
      for (int i = 0; i < 120; i++) begin
        if (rep % 2 == 1 && i % 2 == 1) begin
          flow_t g;
          g = flows[8 + rng_below(32)];
          send(g.vni, g.mac, g.ip);
        end else begin
          send(f.vni, f.mac, (i < 60) ? f.ip : other);
        end
      end
      settle();
      if (sb.event_count[EV_MOVE] - moves_before != 1) begin
        fail($sformatf("station move at line rate gave %0d MOVE notifications", sb.event_count[EV_MOVE] - moves_before));
      end
      flows[rep].ip = other;
      cpu_lookup_check(KIND_MAC, mac_key(vni_bd[f.vni], f.mac));
    end

    // K bound to A: D1 (K, B) then D2 (K, A), at every spacing through the pipeline and
    // past the hand-off of D1, with MOVE to B and then to A
    progress("hit overtaking a move");
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        ntf_policy = 1;
      end
      for (int gap = 0; gap < 22; gap++) begin
        f = flows[96 + round * 22 + gap];
        send(f.vni, f.mac, rng32());
        send(f.vni, f.mac, f.ip, 0, gap);
      end
      if (round == 1) begin
        wait_cycles(600);
        ntf_policy = 0;
      end
      settle();
      for (int gap = 0; gap < 22; gap += 3) begin
        f = flows[96 + round * 22 + gap];
        cpu_lookup_check(KIND_MAC, mac_key(vni_bd[f.vni], f.mac), 1, 1, 1);
      end
    end

    // A, B, A, B in consecutive cycles, and a learn followed by a move
    progress("back-to-back changes of one key");
    for (int i = 0; i < 6; i++) begin
      f = flows[70 + i];
      other = rng32();
      send(f.vni, f.mac, other);
      send(f.vni, f.mac, f.ip, 0, i % 3);
      send(f.vni, f.mac, other, 0, i % 2);
      flows[70 + i].ip = other;
    end
    for (int gap = 0; gap < 12; gap++) begin
      f = new_flow(flows[0].vni);
      send(f.vni, f.mac, f.ip);
      send(f.vni, f.mac, rng32(), 0, gap);
      if (gap % 3 == 0) begin
        send(f.vni, f.mac, f.ip, 0, 1);
      end
    end
    settle();

    // learn_disable reports a move and changes nothing
    progress("learn_disable");
    f = flows[80];
    send(f.vni, f.mac, rng32(), 1);
    send(f.vni, f.mac, rng32(), 1, 3);
    send(f.vni, f.mac, f.ip, 0, 3);
    settle();
    cpu_lookup_check(KIND_MAC, mac_key(vni_bd[f.vni], f.mac), 1, 1, 1);

    // static binding under a stream from another address (DR-7)
    progress("static binding at line rate");
    mac_static = random_mac();
    cpu_add(KIND_MAC, mac_key(vni_bd[flows[0].vni], mac_static), 32'h0A0A_0A0A, 1);
    moves_before = sb.event_count[EV_MOVE];
    for (int i = 0; i < 100; i++) begin
      send(flows[0].vni, mac_static, (i % 3 == 0) ? 32'h0A0A_0A0A : rng32());
    end
    settle();
    if (sb.event_count[EV_MOVE] != moves_before) begin
      fail("a static binding was moved by traffic");
    end
    cpu_lookup_check(KIND_MAC, mac_key(vni_bd[flows[0].vni], mac_static), 1, 1, 1);

    // many moves on few keys with notifications taken at random
    progress("moves with random ntf_ready");
    ntf_policy = 2;
    ntf_ready_percent = 30;
    for (int i = 0; i < 2000; i++) begin
      int pick;
      pick = rng_below(16);
      f = flows[pick];
      case (rng_below(4))
        0: send(f.vni, f.mac, f.ip ^ 32'h1, 0, rng_below(2));
        1: send(f.vni, f.mac, f.ip ^ 32'h2, rng_below(2), rng_below(2));
        default: send(f.vni, f.mac, f.ip, 0, rng_below(2));
      endcase
    end
    wait_results();
    ntf_policy = 0;
    settle();
    probe_table(6);
  endtask

  // ---------------------------------------------------------------------------------------
  // backpressure: ntf_ready held low (DR-1), commands meanwhile (DR-9)
  // ---------------------------------------------------------------------------------------

  task automatic test_backpressure();
    flow_t flows[$];
    flow_t f;
    longint stalls_before;
    longint moves_before;
    logic [47:0] mac_static;
    logic [31:0] status;
    logic [31:0] other;
    logic [59:0] key;
    cand_t c;
    int slots;

    start_up();
    add_vnis(8);
    learn_flows(flows, 320);
    settle();

    // new keys and moves with the notification queue blocked
    progress("ntf_ready held low through learns and moves");
    ntf_policy = 1;
    stalls_before = stall_count;
    for (int i = 0; i < 64; i++) begin
      f = flows[i];
      send(f.vni, f.mac, f.ip ^ 32'h100);
      flows[i].ip = f.ip ^ 32'h100;
      f = new_flow(vni_list[rng_below(vni_list.size())]);
      flows.push_back(f);
      send(f.vni, f.mac, f.ip);
    end
    for (int i = 0; i < 400; i++) begin
      f = flows[64 + rng_below(200)];
      send(f.vni, f.mac, f.ip);
    end
    wait_cycles(2500);
    stalls_before = stall_count;
    wait_cycles(500);
    if (stall_count - stalls_before < 450) begin
      fail($sformatf("desc_ready high in %0d of 500 cycles with the notification queue full", 500 - (stall_count - stalls_before)));
    end

    // commands are acknowledged and complete while notifications wait
    progress("commands with ntf_ready low");
    cpu_lookup_check(KIND_MAC, mac_key(vni_bd[flows[300].vni], flows[300].mac), 1, 1, 1);
    mac_static = random_mac();
    cpu_add(KIND_MAC, mac_key(vni_bd[flows[0].vni], mac_static), 32'h0909_0909, 1);
    reg_rd(ADDR_STATUS, status);
    if (status[1:0] != 2'b10) begin
      fail($sformatf("STATUS %08h with ntf_ready low", status));
    end

    // release: every result and notification arrives
    ntf_policy = 0;
    wait_results();
    settle();
    cpu_lookup_check(KIND_MAC, mac_key(vni_bd[flows[0].vni], mac_static), 1, 1, 1);

    // notification slots: moves applied while ntf_ready is low
    progress("notification queue depth");
    ntf_policy = 1;
    for (int i = 0; i < 14; i++) begin
      flows[200 + i].ip = flows[200 + i].ip ^ 32'h400;
      send(flows[200 + i].vni, flows[200 + i].mac, flows[200 + i].ip);
    end
    wait_results();
    wait_cycles(300);
    sb.probe_results.delete();
    for (int i = 0; i < 14; i++) begin
      send(flows[200 + i].vni, flows[200 + i].mac, flows[200 + i].ip, 1, 0, 1);
    end
    wait_results();
    slots = 0;
    foreach (sb.probe_results[i]) begin
      if (sb.probe_results[i] == ST_HIT) begin
        slots++;
      end
    end
    progress($sformatf("%0d moves applied with ntf_ready low", slots));
    if (slots < 2 || slots > 12) begin
      fail($sformatf("%0d moves applied with ntf_ready low, expected the queue depth", slots));
    end
    ntf_policy = 0;
    settle();

    // A learn of K waits behind full notifications. The CPU adds K static, D1 (K, B)
    // conflicts, the CPU deletes K and the waiting learn writes K again. K must end at B.
    progress("static conflict overtaken by a delete and a learn");
    ntf_policy = 1;
    moves_before = sb.event_count[EV_MOVE];
    for (int i = 0; i < slots; i++) begin
      flows[220 + i].ip = flows[220 + i].ip ^ 32'h800;
      send(flows[220 + i].vni, flows[220 + i].mac, flows[220 + i].ip);
    end
    wait_results();
    wait_cycles(200);
    f = new_flow(vni_list[0]);
    key = mac_key(vni_bd[f.vni], f.mac);
    other = f.ip ^ 32'h0F0F_0000;
    sb.probe_results.delete();
    send(f.vni, f.mac, f.ip, 0, 0, 1);
    wait_results();
    cpu_add(KIND_MAC, key, f.ip, 1);
    send(f.vni, f.mac, other, 0, 0, 1);
    wait_results();
    cpu_delete(KIND_MAC, key, OUTCOME_DONE);
    if (sb.probe_results[0] != ST_LEARN || sb.probe_results[1] != ST_STATIC_CONFLICT) begin
      fail($sformatf("static case built wrongly: %s then %s", status_name(sb.probe_results[0]), status_name(sb.probe_results[1])));
    end
    ntf_policy = 0;
    settle();
    expect_binding(key, other, "key after a static conflict");
    sb.resolve_by_probe(sb.records[name_of(KIND_MAC, key)], ST_HIT, other);
    if (sb.event_count[EV_MOVE] - moves_before != slots + 1) begin
      fail($sformatf("%0d MOVE notifications, expected %0d", sb.event_count[EV_MOVE] - moves_before, slots + 1));
    end

    // The same with the filter: K fails and its next learn waits for a slot, D1 (K, B) is
    // blocked, a CPU delete clears the filter and the waiting learn writes K. K's buckets
    // must hold nothing that the run still uses, because the raw writes replace it.
    progress("blocked learn overtaken by a filter clear and a learn");
    reserve_used_buckets();
    f = new_flow(vni_list[1]);
    f.mac = pair_mac(f.vni, 0);
    key = mac_key(vni_bd[f.vni], f.mac);
    c = candidates_of(KIND_MAC, key);
    for (int i = 0; i < 8; i++) begin
      place((i < 4) ? index_a(c) : index_b(c), i % 4, KIND_MAC, sibling_key(key, i + 1), rng32(), 1);
    end
    set_expect_fail(key, 1);
    ntf_policy = 1;
    moves_before = sb.event_count[EV_MOVE];
    sb.probe_results.delete();
    for (int i = 0; i < slots - 1; i++) begin
      flows[240 + i].ip = flows[240 + i].ip ^ 32'h800;
      send(flows[240 + i].vni, flows[240 + i].mac, flows[240 + i].ip, 0, 0, 1);
    end
    wait_results();
    foreach (sb.probe_results[i]) begin
      if (sb.probe_results[i] != ST_MOVE) begin
        fail($sformatf("filter case built wrongly: move %0d of %0d reported %s", i + 1, slots - 1,
                       status_name(sb.probe_results[i])));
      end
    end
    wait_cycles(200);
    other = f.ip ^ 32'h00F0_0F00;
    sb.probe_results.delete();
    send(f.vni, f.mac, f.ip, 0, 0, 1);
    send(f.vni, f.mac, f.ip, 0, 0, 1);
    wait_results();
    wait_cycles(200);
    send(f.vni, f.mac, other, 0, 0, 1);
    wait_results();
    if (sb.probe_results[0] != ST_LEARN || sb.probe_results[1] != ST_LEARN || sb.probe_results[2] != ST_LEARN_BLOCKED) begin
      fail($sformatf("filter case built wrongly: %s, %s then %s", status_name(sb.probe_results[0]),
                     status_name(sb.probe_results[1]), status_name(sb.probe_results[2])));
    end
    sb.records[name_of(KIND_MAC, key)].loose = 1;
    cpu_delete(KIND_MAC, sibling_key(key, 1), OUTCOME_DONE);
    ntf_policy = 0;
    settle();
    sb.filter_clear();
    set_expect_fail(key, 0);
    expect_binding(key, other, "key after a blocked learn");
    sb.resolve_by_probe(sb.records[name_of(KIND_MAC, key)], ST_HIT, other);
    if (sb.event_count[EV_MOVE] - moves_before != slots) begin
      fail($sformatf("%0d MOVE notifications, expected %0d", sb.event_count[EV_MOVE] - moves_before, slots));
    end

    // hot flow with learns and moves, notifications taken at random
    progress("hot flow with engine traffic");
    ntf_policy = 2;
    ntf_ready_percent = 15;
    for (int i = 0; i < 3000; i++) begin
      int pick;
      pick = rng_below(20);
      if (pick < 10) begin
        f = flows[100];
        send(f.vni, f.mac, f.ip);
      end else if (pick < 12) begin
        f = new_flow(vni_list[rng_below(vni_list.size())]);
        flows.push_back(f);
        send(f.vni, f.mac, f.ip);
      end else if (pick < 14) begin
        int index;
        index = 120 + rng_below(100);
        flows[index].ip = flows[index].ip + 1;
        send(flows[index].vni, flows[index].mac, flows[index].ip);
      end else begin
        f = flows[rng_below(flows.size())];
        send(f.vni, f.mac, f.ip);
      end
    end
    wait_results();
    ntf_policy = 0;
    settle();
    probe_table(6);
  endtask

  // ---------------------------------------------------------------------------------------
  // displace: failed inserts and the filter (DR-10, review case 4), displacement paths,
  // hit bits that follow a displaced entry (DR-4, review case 5), a move behind a
  // displacing learn (DR-2)
  // ---------------------------------------------------------------------------------------

  // another unicast MAC of bd with the same two candidate buckets as mac
  function automatic logic [47:0] mac_sharing(logic [11:0] bd, logic [47:0] mac);
    logic [PINNED_BITS-1:0] wanted;
    logic [PINNED_BITS-1:0] have;
    logic [47:0] other;
    cand_t c;
    c = candidates_of(KIND_MAC, mac_key(bd, mac));
    wanted = pinned_bits(hash_of(1'b0, KIND_MAC, mac_key(bd, mac)), hash_of(1'b1, KIND_MAC, mac_key(bd, mac)));
    for (int tries = 0; tries < 1000; tries++) begin
      other = random_mac();
      have = pinned_bits(hash_of(1'b0, KIND_MAC, mac_key(bd, other)), hash_of(1'b1, KIND_MAC, mac_key(bd, other)));
      for (int j = 0; j < PINNED_BITS; j++) begin
        if (have[j] != wanted[j]) begin
          other = other ^ pin_difference[j];
        end
      end
      if (!other[40] && other != mac && candidates_of(KIND_MAC, mac_key(bd, other)) == c
          && !sb.records.exists(name_of(KIND_MAC, mac_key(bd, other)))) begin
        return other;
      end
    end
    fail("no second MAC found for a bucket pair");
    return mac;
  endfunction

  // nine MACs of one bridge domain whose two candidate buckets hold static bindings only
  task automatic static_pair_macs(input logic [23:0] vni, output logic [47:0] macs[9]);
    logic [11:0] bd;
    logic [59:0] first_key;
    cand_t c;
    bd = vni_bd[vni];
    reserve_used_buckets();
    for (int i = 0; i < 9; i++) begin
      macs[i] = (i == 0) ? pair_mac(vni, 0) : mac_sharing(bd, macs[0]);
      set_expect_fail(mac_key(bd, macs[i]), 1);
    end
    first_key = mac_key(bd, macs[0]);
    c = candidates_of(KIND_MAC, first_key);
    for (int i = 0; i < 8; i++) begin
      place((i < 4) ? index_a(c) : index_b(c), i % 4, KIND_MAC, sibling_key(first_key, i + 1), rng32(), 1);
    end
  endtask

  // K1 to K8 fail 30 cycles apart, so the filter holds them with K1 oldest
  task automatic fill_filter(input logic [23:0] vni, input logic [47:0] macs[9], inout string text);
    int base;
    int waited;
    base = sb.event_count[EV_INSERT_FAIL];
    sb.probe_results.delete();
    for (int i = 0; i < 8; i++) begin
      send(vni, macs[i], rng32(), 0, 30, 1);
    end
    wait_results();
    waited = 0;
    while (sb.event_count[EV_INSERT_FAIL] < base + 8 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    foreach (sb.probe_results[i]) begin
      if (sb.probe_results[i] != ST_LEARN) begin
        text = {text, $sformatf(" K%0d reported %s while the filter filled,", i + 1, status_name(sb.probe_results[i]))};
      end
    end
    if (sb.event_count[EV_INSERT_FAIL] != base + 8) begin
      text = {text, $sformatf(" %0d INSERT_FAIL for K1 to K8,", sb.event_count[EV_INSERT_FAIL] - base)};
    end
  endtask

  // K9 fails while K1, the oldest filter entry, is being decided. In acceptance order K9
  // evicts K1, so K1 is tried again and evicts K2, whichever status K1 reported.
  localparam int FILTER_GAPS = 26;

  task automatic filter_order(logic [23:0] vni);
    logic [11:0] bd;
    logic [47:0] macs[9];
    logic [59:0] keys[9];
    logic [59:0] spare_key;
    logic [31:0] spare_ip;
    int outcome;
    int wrong;
    int first_wrong;
    int last_wrong;
    int base;
    int waited;
    longint accepted[2];
    int count;
    string text;

    // nine keys of one bridge domain between two buckets of static bindings
    bd = vni_bd[vni];
    static_pair_macs(vni, macs);
    foreach (macs[i]) begin
      keys[i] = mac_key(bd, macs[i]);
    end

    // a static binding whose delete clears the filter before each gap
    spare_key = mac_key(bd, pair_mac(vni, 0));
    spare_ip = rng32();
    cpu_add(KIND_MAC, spare_key, spare_ip, 1);

    wrong = 0;
    first_wrong = -1;
    last_wrong = -1;
    for (int gap = 1; gap <= FILTER_GAPS; gap++) begin
      text = "";

      // empty the filter, then K1 to K8 fail in turn
      run_command(CMD_DELETE, outcome);
      sb.note_delete(KIND_MAC, spare_key, outcome, OUTCOME_DONE);
      run_command(CMD_ADD, outcome);
      sb.note_add(KIND_MAC, spare_key, spare_ip, 1, outcome, OUTCOME_DONE);
      fill_filter(vni, macs, text);

      // K9 in cycle t and K1 in cycle t + gap, with desc_valid low between
      base = sb.event_count[EV_INSERT_FAIL];
      sb.probe_results.delete();
      send(vni, macs[8], rng32(), 0, 0, 1);
      send(vni, macs[0], rng32(), 0, gap - 1, 1);
      count = 0;
      while (count < 2) begin
        @(posedge core_clk);
        if (desc_valid && desc_ready) begin
          accepted[count] = cycle;
          count++;
        end
      end
      if (accepted[1] - accepted[0] != gap) begin
        text = {text, $sformatf(" K1 accepted %0d cycles after K9,", accepted[1] - accepted[0])};
      end
      wait_results();
      waited = 0;
      while (sb.event_count[EV_INSERT_FAIL] < base + 2 && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      if (sb.probe_results[0] != ST_LEARN) begin
        text = {text, $sformatf(" K9 reported %s,", status_name(sb.probe_results[0]))};
      end
      if (sb.probe_results[1] != ST_LEARN && sb.probe_results[1] != ST_LEARN_BLOCKED) begin
        text = {text, $sformatf(" K1 reported %s,", status_name(sb.probe_results[1]))};
      end

      // the filter as the notifications left it: K3 to K9, then K1
      if (sb.event_count[EV_INSERT_FAIL] != base + 2) begin
        text = {text, $sformatf(" %0d INSERT_FAIL after K9 and K1 (K1 reported %s),", sb.event_count[EV_INSERT_FAIL] - base,
                                status_name(sb.probe_results[1]))};
      end else if (sb.filter_keys.size() != 8 || sb.filter_keys[6] != name_of(KIND_MAC, keys[8])
                   || sb.filter_keys[7] != name_of(KIND_MAC, keys[0])) begin
        text = {text, " INSERT_FAIL for K1 came before K9's,"};
      end

      // the filter as descriptors see it: every key blocked but K2
      sb.probe_results.delete();
      foreach (macs[i]) begin
        send(vni, macs[i], rng32(), 1, 4, 1);
      end
      wait_results();
      foreach (sb.probe_results[i]) begin
        if (sb.probe_results[i] != ((i == 1) ? ST_MISS_NO_LEARN : ST_LEARN_BLOCKED)) begin
          text = {text, $sformatf(" probe of K%0d %s,", i + 1, status_name(sb.probe_results[i]))};
        end
      end

      // The filter order is judged here, so the model's count of blocked attempts, which
      // does not follow evictions, starts again.
      foreach (keys[i]) begin
        sb.records[name_of(KIND_MAC, keys[i])].fail_attempts = 0;
      end
      if (text != "") begin
        fail($sformatf("[%0d] filter order at gap %0d:%s", cycle, gap, text.substr(0, text.len() - 2)));
        wrong++;
        if (first_wrong < 0) begin
          first_wrong = gap;
        end
        last_wrong = gap;
      end
    end
    if (wrong == 0) begin
      progress($sformatf("filter order right at every gap from 1 to %0d cycles", FILTER_GAPS));
    end else begin
      progress($sformatf("filter order wrong at %0d of %0d gaps (%0d to %0d cycles)", wrong, FILTER_GAPS, first_wrong, last_wrong));
    end

    // leave the filter empty and the keys to the model's ordinary rules
    cpu_delete(KIND_MAC, spare_key, OUTCOME_DONE);
    foreach (keys[i]) begin
      set_expect_fail(keys[i], 0);
    end
  endtask

  task automatic test_displace();
    logic [23:0] vni0;
    logic [11:0] bd0;
    logic [47:0] mac_k;
    logic [59:0] key_k;
    logic [59:0] key_k2;
    logic [59:0] siblings[$];
    logic [59:0] blocked[$];
    logic [31:0] status;
    kkey_t name_k;
    cand_t c;
    pair_t hit_pair;
    pair_t idle_pair;
    pair_t move_pair;
    pair_t deep;
    logic [47:0] deep_victim[2];
    logic [47:0] deep_end[2];
    int outcome;
    int pass_cycles;
    int polls;
    longint blocked_before;
    bit acted[2];
    longint act_cycle[2];
    bit deleted;
    flow_t spare;
    pair_t rotation;
    logic [59:0] residents[$];
    logic [119:0] earlier[8];
    logic [119:0] later[8];
    bit victim_ways[int];
    logic [59:0] learners[$];
    int filled[2];

    start_up();
    add_vnis(2);
    vni0 = vni_list[0];
    bd0 = vni_bd[vni0];
    spare = new_flow(vni0);
    cpu_add(KIND_MAC, mac_key(bd0, spare.mac), spare.ip, 1);

    // both candidate buckets of K full of dynamic bindings that share its pair
    progress("full bucket pair of dynamic residents");
    mac_k = pair_mac(vni0, 0);
    key_k = mac_key(bd0, mac_k);
    name_k = name_of(KIND_MAC, key_k);
    c = candidates_of(KIND_MAC, key_k);
    for (int i = 0; i < 8; i++) begin
      siblings.push_back(sibling_key(key_k, i + 1));
      place((i < 4) ? index_a(c) : index_b(c), i % 4, KIND_MAC, siblings[i], rng32(), 0);
    end

    // CPU add finds no path: table full, no notification
    cpu_add(KIND_MAC, key_k, 32'h0101_0101, 0, OUTCOME_TABLE_FULL);

    // a second command while the first searches is dropped
    progress("overrun");
    allow_overrun = 1;
    cpu_delay_max = 0;
    stage_key(KIND_MAC, key_k, 0, 32'h0101_0101);
    reg_wr(ADDR_COMMAND, CMD_ADD);
    reg_wr(ADDR_COMMAND, CMD_LOOKUP);
    cpu_delay_max = 2;
    do begin
      reg_rd(ADDR_STATUS, status);
    end while (status[0]);
    if (status[2] != 1 || status[7:4] != OUTCOME_TABLE_FULL) begin
      fail($sformatf("STATUS %08h after a COMMAND write while busy, expected overrun and table full", status));
    end
    run_command(CMD_LOOKUP, outcome);
    if (last_status[2] != 0 || outcome != OUTCOME_NOT_FOUND) begin
      fail($sformatf("STATUS %08h after the next command, expected overrun cleared and not found", last_status));
    end
    allow_overrun = 0;

    // traffic learn fails once, later descriptors are blocked (DR-10)
    progress("failed insert and the filter");
    sb.records[name_k].expect_fail = 1;
    send(vni0, mac_k, 32'h0202_0202);
    for (int i = 0; i < 6; i++) begin
      send(vni0, mac_k, 32'h0202_0202);
    end
    wait_results();
    while (!sb.records[name_k].failed && cycle < 400000) begin
      @(posedge core_clk);
    end
    for (int i = 0; i < 6; i++) begin
      send(vni0, mac_k, 32'h0202_0202, i % 2, 4);
    end
    settle();
    if (sb.status_count[ST_LEARN_BLOCKED] < 6) begin
      fail("descriptors of a failed key were not blocked");
    end

    // eight more failures push K out of the filter, so it is tried again
    progress("filter replacement");
    for (int i = 0; i < 8; i++) begin
      logic [59:0] key;
      logic [23:0] vni;
      key = sibling_key(key_k, 9 + i);
      if (bd_vni.exists(key[59:48])) begin
        vni = bd_vni[key[59:48]];
      end else begin
        vni = unknown_vni();
        add_vni(vni, key[59:48]);
      end
      blocked.push_back(key);
      set_expect_fail(key, 1);
      send(vni, key[47:0], rng32());
      settle();
    end
    blocked_before = sb.status_count[ST_LEARN_BLOCKED];
    foreach (blocked[i]) begin
      send(bd_vni[blocked[i][59:48]], blocked[i][47:0], rng32(), 0, 3);
    end
    settle();
    if (sb.status_count[ST_LEARN_BLOCKED] - blocked_before != 8) begin
      fail($sformatf("%0d of the 8 keys in the filter were blocked", sb.status_count[ST_LEARN_BLOCKED] - blocked_before));
    end
    send(vni0, mac_k, 32'h0303_0303);
    settle();
    if (sb.event_count[EV_INSERT_FAIL] != 10) begin
      fail($sformatf("%0d INSERT_FAIL notifications, expected 10", sb.event_count[EV_INSERT_FAIL]));
    end

    // the residents age out, the deletes clear the filter and K is learned (review case 4)
    progress("residents age out, then K is learned");
    set_sweep_interval(2);
    set_control(1, 8, 1);
    foreach (siblings[i]) begin
      wait_deleted(name_of(KIND_MAC, siblings[i]), 60000, deleted);
      if (!deleted) begin
        fail($sformatf("resident %0d never aged out", i));
      end
    end
    sweep_off();
    sb.records[name_k].expect_fail = 0;
    send(vni0, mac_k, 32'h0404_0404);
    settle();
    cpu_lookup_check(KIND_MAC, key_k);

    // K2 between static residents fails; the end of a sweep pass clears the filter
    progress("filter cleared at the end of a sweep pass");
    key_k2 = mac_key(bd0, pair_mac(vni0, 0));
    c = candidates_of(KIND_MAC, key_k2);
    for (int i = 0; i < 8; i++) begin
      place((i < 4) ? index_a(c) : index_b(c), i % 4, KIND_MAC, sibling_key(key_k2, i + 1), rng32(), 1);
    end
    set_expect_fail(key_k2, 1);
    send(vni0, key_k2[47:0], 32'h0505_0505);
    settle();
    // Below the step time a step follows the last at once. Steps take 9 cycles with
    // nothing to write and a few dynamic entries need an age write, so 11 cycles a step
    // bounds the pass.
    set_sweep_interval(8);
    set_control(7, 8, 1);
    pass_cycles = NUM_BANKS * 256 * 11;
    wait_cycles(pass_cycles + 2000);
    sweep_off();
    sb.filter_clear();
    send(vni0, key_k2[47:0], 32'h0505_0505);
    settle();
    if (sb.event_count[EV_INSERT_FAIL] != 12) begin
      fail($sformatf("K2 was not tried again after a sweep pass (%0d INSERT_FAIL)", sb.event_count[EV_INSERT_FAIL]));
    end

    // a CPU delete clears the filter too
    send(vni0, key_k2[47:0], 32'h0505_0505);
    wait_results();
    cpu_delete(KIND_MAC, mac_key(bd0, spare.mac), OUTCOME_DONE);
    send(vni0, key_k2[47:0], 32'h0606_0606);
    settle();
    if (sb.event_count[EV_INSERT_FAIL] != 13) begin
      fail($sformatf("K2 was not tried again after a CPU delete (%0d INSERT_FAIL)", sb.event_count[EV_INSERT_FAIL]));
    end

    // two-step paths: a path limit of 0 acts as 1 and fails, 2 succeeds
    progress("two-step displacement path");
    deep.mac = pair_mac(vni0, 0);
    deep.key = mac_key(bd0, deep.mac);
    c = candidates_of(KIND_MAC, deep.key);
    deep.bucket[0] = index_a(c);
    deep.bucket[1] = index_b(c);
    for (int side = 0; side < 2; side++) begin
      logic [59:0] victim_key;
      int middle;
      for (int way = 0; way < 3; way++) begin
        place(deep.bucket[side], way, KIND_MAC, sibling_key(deep.key, side * 3 + way + 1), rng32(), 1);
      end
      deep_victim[side] = victim_mac(bd0, deep.bucket[side], deep.bucket[1 - side]);
      victim_key = mac_key(bd0, deep_victim[side]);
      middle = other_index(candidates_of(KIND_MAC, victim_key), deep.bucket[side]);
      place(deep.bucket[side], 3, KIND_MAC, victim_key, rng32(), 0);
      for (int way = 0; way < 3; way++) begin
        place(middle, way, KIND_MAC, sibling_key(victim_key, way + 1), rng32(), 1);
      end
      deep_end[side] = victim_mac(bd0, middle, deep.bucket[side]);
      place(middle, 3, KIND_MAC, mac_key(bd0, deep_end[side]), rng32(), 0);
    end
    set_control(7, 0, 0);
    reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0000_0007, "CONTROL with sb.path_limit 0");
    set_expect_fail(deep.key, 1);
    send(vni0, deep.mac, 32'h0707_0707);
    settle();
    cpu_delete(KIND_MAC, key_k, OUTCOME_DONE);
    set_expect_fail(deep.key, 0);
    set_control(7, 2, 0);
    send(vni0, deep.mac, 32'h0808_0808);
    settle();
    cpu_lookup_check(KIND_MAC, deep.key, 1, 1, 1);
    for (int side = 0; side < 2; side++) begin
      cpu_lookup_check(KIND_MAC, mac_key(bd0, deep_victim[side]));
      cpu_lookup_check(KIND_MAC, mac_key(bd0, deep_end[side]));
    end
    set_control(7, 8, 0);

    // a move queued behind the learn that displaces its key, with hits meanwhile (DR-2)
    progress("move behind a displacing learn");
    build_pair(vni0, 0, move_pair);
    send(vni0, move_pair.mac, 32'h0909_0909);
    send(vni0, move_pair.victim_mac[0], 32'h0A0A_0A0A);
    for (int i = 0; i < 40; i++) begin
      send(vni0, move_pair.victim_mac[i % 2], (i % 2 == 0) ? 32'h0A0A_0A0A : move_pair.victim_ip[1]);
    end
    settle();
    expect_copies(mac_key(bd0, move_pair.victim_mac[0]), 1, "moved binding");
    expect_copies(mac_key(bd0, move_pair.victim_mac[1]), 1, "second resident");
    expect_copies(move_pair.key, 1, "new binding");

    // Victims are dynamic and rotate. Both buckets hold one static binding and three
    // dynamic ones whose other buckets are free. Four learns share the pair, and the way
    // each new key lands in is the first victim's way.
    progress("victim choice");
    rotation.mac = pair_mac(vni0, 0);
    rotation.key = mac_key(bd0, rotation.mac);
    c = candidates_of(KIND_MAC, rotation.key);
    rotation.bucket[0] = index_a(c);
    rotation.bucket[1] = index_b(c);
    for (int side = 0; side < 2; side++) begin
      for (int way = 0; way < 4; way++) begin
        if (way == side + 1) begin
          place(rotation.bucket[side], way, KIND_MAC, sibling_key(rotation.key, side + 1), rng32(), 1);
        end else begin
          residents.push_back(mac_key(bd0, victim_mac(bd0, rotation.bucket[side], rotation.bucket[1 - side])));
          place(rotation.bucket[side], way, KIND_MAC, residents[residents.size() - 1], rng32(), 0);
        end
      end
    end
    snapshot(rotation.bucket, earlier);
    victim_ways.delete();
    for (int rep = 0; rep < 4; rep++) begin
      logic [59:0] key;
      logic [23:0] vni;
      key = (rep == 0) ? rotation.key : sibling_key(rotation.key, 8 + rep);
      if (bd_vni.exists(key[59:48])) begin
        vni = bd_vni[key[59:48]];
      end else begin
        vni = unknown_vni();
        add_vni(vni, key[59:48]);
      end
      residents.push_back(key);
      send(vni, key[47:0], rng32());
      settle();
      snapshot(rotation.bucket, later);
      for (int slot = 0; slot < 8; slot++) begin
        if (slot == 1 || slot == 6) begin
          if (later[slot] != earlier[slot]) begin
            fail($sformatf("[%0d] static binding in slot %0d was displaced", cycle, slot));
          end
        end else if (later[slot][113:54] == key) begin
          victim_ways[slot % 4] = 1;
        end
      end
      earlier = later;
    end
    foreach (residents[i]) begin
      cpu_lookup_check(KIND_MAC, residents[i]);
    end
    progress($sformatf("victims taken from %0d different ways", victim_ways.num()));
    if (victim_ways.num() < 2) begin
      fail("every displacement took its victim from the same way");
    end

    // Bucket a holds four dynamic residents whose other buckets are free, and bucket b
    // holds four static entries, so each learn has exactly one victim to choose. The way
    // a learn took is refilled before the next one, and four learns take four ways.
    progress("victim rotation");
    empty_pair_keys(vni0, rotation.bucket, learners);
    for (int way = 0; way < 4; way++) begin
      place(rotation.bucket[1], way, KIND_MAC, learners[4 + way], rng32(), 1);
      place(rotation.bucket[0], way, KIND_MAC, mac_key(bd0, victim_mac(bd0, rotation.bucket[0], rotation.bucket[1])), rng32(), 0);
    end
    victim_ways.delete();
    for (int rep = 0; rep < 4; rep++) begin
      int way;
      send(bd_vni[learners[rep][59:48]], learners[rep][47:0], rng32());
      settle();
      cpu_lookup_check(KIND_MAC, learners[rep], 1, 1, 1);
      way = int'(result_info[1:0]);
      if (result_info[2] && bucket_index(result_info[10:8], result_info[23:16]) != rotation.bucket[0]) begin
        fail($sformatf("[%0d] learn %0d did not take a way of bucket a", cycle, rep));
      end
      victim_ways[way] = 1;
      place(rotation.bucket[0], way, KIND_MAC, mac_key(bd0, victim_mac(bd0, rotation.bucket[0], rotation.bucket[1])), rng32(), 0);
    end
    progress($sformatf("four single-choice searches took %0d different ways", victim_ways.num()));
    if (victim_ways.num() != 4) begin
      fail("the victim choice did not rotate through the four ways");
    end

    // Learns into an empty bucket pair take the bucket with more free ways, then bucket a,
    // then the lowest way, and each is written with its hit bit set.
    progress("learns into an empty bucket pair");
    empty_pair_keys(vni0, filled, learners);
    foreach (learners[i]) begin
      send(bd_vni[learners[i][59:48]], learners[i][47:0], rng32());
    end
    settle();
    foreach (learners[i]) begin
      cpu_lookup_check(KIND_MAC, learners[i], 1, 1, 1);
      if (bucket_index(result_info[10:8], result_info[23:16]) != filled[i % 2] || result_info[1:0] != 2'(i / 2)) begin
        fail($sformatf("[%0d] learn %0d into an empty pair went to bank %0d bucket %0d way %0d", cycle, i, result_info[10:8],
                       result_info[23:16], result_info[1:0]));
      end
    end

    // hit bits follow displaced entries: an active one survives, an idle one ages on time
    progress("displaced entries near their age limit");
    build_pair(vni0, 48, hit_pair);
    build_pair(vni0, 48, idle_pair);
    if (verbose) begin
      progress($sformatf("hit pair: new %012h in %0d/%0d, residents %012h %012h", hit_pair.mac, hit_pair.bucket[0], hit_pair.bucket[1],
                         hit_pair.victim_mac[0], hit_pair.victim_mac[1]));
      progress($sformatf("idle pair: new %012h in %0d/%0d, residents %012h %012h", idle_pair.mac, idle_pair.bucket[0], idle_pair.bucket[1],
                         idle_pair.victim_mac[0], idle_pair.victim_mac[1]));
    end
    set_sweep_interval(16);

    // The eight keys of the filled pair are looked up once more and then left idle. At
    // age limit 2 none of them may age out within two passes of that lookup.
    foreach (learners[i]) begin
      send(bd_vni[learners[i][59:48]], learners[i][47:0], sb.records[name_of(KIND_MAC, learners[i])].final_state().value, 1);
    end
    wait_results();
    set_control(2, 8, 1);
    pass_cycles = NUM_BANKS * 256 * 16;
    acted[0] = 0;
    acted[1] = 0;
    polls = 0;
    while (!(acted[0] && acted[1]) && polls < 100) begin
      polls++;
      for (int which = 0; which < 2; which++) begin
        pair_t p;
        int ages[2];
        p = which ? idle_pair : hit_pair;
        if (acted[which]) begin
          continue;
        end
        for (int side = 0; side < 2; side++) begin
          lookup_age(mac_key(bd0, p.victim_mac[side]), ages[side]);
        end
        if (verbose) begin
          progress($sformatf("pair %0d resident ages %0d %0d", which, ages[0], ages[1]));
        end

        // The two reads are hundreds of cycles apart and the sweep can step both buckets
        // between them. Read the first again, and poll once more if it changed, so that
        // unequal ages are never taken for a pair that straddles the sweep position.
        if (ages[0] != ages[1] && ages[0] >= 0 && ages[1] >= 0) begin
          int again;
          lookup_age(mac_key(bd0, p.victim_mac[0]), again);
          if (again != ages[0]) begin
            if (verbose) begin
              progress($sformatf("pair %0d resident 0 stepped during the poll, now at age %0d", which, again));
            end
            continue;
          end
        end

        if (ages[0] < 0 || ages[1] < 0 || ages[0] > 1 || ages[1] > 1) begin
          fail($sformatf("residents at ages %0d and %0d before their displacement", ages[0], ages[1]));
          acted[which] = 1;
        end else if (ages[0] != ages[1] && p.bucket[ages[0] == 1 ? 0 : 1] > p.bucket[ages[0] == 1 ? 1 : 0]) begin
          // The later bucket was stepped before the earlier one, so the pair straddles the
          // sweep position. Restart the later resident at age 0.
          int side;
          side = (ages[0] == 1) ? 0 : 1;
          cpu_write_raw(p.bucket[side] / 256, p.bucket[side] % 256, 3, KIND_MAC, mac_key(bd0, p.victim_mac[side]),
                        p.victim_ip[side], 0);
        end else if (ages[0] == 1 && ages[1] == 1) begin
          if (which == 0) begin
            send(vni0, p.victim_mac[0], p.victim_ip[0]);
            send(vni0, p.victim_mac[1], p.victim_ip[1]);
          end
          send(vni0, p.mac, rng32(), 0, 2);
          wait_results();
          act_cycle[which] = cycle;
          acted[which] = 1;
        end
      end
    end
    if (!(acted[0] && acted[1])) begin
      fail("residents never reached age 1");
    end
    for (int side = 0; side < 2; side++) begin
      kkey_t name;
      name = name_of(KIND_MAC, mac_key(bd0, idle_pair.victim_mac[side]));
      wait_deleted(name, pass_cycles + pass_cycles / 4, deleted);
      if (!deleted) begin
        fail($sformatf("idle resident %0d not aged out within a pass of its displacement", side));
      end else if (sb.records[name].event_cycle < act_cycle[1]) begin
        fail($sformatf("idle resident %0d aged out before its last step", side));
      end
    end
    wait_cycles(pass_cycles / 4);
    for (int side = 0; side < 2; side++) begin
      cpu_lookup_check(KIND_MAC, mac_key(bd0, hit_pair.victim_mac[side]), 0);
    end
    cpu_lookup_check(KIND_MAC, hit_pair.key, 0);
    cpu_lookup_check(KIND_MAC, idle_pair.key, 0);
    sweep_off();
    settle();

    // a failed insert that evicts a filter entry while that key is decided
    progress("filter order across an eviction");
    filter_order(vni0);
    settle();

    // blocked slots at the hand-off: a stream of one blocked key, and K1 behind K9 and deletes
    progress("blocked key in a stream behind a learn");
    handoff_keys(vni0);
    blocked_stream(vni0, 1);
    settle();
    progress("two blocked keys in a stream behind a learn");
    blocked_stream(vni0, 2);
    settle();
    progress("filter keys sent again behind a newer failure");
    held_behind_eviction(vni0);
    progress("blocked keys behind K9's failure and many deletes");
    clears_before_handoff(vni0);
    progress("blocked key behind two failures");
    two_fails_before_handoff(vni0);
    progress("clear marks in every result slot");
    clear_marks_in_every_slot(vni0);
    progress("clear behind a blocked key handed off for its stamp");
    clear_behind_stamp_handoff(vni0);

    // leave the filter empty and the keys to the model's ordinary rules
    cpu_delete(KIND_MAC, mac_key(bd0, handoff_clear.mac), OUTCOME_DONE);
    foreach (handoff_macs[i]) begin
      set_expect_fail(mac_key(bd0, handoff_macs[i]), 0);
    end
    set_expect_fail(mac_key(bd0, handoff_tenth), 0);
    settle();

    // a blocked descriptor that waits at the hand-off across a filter clear
    progress("blocked key across a filter clear");
    blocked_across_clear(vni0);
    settle();
    probe_table(2);
  endtask

  // A LEARN_BLOCKED descriptor waits at the hand-off behind moves that a full notification
  // queue holds back, and a CPU DELETE clears the filter meanwhile. The slot must go back
  // to the engine, which finds the filter empty and fails the key again. Each round makes
  // eight inserts (nine in the first), so the five clears meet the filter's insert count,
  // which the ports do not show, at five different values.
  localparam int CLEAR_ROUNDS = 5;
  localparam int CLEAR_EXTRAS = 7;
  localparam int CLEAR_MOVES = 16;

  task automatic wait_insert_fails(int target, int limit);
    int waited;
    waited = 0;
    while (sb.event_count[EV_INSERT_FAIL] < target && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic blocked_across_clear(logic [23:0] vni);
    logic [11:0] bd;
    logic [47:0] blocked_mac;
    logic [59:0] blocked_key;
    logic [31:0] blocked_ip;
    logic [47:0] extras[CLEAR_EXTRAS];
    flow_t movers[$];
    flow_t spares[$];
    int base;
    int missed;

    // Eight learns of one bridge domain fill a bucket pair, and with a path limit of 1
    // every later key of that pair fails after a one-step search.
    bd = vni_bd[vni];
    reserve_used_buckets();
    blocked_mac = pair_mac(vni, 0);
    blocked_key = mac_key(bd, blocked_mac);
    blocked_ip = rng32();
    set_expect_fail(blocked_key, 1);
    for (int i = 0; i < 8; i++) begin
      logic [47:0] mac;
      mac = mac_sharing(bd, blocked_mac);
      void'(sb.record(name_of(KIND_MAC, mac_key(bd, mac))));
      send(vni, mac, rng32());
    end
    foreach (extras[i]) begin
      extras[i] = mac_sharing(bd, blocked_mac);
      set_expect_fail(mac_key(bd, extras[i]), 1);
    end
    wait_results();
    set_control(7, 1, 0);

    // bindings to move in every round, and one to delete in each
    reserve_used_buckets();
    for (int i = 0; i < CLEAR_MOVES + CLEAR_ROUNDS; i++) begin
      flow_t f;
      f.vni = vni;
      f.mac = pair_mac(vni, 0);
      f.ip = rng32();
      void'(sb.record(name_of(KIND_MAC, mac_key(bd, f.mac))));
      if (i < CLEAR_MOVES) begin
        movers.push_back(f);
      end else begin
        spares.push_back(f);
      end
      send(vni, f.mac, f.ip);
    end
    wait_results();

    missed = 0;
    for (int round = 0; round < CLEAR_ROUNDS; round++) begin
      // fill the filter: the blocked key first, then the seven others
      base = sb.event_count[EV_INSERT_FAIL];
      if (round == 0) begin
        send(vni, blocked_mac, blocked_ip);
      end
      foreach (extras[i]) begin
        send(vni, extras[i], rng32());
      end
      wait_results();
      wait_insert_fails(base + CLEAR_EXTRAS + (round == 0 ? 1 : 0), 2000);
      if (sb.event_count[EV_INSERT_FAIL] != base + CLEAR_EXTRAS + (round == 0 ? 1 : 0)) begin
        fail($sformatf("[%0d] round %0d: %0d INSERT_FAIL while the filter filled", cycle, round,
                       sb.event_count[EV_INSERT_FAIL] - base));
      end

      // With ntf_ready low, eight moves fill the notification queue, four more fill the
      // update queue and the next one holds the hand-off, so the blocked key waits there.
      ntf_policy = 1;
      sb.probe_results.delete();
      foreach (movers[i]) begin
        movers[i].ip = rng32();
        send(vni, movers[i].mac, movers[i].ip);
      end
      send(vni, blocked_mac, blocked_ip, 0, 0, 1);
      wait_results();
      if (sb.probe_results[0] != ST_LEARN_BLOCKED) begin
        fail($sformatf("[%0d] round %0d: the filtered key reported %s", cycle, round, status_name(sb.probe_results[0])));
      end

      // clear the filter under the waiting slot, then let the queue drain
      base = sb.event_count[EV_INSERT_FAIL];
      cpu_delete(KIND_MAC, mac_key(bd, spares[round].mac), OUTCOME_DONE);
      ntf_policy = 0;
      wait_insert_fails(base + 1, 2000);
      if (sb.event_count[EV_INSERT_FAIL] != base + 1 || sb.filter_keys.size() != 1
          || sb.filter_keys[0] != name_of(KIND_MAC, blocked_key)) begin
        fail($sformatf("[%0d] round %0d: the key blocked before the clear was not tried again (%0d INSERT_FAIL)",
                       cycle, round, sb.event_count[EV_INSERT_FAIL] - base));
        missed++;
      end
    end
    progress($sformatf("blocked key tried again after %0d of %0d clears", CLEAR_ROUNDS - missed, CLEAR_ROUNDS));

    // leave the keys to the model's ordinary rules
    set_control(7, 8, 0);
    set_expect_fail(blocked_key, 0);
    foreach (extras[i]) begin
      set_expect_fail(mac_key(bd, extras[i]), 0);
    end
  endtask

  // Keys of the hand-off cases: K1 to K10 between two buckets of static bindings, and
  // dynamic bindings in other buckets, twenty to move, sixteen to delete and one whose
  // delete empties the filter.
  localparam int HANDOFF_MOVES = 20;
  localparam int HANDOFF_ROUNDS = 5;
  localparam int HANDOFF_DELETES[HANDOFF_ROUNDS] = '{1, 6, 8, 12, 16};
  localparam int HANDOFF_SLOTS[HANDOFF_ROUNDS] = '{2, 11, 20, 29, 6};
  localparam int BLOCKED_STREAM = 3000;
  localparam int BLOCKED_RESIDENTS = 64;

  logic [47:0] handoff_macs[9];
  logic [47:0] handoff_tenth;
  flow_t handoff_movers[$];
  flow_t handoff_spares[$];
  flow_t handoff_clear;

  task automatic handoff_keys(logic [23:0] vni);
    logic [11:0] bd;
    int most;
    bd = vni_bd[vni];
    static_pair_macs(vni, handoff_macs);
    handoff_tenth = mac_sharing(bd, handoff_macs[0]);
    set_expect_fail(mac_key(bd, handoff_tenth), 1);

    reserve_used_buckets();
    handoff_movers.delete();
    handoff_spares.delete();
    most = 0;
    foreach (HANDOFF_DELETES[round]) begin
      most = (HANDOFF_DELETES[round] > most) ? HANDOFF_DELETES[round] : most;
    end
    for (int i = 0; i <= HANDOFF_MOVES + most; i++) begin
      flow_t f;
      f.vni = vni;
      f.mac = pair_mac(vni, 0);
      f.ip = rng32();
      cpu_add(KIND_MAC, mac_key(bd, f.mac), f.ip, 0);
      if (i < HANDOFF_MOVES) begin
        handoff_movers.push_back(f);
      end else if (i < HANDOFF_MOVES + most) begin
        handoff_spares.push_back(f);
      end else begin
        handoff_clear = f;
      end
    end
  endtask

  // K1, the oldest filter entry, makes half of a stream that starts behind one learn. Its
  // LEARN_BLOCKED slots must not go to the engine one after another, which would hold the
  // stream to about one descriptor in four. With two keys, K1 and K2 share that half, and
  // the operations that either key's slots take to the engine for their stamps alone must
  // not count toward the stamps of the other key's slots, since none of them can insert.
  flow_t blocked_residents[$];

  task automatic blocked_stream(logic [23:0] vni, int keys);
    logic [11:0] bd;
    flow_t station;
    string text;
    int base_fail;
    int accepted;
    int waited;
    longint first_cycle;
    longint last_cycle;
    int permille;
    int wrong;

    // empty the filter if an earlier stream left it full
    bd = vni_bd[vni];
    text = "";
    if (blocked_residents.size() > 0) begin
      cpu_delete(KIND_MAC, mac_key(bd, handoff_clear.mac), OUTCOME_DONE);
      send(vni, handoff_clear.mac, handoff_clear.ip);
    end

    // K1 to K8 in the filter, K1 oldest
    fill_filter(vni, handoff_macs, text);
    if (text != "") begin
      fail($sformatf("[%0d] blocked stream set-up:%s", cycle, text.substr(0, text.len() - 2)));
    end

    // the hand-off bindings and more added by the CPU as residents
    if (blocked_residents.size() == 0) begin
      blocked_residents = {handoff_movers, handoff_spares};
    end
    while (blocked_residents.size() < BLOCKED_RESIDENTS) begin
      flow_t f;
      f.vni = vni;
      f.mac = pair_mac(vni, 0);
      f.ip = rng32();
      cpu_add(KIND_MAC, mac_key(bd, f.mac), f.ip, 0);
      blocked_residents.push_back(f);
    end

    // one learn, then a blocked key or a resident in every cycle
    station.vni = vni;
    station.mac = pair_mac(vni, 0);
    station.ip = rng32();
    base_fail = sb.event_count[EV_INSERT_FAIL];
    sb.probe_results.delete();
    send(vni, station.mac, station.ip);

    // With two keys, K1 and then K2 follow the learn, so that both meet its operation at the
    // hand-off. Otherwise a stream that opens with K2 alone passes the learn with no key
    // operation held, and the run would depend on the seed.
    for (int i = 0; i < BLOCKED_STREAM; i++) begin
      if (keys > 1 && i < keys) begin
        send(vni, handoff_macs[i], rng32(), 0, 0, 1);
      end else if (rng_below(2) == 0) begin
        send(vni, handoff_macs[(keys > 1) ? rng_below(keys) : 0], rng32(), 0, 0, 1);
      end else begin
        flow_t f;
        f = blocked_residents[rng_below(blocked_residents.size())];
        send(vni, f.mac, f.ip);
      end
    end

    // count the stream from its first acceptance after the learn
    accepted = 0;
    waited = 0;
    first_cycle = 0;
    last_cycle = 0;
    while (accepted <= BLOCKED_STREAM && waited < 100000) begin
      @(posedge core_clk);
      waited++;
      if (desc_valid && desc_ready) begin
        if (accepted == 1) begin
          first_cycle = cycle;
        end
        last_cycle = cycle;
        accepted++;
      end
    end
    if (accepted <= BLOCKED_STREAM) begin
      fail($sformatf("[%0d] %0d of %0d descriptors of the blocked stream accepted", cycle, accepted, BLOCKED_STREAM + 1));
    end
    wait_results();
    permille = int'(longint'(BLOCKED_STREAM) * 1000 / (last_cycle - first_cycle + 1));
    if (keys == 1) begin
      $display("FIGURE blocked_stream_permille %0d", permille);
      progress($sformatf("%0d descriptors in %0d cycles, half of them K1", BLOCKED_STREAM, last_cycle - first_cycle + 1));
    end else begin
      $display("FIGURE two_blocked_keys_permille %0d", permille);
      progress($sformatf("%0d descriptors in %0d cycles, half of them K1 or K2", BLOCKED_STREAM, last_cycle - first_cycle + 1));
    end
    if (permille < 900) begin
      fail($sformatf("rate of a stream with %0d blocked keys is %0d per 1,000 cycles", keys, permille));
    end

    // every blocked descriptor passes without an update
    wrong = 0;
    foreach (sb.probe_results[i]) begin
      if (sb.probe_results[i] != ST_LEARN_BLOCKED) begin
        wrong++;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("[%0d] %0d of %0d descriptors of the blocked keys were not LEARN_BLOCKED", cycle, wrong,
                     sb.probe_results.size()));
    end
    wait_cycles(200);
    if (sb.event_count[EV_INSERT_FAIL] != base_fail) begin
      fail($sformatf("[%0d] %0d INSERT_FAIL during the blocked stream", cycle, sb.event_count[EV_INSERT_FAIL] - base_fail));
    end
  endtask

  // K9 fails and evicts K1, and K1 and K2 follow it while both are still in the filter.
  // K1's slot goes to the engine for its stamp alone, and its operation can insert,
  // since K9's failure ahead of it takes K1 out of the filter. K2's slot must count it, so
  // K2 is tried again too, and INSERT_FAIL must come for K9, K1 and K2 in that order.
  localparam int HELD_GAPS = 4;

  task automatic held_behind_eviction(logic [23:0] vni);
    logic [11:0] bd;
    logic [59:0] keys[9];
    int base_fail;
    bit blocked_both;
    int held;
    int missed;
    string text;

    bd = vni_bd[vni];
    foreach (handoff_macs[i]) begin
      keys[i] = mac_key(bd, handoff_macs[i]);
    end
    held = 0;
    missed = 0;
    for (int gap = 1; gap <= HELD_GAPS; gap++) begin
      text = "";

      // empty the filter, then K1 to K8 fail in turn
      cpu_delete(KIND_MAC, mac_key(bd, handoff_clear.mac), OUTCOME_DONE);
      send(vni, handoff_clear.mac, handoff_clear.ip);
      fill_filter(vni, handoff_macs, text);

      // K9, then K1 after the gap and K2 in the next cycle
      base_fail = sb.event_count[EV_INSERT_FAIL];
      sb.probe_results.delete();
      send(vni, handoff_macs[8], rng32(), 0, 0, 1);
      send(vni, handoff_macs[0], rng32(), 0, gap - 1, 1);
      send(vni, handoff_macs[1], rng32(), 0, 0, 1);
      wait_results();
      wait_insert_fails(base_fail + 3, 2000);
      if (sb.probe_results[0] != ST_LEARN) begin
        text = {text, $sformatf(" K9 reported %s,", status_name(sb.probe_results[0]))};
      end
      for (int i = 1; i < 3; i++) begin
        if (sb.probe_results[i] != ST_LEARN && sb.probe_results[i] != ST_LEARN_BLOCKED) begin
          text = {text, $sformatf(" K%0d reported %s,", i, status_name(sb.probe_results[i]))};
        end
      end
      blocked_both = sb.probe_results[1] == ST_LEARN_BLOCKED && sb.probe_results[2] == ST_LEARN_BLOCKED;

      // the filter as the notifications left it: K4 to K9, K1, K2
      if (sb.event_count[EV_INSERT_FAIL] != base_fail + 3 || sb.filter_keys.size() != 8
          || sb.filter_keys[5] != name_of(KIND_MAC, keys[8]) || sb.filter_keys[6] != name_of(KIND_MAC, keys[0])
          || sb.filter_keys[7] != name_of(KIND_MAC, keys[1])) begin
        text = {text, $sformatf(" %0d INSERT_FAIL (filter %s), expected K9, K1 and K2,", sb.event_count[EV_INSERT_FAIL] - base_fail,
                                filter_text(keys))};
      end

      // the filter as descriptors see it: every key blocked but K3
      sb.probe_results.delete();
      foreach (handoff_macs[i]) begin
        send(vni, handoff_macs[i], rng32(), 1, 4, 1);
      end
      wait_results();
      foreach (sb.probe_results[i]) begin
        if (sb.probe_results[i] != ((i == 2) ? ST_MISS_NO_LEARN : ST_LEARN_BLOCKED)) begin
          text = {text, $sformatf(" probe of K%0d %s,", i + 1, status_name(sb.probe_results[i]))};
        end
      end

      // The check above judges the keys, so the model's count of blocked attempts starts again.
      foreach (keys[i]) begin
        sb.records[name_of(KIND_MAC, keys[i])].fail_attempts = 0;
      end
      if (text != "") begin
        fail($sformatf("[%0d] K1 and K2 behind K9 at gap %0d:%s", cycle, gap, text.substr(0, text.len() - 2)));
        missed++;
      end

      // Count the round after its last wait. An increment made before the waits of this loop
      // was read back as 0 after the loop in a Verilator 5.046 build.
      if (blocked_both) begin
        held++;
      end
    end
    progress($sformatf("INSERT_FAIL for K9, K1 and K2 at %0d of %0d gaps, with K1 and K2 blocked at %0d", HELD_GAPS - missed,
                       HELD_GAPS, held));
    if (held == 0) begin
      fail("K1 and K2 never reached the hand-off blocked, so no operation was held");
    end
  endtask

  // K1 is blocked behind twenty moves that a full notification queue holds, with K9's
  // learn between them, and the CPU deletes bindings meanwhile. K9 fails first and evicts
  // K1, and the deletes only empty the filter further, so K1 must give INSERT_FAIL again
  // however many deletes come before its hand-off. K8 follows K1. Its filter entry is the
  // newest, so only the clear can send it back to the engine, and hits ahead of the moves
  // place it in each group of eight result slots in turn.
  task automatic clears_before_handoff(logic [23:0] vni);
    logic [11:0] bd;
    logic [59:0] keys[9];
    int base_fail;
    int base_move;
    int pad;
    int missed[$];
    string text;

    bd = vni_bd[vni];
    foreach (handoff_macs[i]) begin
      keys[i] = mac_key(bd, handoff_macs[i]);
    end
    foreach (HANDOFF_DELETES[round]) begin
      int deletes;
      deletes = HANDOFF_DELETES[round];
      text = "";

      // empty the filter, then K1 to K8 fail in turn
      cpu_delete(KIND_MAC, mac_key(bd, handoff_clear.mac), OUTCOME_DONE);
      send(vni, handoff_clear.mac, handoff_clear.ip);
      fill_filter(vni, handoff_macs, text);

      // hits, twenty moves, K9, K1 and K8 with ntf_ready low
      ntf_policy = 1;
      base_fail = sb.event_count[EV_INSERT_FAIL];
      base_move = sb.event_count[EV_MOVE];
      pad = int'((longint'(HANDOFF_SLOTS[round]) - sb.accept_count - HANDOFF_MOVES - 2) % 32);
      pad = (pad + 32) % 32;
      for (int i = 0; i < pad; i++) begin
        send(vni, handoff_movers[i % HANDOFF_MOVES].mac, handoff_movers[i % HANDOFF_MOVES].ip);
      end
      sb.probe_results.delete();
      foreach (handoff_movers[i]) begin
        handoff_movers[i].ip = rng32();
        send(vni, handoff_movers[i].mac, handoff_movers[i].ip, 0, 0, 1);
      end
      send(vni, handoff_macs[8], rng32(), 0, 0, 1);
      send(vni, handoff_macs[0], rng32(), 0, 1, 1);
      send(vni, handoff_macs[7], rng32(), 0, 0, 1);
      wait_results();
      foreach (sb.probe_results[i]) begin
        int expected;
        expected = (i < HANDOFF_MOVES) ? ST_MOVE : (i == HANDOFF_MOVES) ? ST_LEARN : ST_LEARN_BLOCKED;
        if (sb.probe_results[i] != expected) begin
          text = {text, $sformatf(" descriptor %0d reported %s,", i + 1, status_name(sb.probe_results[i]))};
        end
      end

      // delete while K1 and K8 wait behind the hand-off, then let the queue drain
      for (int i = 0; i < deletes; i++) begin
        cpu_delete(KIND_MAC, mac_key(bd, handoff_spares[i].mac), OUTCOME_DONE);
      end
      ntf_policy = 0;
      wait_insert_fails(base_fail + 3, 4000);
      if (sb.event_count[EV_MOVE] != base_move + HANDOFF_MOVES) begin
        text = {text, $sformatf(" %0d MOVE,", sb.event_count[EV_MOVE] - base_move)};
      end
      if (sb.event_count[EV_INSERT_FAIL] != base_fail + 3 || sb.filter_keys.size() != 3
          || sb.filter_keys[0] != name_of(KIND_MAC, keys[8]) || sb.filter_keys[1] != name_of(KIND_MAC, keys[0])
          || sb.filter_keys[2] != name_of(KIND_MAC, keys[7])) begin
        text = {text, $sformatf(" %0d INSERT_FAIL (%s), expected K9, K1 and K8,", sb.event_count[EV_INSERT_FAIL] - base_fail,
                                filter_text(keys))};
        missed.push_back(deletes);
      end

      // The check above judges the keys, so the model's count of blocked attempts starts again.
      foreach (keys[i]) begin
        sb.records[name_of(KIND_MAC, keys[i])].fail_attempts = 0;
      end
      if (text != "") begin
        fail($sformatf("[%0d] K1 and K8 behind %0d deletes:%s", cycle, deletes, text.substr(0, text.len() - 2)));
      end
      progress($sformatf("%0d deletes before the hand-off, K8 at slot %0d: INSERT_FAIL for %s", deletes, HANDOFF_SLOTS[round],
                         filter_text(keys)));

      // learn the deleted bindings again
      for (int i = 0; i < deletes; i++) begin
        send(vni, handoff_spares[i].mac, handoff_spares[i].ip);
      end
      settle();
    end
    if (missed.size() > 0) begin
      string counts;
      counts = "";
      foreach (missed[i]) begin
        counts = {counts, $sformatf(" %0d", missed[i])};
      end
      progress($sformatf("blocked keys not tried again after%s deletes", counts));
    end
  endtask

  // K9 and K10 fail after K1 is decided and before K1 reaches the hand-off, with five
  // moves still ahead of it. The filter's count has then passed K1's stamp, so K1 must go
  // back to the engine although no clear came.
  task automatic two_fails_before_handoff(logic [23:0] vni);
    logic [11:0] bd;
    logic [59:0] keys[9];
    int base_fail;
    string text;

    bd = vni_bd[vni];
    foreach (handoff_macs[i]) begin
      keys[i] = mac_key(bd, handoff_macs[i]);
    end
    text = "";
    cpu_delete(KIND_MAC, mac_key(bd, handoff_clear.mac), OUTCOME_DONE);
    send(vni, handoff_clear.mac, handoff_clear.ip);
    fill_filter(vni, handoff_macs, text);

    // thirteen moves, K9, K10, seven moves and K1 with ntf_ready low
    ntf_policy = 1;
    base_fail = sb.event_count[EV_INSERT_FAIL];
    sb.probe_results.delete();
    foreach (handoff_movers[i]) begin
      handoff_movers[i].ip = rng32();
      send(vni, handoff_movers[i].mac, handoff_movers[i].ip, 0, 0, 1);
      if (i == 12) begin
        send(vni, handoff_macs[8], rng32(), 0, 0, 1);
        send(vni, handoff_tenth, rng32(), 0, 0, 1);
      end
    end
    send(vni, handoff_macs[0], rng32(), 0, 0, 1);
    wait_results();
    foreach (sb.probe_results[i]) begin
      int expected;
      expected = (i == 13 || i == 14) ? ST_LEARN : (i == HANDOFF_MOVES + 2) ? ST_LEARN_BLOCKED : ST_MOVE;
      if (sb.probe_results[i] != expected) begin
        text = {text, $sformatf(" descriptor %0d reported %s,", i + 1, status_name(sb.probe_results[i]))};
      end
    end
    ntf_policy = 0;
    wait_insert_fails(base_fail + 3, 4000);
    if (sb.event_count[EV_INSERT_FAIL] != base_fail + 3 || sb.filter_keys.size() != 8
        || sb.filter_keys[7] != name_of(KIND_MAC, keys[0])) begin
      text = {text, $sformatf(" %0d INSERT_FAIL, expected K9, K10 and K1,", sb.event_count[EV_INSERT_FAIL] - base_fail)};
    end
    foreach (keys[i]) begin
      sb.records[name_of(KIND_MAC, keys[i])].fail_attempts = 0;
    end
    if (text != "") begin
      fail($sformatf("[%0d] K1 behind two failures:%s", cycle, text.substr(0, text.len() - 2)));
    end
    settle();

    // empty the filter
    cpu_delete(KIND_MAC, mac_key(bd, handoff_clear.mac), OUTCOME_DONE);
    send(vni, handoff_clear.mac, handoff_clear.ip);
    settle();
  endtask

  // K6, K7 and K8 alone in the filter wait deep behind twenty held moves while a delete
  // clears it. Their stamps stay beyond the five operations that can be pending at the
  // hand-off, so only each slot's clear mark sends them back, and eleven rounds place
  // them in all 32 result slots.
  localparam int MARK_ROUNDS = 11;

  task automatic clear_marks_in_every_slot(logic [23:0] vni);
    logic [11:0] bd;
    logic [59:0] keys[9];
    int base_fail;
    int pad;
    int missed;
    string text;

    bd = vni_bd[vni];
    foreach (handoff_macs[i]) begin
      keys[i] = mac_key(bd, handoff_macs[i]);
    end

    // the filter holds K6, K7 and K8 only
    base_fail = sb.event_count[EV_INSERT_FAIL];
    for (int k = 5; k < 8; k++) begin
      send(vni, handoff_macs[k], rng32(), 0, 30);
    end
    wait_results();
    wait_insert_fails(base_fail + 3, 2000);

    missed = 0;
    for (int round = 0; round < MARK_ROUNDS; round++) begin
      text = "";
      ntf_policy = 1;
      base_fail = sb.event_count[EV_INSERT_FAIL];
      pad = int'((longint'(3 * round) - sb.accept_count - HANDOFF_MOVES) % 32);
      pad = (pad + 32) % 32;
      for (int i = 0; i < pad; i++) begin
        send(vni, handoff_movers[i % HANDOFF_MOVES].mac, handoff_movers[i % HANDOFF_MOVES].ip);
      end
      sb.probe_results.delete();
      foreach (handoff_movers[i]) begin
        handoff_movers[i].ip = rng32();
        send(vni, handoff_movers[i].mac, handoff_movers[i].ip);
      end
      for (int k = 5; k < 8; k++) begin
        send(vni, handoff_macs[k], rng32(), 0, 0, 1);
      end
      wait_results();
      foreach (sb.probe_results[i]) begin
        if (sb.probe_results[i] != ST_LEARN_BLOCKED) begin
          text = {text, $sformatf(" K%0d reported %s,", i + 6, status_name(sb.probe_results[i]))};
        end
      end

      // clear under the waiting slots, then let the queue drain
      cpu_delete(KIND_MAC, mac_key(bd, handoff_spares[round].mac), OUTCOME_DONE);
      ntf_policy = 0;
      wait_insert_fails(base_fail + 3, 4000);
      if (sb.event_count[EV_INSERT_FAIL] != base_fail + 3 || sb.filter_keys.size() != 3) begin
        text = {text, $sformatf(" INSERT_FAIL for %s, expected K6, K7 and K8,", filter_text(keys))};
        missed++;
      end
      foreach (keys[i]) begin
        sb.records[name_of(KIND_MAC, keys[i])].fail_attempts = 0;
      end
      if (text != "") begin
        fail($sformatf("[%0d] K6 to K8 from slot %0d across a clear:%s", cycle, 3 * round, text.substr(0, text.len() - 2)));
      end
    end
    progress($sformatf("K6 to K8 tried again after a clear in %0d of %0d rounds", MARK_ROUNDS - missed, MARK_ROUNDS));

    // learn the deleted bindings again
    for (int round = 0; round < MARK_ROUNDS; round++) begin
      send(vni, handoff_spares[round].mac, handoff_spares[round].ip);
    end
    settle();
  endtask

  // K1 is handed off for its stamp behind A's learn, and a CPU DELETE of a static binding in
  // K1's buckets clears the filter after A's operation and before the engine takes D1's. D2
  // of K1 passes the hand-off while D1's operation still waits, so the engine must judge D1
  // by its stamp. K1 may end absent (the clear after D2) or at D2's address (the clear
  // before D2), never at D1's. The DELETE rises at a fixed cfg edge and A and D2 are swept
  // around it. In this range K1 ends absent only where D2 passed with D1 waiting, so those
  // points count as the window.
  localparam int STAMP_A_FIRST = 14;
  localparam int STAMP_A_LAST = 20;
  localparam int STAMP_D2_FIRST = 12;
  localparam int STAMP_D2_LAST = 20;

  task automatic clear_behind_stamp_handoff(logic [23:0] vni);
    logic [11:0] bd;
    logic [59:0] key;
    logic [59:0] neighbour;
    logic [31:0] first_ip;
    logic [31:0] second_ip;
    logic [47:0] station;
    cand_t c;
    int outcome;
    int lookup_outcome;
    int base_move;
    int base_fail;
    int points;
    int window;
    int learned;
    int moved;
    longint accepted[3];
    longint command_rise;
    string text;
    string verdict;

    bd = vni_bd[vni];
    key = mac_key(bd, handoff_macs[0]);
    c = candidates_of(KIND_MAC, key);
    neighbour = sibling_key(key, 1);
    points = 0;
    window = 0;
    learned = 0;
    moved = 0;

    // empty the filter
    cpu_delete(KIND_MAC, mac_key(bd, handoff_clear.mac), OUTCOME_DONE);
    send(vni, handoff_clear.mac, handoff_clear.ip);
    wait_results();

    for (int a_gap = STAMP_A_FIRST; a_gap <= STAMP_A_LAST; a_gap += 2) begin
      for (int d2_gap = STAMP_D2_FIRST; d2_gap <= STAMP_D2_LAST; d2_gap += 2) begin
        text = "";
        fill_filter(vni, handoff_macs, text);
        station = pair_mac(vni, 0);
        first_ip = rng32();
        second_ip = first_ip ^ 32'h0102_0000;
        stage_key(KIND_MAC, neighbour, 0, 0);
        sb.records[name_of(KIND_MAC, key)].loose = 1;
        base_move = sb.event_count[EV_MOVE];
        base_fail = sb.event_count[EV_INSERT_FAIL];

        // DELETE two cfg edges on, and A, D1 and D2 from the first
        @(posedge cfg_clk);
        fork
          begin
            @(posedge cfg_clk);
            run_command(CMD_DELETE, outcome);
          end
          begin
            int count;
            send(vni, station, rng32(), 0, a_gap);
            send(vni, handoff_macs[0], first_ip);
            send(vni, handoff_macs[0], second_ip, 0, d2_gap);
            count = 0;
            command_rise = -1;
            while (count < 3 || command_rise < 0) begin
              @(posedge core_clk);
              if (desc_valid && desc_ready) begin
                accepted[count] = cycle;
                count++;
              end
              if (command_rise < 0 && reg_req && reg_addr == ADDR_COMMAND) begin
                command_rise = cycle;
              end
            end
            wait_results();
          end
        join
        sb.note_delete(KIND_MAC, neighbour, outcome, OUTCOME_DONE);
        wait_cycles(200);

        // judge K1 against the three places of the clear
        command(key_request(CMD_LOOKUP, KIND_MAC, key, 0, 0, 1), lookup_outcome);
        verdict = "";
        if (lookup_outcome == OUTCOME_NOT_FOUND && sb.event_count[EV_MOVE] == base_move) begin
          verdict = "absent";
          window++;
        end else if (lookup_outcome == OUTCOME_DONE && result_entry[53:22] == second_ip) begin
          if (sb.event_count[EV_MOVE] == base_move) begin
            verdict = "at D2's address, learned";
            learned++;
          end else if (sb.event_count[EV_MOVE] == base_move + 1) begin
            verdict = "at D2's address, moved";
            moved++;
          end
        end else if (lookup_outcome == OUTCOME_DONE && result_entry[53:22] == first_ip) begin
          verdict = "at D1's address";
          window++;
        end
        if (verdict == "" || verdict == "at D1's address") begin
          text = {text, $sformatf(" K1 %s (LOOKUP outcome %0d, %0d MOVE),", (verdict == "") ? "wrong" : verdict,
                                  lookup_outcome, sb.event_count[EV_MOVE] - base_move)};
        end
        if (sb.event_count[EV_INSERT_FAIL] != base_fail) begin
          text = {text, $sformatf(" %0d INSERT_FAIL,", sb.event_count[EV_INSERT_FAIL] - base_fail)};
        end
        points++;
        progress($sformatf("A %0d and D2 %0d cycles from the DELETE: K1 %s", accepted[0] - command_rise,
                           accepted[2] - command_rise, (verdict == "") ? "wrong" : verdict));
        if (text != "") begin
          fail($sformatf("[%0d] clear with A %0d and D2 %0d cycles from the DELETE:%s", cycle, accepted[0] - command_rise,
                         accepted[2] - command_rise, text.substr(0, text.len() - 2)));
        end

        // put the static binding back with K1 gone
        if (lookup_outcome == OUTCOME_DONE) begin
          cpu_delete(KIND_MAC, key, OUTCOME_DONE);
        end
        sb.resolve_by_probe(sb.records[name_of(KIND_MAC, key)], ST_MISS_NO_LEARN, 0);
        sb.records[name_of(KIND_MAC, key)].fail_attempts = 0;
        place(index_a(c), 0, KIND_MAC, neighbour, rng32(), 1);
      end
    end
    progress($sformatf("%0d of %0d points met the window, %0d learned D2's address and %0d moved K1 to it", window,
                       points, learned, moved));
    if (window == 0) begin
      fail("no point passed D2 with D1's operation waiting across the clear");
    end
  endtask

  // the hand-off keys in the model's filter, oldest first
  function automatic string filter_text(logic [59:0] keys[9]);
    string text;
    text = "";
    foreach (sb.filter_keys[i]) begin
      string label;
      label = "other";
      foreach (keys[k]) begin
        if (sb.filter_keys[i] == name_of(KIND_MAC, keys[k])) begin
          label = $sformatf("K%0d", k + 1);
        end
      end
      text = {text, (i > 0) ? " " : "", label};
    end
    return text;
  endfunction

  // ---------------------------------------------------------------------------------------
  // sweep: scrub and ECC deletes (DR-11, DR-12), a hit next to a sweep read (DR-5),
  // aging under notification back-pressure (DR-6)
  // ---------------------------------------------------------------------------------------

  typedef struct {
    logic kind;
    logic [59:0] key;
    logic [31:0] value;
    logic is_static;
    int index;
    int way;
    int flip_a;
    int flip_b;
  } planted_t;

  task automatic plant(ref planted_t list[$], input logic kind, input logic [59:0] key, input logic [31:0] value,
                       input logic is_static, input int way, input int flip_a, input int flip_b);
    planted_t p;
    cand_t c;
    key_record r;
    bit uncorrectable;
    c = candidates_of(kind, key);
    p.kind = kind;
    p.key = key;
    p.value = value;
    p.is_static = is_static;
    p.index = index_a(c);
    p.way = way;
    p.flip_a = flip_a;
    p.flip_b = flip_b;
    uncorrectable = flip_a >= 0 && flip_b >= 0;
    forget_way(p.index, way);
    cpu_write_raw(p.index / 256, p.index % 256, way, kind, key, value, is_static, flip_a, flip_b, !uncorrectable);
    if (uncorrectable) begin
      r = sb.record(name_of(kind, key));
      r.expect_ecc = 1;
      r.ecc_value = value;
    end
    list.push_back(p);
  endtask

  // READ_RAW of a planted entry, before or after the sweep scrubbed it
  task automatic check_planted(planted_t p, bit scrubbed);
    logic [119:0] expected;
    logic [127:0] stored;
    bit uncorrectable;
    cpu_read_raw(p.index / 256, p.index % 256, p.way);
    uncorrectable = p.flip_a >= 0 && p.flip_b >= 0;
    expected = entry_data(p.kind, p.is_static, 0, p.key, p.value);
    if (scrubbed && uncorrectable) begin
      if (result_entry != 0 || result_info[5:2] != 0) begin
        fail($sformatf("[%0d] uncorrectable entry not cleared: %030h info %08h", cycle, result_entry, result_info));
      end
      return;
    end
    if (uncorrectable) begin
      stored = {8'd0, expected};
      stored[p.flip_a] = ~stored[p.flip_a];
      stored[p.flip_b] = ~stored[p.flip_b];
      if (result_entry != stored[119:0] || result_info[4] != 1 || result_info[3] != 0 || result_info[2] != stored[119]) begin
        fail($sformatf("[%0d] uncorrectable entry read as %030h info %08h", cycle, result_entry, result_info));
      end
      return;
    end
    if (scrubbed) begin
      expected[116:114] = result_entry[116:114];
    end
    if (result_entry != expected || result_info[4:2] != {1'b0, !scrubbed && p.flip_a >= 0, 1'b1}) begin
      fail($sformatf("[%0d] %s entry read as %030h info %08h, expected %030h", cycle, scrubbed ? "scrubbed" : "corrected",
                     result_entry, result_info, expected));
    end
  endtask

  function automatic bit ecc_pending();
    foreach (sb.records[name]) begin
      if (sb.records[name].expect_ecc) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Hamming position of data bit i: the i-th integer from 3 up that is not a power of two
  function automatic int hamming_position(int index);
    int position;
    int count;
    position = 2;
    count = -1;
    while (count < index) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        count++;
      end
    end
    return position;
  endfunction

  // data bit at a Hamming position
  function automatic int data_index(int position);
    for (int i = 0; i < 120; i++) begin
      if (hamming_position(i) == position) begin
        return i;
      end
    end
    fail($sformatf("position %0d holds no data bit", position));
    return 0;
  endfunction

  // WRITE_RAW again at the staged key and location with other codeword bits inverted
  task automatic rewrite_flipped(int flip_a, int flip_b = -1);
    cpu_request_t request;
    int outcome;
    request = empty_request();
    request.op = CMD_WRITE_RAW;
    request.with_flip = 1;
    request.flip = {16'd0, flip_b >= 0, 7'(flip_b), flip_a >= 0, 7'(flip_a)};
    command(request, outcome);
    flip_staged = request.flip;
    if (outcome != OUTCOME_DONE) begin
      fail($sformatf("[%0d] WRITE_RAW with flips %0d %0d: outcome %0d", cycle, flip_a, flip_b, outcome));
    end
  endtask

  // One position in each syndrome group of even parity. For any single inverted bit of a
  // group or pattern constant of the decoder, one of them is left uncorrected or brings a
  // second inversion at a data bit. A lookup compares without the decoder, so every one
  // is read back with READ_RAW.
  int single_positions[8] = '{3, 25, 41, 49, 73, 82, 100, 127};

  // Data bit of one of sixteen field pairs. Counting valid, kind and the key as one field
  // with two spare places below key bit 0, each pair puts one bit in the lower and one in
  // the upper half, and the sixteen together put a bit in every aligned pair of neighbours.
  function automatic int field_pair_bit(int pair, int side);
    int place;
    place = 2 * (pair + 1 + 15 * side) + (pair + side) % 2;
    if (place >= 62) begin
      return 56 + place;
    end
    return 52 + place;
  endfunction

  // Keep raw writes off the buckets of VNI mappings. The bench goes on sending on every VNI
  // it has added, the fence VNI among them, and an overwritten mapping turns each of those
  // descriptors into a VNI_MISS.
  function automatic bit vni_bucket(int index);
    foreach (sb.records[name]) begin
      if (name[60] == KIND_VNI && has_bucket(candidates_of(KIND_VNI, name[59:0]), index)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic logic [47:0] mac_off_vnis(logic [11:0] bd);
    logic [47:0] mac;
    do begin
      mac = random_mac();
    end while (vni_bucket(index_a(candidates_of(KIND_MAC, mac_key(bd, mac)))));
    return mac;
  endfunction

  // A binding in one way of one bank, written with pairs of inverted bits over the zero
  // field and the check bits and over the compared field, then with single inverted bits
  // over the syndrome groups. The bank picks two of the sixteen field pairs.
  task automatic codeword_errors(logic [23:0] vni, int bank, int way);
    logic [47:0] mac;
    logic [31:0] value;
    logic [59:0] key;
    key_record r;
    cand_t c;
    do begin
      mac = random_mac();
      key = mac_key(vni_bd[vni], mac);
      c = candidates_of(KIND_MAC, key);
    end while (int'(c.bank_a) != bank || reserved.exists(index_a(c)) || sb.records.exists(name_of(KIND_MAC, key))
               || vni_bucket(index_a(c)));
    value = rng32();
    forget_way(index_a(c), way);
    r = sb.record(name_of(KIND_MAC, key));
    cpu_write_raw(bank, c.bucket_a, way, KIND_MAC, key, value, 0);

    // pairs must be uncorrectable, so a stored bit stuck at 0 shows as a hit
    for (int pair = 0; pair < 15; pair++) begin
      int first;
      first = (pair < 11) ? 2 * pair : 120 + 2 * (pair - 11);
      rewrite_flipped(first, first + 1);
      sb.outside_change(r, make_state(0, 0, 0));
      send(vni, mac, value, 1);
      wait_results();
    end

    // two inverted bits inside the compared field must not match either
    for (int pair = 2 * bank; pair < 2 * bank + 2; pair++) begin
      rewrite_flipped(field_pair_bit(pair, 0), field_pair_bit(pair, 1));
      send(vni, mac, value, 1);
      wait_results();
    end

    // single errors, read back at the staged location
    sb.outside_change(r, make_state(1, 0, value));
    foreach (single_positions[i]) begin
      int index;
      int outcome;
      cpu_request_t request;
      index = data_index(single_positions[i]);
      rewrite_flipped(index);
      send(vni, mac, value, 1);
      wait_results();
      request = empty_request();
      request.op = CMD_READ_RAW;
      request.read_results = 1;
      command(request, outcome);
      if (outcome != OUTCOME_DONE || result_entry != entry_data(KIND_MAC, 0, 0, key, value) || result_info[4:2] != 3'b011) begin
        fail($sformatf("[%0d] bank %0d way %0d with data bit %0d inverted: %030h info %08h", cycle, bank, way,
                       index, result_entry, result_info));
      end
    end
  endtask

  // reserve every bucket that a key of the model may use
  function automatic void reserve_used_buckets();
    foreach (sb.records[name]) begin
      cand_t used;
      used = candidates_of(name[60], name[59:0]);
      reserved[index_a(used)] = 1;
      reserved[index_b(used)] = 1;
    end
  endfunction

  localparam int LATE_KEYS = 18;
  // The first key is looked up at once. Its two lookups must both reach the bank before
  // the key's delete, in the few cycles between the step's scrub reads and its writes.
  localparam int LATE_FIRST = 0;

  task automatic late_step(logic [23:0] vni);
    logic [11:0] bd;
    flow_t keys[LATE_KEYS];
    logic [59:0] markers[LATE_KEYS];
    int statuses[LATE_KEYS];
    bit aged[LATE_KEYS];
    bit handled[LATE_KEYS];
    int spacing;
    int count;
    int waited;
    int hits;
    int between;
    int past_delete;
    bd = vni_bd[vni];
    spacing = NUM_BANKS * 256 / LATE_KEYS;
    reserve_used_buckets();

    // place scrubbed companions, the key and the marker one bucket earlier
    for (int j = 0; j < LATE_KEYS; j++) begin
      cand_t c;
      int index;
      logic [59:0] key;
      do begin
        keys[j].vni = vni;
        keys[j].mac = random_mac();
        keys[j].ip = rng32();
        key = mac_key(bd, keys[j].mac);
        c = candidates_of(KIND_MAC, key);
        index = index_a(c);
      end while (index % 256 == 0 || index < j * spacing || index >= j * spacing + spacing / 2
                 || reserved.exists(index) || reserved.exists(index - 1) || index_b(c) == index - 1
                 || sb.records.exists(name_of(KIND_MAC, key)));
      reserved[index] = 1;
      reserved[index - 1] = 1;
      for (int way = 1; way < 3; way++) begin
        cpu_write_raw(index / 256, index % 256, way, KIND_MAC, sibling_key(key, way), rng32(), 1, 60 + j);
      end
      cpu_write_raw(index / 256, index % 256, 3, KIND_MAC, key, keys[j].ip, 0);
      markers[j] = mac_key(bd, mac_in_bucket(bd, index - 1, index_b(c)));
      cpu_write_raw((index - 1) / 256, (index - 1) % 256, 3, KIND_MAC, markers[j], rng32(), 0);
      handled[j] = 0;
    end

    // one pass: each marker's AGE starts the lookup of its key
    sb.allow_late_miss = 1;
    sb.late_miss_count = 0;
    set_control(1, 8, 1);
    count = 0;
    waited = 0;
    while (count < LATE_KEYS && waited < NUM_BANKS * 256 * 20) begin
      @(posedge core_clk);
      waited++;
      for (int j = 0; j < LATE_KEYS; j++) begin
        if (!handled[j] && sb.records[name_of(KIND_MAC, markers[j])].event_cycle >= 0) begin
          kkey_t name;
          name = name_of(KIND_MAC, mac_key(bd, keys[j].mac));
          wait_cycles(LATE_FIRST + j);
          sb.probe_results.delete();
          send(vni, keys[j].mac, keys[j].ip, 0, 0, 1);
          send(vni, keys[j].mac, keys[j].ip, 0, 3, 1);
          wait_results();
          wait_cycles(60);
          statuses[j] = (sb.probe_results[0] == ST_HIT) ? sb.probe_results[1] : sb.probe_results[0];
          aged[j] = sb.records[name].event_cycle >= 0;
          if (sb.probe_results[0] == ST_HIT && aged[j]) begin
            fail($sformatf("[%0d] late key %0d aged out although its lookup at offset %0d hit", cycle, j, LATE_FIRST + j));
          end
          handled[j] = 1;
          count++;
        end
      end
    end
    if (count < LATE_KEYS) begin
      fail($sformatf("only %0d of %0d markers aged out", count, LATE_KEYS));
    end
    sweep_off();
    settle();

    // every key is still resident, whatever its lookup reported
    hits = 0;
    between = 0;
    past_delete = 0;
    for (int j = 0; j < LATE_KEYS; j++) begin
      logic [59:0] key;
      key = mac_key(bd, keys[j].mac);
      expect_binding(key, keys[j].ip, $sformatf("late key %0d", j));
      sb.resolve_by_probe(sb.records[name_of(KIND_MAC, key)], ST_HIT, keys[j].ip);
      if (statuses[j] == ST_HIT) begin
        hits++;
      end else if (!aged[j]) begin
        between++;
      end else begin
        past_delete++;
      end
      if (verbose) begin
        progress($sformatf("late key at offset %0d: %s%s", LATE_FIRST + j, status_name(statuses[j]),
                           aged[j] ? ", aged out and learned again" : ""));
      end
    end
    progress($sformatf("late lookups: %0d hit, %0d missed between delete and write-back, %0d after the delete", hits, between, past_delete));
    progress($sformatf("%0d misses accepted without AGE", sb.late_miss_count));
    if (hits == 0) begin
      fail("no late lookup came before the key's delete");
    end
    if (past_delete == 0) begin
      fail("the late lookups did not reach past the key's delete");
    end
    sb.allow_late_miss = 0;
  endtask

  // The inverse of a lost VNI mapping is planted too. It needs a free VNI and bridge domain,
  // and a bucket apart from the scrubbed mapping's, since both use way 1.
  function automatic bit inverse_free(logic [23:0] vni, logic [11:0] bd, logic [23:0] vni_scrub, logic [11:0] bd_scrub);
    logic [23:0] inverse_vni;
    logic [11:0] inverse_bd;
    int index;
    inverse_vni = ~vni;
    inverse_bd = ~bd;
    index = index_a(candidates_of(KIND_VNI, vni_key(inverse_vni)));
    return !vni_bd.exists(inverse_vni) && inverse_vni != vni_scrub && !bd_vni.exists(inverse_bd) && inverse_bd != bd_scrub
           && !vni_bucket(index) && index != index_a(candidates_of(KIND_VNI, vni_key(vni_scrub)));
  endfunction

  // first AGE of each racer, kept before a later AGE can overwrite it
  function automatic void note_first_ages(ref logic [59:0] racers[$], ref longint first_ages[13]);
    foreach (racers[j]) begin
      if (first_ages[j] < 0 && sb.records[name_of(KIND_MAC, racers[j])].event_cycle >= 0) begin
        first_ages[j] = sb.records[name_of(KIND_MAC, racers[j])].event_cycle;
      end
    end
  endfunction

  task automatic test_sweep();
    int waited;
    longint enabled;
    longint first_mark;
    longint last_mark;
    int first_index;
    int last_index;
    int steps;
    flow_t flows[$];
    planted_t planted[$];
    logic [23:0] vni0;
    logic [11:0] bd0;
    logic [23:0] vni_scrub;
    logic [11:0] bd_scrub;
    logic [23:0] vni_lost;
    logic [11:0] bd_lost;
    logic [23:0] vni_inverse;
    logic [11:0] bd_inverse;
    logic [59:0] racers[$];
    logic [59:0] markers[$];
    longint marks[$];
    longint times[$];
    int owners[$];
    longint last_sent[13];
    longint first_ages[13];
    int pass_cycles;
    bit deleted;
    flow_t f;
    logic [59:0] key;
    logic [59:0] marker;
    logic [59:0] follower;
    longint mark;
    cand_t c;
    int index;
    key_record r;

    start_up();
    add_vnis(4);
    vni0 = vni_list[0];
    bd0 = vni_bd[vni0];
    learn_flows(flows, 32);
    settle();

    // inverted codeword bits in every way of every bank
    progress("codeword errors in every way");
    cpu_delay_max = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int way = 0; way < 4; way++) begin
        codeword_errors(vni0, bank, way);
      end
    end
    cpu_delay_max = 2;
    settle();

    // planted errors, one correctable and one uncorrectable in each way
    progress("planted ECC errors");
    do begin
      vni_scrub = unknown_vni();
      bd_scrub = 12'(rng32());
    end while (bd_vni.exists(bd_scrub) || vni_bucket(index_a(candidates_of(KIND_VNI, vni_key(vni_scrub)))));
    do begin
      vni_lost = unknown_vni();
      bd_lost = 12'(rng32());
    end while (bd_vni.exists(bd_lost) || bd_lost == bd_scrub || vni_lost == vni_scrub
               || vni_bucket(index_a(candidates_of(KIND_VNI, vni_key(vni_lost))))
               || !inverse_free(vni_lost, bd_lost, vni_scrub, bd_scrub));
    vni_inverse = ~vni_lost;
    bd_inverse = ~bd_lost;
    plant(planted, KIND_MAC, mac_key(bd0, mac_off_vnis(bd0)), rng32(), 1, 0, 60, -1);
    plant(planted, KIND_VNI, vni_key(vni_scrub), {20'd0, bd_scrub}, 1, 1, 123, -1);
    plant(planted, KIND_MAC, mac_key(bd0, mac_off_vnis(bd0)), rng32(), 0, 2, 30, -1);
    plant(planted, KIND_MAC, mac_key(bd0, mac_off_vnis(bd0)), rng32(), 0, 3, 5, 10);
    plant(planted, KIND_VNI, vni_key(vni_lost), {20'd0, bd_lost}, 1, 0, 2, 127);

    // A random bridge domain can leave a bit of the ECC_DELETE field at one value, so the
    // second lost mapping carries the inverse VNI and bridge domain of the first.
    plant(planted, KIND_VNI, vni_key(vni_inverse), {20'd0, bd_inverse}, 1, 1, 16, 122);
    plant(planted, KIND_MAC, mac_key(bd0, mac_off_vnis(bd0)), rng32(), 0, 1, 119, 0);
    plant(planted, KIND_MAC, mac_key(bd0, mac_off_vnis(bd0)), rng32(), 1, 3, 88, -1);
    plant(planted, KIND_MAC, mac_key(bd0, mac_off_vnis(bd0)), rng32(), 0, 2, 14, 125);
    vni_bd[vni_scrub] = bd_scrub;
    bd_vni[bd_scrub] = vni_scrub;
    vni_list.push_back(vni_scrub);
    foreach (planted[i]) begin
      check_planted(planted[i], 0);
    end

    // a move right after a raw write with two inverted bits is written clean
    send(flows[0].vni, flows[0].mac, ~flows[0].ip);

    // corrected entries match, uncorrectable ones never do
    send(vni0, planted[0].key[47:0], planted[0].value);
    send(vni0, planted[0].key[47:0], ~planted[0].value);
    send(vni0, planted[2].key[47:0], planted[2].value);
    send(vni_lost, random_mac(), rng32());
    send(vni_inverse, random_mac(), rng32());
    f = new_flow(vni_scrub);
    flows.push_back(f);
    send(f.vni, f.mac, f.ip);
    send(f.vni, f.mac, f.ip, 0, 20);
    settle();

    // one pass scrubs and deletes
    set_sweep_interval(1);
    set_control(7, 8, 1);
    enabled = cycle;
    waited = 0;
    while (ecc_pending() && waited < NUM_BANKS * 256 * 40) begin
      @(posedge core_clk);
      waited++;
    end
    foreach (sb.records[name]) begin
      if (sb.records[name].expect_ecc) begin
        fail($sformatf("no ECC_DELETE for %s", name_text(name)));
      end
    end
    // A step with nothing to write takes 9 cycles, and only a few hundred ways need a
    // write, so 12 cycles a step bounds the pass at interval 1.
    while (cycle < enabled + NUM_BANKS * 256 * 12 + 2000) begin
      @(posedge core_clk);
    end
    sweep_off();
    foreach (planted[i]) begin
      check_planted(planted[i], 1);
    end
    send(vni0, planted[0].key[47:0], planted[0].value);
    send(f.vni, f.mac, f.ip);
    settle();

    // one sole lookup per sweep step, walking through the cycle of the sweep read
    progress("lookup next to a sweep read");
    for (int j = 0; j < 13; j++) begin
      do begin
        f = new_flow(vni0);
        key = mac_key(bd0, f.mac);
        c = candidates_of(KIND_MAC, key);
        index = index_a(c);
      end while (reserved.exists(index));
      marker = mac_key(bd0, mac_in_bucket(bd0, index, index_b(c)));
      place(index, 2, KIND_MAC, key, f.ip, 0);
      place(index, 3, KIND_MAC, marker, rng32(), 0);
      racers.push_back(key);
      markers.push_back(marker);
      send(f.vni, f.mac, f.ip);
    end
    wait_results();
    set_sweep_interval(16);
    set_control(1, 8, 1);
    pass_cycles = NUM_BANKS * 256 * 16;
    first_mark = -1;
    last_mark = -1;
    foreach (markers[j]) begin
      marks.push_back(-1);
      first_ages[j] = -1;
    end

    // Look each racer up as soon as its marker ages out. Its next step then has a hit
    // even where the markers span most of a pass.
    waited = 0;
    steps = 0;
    while (steps < markers.size() && waited < 3 * pass_cycles) begin
      @(posedge core_clk);
      waited++;
      foreach (markers[j]) begin
        if (marks[j] < 0 && sb.records[name_of(KIND_MAC, markers[j])].event_cycle >= 0) begin
          cand_t mc;
          marks[j] = sb.records[name_of(KIND_MAC, markers[j])].event_cycle;
          steps++;
          key = racers[j];
          send(bd_vni[key[59:48]], key[47:0], sb.records[name_of(KIND_MAC, key)].final_state().value);
          mc = candidates_of(KIND_MAC, racers[j]);
          if (first_mark < 0 || marks[j] < first_mark) begin
            first_mark = marks[j];
            first_index = index_a(mc);
          end
          if (marks[j] > last_mark) begin
            last_mark = marks[j];
            last_index = index_a(mc);
          end
        end
      end
    end
    if (steps < markers.size()) begin
      fail("marker entry never aged out");
    end

    // Time the later lookups on the shortest pass, one step per interval. A step that waits
    // past its due time can only lengthen a pass, which moves the later lookups earlier, so
    // no step is left without a lookup before it. A pass measured between the markers
    // depends on how long each of their steps waited.
    steps = (last_index - first_index + NUM_BANKS * 256) % (NUM_BANKS * 256);
    if (steps > 0) begin
      progress($sformatf("sweep pass of %0d cycles at interval 16 between the markers, lookups timed on %0d",
                         int'((last_mark - first_mark) * NUM_BANKS * 256 / steps), pass_cycles));
    end

    // A lookup sent at a marker's AGE reaches the bank about 25 cycles after the sweep read
    // of its bucket. The offsets step by three and every racer moves one cycle earlier each
    // pass, so the lookups reach the bank in each cycle from about 19 after the read to 19
    // before it.
    for (int j = 0; j < 13; j++) begin
      int offset;
      offset = -6 - 3 * j;
      for (int k = 1; k <= 3; k++) begin
        times.push_back(marks[j] + longint'(k) * pass_cycles + offset - (k - 1));
        owners.push_back(j);
      end
    end
    while (times.size() > 0) begin
      int first;
      first = 0;
      foreach (times[i]) begin
        if (times[i] < times[first]) begin
          first = i;
        end
      end
      while (cycle < times[first] - 1) begin
        @(posedge core_clk);
      end
      note_first_ages(racers, first_ages);
      key = racers[owners[first]];
      send(bd_vni[key[59:48]], key[47:0], sb.records[name_of(KIND_MAC, key)].final_state().value);
      last_sent[owners[first]] = cycle;
      times.delete(first);
      owners.delete(first);
    end
    wait_results();
    wait_cycles(500);
    note_first_ages(racers, first_ages);

    // Every step of a racer's bucket until half a pass after its last lookup followed one of
    // its lookups, so none may age out before then. A later step may age it, so the sweep
    // is stopped before the racers are deleted.
    foreach (racers[j]) begin
      if (first_ages[j] >= 0 && first_ages[j] < last_sent[j] + pass_cycles / 2) begin
        fail($sformatf("[%0d] key %0d aged out at %0d although it was looked up before every sweep step", cycle, j,
                       first_ages[j]));
      end
    end
    sweep_off();
    foreach (racers[j]) begin
      if (sb.records[name_of(KIND_MAC, racers[j])].final_state().present) begin
        cpu_delete(KIND_MAC, racers[j], OUTCOME_DONE);
      end
    end

    // Late hits in a long sweep step. Key j sits at age_limit - 1 in way 3 behind two
    // static ways that need a scrub, and a marker ages out in the bucket just before.
    // The key's lookup follows the marker's AGE by a few more cycles for each key, so the
    // offsets walk from the sweep read of the bucket to past the key's own delete. A second
    // lookup three cycles later can fall between the delete and the write-back.
    progress("late hits during a long sweep step");
    late_step(vni0);
    set_control(1, 8, 1);

    // the sweep waits for four free notification slots before it reads (DR-6)
    progress("aging with ntf_ready low");
    do begin
      f = new_flow(vni0);
      key = mac_key(bd0, f.mac);
      c = candidates_of(KIND_MAC, key);
      index = index_a(c);
    end while (index == NUM_BANKS * 256 - 1 || reserved.exists(index) || reserved.exists(index + 1));
    marker = mac_key(bd0, mac_in_bucket(bd0, index, index_b(c)));
    follower = mac_key(bd0, mac_in_bucket(bd0, index + 1, index));
    place(index, 2, KIND_MAC, key, f.ip, 0);
    place(index, 3, KIND_MAC, marker, rng32(), 0);
    place(index + 1, 3, KIND_MAC, follower, rng32(), 0);
    send(f.vni, f.mac, f.ip);
    send(bd_vni[follower[59:48]], follower[47:0], sb.records[name_of(KIND_MAC, follower)].final_state().value);
    wait_deleted(name_of(KIND_MAC, marker), pass_cycles + 4000, deleted);
    mark = sb.records[name_of(KIND_MAC, marker)].event_cycle;

    // Fill the queue about 120 steps before the bucket falls due again, so the sweep
    // waits for slots short of the bucket. The key is hit after its step fell due.
    while (cycle < mark + pass_cycles - 2000) begin
      @(posedge core_clk);
    end
    ntf_policy = 1;
    for (int i = 0; i < 10; i++) begin
      flow_t g;
      g = new_flow(vni0);
      send(g.vni, g.mac, g.ip);
      send(g.vni, g.mac, g.ip + 1, 0, 6);
    end
    while (cycle < mark + pass_cycles + pass_cycles / 10) begin
      @(posedge core_clk);
    end
    cpu_lookup_check(KIND_VNI, vni_key(vni0), 1);
    send(f.vni, f.mac, f.ip);
    while (cycle < mark + pass_cycles + pass_cycles / 5) begin
      @(posedge core_clk);
    end
    ntf_policy = 0;

    // the follower, idle since the last pass, ages out just after the key's step
    wait_deleted(name_of(KIND_MAC, follower), pass_cycles / 2, deleted);
    if (!deleted) begin
      fail("the sweep did not reach the bucket after the key's own within half a pass of the release");
    end
    cpu_lookup_check(KIND_MAC, key, 0);
    r = sb.records[name_of(KIND_MAC, key)];
    if (!r.final_state().present) begin
      fail("a binding hit while the sweep was held back was aged out");
    end
    sweep_off();

    // VNI mappings outlived every pass (DR-12)
    progress("VNI mappings after the sweep");
    foreach (vni_list[i]) begin
      cpu_lookup_check(KIND_VNI, vni_key(vni_list[i]), 0);
      f = new_flow(vni_list[i]);
      send(f.vni, f.mac, f.ip);
    end
    settle();
    probe_table(2);
  endtask

  // ---------------------------------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------------------------------

  // a stream of hits, moves, learns and misses over the known flows
  task automatic queue_stream(ref flow_t flows[$], input int count);
    for (int i = 0; i < count; i++) begin
      flow_t f;
      int pick;
      pick = rng_below(20);
      if (pick < 2 || flows.size() == 0) begin
        f = new_flow(vni_list[rng_below(vni_list.size())]);
        flows.push_back(f);
      end else begin
        f = flows[rng_below(flows.size())];
      end
      if (pick == 2) begin
        send(f.vni, f.mac, rng32(), rng_below(2), rng_below(2));
      end else if (pick == 3) begin
        send(unknown_vni(), f.mac, f.ip, 0, rng_below(2));
      end else begin
        send(f.vni, f.mac, f.ip, pick == 4, rng_below(2));
      end
    end
  endtask

  // after a core reset: the waiting descriptor went in at desc_ready's rise
  task automatic after_core_reset(ref flow_t flows[$], input bit expect_waiting);
    wait_core_ready();
    wait_cycles(2);
    if (expect_waiting && waiting_at_reset && marked_accept_cycle != desc_ready_rise_cycle) begin
      fail($sformatf("waiting descriptor accepted in cycle %0d, desc_ready rose in %0d", marked_accept_cycle, desc_ready_rise_cycle));
    end
    send_queue.delete();
    wait_results();
    ntf_policy = 0;
    flows.delete();
    restore_vnis();
    learn_flows(flows, 24);
    settle();
  endtask

  // both resets at once, each released after its own minimum
  task automatic both_reset_pulse();
    #(clear_delay(0.9 * core_period_ns, core_reset_min_ns, cfg_reset_min_ns));
    core_rst_n = 0;
    cfg_rst_n = 0;
    core_reset_fall = $realtime;
    cfg_reset_fall = $realtime;
    cfg_reset_model();
    fork
      begin
        #(core_reset_min_ns);
        core_rst_n = 1;
      end
      begin
        #(cfg_reset_min_ns);
        cfg_rst_n = 1;
      end
    join
  endtask

  // register traffic until told to stop
  bit register_loop_stop = 0;

  task automatic register_loop();
    logic [31:0] data;
    bit done;
    while (!register_loop_stop) begin
      case (rng_below(4))
        0: reg_transfer(1, ADDR_KEY_LO, rng32(), data, done);
        1: reg_transfer(0, ADDR_STATUS, 0, data, done);
        2: reg_transfer(1, ADDR_SWEEP_INTERVAL, 4096, data, done);
        default: reg_transfer(0, ADDR_ID, 0, data, done);
      endcase
    end
  endtask

  // A core reset between a command's completion and the cfg side's load of its result must
  // leave the result words alone, so the registers show the command's result, or outcome 0
  // and zeros for a command lost in the reset.
  localparam int RESULT_CUT_FIRST = 16;
  localparam int RESULT_CUT_LAST = 88;
  localparam int RESULT_CUT_STEP = 3;

  task automatic result_across_core_reset();
    logic [11:0] bd;
    logic [59:0] key;
    logic [31:0] value;
    logic [31:0] info;
    cand_t c;
    cpu_request_t request;
    int outcome;
    int reported;
    int lost;

    // start from an empty table, so that every ADD lands in way 0 of bucket a
    core_reset_pulse(core_reset_min_ns);
    wait_core_ready();
    do begin
      bd = 12'(rng32());
    end while (bd_vni.exists(bd));
    ack_limit = 400;
    reported = 0;
    lost = 0;
    for (int offset = RESULT_CUT_FIRST; offset <= RESULT_CUT_LAST; offset += RESULT_CUT_STEP) begin
      key = mac_key(bd, random_mac());
      value = rng32();
      c = candidates_of(KIND_MAC, key);
      info = {8'd0, 8'(c.bucket_a), 5'd0, 3'(c.bank_a), 8'd0};
      stage_key(KIND_MAC, key, 1, value);
      request = empty_request();
      request.op = 4'(CMD_ADD);
      request.read_results = 1;
      fork
        command(request, outcome);
        begin
          wait (reg_req);
          repeat (offset) @(posedge core_clk);
          core_reset_pulse(core_reset_min_ns);
        end
      join
      if (verbose) begin
        progress($sformatf("core reset %0d cycles after an ADD's request: outcome %0d", offset, outcome));
      end
      if (outcome == OUTCOME_DONE && result_entry == entry_data(KIND_MAC, 1, 0, key, value) && result_info == info) begin
        reported++;
      end else if (outcome == 0 && result_entry == 0 && result_info == 0) begin
        lost++;
      end else begin
        fail($sformatf("[%0d] ADD with a core reset %0d cycles after its request: outcome %0d, RESULT %030h, RESULT_INFO %08h, expected outcome %0d with %030h and %08h, or outcome 0 with zeros",
                       cycle, offset, outcome, result_entry, result_info, OUTCOME_DONE, entry_data(KIND_MAC, 1, 0, key, value), info));
      end
      wait_core_ready();
    end
    ack_limit = 11;
    progress($sformatf("%0d commands reported their result across a core reset, %0d read as lost", reported, lost));
    if (reported == 0 || lost == 0) begin
      fail("the core reset offsets did not reach both outcomes");
    end
  endtask

  task automatic test_core_reset();
    flow_t flows[$];
    logic [31:0] value;
    logic [31:0] status;
    logic [59:0] key;
    int outcome;
    int lookup_outcome;
    int polls;
    int executed;
    int lost;
    bit deleted;
    longint ack_cycle;
    flow_t f;
    cand_t c;
    logic [59:0] failed_keys[$];
    logic [59:0] markers[$];
    int waited;

    start_up();
    add_vnis(4);
    learn_flows(flows, 64);
    settle();

    // sweep settings written before the resets stay in force after them
    set_sweep_interval(16);
    set_control(1, 8, 1);

    // core reset at its minimum length in mid-traffic (DR-14: md_out checked throughout)
    for (int rep = 0; rep < 4; rep++) begin
      progress($sformatf("core reset in mid-traffic, %0d", rep));
      ntf_policy = 2;
      queue_stream(flows, 400);
      wait_cycles(20 + rng_below(300));
      core_reset_pulse(core_reset_min_ns);
      after_core_reset(flows, 1);
    end

    // A raw write keeps the hit bit, which the clearing left at 0, so at age limit 1 a
    // marker ages out at the first or second step of its bucket. With one marker in each
    // eighth of the table the first AGE comes within about a quarter of a pass.
    progress("sweep still running after the core resets");
    for (int k = 0; k < NUM_BANKS; k++) begin
      logic [11:0] bd;
      logic [47:0] mac;
      int bucket;
      bd = vni_bd[vni_list[0]];
      bucket = (k * 32 + 16) % 256;
      mac = mac_with_candidates(bd, k, bucket, (k + 1) % NUM_BANKS, bucket);
      markers.push_back(mac_key(bd, mac));
      place(bucket_index(3'(k), 8'(bucket)), 3, KIND_MAC, mac_key(bd, mac), rng32(), 0);
    end
    waited = 0;
    deleted = 0;
    while (!deleted && waited < 100000) begin
      @(posedge core_clk);
      waited++;
      foreach (markers[k]) begin
        if (!sb.records[name_of(KIND_MAC, markers[k])].final_state().present) begin
          deleted = 1;
        end
      end
    end
    if (!deleted) begin
      fail("the sweep stopped after a core reset");
    end
    progress($sformatf("a marker aged out %0d cycles after the last was written", waited));
    sweep_off();
    set_control(7, 8, 0);

    // the synchronizer is bypassed in test mode
    progress("core reset with scan_mode");
    set_scan_mode(1);
    queue_stream(flows, 100);
    wait_cycles(30);
    core_reset_pulse(core_reset_min_ns);
    wait_core_ready();
    set_scan_mode(0);
    after_core_reset(flows, 0);

    // core reset in each cycle of a CONTROL write: the acknowledge is never cut short (DR-15)
    progress("core reset in each cycle of a CONTROL write");
    for (int offset = 0; offset < 80; offset++) begin
      value = {15'd0, 1'b0, 4'd0, 4'(1 + offset % 8), 5'd0, 3'(1 + offset % 7)};
      fork
        reg_wr(ADDR_CONTROL, value);
        begin
          wait (reg_req);
          repeat (offset) @(posedge core_clk);
          core_reset_pulse(core_reset_min_ns);
        end
      join
      reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, value, "CONTROL written across a core reset");
    end
    set_control(7, 8, 0);
    wait_core_ready();

    // core reset in each third cycle of a static ADD
    progress("core reset in each cycle of a command");
    ack_limit = 400;
    executed = 0;
    lost = 0;
    for (int offset = 0; offset < 120; offset += 3) begin
      key = mac_key(12'(rng32()), random_mac());
      value = rng32();
      stage_key(KIND_MAC, key, 1, value);
      fork
        reg_wr(ADDR_COMMAND, CMD_ADD);
        begin
          wait (reg_req);
          repeat (offset) @(posedge core_clk);
          core_reset_pulse(core_reset_min_ns);
        end
      join
      polls = 0;
      do begin
        reg_rd(ADDR_STATUS, status);
        polls++;
      end while (status[0] && polls < 100);
      outcome = int'(status[7:4]);
      wait_core_ready();
      command(key_request(CMD_LOOKUP, KIND_MAC, key, 0, 0, 1), lookup_outcome);
      if (status[0] || (outcome != 0 && outcome != OUTCOME_DONE)) begin
        fail($sformatf("command across a core reset ended with STATUS %08h", status));
      end else if (outcome == 0 && lookup_outcome != OUTCOME_NOT_FOUND) begin
        fail("a command lost in a core reset left an entry");
      end else if (lookup_outcome == OUTCOME_DONE && result_entry != entry_data(KIND_MAC, 1, 0, key, value)) begin
        fail($sformatf("entry after a command across a core reset: %030h", result_entry));
      end
      if (lookup_outcome == OUTCOME_DONE) begin
        executed++;
      end else begin
        lost++;
      end
    end
    progress($sformatf("%0d commands took effect after the reset, %0d did not", executed, lost));
    if (executed == 0 || lost == 0) begin
      fail("the command offsets did not reach both outcomes");
    end

    // the failed-insert filter restarts with the core
    progress("filter after a core reset");
    restore_vnis();

    // Fill every filter entry with keys of one pair, so a reset missing on any one shows. The
    // pair must hold no VNI mapping, because the mappings come back after the reset and the
    // eight keys would then find seven ways.
    do begin
      f = new_flow(vni_list[0]);
      key = mac_key(vni_bd[f.vni], f.mac);
      c = candidates_of(KIND_MAC, key);
      failed_keys.delete();
      failed_keys.push_back(key);
      for (int i = 0; i < 7; i++) begin
        failed_keys.push_back(sibling_key(key, 9 + i));
      end
      foreach (failed_keys[i]) begin
        if (!bd_vni.exists(failed_keys[i][59:48])) begin
          add_vni(unknown_vni(), failed_keys[i][59:48]);
        end
      end
    end while (vni_bucket(index_a(c)) || vni_bucket(index_b(c)));
    for (int i = 0; i < 8; i++) begin
      forget_way((i < 4) ? index_a(c) : index_b(c), i % 4);
      cpu_write_raw(((i < 4) ? index_a(c) : index_b(c)) / 256, ((i < 4) ? index_a(c) : index_b(c)) % 256, i % 4,
                    KIND_MAC, sibling_key(key, i + 1), rng32(), 1);
    end
    foreach (failed_keys[i]) begin
      set_expect_fail(failed_keys[i], 1);
      send(bd_vni[failed_keys[i][59:48]], failed_keys[i][47:0], rng32(), 0, 4);
    end
    settle();
    if (sb.filter_keys.size() != 8) begin
      fail($sformatf("%0d keys in the filter before the core reset, expected 8", sb.filter_keys.size()));
    end
    core_reset_pulse(core_reset_min_ns);
    after_core_reset(flows, 0);
    foreach (failed_keys[i]) begin
      send(bd_vni[failed_keys[i][59:48]], failed_keys[i][47:0], 32'h0C0C_0000 + i, 0, 2);
    end
    settle();
    foreach (failed_keys[i]) begin
      cpu_lookup_check(KIND_MAC, failed_keys[i]);
    end

    // result words held across a core reset just after completion
    progress("core reset just after a command completes");
    result_across_core_reset();

    // a command right after the reset waits for the cleared tables
    progress("command right after a core reset");
    core_reset_pulse(core_reset_min_ns);
    wait_cycles(60);
    reg_rd(ADDR_STATUS, status);
    if (status[1] != 0) begin
      fail($sformatf("STATUS %08h while the tables clear", status));
    end
    stage_key(KIND_VNI, vni_key(vni_list[0]), 0, 0);
    reg_wr(ADDR_COMMAND, CMD_LOOKUP);
    ack_cycle = cycle;
    if (core_clearing || ack_cycle < desc_ready_rise_cycle) begin
      fail($sformatf("COMMAND acknowledged in cycle %0d, before the tables were ready", ack_cycle));
    end
    ack_limit = 11;
    run_command(CMD_LOOKUP, outcome);
    if (outcome != OUTCOME_NOT_FOUND) begin
      fail($sformatf("LOOKUP of a VNI after a core reset: outcome %0d", outcome));
    end
    after_core_reset(flows, 0);
    queue_stream(flows, 300);
    settle();
    probe_table(4);
  endtask

  // The cfg reset falls just before a cfg_clk edge, so the cfg side clears its transfer a few
  // core edges before the core half sees the reset, while the command waits for ready.
  localparam int CFG_CUTS = 8;

  task automatic command_across_cfg_reset();
    logic [11:0] bd;
    logic [59:0] key;
    logic [31:0] value;
    logic [31:0] data;
    bit done;
    int outcome;
    int clear_cycles;
    longint ready_cycle;
    real before_edge;
    int present;
    int absent;

    // length of the clearing after a core reset
    core_reset_pulse(core_reset_min_ns);
    wait_core_ready();
    clear_cycles = int'(desc_ready_rise_cycle - core_release_cycle);
    do begin
      bd = 12'(rng32());
    end while (bd_vni.exists(bd));
    ack_limit = 400;
    present = 0;
    absent = 0;
    for (int rep = 0; rep < CFG_CUTS; rep++) begin
      key = mac_key(bd, random_mac());
      value = rng32();
      stage_key(KIND_MAC, key, 1, value);
      core_reset_pulse(core_reset_min_ns);
      repeat (2) @(posedge core_clk);
      ready_cycle = core_release_cycle + clear_cycles;
      before_edge = 0.1 + 0.2 * real'(rep % 4);
      fork
        reg_transfer(1, ADDR_COMMAND, CMD_ADD, data, done);
        begin
          while (cycle < ready_cycle - 22) begin
            @(posedge core_clk);
          end
          @(posedge cfg_clk);
          #(cfg_period_ns - before_edge);
          cfg_reset_pulse(cfg_reset_min_ns, 0);
        end
      join
      if (done) begin
        fail($sformatf("[%0d] COMMAND acknowledged before the cfg reset meant to cut it (clearing %0d cycles)", cycle, clear_cycles));
      end
      wait_core_ready();
      command(key_request(CMD_LOOKUP, KIND_MAC, key, 0, 0, 1), outcome);
      if (outcome == OUTCOME_NOT_FOUND) begin
        absent++;
      end else if (outcome == OUTCOME_DONE && result_entry == entry_data(KIND_MAC, 1, 0, key, value)) begin
        present++;
      end else begin
        fail($sformatf("[%0d] static ADD cut by a cfg reset %.1f ns before a cfg_clk edge: LOOKUP outcome %0d entry %030h, expected absent or %030h",
                       cycle, before_edge, outcome, result_entry, entry_data(KIND_MAC, 1, 0, key, value)));
      end
    end
    ack_limit = 11;
    progress($sformatf("%0d adds waiting for the core took effect across a cfg reset, %0d were lost", present, absent));
  endtask

  task automatic test_cfg_reset();
    flow_t flows[$];
    logic [23:0] vni0;
    logic [31:0] value;
    bit done;
    logic [31:0] data;
    int present;
    int absent;
    int outcome;
    flow_t f;
    key_record r;

    start_up();
    add_vnis(4);
    vni0 = vni_list[0];
    learn_flows(flows, 64);
    settle();
    set_sweep_interval(16);
    set_control(1, 8, 1);

    // cfg reset at its minimum length while traffic runs on
    for (int rep = 0; rep < 3; rep++) begin
      progress($sformatf("cfg reset in mid-traffic, %0d", rep));
      ntf_policy = 2;
      queue_stream(flows, 400);
      wait_cycles(30 + rng_below(200));
      cfg_reset_pulse(cfg_reset_min_ns);

      // Once, the first access is a command. The staging registers are back at 0, so it
      // looks up VNI 0, and it must complete with its own outcome.
      if (rep == 1) begin
        run_command(CMD_LOOKUP, outcome);
        if (outcome != (vni_bd.exists(24'd0) ? OUTCOME_DONE : OUTCOME_NOT_FOUND)) begin
          fail($sformatf("[%0d] LOOKUP right after a cfg reset: outcome %0d", cycle, outcome));
        end
      end
      reg_wr(ADDR_KEY_LO, 32'h1234_5678);
      reg_expect(ADDR_KEY_LO, 32'hFFFF_FFFF, 32'h1234_5678, "write right after a cfg reset");
      reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0000_0807, "CONTROL after a cfg reset");
      reg_expect(ADDR_SWEEP_INTERVAL, 32'hFFFF_FFFF, 32'd4096, "SWEEP_INTERVAL after a cfg reset");
      reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, (rep == 1) ? {24'd0, 4'(outcome), 4'h2} : 32'h0000_0002, "STATUS after a cfg reset");
      reg_expect(ADDR_VALUE, 32'hFFFF_FFFF, 0, "VALUE after a cfg reset");
      wait_results();
      ntf_policy = 0;
      settle();
    end

    // the core copy restarted too, so nothing ages
    progress("sweep stopped by the cfg reset");
    set_sweep_interval(1);
    set_control(0, 8, 1);
    wait_cycles(600);
    cfg_reset_pulse(cfg_reset_min_ns);
    learn_flows(flows, 32);
    settle();
    wait_cycles(4000);
    f = flows[flows.size() - 1];
    cpu_lookup_check(KIND_MAC, mac_key(vni_bd[f.vni], f.mac), 1, 1, 1);

    // the synchronizer is bypassed in test mode
    set_scan_mode(1);
    cfg_reset_pulse(cfg_reset_min_ns);
    reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0000_0807, "CONTROL after a cfg reset in scan_mode");
    set_scan_mode(0);

    // cfg reset in each cycle of a CONTROL write
    progress("cfg reset in each cycle of a CONTROL write");
    for (int offset = 0; offset < 80; offset++) begin
      fork
        reg_transfer(1, ADDR_CONTROL, 32'h0001_0305, data, done);
        begin
          wait (reg_req);
          repeat (offset) @(posedge core_clk);
          cfg_reset_pulse(cfg_reset_min_ns);
        end
      join
      reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0000_0807, "CONTROL after a write cut by a cfg reset");
    end

    // cfg reset in every cycle of a static ADD: the entry is absent or exactly right (review case 3)
    progress("cfg reset in every cycle of a static ADD");
    present = 0;
    absent = 0;
    for (int offset = 0; offset < 110; offset++) begin
      state_t s;
      f = new_flow(vni0);
      value = rng32();
      stage_key(KIND_MAC, mac_key(vni_bd[vni0], f.mac), 1, value);
      fork
        reg_transfer(1, ADDR_COMMAND, CMD_ADD, data, done);
        begin
          wait (reg_req);
          repeat (offset) @(posedge core_clk);
          cfg_reset_pulse(cfg_reset_min_ns);
        end
      join
      wait_cycles(150);
      r = sb.record(name_of(KIND_MAC, mac_key(vni_bd[vni0], f.mac)));
      r.loose = 1;
      sb.probe_results.delete();
      send(f.vni, f.mac, ~value, 1, 0, 1);
      send(f.vni, f.mac, value, 1, 0, 1);
      wait_results();
      if (sb.probe_results[0] == ST_STATIC_CONFLICT && sb.probe_results[1] == ST_HIT) begin
        present++;
        s = make_state(1, 1, value);
      end else if (sb.probe_results[0] == ST_MISS_NO_LEARN && sb.probe_results[1] == ST_MISS_NO_LEARN) begin
        absent++;
        s = make_state(0, 0, 0);
      end else begin
        fail($sformatf("static ADD cut by a cfg reset at %0d: probes %s, %s", offset,
                       status_name(sb.probe_results[0]), status_name(sb.probe_results[1])));
        s = make_state(0, 0, 0);
      end
      r.loose = 0;
      r.append(s);
      r.collapse();
    end
    progress($sformatf("%0d adds took effect, %0d were lost", present, absent));
    if (present == 0 || absent == 0) begin
      fail("the reset offsets did not reach both outcomes");
    end
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0002, "STATUS after the last cut command");

    // a cfg reset while a command waits for the core after a core reset
    progress("cfg reset while a command waits for the core");
    command_across_cfg_reset();
    core_reset_pulse(core_reset_min_ns);
    after_core_reset(flows, 0);
    queue_stream(flows, 300);
    settle();
    probe_table(4);
  endtask

  task automatic test_both_resets();
    flow_t flows[$];
    logic [31:0] status;
    logic [31:0] data;
    bit done;

    start_up();
    add_vnis(4);
    learn_flows(flows, 64);
    settle();

    // both resets together in mid-traffic and mid-transfer, at random points
    for (int rep = 0; rep < 6; rep++) begin
      progress($sformatf("both resets in mid-traffic, %0d", rep));
      ntf_policy = 2;
      queue_stream(flows, 300);
      register_loop_stop = 0;
      fork
        register_loop();
        begin
          wait_cycles(30 + rng_below(300));
          both_reset_pulse();
          register_loop_stop = 1;
        end
      join
      reg_wr(ADDR_LOCATION, 32'h0000_2155);
      reg_expect(ADDR_LOCATION, 32'hFFFF_FFFF, 32'h0000_2155, "write right after both resets");
      reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0000_0807, "CONTROL after both resets");
      after_core_reset(flows, 1);
    end

    // both resets in each fifth cycle of a COMMAND transfer
    progress("both resets in each cycle of a command");
    ack_limit = 400;
    for (int offset = 0; offset < 100; offset += 5) begin
      stage_key(KIND_VNI, vni_key(vni_list[0]), 0, 0);
      fork
        reg_transfer(1, ADDR_COMMAND, CMD_LOOKUP, data, done);
        begin
          wait (reg_req);
          repeat (offset) @(posedge core_clk);
          both_reset_pulse();
        end
      join
      wait_core_ready();
      wait_status_ready(status);
      if (status != 32'h0000_0002) begin
        fail($sformatf("STATUS %08h after both resets cut a command", status));
      end
    end
    ack_limit = 11;
    after_core_reset(flows, 0);
    queue_stream(flows, 300);
    settle();
    probe_table(4);
  endtask

  // ---------------------------------------------------------------------------------------
  // mixed: random traffic with CPU commands and configuration changes
  // ---------------------------------------------------------------------------------------

  task automatic test_mixed();
    flow_t flows[$];
    logic [59:0] cpu_keys[$];
    int outcome;

    start_up();
    add_vnis(8);
    learn_flows(flows, 400);
    settle();
    set_sweep_interval(32);
    set_control(7, 8, 1);
    for (int i = 0; i < 16; i++) begin
      logic [11:0] bd;
      do begin
        bd = 12'(rng32());
      end while (bd_vni.exists(bd));
      cpu_keys.push_back(mac_key(bd, random_mac()));
    end

    progress("random traffic with commands");
    ntf_policy = 2;
    ntf_ready_percent = 60;
    queue_stream(flows, 12000);
    for (int i = 0; i < 48; i++) begin
      logic [59:0] key;
      key = cpu_keys[rng_below(cpu_keys.size())];
      case (rng_below(8))
        0, 1: cpu_add(KIND_MAC, key, rng32(), 1'(rng32()));
        2: cpu_delete(KIND_MAC, key, sb.records.exists(name_of(KIND_MAC, key)) && sb.records[name_of(KIND_MAC, key)].final_state().present
                      ? OUTCOME_DONE : OUTCOME_NOT_FOUND);
        3, 4: cpu_lookup_check(KIND_MAC, key, 0);
        5: cpu_read_raw(rng_below(NUM_BANKS), rng_below(256), rng_below(4));
        6: begin
          run_command(6, outcome);
          if (outcome != 0) begin
            fail($sformatf("op 6 gave outcome %0d", outcome));
          end
        end
        default: set_control(7, 1 + rng_below(8), 1);
      endcase
    end
    wait_results();
    ntf_policy = 0;
    sweep_off();
    settle();
    foreach (cpu_keys[i]) begin
      cpu_lookup_check(KIND_MAC, cpu_keys[i], 0);
    end
    probe_table(4);
  endtask
