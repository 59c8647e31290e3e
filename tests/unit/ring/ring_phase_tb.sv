`timescale 1ns/1ps

module ring_phase_tb;

  localparam real RING_HALF = 19.231;
  localparam real RING_PERIOD = 2.0 * RING_HALF;
  localparam real EQ_HALF = 4.274;
  localparam real EQ_PERIOD = 2.0 * EQ_HALF;
  localparam real RESET_MINIMUM = 40.0;
  localparam real BOUND = 4.0 * RING_PERIOD + 4.0 * EQ_PERIOD;

  localparam logic [1:0] WRITE = 2'd0;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [7:0] TAKEN = 8'h01;
  localparam logic [7:0] REFUSED = 8'h02;

  // fine steps over the settling window, coarse ones on either side
  localparam real FINE_FIRST = -2.5;
  localparam real FINE_LAST = 0.5;
  localparam real FINE_STEP = 0.005;
  localparam real SETTLED = -2.0;
  real coarse_before [5] = '{-45.0, -20.0, -10.0, -5.0, -3.0};
  real coarse_after [6] = '{1.0, 2.0, 5.0, 20.0, 100.0, 250.0};

  integer errors = 0;
  integer phases = 0;
  integer bad_marks = 0;
  integer taken_count = 0;
  integer refused_count = 0;
  integer executed_count = 0;
  real    last_refused = -1000.0;
  real    first_taken = 1000.0;
  string  kind;
  logic [1:0] command;

  // clocks
  logic clk_ring = 1'b0;
  logic clk_eq = 1'b0;

  initial begin
    forever begin
      #RING_HALF;
      clk_ring = ~clk_ring;
    end
  end

  initial begin
    #3.1;
    forever begin
      #EQ_HALF;
      clk_eq = ~clk_eq;
    end
  end

  // netlists of the node and the bridge
  logic        rst_eq_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        table_request;
  logic        table_write;
  logic [8:0]  table_addr;
  logic [31:0] table_wdata;
  logic        enable;

  logic        command_push;
  logic        command_write;
  logic [47:0] command_word;
  logic        command_full;
  logic        reply_ready;
  logic [47:0] reply_word;
  logic        reply_pop;
  logic        reads_full;
  logic        fifo_ready;

  ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n),
    .test_mode      (1'b0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .command_push   (command_push),
    .command_write  (command_write),
    .command_word   (command_word),
    .command_full   (command_full),
    .reply_ready    (reply_ready),
    .reply_word     (reply_word),
    .reply_pop      (reply_pop),
    .reads_full     (reads_full),
    .fifo_ready     (fifo_ready)
  );

  ring_bridge u_ring_bridge (
    .clk_ring      (clk_ring),
    .clk_eq        (clk_eq),
    .rst_ring_n    (rst_ring_n),
    .rst_eq_n      (rst_eq_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .command_push  (command_push),
    .command_write (command_write),
    .command_word  (command_word),
    .command_full  (command_full),
    .reply_ready   (reply_ready),
    .reply_word    (reply_word),
    .reply_pop     (reply_pop),
    .reads_full    (reads_full),
    .fifo_ready    (fifo_ready),
    .table_request (table_request),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_rdata   (32'h0),
    .enable        (enable),
    .busy          (1'b0),
    .accepted      (1'b0),
    .dropped       (1'b0),
    .delivered     (1'b0)
  );

  // the frame of the current phase and what the table port did with it
  real         phase_offset;
  logic [15:0] frame_address;
  logic [31:0] frame_data;
  real         executed_at;
  logic        executed;

  task automatic fail(input string what);
    errors = errors + 1;
    $display("ERROR %s %0.3f ns: %s", kind, phase_offset, what);
  endtask

  always @(posedge clk_eq) begin
    if (table_request === 1'b1) begin
      if (table_write === (command == WRITE) && table_addr === frame_address[8:0] && (command == READ || table_wdata === frame_data)) begin
        if (!executed) begin
          executed_at = $realtime;
        end
        executed = 1'b1;
      end else begin
        fail($sformatf("table access %b %h %h that no frame asked for", table_write, table_addr, table_wdata));
      end
    end else if (table_request !== 1'b0 && rst_eq_n === 1'b1) begin
      fail("table_request unknown");
    end
  end

  // One frame at hop 0 from a clean start, with rst_eq_n alone asserted
  // offset ns after the clk_ring edge that registers the eighth byte.
  task automatic phase(input real offset, input integer number);
    real         edge_time;
    real         reset_time;
    logic [7:0]  bytes [8];
    logic [7:0]  mark;
    logic        valid;

    phase_offset = offset;
    frame_address = 16'h1000 + 16'(number % 512);
    frame_data = 32'h5a00_0000 | 32'(number);
    bytes[0] = {command, 6'd0};
    bytes[1] = frame_address[15:8];
    bytes[2] = frame_address[7:0];
    bytes[3] = frame_data[31:24];
    bytes[4] = frame_data[23:16];
    bytes[5] = frame_data[15:8];
    bytes[6] = frame_data[7:0];
    bytes[7] = 8'h00;

    // clean start
    #5;
    rst_eq_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_MINIMUM + 1.0);
    rst_eq_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    #2;
    executed = 1'b0;
    executed_at = 0.0;

    // frame, with the reset scheduled against the eighth byte's edge
    edge_time = $realtime - 2.0 + 8.0 * RING_PERIOD;
    reset_time = edge_time + offset;
    fork
      begin
        #(reset_time - $realtime);
        rst_eq_n = 1'b0;
        #RESET_MINIMUM;
        rst_eq_n = 1'b1;
      end
      begin
        for (int index = 0; index < 8; index++) begin
          ring_in_valid = 1'b1;
          ring_in_data = bytes[index];
          @(posedge clk_ring);
          if (index == 7 && ($realtime - edge_time > 0.001 || edge_time - $realtime > 0.001)) begin
            fail($sformatf("eighth byte registered at %0.3f ns, expected %0.3f ns", $realtime, edge_time));
          end
          #2;
        end
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        #(RING_HALF - 4.0);
        valid = ring_out_valid;
        mark = ring_out_data;
      end
    join
    while ($realtime < edge_time + BOUND + 2.0 * RING_PERIOD) begin
      @(posedge clk_ring);
    end
    phases = phases + 1;

    // outcome
    if (valid !== 1'b1) begin
      fail("eighth byte not forwarded");
    end
    if (mark === TAKEN) begin
      taken_count = taken_count + 1;
      if (offset < first_taken) begin
        first_taken = offset;
      end
      if (!executed && reset_time >= edge_time + BOUND) begin
        fail("marked 01 and never executed, with no reset before the bound");
      end
      if (executed && executed_at > edge_time + BOUND) begin
        fail($sformatf("marked 01 and executed %0.1f ns after the edge", executed_at - edge_time));
      end
    end else if (mark === REFUSED) begin
      refused_count = refused_count + 1;
      if (offset > last_refused) begin
        last_refused = offset;
      end
      if (executed) begin
        fail("marked 02 and executed");
      end
    end else begin
      bad_marks = bad_marks + 1;
      fail($sformatf("mark %h", mark));
    end
    if (executed) begin
      executed_count = executed_count + 1;
    end
    if (offset <= SETTLED && mark !== REFUSED) begin
      fail($sformatf("rst_eq_n low and settled at the edge, mark %h", mark));
    end
    if (offset > 0.0 && mark !== TAKEN) begin
      fail($sformatf("rst_eq_n asserted after the edge, mark %h", mark));
    end
  endtask

  initial begin
    integer number;
    integer delays;
    real    offset;
    if (!$value$plusargs("command=%s", kind)) begin
      kind = "write";
    end
    command = kind == "read" ? READ : WRITE;
    number = 0;
    phase_offset = 0.0;
    if (!$value$plusargs("delays=%d", delays)) begin
      delays = 0;
    end
    $display("%s frame, delay set %0d, rst_eq_n asserted from %0.3f to %0.3f ns around the edge in %0.3f ns steps, and at coarse phases", kind, delays, FINE_FIRST, FINE_LAST, FINE_STEP);
    $display("NOTE model: generic gates, each with its own fixed delay from the netlist, ideal flops that take the settled input at the clock edge, no wire or clock tree delay");
    $display("NOTE not covered: metastability, setup and hold windows, clock-to-output delay and the delays of the kit's cells");

    foreach (coarse_before[index]) begin
      phase(coarse_before[index], number);
      number = number + 1;
    end
    for (int step = 0; FINE_FIRST + step * FINE_STEP <= FINE_LAST + 0.0001; step++) begin
      offset = FINE_FIRST + step * FINE_STEP;
      phase(offset, number);
      number = number + 1;
    end
    foreach (coarse_after[index]) begin
      phase(coarse_after[index], number);
      number = number + 1;
    end

    $display("%s phases %0d: marked 01 %0d, 02 %0d, other %0d, executed %0d, latest 02 at %0.3f ns, earliest 01 at %0.3f ns", kind, phases, taken_count, refused_count, bad_marks, executed_count, last_refused, first_taken);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL errors %0d", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    phase_offset = 0.0;
    fail("time-out");
    $display("FAIL errors %0d", errors);
    $finish;
  end

endmodule
