module ring_bridge #(
  parameter int BRANCH_METRIC_UNITS = 8
) (
  input  logic        clk_ring,
  input  logic        clk_eq,
  input  logic        rst_ring_n,
  input  logic        rst_eq_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        command_push,
  input  logic        command_write,
  input  logic [47:0] command_word,
  output logic        command_full,
  output logic        reply_ready,
  output logic [47:0] reply_word,
  input  logic        reply_pop,
  output logic        reads_full,
  output logic        fifo_ready,

  output logic        table_request,
  output logic        table_write,
  output logic [8:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic [31:0] table_rdata,
  output logic        enable,
  input  logic        busy,
  input  logic        accepted,
  input  logic        dropped,
  input  logic        delivered
);

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] ACCEPTED = 16'h0002;
  localparam logic [15:0] DROPPED = 16'h0003;
  localparam logic [15:0] DELIVERED = 16'h0004;
  localparam logic [6:0]  TABLE_PAGE = 7'h08;
  localparam logic [3:0]  UNITS = 4'(BRANCH_METRIC_UNITS);

  // resets
  logic fifo_rst_n;
  logic eq_rst_n;
  logic eq_fifo_rst_n;
  logic ring_fifo_rst_n;

  // either pin clears both sides of both FIFOs
  assign fifo_rst_n = rst_eq_n & rst_ring_n;

  reset_synchronizer u_reset_eq (
    .clk       (clk_eq),
    .rst_n     (rst_eq_n),
    .test_mode (test_mode),
    .rst_n_out (eq_rst_n)
  );

  reset_synchronizer u_reset_fifo_eq (
    .clk       (clk_eq),
    .rst_n     (fifo_rst_n),
    .test_mode (test_mode),
    .rst_n_out (eq_fifo_rst_n)
  );

  reset_synchronizer u_reset_fifo_ring (
    .clk       (clk_ring),
    .rst_n     (fifo_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_fifo_rst_n)
  );

  // The ring side of the FIFOs leaves reset last, because clk_ring is the
  // slower clock. Its synchronized reset is therefore passed to the node as
  // data, to refuse frames while either domain is in reset.
  assign fifo_ready = ring_fifo_rst_n;

  // command FIFO
  logic        command_empty;
  logic        command_pop;
  logic [48:0] command_next;

  async_fifo #(
    .WIDTH (49)
  ) u_command_fifo (
    .write_clk   (clk_ring),
    .write_rst_n (ring_fifo_rst_n),
    .scan_en     (scan_en),
    .push        (command_push),
    .push_data   ({command_write, command_word}),
    .full        (command_full),
    .read_clk    (clk_eq),
    .read_rst_n  (eq_fifo_rst_n),
    .pop         (command_pop),
    .pop_data    (command_next),
    .empty       (command_empty)
  );

  // reads outstanding
  logic [2:0] outstanding;

  always_ff @(posedge clk_ring or negedge ring_fifo_rst_n) begin
    if (!ring_fifo_rst_n) begin
      outstanding <= '0;
    end else if (command_push & ~command_write & ~command_full) begin
      outstanding <= outstanding + 3'd1;
    end else if (reply_pop & reply_ready) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  assign reads_full = outstanding[2];

  // command register
  logic        decode_stage;
  logic        access_stage;
  logic        wait_stage;
  logic        reply_stage;
  logic        active;
  logic        reply_full;
  logic        command_clk;
  logic        command_is_write;
  logic [15:0] command_address;
  logic [31:0] command_data;

  assign active = decode_stage | access_stage | wait_stage | reply_stage;
  // only a read needs room for its reply, so a write never waits behind
  // replies that the master has not collected
  assign command_pop = ~command_empty & ~active & (command_next[48] | ~reply_full);

  clock_gate u_command_gate (
    .clk         (clk_eq),
    .enable      (command_pop),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // no reset here, so that rst_eq_n never moves the table address under a write
  always_ff @(posedge command_clk) begin
    command_is_write <= command_next[48];
    command_address <= command_next[47:32];
    command_data <= command_next[31:0];
  end

  // execution
  logic table_hit;
  logic command_live;

  assign table_hit = command_address[15:9] == TABLE_PAGE;

  // rst_ring_n reaches this domain asynchronously and can meet a pop, so
  // every effect of a command is gated by this flag. A FIFO reset after the
  // pop clears it, and the command is dropped with its reply.
  always_ff @(posedge clk_eq or negedge eq_fifo_rst_n) begin
    if (!eq_fifo_rst_n) begin
      command_live <= 1'b0;
    end else if (command_pop) begin
      command_live <= 1'b1;
    end
  end

  // the table port is left alone by rst_ring_n, so a write under way ends cleanly
  always_ff @(posedge clk_eq or negedge eq_rst_n) begin
    if (!eq_rst_n) begin
      decode_stage <= 1'b0;
      access_stage <= 1'b0;
      wait_stage <= 1'b0;
      reply_stage <= 1'b0;
      table_request <= 1'b0;
    end else begin
      decode_stage <= command_pop;
      access_stage <= decode_stage;
      wait_stage <= access_stage;
      reply_stage <= wait_stage;
      table_request <= decode_stage & command_live & table_hit;
    end
  end

  assign table_write = command_is_write;
  assign table_addr = command_address[8:0];
  assign table_wdata = command_data;

  // registers
  logic        accepted_seen;
  logic        dropped_seen;
  logic        delivered_seen;
  logic        busy_seen;
  logic [15:0] accepted_count;
  logic [15:0] dropped_count;
  logic [15:0] delivered_count;

  always_ff @(posedge clk_eq or negedge eq_rst_n) begin
    if (!eq_rst_n) begin
      enable <= 1'b0;
    end else if (decode_stage & command_live & command_is_write & (command_address == CONTROL)) begin
      enable <= command_data[0];
    end
  end

  always_ff @(posedge clk_eq or negedge eq_rst_n) begin
    if (!eq_rst_n) begin
      accepted_seen <= 1'b0;
      dropped_seen <= 1'b0;
      delivered_seen <= 1'b0;
      busy_seen <= 1'b0;
    end else begin
      accepted_seen <= accepted;
      dropped_seen <= dropped;
      delivered_seen <= delivered;
      busy_seen <= busy;
    end
  end

  always_ff @(posedge clk_eq or negedge eq_rst_n) begin
    if (!eq_rst_n) begin
      accepted_count <= '0;
    end else if (accepted_seen) begin
      accepted_count <= accepted_count + 16'd1;
    end
  end

  always_ff @(posedge clk_eq or negedge eq_rst_n) begin
    if (!eq_rst_n) begin
      dropped_count <= '0;
    end else if (dropped_seen) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  always_ff @(posedge clk_eq or negedge eq_rst_n) begin
    if (!eq_rst_n) begin
      delivered_count <= '0;
    end else if (delivered_seen) begin
      delivered_count <= delivered_count + 16'd1;
    end
  end

  // reply
  logic [31:0] reply_data;
  logic        reply_push;
  logic        reply_empty;

  always_comb begin
    if (table_hit) begin
      reply_data = table_rdata;
    end else begin
      case (command_address)
        CONTROL:   reply_data = {31'd0, enable};
        STATUS:    reply_data = {24'd0, UNITS, 2'd0, busy_seen, enable};
        ACCEPTED:  reply_data = {16'd0, accepted_count};
        DROPPED:   reply_data = {16'd0, dropped_count};
        DELIVERED: reply_data = {16'd0, delivered_count};
        default:   reply_data = '0;
      endcase
    end
  end

  assign reply_push = reply_stage & command_live & ~command_is_write;

  async_fifo #(
    .WIDTH (48)
  ) u_reply_fifo (
    .write_clk   (clk_eq),
    .write_rst_n (eq_fifo_rst_n),
    .scan_en     (scan_en),
    .push        (reply_push),
    .push_data   ({command_address, reply_data}),
    .full        (reply_full),
    .read_clk    (clk_ring),
    .read_rst_n  (ring_fifo_rst_n),
    .pop         (reply_pop),
    .pop_data    (reply_word),
    .empty       (reply_empty)
  );

  assign reply_ready = ~reply_empty;

endmodule
