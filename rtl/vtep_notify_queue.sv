// Notification queue

module vtep_notify_queue (
  input  logic core_clk,
  input  logic rst_n,
  input  logic push_valid,
  input  logic [95:0] push_data,
  output logic [3:0] free_slots,
  output logic ntf_valid,
  input  logic ntf_ready,
  output logic [95:0] ntf_data
);

  // The output register is the first of the eight slots, so seven are stored behind it.
  localparam int STORED = 7;

  logic [STORED-1:0][95:0] stored_data;
  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] stored_count;
  logic output_free;
  logic bypass;
  logic take_stored;
  logic store_push;

  assign output_free = !ntf_valid || ntf_ready;
  assign take_stored = output_free && stored_count != 3'd0;
  assign bypass = output_free && stored_count == 3'd0 && push_valid;
  assign store_push = push_valid && !bypass;
  assign free_slots = 4'd8 - {3'd0, ntf_valid} - {1'b0, stored_count};

  // output register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ntf_valid <= 1'b0;
    end else if (output_free) begin
      ntf_valid <= take_stored || bypass;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_stored) begin
      ntf_data <= stored_data[head];
    end else if (bypass) begin
      ntf_data <= push_data;
    end
  end

  // stored slots
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      stored_count <= '0;
    end else begin
      if (take_stored) begin
        head <= (head == 3'(STORED - 1)) ? 3'd0 : head + 3'd1;
      end
      if (store_push) begin
        tail <= (tail == 3'(STORED - 1)) ? 3'd0 : tail + 3'd1;
      end
      stored_count <= stored_count + {2'd0, store_push} - {2'd0, take_stored};
    end
  end

  always_ff @(posedge core_clk) begin
    if (store_push) begin
      stored_data[tail] <= push_data;
    end
  end

endmodule
