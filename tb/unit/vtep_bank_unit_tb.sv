// Partition unit testbench

module vtep_bank_unit_tb;
  import vtep_pkg::*;

  localparam real HALF_PERIOD_NS = 0.4705;
  localparam int CLEAR_CYCLES = 256;
  localparam int TIMEOUT_CYCLES = 400000;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [2:0] req_op = '0;
  logic [7:0] req_bucket = '0;
  logic [1:0] req_way = '0;
  logic req_kind = 1'b0;
  logic [59:0] req_key = '0;
  logic [119:0] req_data = '0;
  logic [7:0] req_check_flip = '0;
  logic [1:0] req_hit = '0;
  logic rsp_valid;
  logic [35:0] rsp_ways;
  logic [1:0] rsp_way;
  logic [119:0] rsp_data;
  logic rsp_cleared;
  logic scan_out;

  vtep_bank dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_bucket(req_bucket),
    .req_way(req_way),
    .req_kind(req_kind),
    .req_key(req_key),
    .req_data(req_data),
    .req_check_flip(req_check_flip),
    .req_hit(req_hit),
    .rsp_valid(rsp_valid),
    .rsp_ways(rsp_ways),
    .rsp_way(rsp_way),
    .rsp_data(rsp_data),
    .rsp_cleared(rsp_cleared)
  );

  always #(HALF_PERIOD_NS) core_clk = ~core_clk;

  // Count cycles
  int cycle = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Stop a run that hangs
  always @(posedge core_clk) begin
    if (cycle > TIMEOUT_CYCLES) begin
      $display("bank-unit: timeout after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Reference SEC-DED code
  int spot [120];

  function automatic void build_positions();
    int next;
    next = 0;
    for (int candidate = 3; candidate < 128; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        spot[next] = candidate;
        next++;
      end
    end
  endfunction

  function automatic logic [7:0] encode(input logic [119:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 120; i++) begin
      for (int j = 0; j < 7; j++) begin
        if (((spot[i] >> j) & 1) == 1) begin
          check[j] = check[j] ^ data[i];
        end
      end
    end
    check[7] = (^data) ^ (^check[6:0]);
    return check;
  endfunction

  function automatic void decode(input logic [127:0] word, output logic [119:0] data, output logic corrected,
                                 output logic uncorrectable);
    logic [6:0] syndrome;
    logic parity;
    syndrome = encode(word[119:0])[6:0] ^ word[126:120];
    parity = ^word;
    data = word[119:0];
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (parity) begin
      corrected = 1'b1;
      for (int i = 0; i < 120; i++) begin
        if (spot[i] == int'(syndrome)) begin
          data[i] = ~data[i];
        end
      end
    end else if (syndrome != 0) begin
      uncorrectable = 1'b1;
    end
  endfunction

  // Reference table and expected responses
  logic [127:0] table_word [4][256];
  logic [3:0] table_hit [256];

  typedef struct {
    int due;
    logic [35:0] ways;
    logic [1:0] way;
    logic [119:0] data;
  } response_t;

  response_t pending [$];
  int responses = 0;
  int match_count = 0;
  int correction_count = 0;
  int uncorrectable_count = 0;

  function automatic void clear_reference();
    for (int b = 0; b < 256; b++) begin
      for (int w = 0; w < 4; w++) begin
        table_word[w][b] = '0;
      end
      table_hit[b] = '0;
    end
  endfunction

  function automatic response_t reference(input logic [2:0] op, input int bucket, input int way, input logic kind,
                                          input logic [59:0] key, input logic [119:0] data, input logic [7:0] flip,
                                          input logic [1:0] hit);
    response_t result;
    logic [119:0] entry [4];
    logic [3:0] match;
    logic corrected;
    logic uncorrectable;
    logic [3:0] old_hit;
    result.ways = '0;
    result.way = 2'(way);
    result.data = '0;
    old_hit = table_hit[bucket];
    match = '0;
    if (op == OP_LOOKUP || op == OP_READ || op == OP_SWEEP) begin
      for (int w = 0; w < 4; w++) begin
        decode(table_word[w][bucket], entry[w], corrected, uncorrectable);
        match[w] = entry[w][119] && !uncorrectable && entry[w][118] == kind && entry[w][113:54] == key;
        result.ways[w*9 +: 9] = {entry[w][119], entry[w][117], entry[w][116:114], old_hit[w], match[w], corrected,
                                 uncorrectable};
      end
      if (op == OP_LOOKUP && match != 0) begin
        for (int w = 3; w >= 0; w--) begin
          if (match[w]) begin
            result.way = 2'(w);
          end
        end
      end
      result.data = entry[result.way];
      if (op == OP_LOOKUP) begin
        table_hit[bucket] = old_hit | match;
      end
      if (op == OP_SWEEP) begin
        table_hit[bucket] = '0;
      end
    end else begin
      for (int w = 0; w < 4; w++) begin
        result.ways[w*9 + 3] = old_hit[w];
      end
      if (op == OP_WRITE) begin
        table_word[way][bucket] = {encode(data) ^ flip, data};
        if (hit == HIT_SET) begin
          table_hit[bucket][way] = 1'b1;
        end
        if (hit == HIT_CLEAR) begin
          table_hit[bucket][way] = 1'b0;
        end
      end
      if (op == OP_HITSET) begin
        table_hit[bucket][way] = 1'b1;
      end
    end
    return result;
  endfunction

  // Check every response against the reference, in order and at latency 3, once the first reset has acted
  always @(negedge core_clk) begin
    if (cycle < 4) begin
      responses = 0;
    end else if (pending.size() > 0 && pending[0].due == cycle) begin
      if (!rsp_valid) begin
        $display("bank-unit: cycle %0d: response missing", cycle);
        errors++;
      end else if (rsp_ways !== pending[0].ways || rsp_way !== pending[0].way || rsp_data !== pending[0].data) begin
        $display("bank-unit: cycle %0d: response differs", cycle);
        $display("  ways %h way %0d data %h", rsp_ways, rsp_way, rsp_data);
        $display("  want %h way %0d data %h", pending[0].ways, pending[0].way, pending[0].data);
        errors++;
      end
      for (int w = 0; w < 4; w++) begin
        match_count += int'(rsp_ways[w*9 + 2]);
        correction_count += int'(rsp_ways[w*9 + 1]);
        uncorrectable_count += int'(rsp_ways[w*9]);
      end
      responses++;
      void'(pending.pop_front());
    end else if (rsp_valid !== 1'b0) begin
      $display("bank-unit: cycle %0d: response without a request", cycle);
      errors++;
    end
  end

  // Drive one request for one cycle; it counts only if the partition has finished clearing
  task automatic issue(input logic [2:0] op, input int bucket, input int way, input logic kind, input logic [59:0] key,
                       input logic [119:0] data, input logic [7:0] flip, input logic [1:0] hit);
    response_t result;
    @(negedge core_clk);
    req_valid = 1'b1;
    req_op = op;
    req_bucket = 8'(bucket);
    req_way = 2'(way);
    req_kind = kind;
    req_key = key;
    req_data = data;
    req_check_flip = flip;
    req_hit = hit;
    if (rst_n && rsp_cleared) begin
      result = reference(op, bucket, way, kind, key, data, flip, hit);
      result.due = cycle + 3;
      pending.push_back(result);
    end
  endtask

  task automatic idle(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk);
      req_valid = 1'b0;
      req_op = 3'($urandom_range(0, 4));
      req_bucket = 8'($urandom);
      req_key = 60'({$urandom, $urandom});
    end
  endtask

  // Wait until every issued request has answered
  task automatic drain();
    while (pending.size() > 0) begin
      idle(1);
    end
    idle(1);
  endtask

  // Issue a request and wait for its own response
  task automatic transact(input logic [2:0] op, input int bucket, input int way, input logic kind,
                          input logic [59:0] key, input logic [119:0] data, input logic [7:0] flip,
                          input logic [1:0] hit);
    issue(op, bucket, way, kind, key, data, flip, hit);
    drain();
  endtask

  // Shorthand for the common operations
  task automatic write(input int bucket, input int way, input logic [119:0] data, input logic [1:0] hit);
    issue(OP_WRITE, bucket, way, data[118], data[113:54], data, 8'h00, hit);
  endtask

  task automatic lookup(input int bucket, input logic kind, input logic [59:0] key);
    issue(OP_LOOKUP, bucket, 0, kind, key, '0, 8'h00, HIT_KEEP);
  endtask

  task automatic read(input int bucket, input int way, input logic kind, input logic [59:0] key);
    issue(OP_READ, bucket, way, kind, key, '0, 8'h00, HIT_KEEP);
  endtask

  function automatic logic [119:0] make_entry(input logic kind, input logic is_static, input logic [2:0] age,
                                              input logic [59:0] key, input logic [31:0] value);
    return {1'b1, kind, is_static, age, key, value, 22'd0};
  endfunction

  function automatic logic [59:0] random_key();
    return 60'({$urandom, $urandom});
  endfunction

  // Compare the last response field by field where the test states it directly
  task automatic expect_flag(input string what, input int way, input int field, input logic value);
    if (rsp_ways[way*9 + field] !== value) begin
      $display("bank-unit: %s: way %0d field %0d is %b", what, way, field, rsp_ways[way*9 + field]);
      errors++;
    end
  endtask

  task automatic expect_value(input string what, input logic [127:0] seen, input logic [127:0] wanted);
    if (seen !== wanted) begin
      $display("bank-unit: %s: %h, want %h", what, seen, wanted);
      errors++;
    end
  endtask

  // Wait for the response of the request issued last, and leave it on the outputs
  task automatic settle();
    while (pending.size() > 1) begin
      idle(1);
    end
    while (pending.size() > 0 && pending[0].due != cycle) begin
      idle(1);
    end
  endtask

  // Hold reset, then time the clearing while requests keep arriving
  task automatic reset_and_clear(input int length);
    int released;
    @(negedge core_clk);
    rst_n = 1'b0;

    // The partition registers rst_n, so a response due in the next cycle still appears
    while (pending.size() > 0 && pending[pending.size() - 1].due > cycle + 1) begin
      void'(pending.pop_back());
    end
    clear_reference();
    for (int i = 0; i < length; i++) begin
      issue(3'($urandom_range(0, 4)), $urandom_range(0, 255), $urandom_range(0, 3), 1'($urandom), random_key(),
            120'({$urandom, $urandom, $urandom, $urandom}), 8'($urandom), 2'($urandom));
    end
    @(negedge core_clk);
    rst_n = 1'b1;
    released = cycle;
    while (!rsp_cleared) begin
      issue(3'($urandom_range(0, 4)), $urandom_range(0, 255), $urandom_range(0, 3), 1'($urandom), random_key(),
            120'({$urandom, $urandom, $urandom, $urandom}), 8'($urandom), 2'($urandom));
      if (cycle - released > CLEAR_CYCLES + 4) begin
        break;
      end
    end
    if (cycle - released != CLEAR_CYCLES) begin
      $display("bank-unit: rsp_cleared after %0d cycles, want %0d", cycle - released, CLEAR_CYCLES);
      errors++;
    end
  endtask

  // Every bucket reads back empty with no hit bit
  task automatic check_empty();
    int errors_before;
    errors_before = errors;
    for (int b = 0; b < 256; b++) begin
      read(b, b % 4, 1'b0, '0);
    end
    drain();
    if (errors != errors_before) begin
      $display("bank-unit: table not empty after clearing");
    end
  endtask

  logic [59:0] key_a;
  logic [59:0] key_b;
  logic [119:0] entry_a;
  logic [119:0] entry_b;
  int matches_before;
  int corrections_before;
  int uncorrectables_before;

  initial begin
    build_positions();
    clear_reference();

    // Clearing from an unknown start
    $display("bank-unit: clearing after reset");
    idle(2);
    reset_and_clear(6);
    check_empty();

    // Write, lookup and hit
    $display("bank-unit: write, lookup and hit");
    key_a = random_key();
    entry_a = make_entry(KIND_MAC, 1'b0, 3'd3, key_a, 32'h0a000001);
    write(17, 2, entry_a, HIT_KEEP);
    lookup(17, KIND_MAC, key_a);
    settle();
    expect_flag("first lookup match", 2, INFO_MATCH, 1'b1);
    expect_flag("first lookup hit", 2, INFO_HIT, 1'b0);
    expect_value("first lookup way", 128'(rsp_way), 128'd2);
    expect_value("first lookup data", 128'(rsp_data), 128'(entry_a));
    lookup(17, KIND_MAC, key_a);
    settle();
    expect_flag("second lookup hit", 2, INFO_HIT, 1'b1);
    lookup(17, KIND_VNI, key_a);
    settle();
    expect_flag("lookup of the other kind", 2, INFO_MATCH, 1'b0);
    expect_value("miss selects the requested way", 128'(rsp_way), 128'd0);

    // Read with way select
    $display("bank-unit: read with way select");
    key_b = random_key();
    entry_b = make_entry(KIND_VNI, 1'b1, 3'd0, key_b, 32'h00000123);
    write(17, 0, entry_b, HIT_KEEP);
    read(17, 0, KIND_MAC, key_a);
    settle();
    expect_value("read way", 128'(rsp_way), 128'd0);
    expect_value("read data", 128'(rsp_data), 128'(entry_b));
    expect_flag("read still reports the match", 2, INFO_MATCH, 1'b1);
    expect_flag("read static flag", 0, INFO_STATIC, 1'b1);
    read(17, 3, KIND_MAC, key_a);
    read(17, 2, KIND_MAC, key_a);
    drain();

    // Lowest way wins on a lookup
    $display("bank-unit: lowest matching way");
    write(17, 1, entry_a, HIT_KEEP);
    write(17, 3, entry_a, HIT_KEEP);
    lookup(17, KIND_MAC, key_a);
    settle();
    expect_value("lowest way", 128'(rsp_way), 128'd1);
    drain();

    // Sweep samples and clears
    $display("bank-unit: sweep sample and clear");
    issue(OP_SWEEP, 17, 2, KIND_MAC, key_a, '0, 8'h00, HIT_KEEP);
    settle();
    expect_flag("sweep samples hit", 1, INFO_HIT, 1'b1);
    expect_flag("sweep samples hit", 3, INFO_HIT, 1'b1);
    expect_value("sweep way", 128'(rsp_way), 128'd2);
    read(17, 1, KIND_MAC, key_a);
    settle();
    expect_value("hits after sweep", 128'({rsp_ways[30], rsp_ways[21], rsp_ways[12], rsp_ways[3]}), 128'd0);

    // HITSET touches one way and no SRAM
    $display("bank-unit: hitset");
    issue(OP_HITSET, 17, 3, KIND_MAC, key_a, '0, 8'h00, HIT_KEEP);
    settle();
    expect_value("hitset summary", 128'(rsp_ways), 128'd0);
    expect_value("hitset data", 128'(rsp_data), 128'd0);
    issue(OP_HITSET, 17, 3, KIND_MAC, key_a, '0, 8'h00, HIT_KEEP);
    settle();
    expect_flag("second hitset sees the first", 3, INFO_HIT, 1'b1);
    read(17, 0, KIND_MAC, key_a);
    drain();

    // Write hit actions
    $display("bank-unit: write hit keep, set and clear");
    write(40, 1, entry_a, HIT_SET);
    write(40, 1, entry_a, HIT_KEEP);
    settle();
    expect_flag("set by the write", 1, INFO_HIT, 1'b1);
    write(40, 1, entry_b, HIT_KEEP);
    write(40, 1, entry_b, HIT_CLEAR);
    settle();
    expect_flag("kept by the write", 1, INFO_HIT, 1'b1);
    expect_value("write data is zero", 128'(rsp_data), 128'd0);
    write(40, 1, entry_a, HIT_KEEP);
    settle();
    expect_flag("cleared by the write", 1, INFO_HIT, 1'b0);
    write(40, 2, entry_a, HIT_SET);
    write(40, 1, entry_a, HIT_SET);
    write(40, 2, entry_a, HIT_CLEAR);
    read(40, 1, KIND_MAC, key_a);
    settle();
    expect_flag("neighbour way kept", 1, INFO_HIT, 1'b1);
    expect_flag("cleared way", 2, INFO_HIT, 1'b0);

    // Lookup and sweep of one bucket on consecutive cycles, both orders
    $display("bank-unit: lookup and sweep back to back");
    write(60, 0, entry_a, HIT_KEEP);
    lookup(60, KIND_MAC, key_a);
    issue(OP_SWEEP, 60, 0, KIND_MAC, key_a, '0, 8'h00, HIT_KEEP);
    settle();
    expect_flag("sweep sees the lookup's hit", 0, INFO_HIT, 1'b1);
    issue(OP_SWEEP, 60, 0, KIND_MAC, key_a, '0, 8'h00, HIT_KEEP);
    lookup(60, KIND_MAC, key_a);
    read(60, 0, KIND_MAC, key_a);
    settle();
    expect_flag("lookup after sweep sets again", 0, INFO_HIT, 1'b1);
    issue(OP_HITSET, 60, 2, KIND_MAC, key_a, '0, 8'h00, HIT_KEEP);
    issue(OP_SWEEP, 60, 0, KIND_MAC, key_a, '0, 8'h00, HIT_KEEP);
    settle();
    expect_flag("sweep sees the hitset", 2, INFO_HIT, 1'b1);

    // Write then lookup on the next cycle reads the new word
    write(61, 3, entry_b, HIT_KEEP);
    lookup(61, KIND_VNI, key_b);
    settle();
    expect_flag("lookup right after write", 3, INFO_MATCH, 1'b1);

    // Every single-bit error is corrected and still match_count
    $display("bank-unit: single-bit errors in data and check bits");
    drain();
    matches_before = match_count;
    corrections_before = correction_count;
    for (int i = 0; i < 128; i++) begin
      logic [119:0] error;
      error = '0;
      if (i < 120) begin
        error[i] = 1'b1;
        issue(OP_WRITE, 80 + i % 8, i % 4, KIND_MAC, key_a, entry_a ^ error, encode(error), HIT_KEEP);
      end else begin
        issue(OP_WRITE, 80 + i % 8, i % 4, KIND_MAC, key_a, entry_a, 8'(1 << (i - 120)), HIT_KEEP);
      end
      lookup(80 + i % 8, KIND_MAC, key_a);
      issue(OP_WRITE, 80 + i % 8, i % 4, KIND_MAC, key_a, '0, 8'h00, HIT_CLEAR);
    end
    drain();
    if (match_count - matches_before != 128 || correction_count - corrections_before != 128) begin
      $display("bank-unit: %0d matches and %0d corrections of 128", match_count - matches_before,
               correction_count - corrections_before);
      errors++;
    end

    // Double errors are flagged and never match
    $display("bank-unit: double errors");
    drain();
    matches_before = match_count;
    uncorrectables_before = uncorrectable_count;
    for (int n = 0; n < 400; n++) begin
      int bit_a;
      int bit_b;
      logic [127:0] error;
      bit_a = $urandom_range(0, 127);
      bit_b = (bit_a + $urandom_range(1, 127)) % 128;
      error = '0;
      error[bit_a] = 1'b1;
      error[bit_b] = 1'b1;
      issue(OP_WRITE, 90, 1, KIND_MAC, key_a, entry_a ^ error[119:0], encode(error[119:0]) ^ error[127:120],
            HIT_KEEP);
      lookup(90, KIND_MAC, key_a);
      lookup(90, KIND_MAC, key_a ^ error[113:54]);
    end
    drain();
    if (match_count != matches_before || uncorrectable_count - uncorrectables_before != 800) begin
      $display("bank-unit: double errors gave %0d matches and %0d of 800 flags", match_count - matches_before,
               uncorrectable_count - uncorrectables_before);
      errors++;
    end

    // A double error whose syndrome names a third key bit, looked up with that bit flipped too
    matches_before = match_count;
    for (int a = 0; a < 60; a++) begin
      for (int b = a + 1; b < 60; b++) begin
        for (int c = 0; c < 60; c++) begin
          if ((spot[54 + a] ^ spot[54 + b]) == spot[54 + c] && $urandom_range(0, 15) == 0) begin
            logic [119:0] error;
            error = '0;
            error[54 + a] = 1'b1;
            error[54 + b] = 1'b1;
            issue(OP_WRITE, 91, 2, KIND_MAC, key_a, entry_a ^ error, encode(error), HIT_KEEP);
            error[54 + c] = 1'b1;
            lookup(91, KIND_MAC, key_a ^ error[113:54]);
          end
        end
      end
    end
    drain();
    if (match_count != matches_before) begin
      $display("bank-unit: a double error matched");
      errors++;
    end

    // Random traffic over a few buckets and keys
    $display("bank-unit: random traffic");
    begin
      logic [59:0] keys [8];
      for (int k = 0; k < 8; k++) begin
        keys[k] = random_key();
      end
      for (int n = 0; n < 20000; n++) begin
        int pick;
        int bucket;
        logic [119:0] entry;
        logic [127:0] error;
        logic kind;
        pick = $urandom_range(0, 99);
        bucket = $urandom_range(0, 3) == 0 ? $urandom_range(0, 255) : $urandom_range(200, 203);
        kind = 1'($urandom);
        if (pick < 30) begin
          entry = make_entry(kind, 1'($urandom), 3'($urandom), keys[$urandom_range(0, 7)], $urandom);
          entry[119] = $urandom_range(0, 7) != 0;
          error = '0;
          if ($urandom_range(0, 9) == 0) begin
            error[$urandom_range(0, 127)] = 1'b1;
          end
          if ($urandom_range(0, 19) == 0) begin
            error[$urandom_range(0, 127)] = 1'b1;
          end
          issue(OP_WRITE, bucket, $urandom_range(0, 3), kind, keys[0], entry ^ error[119:0],
                encode(error[119:0]) ^ error[127:120], 2'($urandom));
        end else if (pick < 70) begin
          issue(OP_LOOKUP, bucket, $urandom_range(0, 3), kind, keys[$urandom_range(0, 7)], '0, 8'h00, HIT_KEEP);
        end else if (pick < 82) begin
          issue(OP_READ, bucket, $urandom_range(0, 3), kind, keys[$urandom_range(0, 7)], '0, 8'h00, HIT_KEEP);
        end else if (pick < 90) begin
          issue(OP_SWEEP, bucket, $urandom_range(0, 3), kind, keys[$urandom_range(0, 7)], '0, 8'h00, HIT_KEEP);
        end else if (pick < 96) begin
          issue(OP_HITSET, bucket, $urandom_range(0, 3), kind, keys[$urandom_range(0, 7)], '0, 8'h00, HIT_KEEP);
        end else begin
          idle(1);
        end
      end
      drain();
    end

    // Reset in mid-traffic, then a request in the first accepted cycle
    $display("bank-unit: reset in mid-traffic");
    for (int n = 0; n < 20; n++) begin
      write($urandom_range(0, 255), $urandom_range(0, 3), make_entry(KIND_MAC, 1'b0, 3'd1, random_key(), $urandom),
            HIT_SET);
    end
    reset_and_clear(4);
    lookup(200, KIND_MAC, key_a);
    check_empty();

    // Report
    idle(4);
    $display("bank-unit: %0d responses checked, %0d matches, %0d corrected, %0d uncorrectable", responses, match_count,
             correction_count, uncorrectable_count);
    if (errors == 0 && scan_out === 1'b0 && rsp_cleared === 1'b1) begin
      $display("BENCH PASS");
    end else begin
      $display("bank-unit: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
