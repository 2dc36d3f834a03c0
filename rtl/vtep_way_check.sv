// Way correction and key compare

module vtep_way_check (
  input  logic [127:0] word,
  input  logic compare_kind,
  input  logic [59:0] compare_key,
  input  logic [6:0] compare_syndrome,
  input  logic compare_parity,
  output logic [119:0] data,
  output logic match,
  output logic corrected,
  output logic uncorrectable
);

  function automatic logic [6:0] position(input int index);
    int count;
    logic [6:0] found;
    count = 0;
    found = '0;
    for (int candidate = 3; candidate < 128; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          found = 7'(candidate);
        end
        count++;
      end
    end
    return found;
  endfunction

  function automatic logic [119:0] covered_bits(input logic [2:0] bit_index);
    logic [119:0] mask;
    logic [6:0] spot;
    for (int i = 0; i < 120; i++) begin
      spot = position(i);
      mask[i] = spot[bit_index];
    end
    return mask;
  endfunction

  // Valid, kind and key take part in the compare
  localparam logic [119:0] FIELD_MASK = {2'b11, 4'b0000, {60{1'b1}}, 54'd0};

  // Syndromes that name a bit of the compared field
  function automatic logic [127:0] field_spots();
    logic [127:0] spots;
    spots = '0;
    for (int i = 0; i < 120; i++) begin
      if (FIELD_MASK[i]) begin
        spots[position(i)] = 1'b1;
      end
    end
    return spots;
  endfunction

  localparam logic [127:0] FIELD_SPOTS = field_spots();

  // True when no more than one bit is set, as a balanced tree
  function automatic logic at_most_one(input logic [63:0] bits);
    logic [63:0] any;
    logic [63:0] many;
    any = bits;
    many = '0;
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        many[i] = many[2*i] | many[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return ~many[0];
  endfunction

  logic [6:0] rest_syndrome;
  logic [6:0] field_syndrome;
  logic rest_parity;
  logic [6:0] syndrome;
  logic parity;
  logic [6:0] trial_syndrome;
  logic trial_parity;
  logic [119:0] expected;
  logic [119:0] difference;
  logic difference_zero;
  logic difference_single;
  logic trial_in_field;

  // Split the syndrome between the compared field and the rest of the word
  for (genvar j = 0; j < 7; j++) begin : gen_syndrome
    localparam logic [119:0] COVER = covered_bits(3'(j));
    assign rest_syndrome[j] = ^(word[119:0] & ~FIELD_MASK & COVER) ^ word[120 + j];
    assign field_syndrome[j] = ^(word[119:0] & FIELD_MASK & COVER);
  end

  assign rest_parity = ^(word[119:0] & ~FIELD_MASK) ^ (^word[127:120]);
  assign syndrome = rest_syndrome ^ field_syndrome;
  assign parity = rest_parity ^ (^(word[119:0] & FIELD_MASK));

  // Compare without waiting for the full syndrome. The trial word has the requested field in place of the stored
  // one, so its syndrome needs only the rest of the word and the precomputed share of the request. The entry
  // matches when the trial word is clean and the fields differ in at most one bit (the single error), or when the
  // fields are equal and the trial word has a single error outside the field.
  assign expected = {1'b1, compare_kind, 4'b0000, compare_key, 54'd0};
  assign difference = (word[119:0] ^ expected) & FIELD_MASK;
  assign difference_zero = ~(|difference);
  assign difference_single = at_most_one({difference[119:118], difference[113:54], 2'b00});
  assign trial_syndrome = rest_syndrome ^ compare_syndrome;
  assign trial_parity = rest_parity ^ compare_parity;
  assign trial_in_field = FIELD_SPOTS[trial_syndrome];
  assign match = (~trial_parity & (trial_syndrome == 7'd0) & difference_single)
               | (trial_parity & ~trial_in_field & difference_zero);

  // Correct a single data bit error
  logic [7:0] syndrome_low;
  logic [15:0] syndrome_high;
  logic [119:0] flip;

  for (genvar k = 0; k < 8; k++) begin : gen_low
    assign syndrome_low[k] = syndrome[2:0] == 3'(k);
  end

  for (genvar k = 0; k < 16; k++) begin : gen_high
    assign syndrome_high[k] = syndrome[6:3] == 4'(k);
  end

  for (genvar i = 0; i < 120; i++) begin : gen_flip
    localparam logic [6:0] SPOT = position(i);
    assign flip[i] = parity & syndrome_low[SPOT[2:0]] & syndrome_high[SPOT[6:3]];
  end

  assign data = word[119:0] ^ flip;

  // Classify the error
  assign corrected = parity;
  assign uncorrectable = ~parity & (|syndrome);

endmodule
