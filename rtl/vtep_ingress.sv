// Descriptor input stage

module vtep_ingress
  import vtep_pkg::*;
#(
  parameter int SLOTS = 32,
  parameter int TAG_BITS = 5
) (
  input  logic core_clk,
  input  logic rst_n,

  input  logic desc_valid,
  input  logic desc_ready,
  input  logic [127:0] desc_data,

  input  logic [NUM_BANKS-1:0] bank_cleared,
  output logic tables_ready,
  input  logic [TAG_BITS:0] slot_count,
  output logic slot_room,
  output logic slot_room_after_accept,
  input  logic [TAG_BITS-1:0] alloc_tag,

  output logic alloc_valid,
  output logic [15:0] alloc_seq,
  output logic [47:0] alloc_mac,
  output logic [VALUE_BITS-1:0] alloc_ipv4,
  output logic alloc_learn_disable,

  output logic next_valid,
  output logic [TAG_BITS-1:0] next_tag,
  output logic [23:0] next_vni,
  output logic [KEY_HASH_BITS+48+VALUE_BITS:0] next_payload,
  output logic [BUCKET_BITS-1:0] next_bucket_a,
  output logic [BUCKET_BITS-1:0] next_bucket_b,
  output logic [NUM_BANKS-1:0] next_mask_a,
  output logic [NUM_BANKS-1:0] next_mask_b
);

  logic accepted;
  logic raw_valid;
  logic [23:0] raw_vni;
  logic [47:0] raw_mac;
  logic [VALUE_BITS-1:0] raw_ipv4;
  logic [15:0] raw_seq;
  logic raw_learn_disable;
  logic [KEY_HASH_BITS-1:0] vni_hash;
  logic [TAG_BITS+1:0] slot_demand;
  logic [6:0] unused_flags;

  assign accepted = desc_valid && desc_ready;

  // Flags 7:1 are reserved and ignored.
  assign unused_flags = desc_data[7:1];

  // raw descriptor register beside the pins
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= accepted;
    end
  end

  always_ff @(posedge core_clk) begin
    if (desc_valid) begin
      raw_vni <= desc_data[127:104];
      raw_mac <= desc_data[103:56];
      raw_ipv4 <= desc_data[55:24];
      raw_seq <= desc_data[23:8];
      raw_learn_disable <= desc_data[0];
    end
  end

  // result slot, allocated from the raw register
  assign alloc_valid = raw_valid;
  assign alloc_seq = raw_seq;
  assign alloc_mac = raw_mac;
  assign alloc_ipv4 = raw_ipv4;
  assign alloc_learn_disable = raw_learn_disable;

  // hash the VNI on the way to the pool
  assign vni_hash = key_hash(KIND_VNI, {{(KEY_BITS-24){1'b0}}, raw_vni});
  assign {next_mask_a, next_mask_b} = bank_masks(vni_hash);
  assign next_bucket_a = vni_hash[31:24];
  assign next_bucket_b = vni_hash[7:0];

  // The MAC part of the later MAC binding hash travels with the lookup, so the lookup-1
  // answer only adds the bridge domain part.
  assign next_valid = raw_valid;
  assign next_tag = alloc_tag;
  assign next_vni = raw_vni;
  assign next_payload = {mac_hash(raw_mac), raw_mac, raw_ipv4, raw_learn_disable};

  // table clearing done in every partition
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tables_ready <= 1'b0;
    end else begin
      tables_ready <= &bank_cleared;
    end
  end

  // Result slots for a descriptor accepted next cycle, with and without one accepted in
  // this cycle. A slot is taken from the raw register, and the count ignores slots freed
  // in this cycle. The flags go to desc_ready at the die center.
  assign slot_demand = {1'b0, slot_count} + (TAG_BITS+2)'(raw_valid);
  assign slot_room = slot_demand < (TAG_BITS+2)'(SLOTS);
  assign slot_room_after_accept = slot_demand < (TAG_BITS+2)'(SLOTS - 1);

endmodule
