module soft_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        done,
  input  logic [3:0]  done_slot,
  input  logic [4:0]  done_carrier,
  input  logic [2:0]  done_timeslot,

  output logic        soft_read,
  output logic [8:0]  soft_read_addr,
  input  logic        soft_read_gnt,
  input  logic [63:0] soft_read_data,

  output logic        soft_release,
  output logic [3:0]  soft_release_id,

  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [63:0] soft_data,
  output logic [4:0]  soft_carrier,
  output logic [2:0]  soft_slot,
  output logic        soft_first,
  output logic        soft_last,

  output logic        delivered,
  output logic        occupied
);

  localparam int QUEUE_DEPTH = 11;
  localparam int LAST_WORD = 43;
  localparam int SLOT_WORDS = 44;

  // done queue
  // eleven entries cover every soft slot
  logic [11:0] queue [QUEUE_DEPTH];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [3:0]  queue_count;
  logic        queue_pop;
  logic        active;

  assign queue_pop = ~active & (queue_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < QUEUE_DEPTH; n++) begin
        queue[n] <= '0;
      end
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (done) begin
        queue[queue_write] <= {done_slot, done_carrier, done_timeslot};
        queue_write <= (queue_write == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_read + 4'd1;
      end
      queue_count <= queue_count + 4'(done) - 4'(queue_pop);
    end
  end

  // burst being read
  logic [3:0] head_slot;
  logic [3:0] current_slot;
  logic [8:0] base;
  logic [8:0] head_base;

  assign head_slot = queue[queue_read][11:8];
  assign head_base = {head_slot, 5'd0} + {2'd0, head_slot, 3'd0} + {3'd0, head_slot, 2'd0};

  // read and replay
  // reads run ahead of the output register with no buffer. a word that
  // arrives while the register is held is dropped, and the reader rewinds
  // to it and waits for the register to be taken. reads issued before the
  // rewind carry the old epoch and are dropped as they arrive
  logic [5:0] read_word;
  logic [5:0] output_word;
  logic       epoch;
  logic       pause;
  logic       issued_valid;
  logic       issued_epoch;
  logic       arrived_valid;
  logic       arrived_epoch;
  logic       granted;
  logic       arrive;
  logic       room;
  logic       accept;
  logic       rewind;
  logic       taken;
  logic       finished;

  assign soft_read = active & ~pause & (read_word != 6'(SLOT_WORDS));
  assign granted = soft_read & soft_read_gnt;
  assign arrive = arrived_valid & (arrived_epoch == epoch);
  assign taken = soft_valid & soft_ready;
  assign room = ~soft_valid | soft_ready;
  assign accept = arrive & room;
  assign rewind = arrive & ~room;
  assign finished = taken & soft_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      current_slot <= '0;
      soft_carrier <= '0;
      soft_slot <= '0;
      base <= '0;
      read_word <= '0;
      soft_read_addr <= '0;
      output_word <= '0;
      epoch <= 1'b0;
      pause <= 1'b0;
      issued_valid <= 1'b0;
      issued_epoch <= 1'b0;
      arrived_valid <= 1'b0;
      arrived_epoch <= 1'b0;
      soft_release <= 1'b0;
      soft_release_id <= '0;
    end else begin
      issued_valid <= granted;
      issued_epoch <= epoch;
      arrived_valid <= issued_valid;
      arrived_epoch <= issued_epoch;
      soft_release <= finished;

      if (queue_pop) begin
        active <= 1'b1;
        current_slot <= head_slot;
        soft_carrier <= queue[queue_read][7:3];
        soft_slot <= queue[queue_read][2:0];
        base <= head_base;
        read_word <= '0;
        soft_read_addr <= head_base;
        output_word <= '0;
      end else if (rewind) begin
        read_word <= output_word;
        soft_read_addr <= base + 9'(output_word);
      end else if (granted) begin
        read_word <= read_word + 6'd1;
        soft_read_addr <= soft_read_addr + 9'd1;
      end

      if (accept) begin
        output_word <= output_word + 6'd1;
      end

      if (rewind) begin
        epoch <= ~epoch;
        pause <= 1'b1;
      end else if (taken) begin
        pause <= 1'b0;
      end

      if (finished) begin
        active <= 1'b0;
        soft_release_id <= current_slot;
      end
    end
  end

  // output register
  logic output_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // word 43 holds four soft bits, and u_soft1 is never written there
  always_ff @(posedge output_clk) begin
    soft_data[31:0] <= soft_read_data[31:0];
    soft_data[63:32] <= (output_word == 6'(LAST_WORD)) ? 32'd0 : soft_read_data[63:32];
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_first <= 1'b0;
      soft_last <= 1'b0;
    end else begin
      soft_first <= output_word == 6'd0;
      soft_last <= output_word == 6'(LAST_WORD);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
    end else begin
      soft_valid <= accept | (soft_valid & ~soft_ready);
    end
  end

  assign delivered = soft_release;
  assign occupied = active | (queue_count != 4'd0);

endmodule
