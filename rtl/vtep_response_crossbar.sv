// Response crossbar

module vtep_response_crossbar
  import vtep_pkg::*;
#(
  parameter int TAG_BITS = 5,
  parameter int L1_PAYLOAD_BITS = 129,
  parameter int L2_PAYLOAD_BITS = 33
) (
  input  logic core_clk,
  input  logic rst_n,

  input  logic l1_grant_valid,
  input  logic [TAG_BITS-1:0] l1_grant_tag,
  input  logic [23:0] l1_grant_vni,
  input  logic [L1_PAYLOAD_BITS-1:0] l1_grant_payload,
  input  logic [NUM_BANKS-1:0] l1_select_a,
  input  logic [NUM_BANKS-1:0] l1_select_b,
  input  logic l2_grant_valid,
  input  logic [TAG_BITS-1:0] l2_grant_tag,
  input  logic [KEY_BITS-1:0] l2_grant_key,
  input  logic [L2_PAYLOAD_BITS-1:0] l2_grant_payload,
  input  logic [NUM_BANKS-1:0] l2_select_a,
  input  logic [NUM_BANKS-1:0] l2_select_b,
  input  logic [1:0][NUM_BANKS-1:0] engine_select,

  input  logic [NUM_BANKS-1:0] rsp_valid,
  input  logic [NUM_BANKS-1:0][WAYS*WAY_INFO_BITS-1:0] rsp_ways,
  input  logic [NUM_BANKS-1:0][WAY_BITS-1:0] rsp_way,
  input  logic [NUM_BANKS-1:0][DATA_BITS-1:0] rsp_data,

  output logic l1_flight_valid,
  output logic [TAG_BITS-1:0] l1_flight_tag,
  output logic [23:0] l1_flight_vni,
  output logic l2_flight_valid,
  output logic [TAG_BITS-1:0] l2_flight_tag,
  output logic [KEY_BITS-1:0] l2_flight_key,

  output logic l1_coming_valid,
  output logic [TAG_BITS-1:0] l1_coming_tag,
  output logic [L1_PAYLOAD_BITS-1:0] l1_coming_payload,
  output logic l1_resp_valid,
  output logic [WAYS-1:0] l1_resp_match_a,
  output logic [11:0] l1_resp_bd_a,
  output logic [WAYS-1:0] l1_resp_match_b,
  output logic [11:0] l1_resp_bd_b,

  output logic l2_coming_valid,
  output logic [TAG_BITS-1:0] l2_coming_tag,
  output logic [KEY_BITS-1:0] l2_coming_key,
  output logic [L2_PAYLOAD_BITS-1:0] l2_coming_payload,
  output logic l2_resp_valid,
  output logic [WAYS-1:0] l2_resp_match_a,
  output logic [VALUE_BITS-1:0] l2_resp_value_a,
  output logic l2_resp_static_a,
  output logic [WAYS-1:0] l2_resp_match_b,
  output logic [VALUE_BITS-1:0] l2_resp_value_b,
  output logic l2_resp_static_b,

  output logic [1:0] erp_valid,
  output logic [1:0][WAYS*WAY_INFO_BITS-1:0] erp_ways,
  output logic [1:0][WAY_BITS-1:0] erp_way,
  output logic [1:0][DATA_BITS-1:0] erp_data
);

  localparam int STAGES = 3;
  localparam int CARRIED = STAGES - 1;

  // In-flight record, stage 0 is the cycle after the grant. The fields of a lookup are
  // carried to the cycle before its answer, where the decision registers take them.
  logic [STAGES-1:0] l1_valid;
  logic [CARRIED-1:0][TAG_BITS-1:0] l1_tag;
  logic [23:0] l1_vni;
  logic [CARRIED-1:0][L1_PAYLOAD_BITS-1:0] l1_payload;
  logic [STAGES-1:0][NUM_BANKS-1:0] l1_bank_a;
  logic [STAGES-1:0][NUM_BANKS-1:0] l1_bank_b;
  logic [STAGES-1:0] l2_valid;
  logic [CARRIED-1:0][TAG_BITS-1:0] l2_tag;
  logic [CARRIED-1:0][KEY_BITS-1:0] l2_key;
  logic [CARRIED-1:0][L2_PAYLOAD_BITS-1:0] l2_payload;
  logic [STAGES-1:0][NUM_BANKS-1:0] l2_bank_a;
  logic [STAGES-1:0][NUM_BANKS-1:0] l2_bank_b;
  logic [STAGES-1:0][1:0][NUM_BANKS-1:0] engine_bank;

  // last stage, and one bank's response at a time
  logic [NUM_BANKS-1:0] l1_last_a;
  logic [NUM_BANKS-1:0] l1_last_b;
  logic [NUM_BANKS-1:0] l2_last_a;
  logic [NUM_BANKS-1:0] l2_last_b;
  logic [1:0][NUM_BANKS-1:0] engine_last;
  logic [WAYS*WAY_INFO_BITS-1:0] l1_ways_row;
  logic [WAYS*WAY_INFO_BITS-1:0] l2_ways_row;
  // The lookups read only the value and static bits of the entry.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DATA_BITS-1:0] l1_data_row;
  logic [DATA_BITS-1:0] l2_data_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_BANKS-1:0] lane_banks;
  logic [WAYS*WAY_INFO_BITS-1:0] lane_ways;
  logic [WAY_BITS-1:0] lane_way;
  logic [DATA_BITS-1:0] lane_data;

  // Record every grant. The bank selects are reset with the valid bits, so a select is
  // zero in every cycle without an answer.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      l1_valid <= '0;
      l1_bank_a <= '0;
      l1_bank_b <= '0;
      l2_valid <= '0;
      l2_bank_a <= '0;
      l2_bank_b <= '0;
      engine_bank <= '0;
    end else begin
      l1_valid <= {l1_valid[STAGES-2:0], l1_grant_valid};
      l1_bank_a <= {l1_bank_a[STAGES-2:0], l1_select_a};
      l1_bank_b <= {l1_bank_b[STAGES-2:0], l1_select_b};
      l2_valid <= {l2_valid[STAGES-2:0], l2_grant_valid};
      l2_bank_a <= {l2_bank_a[STAGES-2:0], l2_select_a};
      l2_bank_b <= {l2_bank_b[STAGES-2:0], l2_select_b};
      engine_bank <= {engine_bank[STAGES-2:0], engine_select};
    end
  end

  always_ff @(posedge core_clk) begin
    l1_tag <= {l1_tag[CARRIED-2:0], l1_grant_tag};
    l1_vni <= l1_grant_vni;
    l1_payload <= {l1_payload[CARRIED-2:0], l1_grant_payload};
    l2_tag <= {l2_tag[CARRIED-2:0], l2_grant_tag};
    l2_key <= {l2_key[CARRIED-2:0], l2_grant_key};
    l2_payload <= {l2_payload[CARRIED-2:0], l2_grant_payload};
  end

  // Only the first stage can still take a follower, which joins its pool next cycle.
  assign l1_flight_valid = l1_valid[0];
  assign l1_flight_tag = l1_tag[0];
  assign l1_flight_vni = l1_vni;
  assign l2_flight_valid = l2_valid[0];
  assign l2_flight_tag = l2_tag[0];
  assign l2_flight_key = l2_key[0];

  // lookup-1 answer, and the lookup that answers next cycle
  assign l1_coming_valid = l1_valid[STAGES-2];
  assign l1_coming_tag = l1_tag[CARRIED-1];
  assign l1_coming_payload = l1_payload[CARRIED-1];
  assign l1_resp_valid = l1_valid[STAGES-1];

  assign l1_last_a = l1_bank_a[STAGES-1];
  assign l1_last_b = l1_bank_b[STAGES-1];

  always_comb begin
    l1_resp_match_a = '0;
    l1_resp_bd_a = '0;
    l1_resp_match_b = '0;
    l1_resp_bd_b = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      l1_ways_row = rsp_ways[bank];
      l1_data_row = rsp_data[bank];
      for (int way = 0; way < WAYS; way++) begin
        l1_resp_match_a[way] = l1_resp_match_a[way] | (l1_last_a[bank] & l1_ways_row[way*WAY_INFO_BITS+INFO_MATCH]);
        l1_resp_match_b[way] = l1_resp_match_b[way] | (l1_last_b[bank] & l1_ways_row[way*WAY_INFO_BITS+INFO_MATCH]);
      end
      l1_resp_bd_a = l1_resp_bd_a | ({12{l1_last_a[bank]}} & l1_data_row[ENTRY_VALUE_LO +: 12]);
      l1_resp_bd_b = l1_resp_bd_b | ({12{l1_last_b[bank]}} & l1_data_row[ENTRY_VALUE_LO +: 12]);
    end
  end

  // lookup-2 answer, and the lookup that answers next cycle
  assign l2_coming_valid = l2_valid[STAGES-2];
  assign l2_coming_tag = l2_tag[CARRIED-1];
  assign l2_coming_key = l2_key[CARRIED-1];
  assign l2_coming_payload = l2_payload[CARRIED-1];
  assign l2_resp_valid = l2_valid[STAGES-1];

  assign l2_last_a = l2_bank_a[STAGES-1];
  assign l2_last_b = l2_bank_b[STAGES-1];

  always_comb begin
    l2_resp_match_a = '0;
    l2_resp_value_a = '0;
    l2_resp_static_a = 1'b0;
    l2_resp_match_b = '0;
    l2_resp_value_b = '0;
    l2_resp_static_b = 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      l2_ways_row = rsp_ways[bank];
      l2_data_row = rsp_data[bank];
      for (int way = 0; way < WAYS; way++) begin
        l2_resp_match_a[way] = l2_resp_match_a[way] | (l2_last_a[bank] & l2_ways_row[way*WAY_INFO_BITS+INFO_MATCH]);
        l2_resp_match_b[way] = l2_resp_match_b[way] | (l2_last_b[bank] & l2_ways_row[way*WAY_INFO_BITS+INFO_MATCH]);
      end
      l2_resp_value_a = l2_resp_value_a | ({VALUE_BITS{l2_last_a[bank]}} & l2_data_row[ENTRY_VALUE_HI:ENTRY_VALUE_LO]);
      l2_resp_static_a = l2_resp_static_a | (l2_last_a[bank] & l2_data_row[ENTRY_STATIC]);
      l2_resp_value_b = l2_resp_value_b | ({VALUE_BITS{l2_last_b[bank]}} & l2_data_row[ENTRY_VALUE_HI:ENTRY_VALUE_LO]);
      l2_resp_static_b = l2_resp_static_b | (l2_last_b[bank] & l2_data_row[ENTRY_STATIC]);
    end
  end

  // engine lanes, whole response
  assign engine_last = engine_bank[STAGES-1];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_banks = engine_last[lane];
      lane_ways = '0;
      lane_way = '0;
      lane_data = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        lane_ways = lane_ways | ({WAYS*WAY_INFO_BITS{lane_banks[bank]}} & rsp_ways[bank]);
        lane_way = lane_way | ({WAY_BITS{lane_banks[bank]}} & rsp_way[bank]);
        lane_data = lane_data | ({DATA_BITS{lane_banks[bank]}} & rsp_data[bank]);
      end
      erp_valid[lane] = |(lane_banks & rsp_valid);
      erp_ways[lane] = lane_ways;
      erp_way[lane] = lane_way;
      erp_data[lane] = lane_data;
    end
  end

endmodule
