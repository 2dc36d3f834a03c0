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
  logic [STORED-1:0] head;
  logic [STORED-1:0] tail;
  logic [2:0] stored_count;
  logic [95:0] head_data;
  logic output_free;
  logic bypass;
  logic take_stored;
  logic store_push;

  assign output_free = !ntf_valid || ntf_ready;
  assign take_stored = output_free && stored_count != 3'd0;
  assign bypass = output_free && stored_count == 3'd0 && push_valid;
  assign store_push = push_valid && !bypass;
  assign free_slots = 4'd8 - {3'd0, ntf_valid} - {1'b0, stored_count};

  // head and tail run as one-hot rings
  always_comb begin
    head_data = '0;
    for (int i = 0; i < STORED; i++) begin
      head_data = head_data | ({96{head[i]}} & stored_data[i]);
    end
  end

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
      ntf_data <= head_data;
    end else if (bypass) begin
      ntf_data <= push_data;
    end
  end

  // stored slots
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head <= STORED'(1);
      tail <= STORED'(1);
      stored_count <= '0;
    end else begin
      if (take_stored) begin
        head <= {head[STORED-2:0], head[STORED-1]};
      end
      if (store_push) begin
        tail <= {tail[STORED-2:0], tail[STORED-1]};
      end
      stored_count <= stored_count + {2'd0, store_push} - {2'd0, take_stored};
    end
  end

  // A push is written into the tail slot even when it goes straight to the output register, which
  // leaves the slot free. The write then never waits for ntf_ready.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < STORED; i++) begin
      if (push_valid && tail[i]) begin
        stored_data[i] <= push_data;
      end
    end
  end

endmodule
