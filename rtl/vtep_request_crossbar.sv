// Request crossbar

module vtep_request_crossbar
  import vtep_pkg::*;
(
  input  logic [1:0][NUM_BANKS-1:0] engine_select,
  input  logic [NUM_BANKS-1:0] l2_choice_a,
  input  logic [NUM_BANKS-1:0] l2_choice_b,
  input  logic [NUM_BANKS-1:0] l1_choice_a,
  input  logic [NUM_BANKS-1:0] l2_select_a,
  input  logic [NUM_BANKS-1:0] l2_select_b,
  input  logic [NUM_BANKS-1:0] l1_select_a,
  input  logic [NUM_BANKS-1:0] l1_select_b,

  input  logic [1:0][2:0] eop_op,
  input  logic [1:0][BUCKET_BITS-1:0] eop_bucket,
  input  logic [1:0][WAY_BITS-1:0] eop_way,
  input  logic [1:0] eop_kind,
  input  logic [1:0][KEY_BITS-1:0] eop_key,
  input  logic [DATA_BITS-1:0] write_data,
  input  logic [CHECK_BITS-1:0] write_check_flip,
  input  logic [1:0] write_hit,

  input  logic [KEY_BITS-1:0] l2_key,
  input  logic [BUCKET_BITS-1:0] l2_bucket_a,
  input  logic [BUCKET_BITS-1:0] l2_bucket_b,
  input  logic [23:0] l1_vni,
  input  logic [BUCKET_BITS-1:0] l1_bucket_a,
  input  logic [BUCKET_BITS-1:0] l1_bucket_b,

  output logic [NUM_BANKS-1:0] req_valid,
  output logic [NUM_BANKS-1:0][2:0] req_op,
  output logic [NUM_BANKS-1:0][BUCKET_BITS-1:0] req_bucket,
  output logic [NUM_BANKS-1:0][WAY_BITS-1:0] req_way,
  output logic [NUM_BANKS-1:0] req_kind,
  output logic [NUM_BANKS-1:0][KEY_BITS-1:0] req_key,
  output logic [NUM_BANKS-1:0][DATA_BITS-1:0] req_data,
  output logic [NUM_BANKS-1:0][CHECK_BITS-1:0] req_check_flip,
  output logic [NUM_BANKS-1:0][1:0] req_hit
);

  logic [KEY_BITS-1:0] l1_key;

  assign l1_key = {{(KEY_BITS-24){1'b0}}, l1_vni};

  // Every select is one-hot per bank, so each field is an AND-OR of its sources. A bank
  // that neither the engine nor the lookup-2 choice uses takes the lookup-1 fields, which
  // matter only if lookup-1 is granted there, so the late lookup-1 choice reaches no
  // select. Only req_valid waits for the grants. Lookups use OP_LOOKUP (zero), way 0 and
  // no write fields.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic engine0;
      logic engine1;
      logic engine_any;
      logic lookup2;
      logic lookup1;

      engine0 = engine_select[0][bank];
      engine1 = engine_select[1][bank];
      engine_any = engine0 || engine1;
      lookup2 = !engine_any && (l2_choice_a[bank] || l2_choice_b[bank]);
      lookup1 = !engine_any && !l2_choice_a[bank] && !l2_choice_b[bank];

      req_valid[bank] = engine_any || l2_select_a[bank] || l2_select_b[bank] || l1_select_a[bank] || l1_select_b[bank];
      req_op[bank] = ({3{engine0}} & eop_op[0]) | ({3{engine1}} & eop_op[1]);
      req_way[bank] = ({WAY_BITS{engine0}} & eop_way[0]) | ({WAY_BITS{engine1}} & eop_way[1]);
      req_kind[bank] = (engine0 && eop_kind[0]) || (engine1 && eop_kind[1]) || lookup2;
      req_bucket[bank] = ({BUCKET_BITS{engine0}} & eop_bucket[0])
                       | ({BUCKET_BITS{engine1}} & eop_bucket[1])
                       | ({BUCKET_BITS{lookup2}} & (l2_choice_a[bank] ? l2_bucket_a : l2_bucket_b))
                       | ({BUCKET_BITS{lookup1}} & (l1_choice_a[bank] ? l1_bucket_a : l1_bucket_b));
      req_key[bank] = ({KEY_BITS{engine0}} & eop_key[0])
                    | ({KEY_BITS{engine1}} & eop_key[1])
                    | ({KEY_BITS{lookup2}} & l2_key)
                    | ({KEY_BITS{lookup1}} & l1_key);

      // Only engine lane 0 writes, and a partition reads these fields only on a write.
      req_data[bank] = write_data;
      req_check_flip[bank] = write_check_flip;
      req_hit[bank] = write_hit;
    end
  end

endmodule
