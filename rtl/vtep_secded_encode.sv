// SEC-DED check bits

module vtep_secded_encode (
  input  logic [119:0] data,
  output logic [7:0] check
);

  // Hamming position of data bit i: the i-th integer from 3 up that is not a power of two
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

  // Data bits covered by check bit j. Bit 7 takes the positions of even weight, which folds check[6:0] into the
  // overall parity without a second tree.
  function automatic logic [119:0] covered_bits(input int bit_index);
    logic [119:0] mask;
    logic [6:0] spot;
    for (int i = 0; i < 120; i++) begin
      spot = position(i);
      if (bit_index < 7) begin
        mask[i] = spot[bit_index];
      end else begin
        mask[i] = ~^spot;
      end
    end
    return mask;
  endfunction

  // Fold each covered set
  for (genvar j = 0; j < 8; j++) begin : gen_check
    localparam logic [119:0] COVER = covered_bits(j);
    assign check[j] = ^(data & COVER);
  end

endmodule
