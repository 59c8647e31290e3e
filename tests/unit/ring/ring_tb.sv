`timescale 1ns/1ps

module ring_tb;

  localparam int UNITS = 6;
  localparam real RESET_MINIMUM = 40.0;

  localparam logic [1:0] WRITE = 2'd0;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] COLLECT = 2'd2;
  localparam logic [1:0] NONE = 2'd3;
  localparam logic [7:0] UNMARKED = 8'h00;
  localparam logic [7:0] TAKEN = 8'h01;
  localparam logic [7:0] REFUSED = 8'h02;
  localparam logic [7:0] REPLY = 8'h03;

  localparam int KIND_EQ = 0;
  localparam int KIND_RING = 1;
  localparam int KIND_BOTH = 2;

  integer seed;
  integer errors = 0;
  integer misses = 0;
  integer frames = 0;
  integer refusals = 0;
  integer resets = 0;

  // clocks with a random phase, and clk_eq with a random period and jitter
  real    eq_half;
  real    eq_jitter;
  real    ring_period;
  logic   clk_eq = 1'b0;
  logic   clk_ring = 1'b0;
  logic   clk_eq_run = 1'b1;
  integer ring_cycle = 0;

  function automatic integer uniform(input integer range);
    uniform = $unsigned($random(seed)) % range;
  endfunction

  function automatic real fraction(input real low, input real high);
    fraction = low + (high - low) * (uniform(10001) / 10000.0);
  endfunction

  initial begin
    #(fraction(0.0, 20.0));
    forever begin
      #(eq_half * (1.0 + fraction(-eq_jitter, eq_jitter)));
      clk_eq = clk_eq_run;
      #(eq_half * (1.0 + fraction(-eq_jitter, eq_jitter)));
      clk_eq = 1'b0;
    end
  end

  initial begin
    #(fraction(0.0, 40.0));
    forever begin
      #(ring_period / 2.0);
      clk_ring = 1'b1;
      #(ring_period / 2.0);
      clk_ring = 1'b0;
    end
  end

  always @(posedge clk_ring) begin
    ring_cycle = ring_cycle + 1;
  end

  // design
  logic        rst_eq_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        table_request;
  logic        table_write;
  logic [8:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] inverse_rdata;
  logic        enable;
  logic        busy = 1'b0;
  logic        accepted = 1'b0;
  logic        dropped = 1'b0;
  logic        delivered = 1'b0;

  logic        ring_command_push;
  logic        ring_command_write;
  logic [47:0] ring_command_word;
  logic        ring_command_full;
  logic        ring_reply_ready;
  logic [47:0] ring_reply_word;
  logic        ring_reply_pop;
  logic        ring_reads_full;
  logic        ring_fifo_ready;

  ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .command_push   (ring_command_push),
    .command_write  (ring_command_write),
    .command_word   (ring_command_word),
    .command_full   (ring_command_full),
    .reply_ready    (ring_reply_ready),
    .reply_word     (ring_reply_word),
    .reply_pop      (ring_reply_pop),
    .reads_full     (ring_reads_full),
    .fifo_ready     (ring_fifo_ready)
  );

  ring_bridge #(
    .BRANCH_METRIC_UNITS (UNITS)
  ) u_ring_bridge (
    .clk_ring      (clk_ring),
    .clk_eq        (clk_eq),
    .rst_ring_n    (rst_ring_n),
    .rst_eq_n      (rst_eq_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .command_push  (ring_command_push),
    .command_write (ring_command_write),
    .command_word  (ring_command_word),
    .command_full  (ring_command_full),
    .reply_ready   (ring_reply_ready),
    .reply_word    (ring_reply_word),
    .reply_pop     (ring_reply_pop),
    .reads_full    (ring_reads_full),
    .fifo_ready    (ring_fifo_ready),
    .table_request (table_request),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_rdata   (inverse_rdata),
    .enable        (enable),
    .busy          (busy),
    .accepted      (accepted),
    .dropped       (dropped),
    .delivered     (delivered)
  );

  task automatic fail(input string what);
    errors = errors + 1;
    $display("ERROR %0.1f ns: %s", $realtime, what);
  endtask

  // table memory as seen through its wrapper: data two cycles after the request
  logic [31:0] memory [512];
  logic [31:0] macro_out;
  logic        read_pending = 1'b0;
  logic        write_in_cycle = 1'b0;
  logic [8:0]  address_in_cycle;

  always @(posedge clk_eq) begin
    if (table_request === 1'b1) begin
      if (table_write) begin
        memory[table_addr] <= table_wdata;
      end else begin
        macro_out <= memory[table_addr];
      end
    end
    read_pending <= (table_request === 1'b1) & ~table_write;
    if (read_pending) begin
      inverse_rdata <= macro_out;
    end
  end

  // the word under write when rst_eq_n asserts is undefined
  always @(posedge clk_eq) begin
    #0.1;
    write_in_cycle = (table_request === 1'b1) & table_write;
    address_in_cycle = table_addr;
  end

  always @(negedge rst_eq_n) begin
    if (write_in_cycle) begin
      memory[address_in_cycle] = 'x;
    end
  end

  // expected table contents
  logic [31:0] expect_memory [512];
  integer      uncertain_address [$];
  logic [31:0] uncertain_old [$];
  logic [31:0] uncertain_new [$];

  // taken table commands in order, checked against the table port
  integer      pending_write [$];
  integer      pending_address [$];
  logic [31:0] pending_data [$];
  logic [31:0] pending_old [$];
  integer      stale_write [$];
  integer      stale_address [$];
  logic [31:0] stale_data [$];
  real         stale_until = 0.0;

  task automatic table_access(input integer is_write, input integer address, input logic [31:0] data);
    if (pending_address.size() > 0 && pending_write[0] == is_write && pending_address[0] == address && (!is_write || pending_data[0] === data)) begin
      void'(pending_write.pop_front());
      void'(pending_address.pop_front());
      void'(pending_data.pop_front());
      void'(pending_old.pop_front());
    end else if ($realtime < stale_until && stale_address.size() > 0 && stale_write[0] == is_write && stale_address[0] == address && (!is_write || stale_data[0] === data)) begin
      void'(stale_write.pop_front());
      void'(stale_address.pop_front());
      void'(stale_data.pop_front());
    end else begin
      fail($sformatf("table %s of %0d (%h) was never taken, or is replayed", is_write ? "write" : "read", address, data));
    end
  endtask

  always @(posedge clk_eq) begin
    if (rst_eq_n && u_ring_bridge.eq_rst_n && $isunknown(table_request)) begin
      fail("table_request unknown out of reset");
    end
    if (table_request === 1'b1) begin
      table_access(table_write, table_addr, table_wdata);
    end
  end

  // table writes and the rise of enable, with the clk_eq edge that made them
  integer      written_address [$];
  logic [31:0] written_data [$];
  real         written_time [$];
  real         enable_rise = -1.0;

  always @(posedge clk_eq) begin
    if (table_request === 1'b1 && table_write === 1'b1) begin
      written_address.push_back(table_addr);
      written_data.push_back(table_wdata);
      written_time.push_back($realtime);
    end
  end

  always @(posedge enable) begin
    enable_rise = $realtime;
  end

  // ring_out_valid is low while rst_ring_n is low
  always @(posedge clk_ring) begin
    #1;
    if (!rst_ring_n && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high in reset");
    end
  end

  // expected register state
  logic        expect_enable = 1'b0;
  logic [15:0] expect_accepted = '0;
  logic [15:0] expect_dropped = '0;
  logic [15:0] expect_delivered = '0;

  // replies expected, in order
  integer      reply_address [$];
  logic [31:0] reply_data [$];
  integer      reply_taken_cycle [$];
  integer      reads_outstanding = 0;

  // resets and the ring cycles they cover: edges after asserted_cycle up to
  // released_cycle see the logic in reset
  integer eq_asserted_cycle = -1;
  integer eq_released_cycle = -1;
  integer ring_asserted_cycle = -1;
  integer ring_released_cycle = -1;

  task automatic forget_commands();
    stale_write.delete();
    stale_address.delete();
    stale_data.delete();
    while (pending_address.size() > 0) begin
      if (pending_write[0]) begin
        uncertain_address.push_back(pending_address[0]);
        uncertain_old.push_back(pending_old[0]);
        uncertain_new.push_back(pending_data[0]);
      end
      stale_write.push_back(pending_write.pop_front());
      stale_address.push_back(pending_address.pop_front());
      stale_data.push_back(pending_data.pop_front());
      void'(pending_old.pop_front());
    end
    stale_until = $realtime + 60.0;
    reply_address.delete();
    reply_data.delete();
    reply_taken_cycle.delete();
    reads_outstanding = 0;
  endtask

  task automatic pulse_reset(input integer kind, input real length);
    resets = resets + 1;
    if (kind != KIND_RING) begin
      rst_eq_n = 1'b0;
      eq_asserted_cycle = ring_cycle;
      expect_enable = 1'b0;
      expect_accepted = '0;
      expect_dropped = '0;
      expect_delivered = '0;
    end
    if (kind != KIND_EQ) begin
      rst_ring_n = 1'b0;
      ring_asserted_cycle = ring_cycle;
    end
    forget_commands();
    #1;
    if (kind != KIND_RING && enable !== 1'b0) begin
      fail("enable not cleared by rst_eq_n");
    end
    #(length - 1.0);
    rst_eq_n = 1'b1;
    rst_ring_n = 1'b1;
    @(posedge clk_ring);
    @(posedge clk_ring);
    if (kind != KIND_RING) begin
      eq_released_cycle = ring_cycle;
    end
    if (kind != KIND_EQ) begin
      ring_released_cycle = ring_cycle;
    end
  endtask

  function automatic logic in_window(input integer cycle, input integer asserted, input integer released);
    in_window = asserted >= 0 && cycle > asserted && cycle <= released;
  endfunction

  function automatic logic fifo_in_reset(input integer cycle);
    fifo_in_reset = in_window(cycle, eq_asserted_cycle, eq_released_cycle) | in_window(cycle, ring_asserted_cycle, ring_released_cycle);
  endfunction

  task automatic clear_windows();
    eq_asserted_cycle = -1;
    eq_released_cycle = -1;
    ring_asserted_cycle = -1;
    ring_released_cycle = -1;
  endtask

  // ring master: one byte a cycle, driven 2 ns after the edge
  logic [7:0] run_in [32];
  logic [7:0] run_out [32];
  logic       run_out_valid [32];
  integer     run_cycle [32];
  real        run_edge [32];

  task automatic send_run(input integer length, input integer gap);
    for (int index = 0; index < length + gap; index++) begin
      ring_in_valid = index < length;
      ring_in_data = index < length ? run_in[index] : 8'(uniform(256));
      @(posedge clk_ring);
      #2;
      run_cycle[index] = ring_cycle;
      run_edge[index] = $realtime - 2.0;
      run_out_valid[index] = ring_out_valid;
      run_out[index] = ring_out_data;
      if (index >= length && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high after the run");
      end
      if (index == 7 && length >= 8) begin
        note_taken();
        if (run_out[7] === REFUSED && run_in[7] == UNMARKED) begin
          refusals = refusals + 1;
        end
      end
    end
    ring_in_valid = 1'b0;
  endtask

  // a command is recorded as soon as its mark is seen, since clk_eq can
  // execute it before the run ends
  task automatic note_taken();
    if (run_out_valid[7] === 1'b1 && run_out[7] === TAKEN && run_in[0][5:0] == 6'd0 && run_in[7] == UNMARKED) begin
      if (run_in[0][7:6] == WRITE) begin
        taken_write({run_in[1], run_in[2]}, {run_in[3], run_in[4], run_in[5], run_in[6]});
      end else if (run_in[0][7:6] == READ) begin
        if (reads_outstanding >= 4) begin
          fail("a fifth outstanding read was taken");
        end
        taken_read({run_in[1], run_in[2]});
      end else begin
        fail("a collect or empty command was marked taken");
      end
    end
  endtask

  task automatic idle(input integer cycles);
    send_run(0, cycles);
  endtask

  task automatic build(input logic [1:0] command, input logic [15:0] address, input logic [31:0] data, input logic [5:0] hop, input logic [7:0] mark);
    run_in[0] = {command, hop};
    run_in[1] = address[15:8];
    run_in[2] = address[7:0];
    run_in[3] = data[31:24];
    run_in[4] = data[23:16];
    run_in[5] = data[15:8];
    run_in[6] = data[7:0];
    run_in[7] = mark;
  endtask

  function automatic logic [7:0] forwarded_header(input logic [7:0] header);
    forwarded_header = {header[7:6], header[5:0] - 6'd1};
  endfunction

  // compares a run with its forwarded form over bytes first to last
  task automatic expect_forwarded(input integer first, input integer last, input string what);
    for (int index = first; index <= last; index++) begin
      if (run_out_valid[index] !== 1'b1) begin
        fail($sformatf("%s: byte %0d not forwarded", what, index));
      end else if (run_out[index] !== (index == 0 ? forwarded_header(run_in[0]) : run_in[index])) begin
        fail($sformatf("%s: byte %0d is %h, sent %h", what, index, run_out[index], run_in[index]));
      end
    end
  endtask

  logic [7:0]  got_mark;
  logic [15:0] got_address;
  logic [31:0] got_data;

  // one frame addressed to this node; checks all but bytes 1 to 6 of a collect and the mark
  task automatic frame(input logic [1:0] command, input logic [15:0] address, input logic [31:0] data, input integer gap);
    build(command, address, data, 6'd0, UNMARKED);
    send_run(8, gap);
    frames = frames + 1;
    if (command != COLLECT) begin
      expect_forwarded(0, 6, "frame");
    end else begin
      expect_forwarded(0, 0, "collect");
    end
    got_mark = run_out[7];
    got_address = {run_out[1], run_out[2]};
    got_data = {run_out[3], run_out[4], run_out[5], run_out[6]};
  endtask

  function automatic logic [31:0] register_value(input logic [15:0] address);
    case (address)
      16'h0000: register_value = {31'd0, expect_enable};
      16'h0001: register_value = {24'd0, 4'(UNITS), 2'd0, busy, expect_enable};
      16'h0002: register_value = {16'd0, expect_accepted};
      16'h0003: register_value = {16'd0, expect_dropped};
      16'h0004: register_value = {16'd0, expect_delivered};
      default:  register_value = '0;
    endcase
  endfunction

  function automatic logic table_address(input logic [15:0] address);
    table_address = address[15:9] == 7'h08;
  endfunction

  task automatic taken_write(input logic [15:0] address, input logic [31:0] data);
    if (table_address(address)) begin
      pending_write.push_back(1);
      pending_address.push_back(address[8:0]);
      pending_data.push_back(data);
      pending_old.push_back(expect_memory[address[8:0]]);
      expect_memory[address[8:0]] = data;
    end else if (address == 16'h0000) begin
      expect_enable = data[0];
    end
  endtask

  task automatic taken_read(input logic [15:0] address);
    if (table_address(address)) begin
      pending_write.push_back(0);
      pending_address.push_back(address[8:0]);
      pending_data.push_back('0);
      pending_old.push_back('0);
      reply_data.push_back(expect_memory[address[8:0]]);
    end else begin
      reply_data.push_back(register_value(address));
    end
    reply_address.push_back(address);
    reply_taken_cycle.push_back(run_cycle[7]);
    reads_outstanding = reads_outstanding + 1;
  endtask

  // refusals are expected only while clk_eq is stopped, so a refusal
  // otherwise is an error
  task automatic ring_write(input logic [15:0] address, input logic [31:0] data, input integer gap);
    for (int attempt = 0; attempt < 100; attempt++) begin
      frame(WRITE, address, data, gap);
      if (got_mark === TAKEN) begin
        return;
      end
      if (got_mark !== REFUSED) begin
        fail($sformatf("write %h marked %h", address, got_mark));
      end else if (clk_eq_run && !fifo_in_reset(run_cycle[7])) begin
        fail($sformatf("write %h refused with clk_eq running", address));
      end
    end
    fail($sformatf("write %h never taken", address));
  endtask

  task automatic ring_read(input logic [15:0] address, input integer gap);
    for (int attempt = 0; attempt < 100; attempt++) begin
      frame(READ, address, 32'(uniform(32'h7fffffff)), gap);
      if (got_mark === TAKEN) begin
        return;
      end
      if (got_mark !== REFUSED) begin
        fail($sformatf("read %h marked %h", address, got_mark));
      end else if (clk_eq_run && reads_outstanding < 4 && !fifo_in_reset(run_cycle[7])) begin
        fail($sformatf("read %h refused with %0d reads outstanding", address, reads_outstanding));
      end
    end
    fail($sformatf("read %h never taken", address));
  endtask

  // a reply must have reached the node 7 ring cycles after its read was taken
  task automatic ring_collect(input integer gap);
    for (int attempt = 0; attempt < 100; attempt++) begin
      frame(COLLECT, '0, '0, gap);
      if (got_mark === REPLY) begin
        if (reply_address.size() == 0) begin
          fail("reply with no read outstanding");
        end else begin
          if (got_address !== 16'(reply_address[0]) || got_data !== reply_data[0]) begin
            fail($sformatf("reply %h:%h, expected %h:%h", got_address, got_data, 16'(reply_address[0]), reply_data[0]));
          end
          void'(reply_address.pop_front());
          void'(reply_data.pop_front());
          void'(reply_taken_cycle.pop_front());
          reads_outstanding = reads_outstanding - 1;
        end
        return;
      end
      if (got_mark !== REFUSED) begin
        fail($sformatf("collect marked %h", got_mark));
        return;
      end
      if (got_address !== 16'd0 || got_data !== 32'd0) begin
        fail("refused collect came back with its bytes changed");
      end
      if (reply_address.size() == 0) begin
        return;
      end
      if (clk_eq_run && run_cycle[0] - reply_taken_cycle[0] >= 7) begin
        fail($sformatf("no reply %0d cycles after the read", run_cycle[0] - reply_taken_cycle[0]));
      end
    end
    fail("reply never collected");
  endtask

  task automatic expect_no_reply(input string what);
    frame(COLLECT, '0, '0, 1);
    if (got_mark !== REFUSED) begin
      fail($sformatf("%s: collect marked %h, expected refused", what, got_mark));
    end
  endtask

  task automatic drain_replies();
    while (reply_address.size() > 0 && errors < 50) begin
      ring_collect(1);
    end
  endtask

  task automatic pulse_counters(input integer count_accepted, input integer count_dropped, input integer count_delivered);
    integer total;
    total = count_accepted + count_dropped + count_delivered;
    for (int index = 0; index < total; index++) begin
      @(negedge clk_eq);
      accepted = index < count_accepted;
      dropped = index >= count_accepted && index < count_accepted + count_dropped;
      delivered = index >= count_accepted + count_dropped;
      @(negedge clk_eq);
      accepted = 1'b0;
      dropped = 1'b0;
      delivered = 1'b0;
      repeat (uniform(3)) @(negedge clk_eq);
    end
    expect_accepted = expect_accepted + 16'(count_accepted);
    expect_dropped = expect_dropped + 16'(count_dropped);
    expect_delivered = expect_delivered + 16'(count_delivered);
    @(posedge clk_ring);
    #2;
  endtask

  // compares the table memory with the expected image after resolving the
  // words that a reset may have left old, new or undefined
  task automatic check_memory(input string what);
    integer address;
    logic [31:0] word;
    while (uncertain_address.size() > 0) begin
      address = uncertain_address.pop_front();
      word = memory[address];
      if (word === uncertain_new[0] || word === uncertain_old[0]) begin
        expect_memory[address] = word;
      end else if ($isunknown(word)) begin
        ring_write(16'h1000 + 16'(address), uncertain_new[0], 1);
      end else begin
        fail($sformatf("%s: word %0d is %h, neither old %h nor new %h", what, address, word, uncertain_old[0], uncertain_new[0]));
        expect_memory[address] = word;
      end
      void'(uncertain_old.pop_front());
      void'(uncertain_new.pop_front());
    end
    idle(4);
    for (int index = 0; index < 512; index++) begin
      if (memory[index] !== expect_memory[index]) begin
        fail($sformatf("%s: table word %0d is %h, expected %h", what, index, memory[index], expect_memory[index]));
      end
    end
  endtask

  task automatic check_registers(input string what);
    for (int address = 0; address < 5; address++) begin
      ring_read(16'(address), 1);
      if (address == 3) begin
        drain_replies();
      end
    end
    drain_replies();
    if (enable !== expect_enable) begin
      fail($sformatf("%s: enable is %b, expected %b", what, enable, expect_enable));
    end
  endtask

  // four reads outstanding, a fifth refused, then all collected in order
  task automatic check_read_limit(input string what);
    for (int index = 0; index < 4; index++) begin
      ring_read(16'h1000 + 16'(uniform(512)), 1);
    end
    frame(READ, 16'h1000, '0, 1);
    if (got_mark !== REFUSED) begin
      fail($sformatf("%s: fifth read marked %h", what, got_mark));
    end
    drain_replies();
    expect_no_reply(what);
  endtask

  logic [15:0] write_address [$];
  logic [31:0] write_data [$];
  real         write_edge [$];

  // The read limit holds back reads only. A write taken while four replies
  // wait uncollected must still be executed within the bound of every taken
  // command, 4 clk_ring cycles and 4 clk_eq cycles after its eighth byte.
  task automatic write_behind_replies();
    real         bound;
    logic [15:0] address;
    logic [31:0] data;
    logic        taken;
    logic        executed;
    integer      word;

    drain_replies();
    ring_write(16'h0000, 32'h0, 1);
    idle(8);
    for (int index = 0; index < 4; index++) begin
      ring_read(16'h1000 + 16'(index), 1);
    end
    idle(20);
    write_address.delete();
    write_data.delete();
    write_edge.delete();
    written_address.delete();
    written_data.delete();
    written_time.delete();
    enable_rise = -1.0;

    // CONTROL first, then six table words, each sent again while refused
    for (int index = 0; index < 7; index++) begin
      address = index == 0 ? 16'h0000 : 16'h1064 + 16'(index - 1);
      data = index == 0 ? 32'h1 : 32'(uniform(32'h7fffffff));
      taken = 1'b0;
      for (int attempt = 0; attempt < 20 && !taken; attempt++) begin
        frame(WRITE, address, data, 1);
        if (got_mark === TAKEN) begin
          taken = 1'b1;
          write_address.push_back(address);
          write_data.push_back(data);
          write_edge.push_back(run_edge[7]);
        end else if (got_mark !== REFUSED) begin
          fail($sformatf("write behind replies: write %h marked %h", address, got_mark));
        end
        if (attempt == 0 && got_mark !== TAKEN) begin
          fail($sformatf("write behind replies: write %h marked %h at its first sending", address, got_mark));
        end
      end
      if (!taken) begin
        fail($sformatf("write behind replies: write %h refused 20 times", address));
      end
    end
    idle(8);

    // execution times, before any reply is collected
    bound = 4.0 * ring_period + 8.0 * eq_half * (1.0 + eq_jitter);
    for (int index = 0; index < write_address.size(); index++) begin
      executed = 1'b0;
      if (write_address[index] == 16'h0000) begin
        executed = enable_rise >= write_edge[index] && enable_rise <= write_edge[index] + bound;
      end else begin
        word = write_address[index] - 16'h1000;
        for (int entry = 0; entry < written_address.size(); entry++) begin
          if (written_address[entry] == word && written_data[entry] === write_data[index] && written_time[entry] >= write_edge[index] && written_time[entry] <= write_edge[index] + bound) begin
            executed = 1'b1;
          end
        end
      end
      if (!executed) begin
        fail($sformatf("write behind replies: write %h taken at %0.1f ns not executed within %0.1f ns", write_address[index], write_edge[index], bound));
      end
    end

    drain_replies();
    expect_no_reply("write behind replies");
    check_memory("write behind replies");
  endtask

  // A write taken behind four uncollected replies is executed long before a
  // later rst_ring_n, so the word keeps the new value through the reset.
  task automatic write_before_ring_reset();
    ring_write(16'h1007, 32'h1111_1111, 1);
    idle(8);
    if (memory[7] !== 32'h1111_1111) begin
      fail($sformatf("write before rst_ring_n: word 7 is %h after its first write", memory[7]));
    end
    for (int index = 0; index < 4; index++) begin
      ring_read(16'h1007, 1);
    end
    frame(WRITE, 16'h1007, 32'h2222_2222, 1);
    if (got_mark !== TAKEN) begin
      fail($sformatf("write before rst_ring_n: write behind four replies marked %h", got_mark));
    end
    idle(100);
    clear_windows();
    pulse_reset(KIND_RING, RESET_MINIMUM);
    #2;
    idle(2);
    ring_read(16'h1007, 1);
    drain_replies();
    if (got_mark !== REPLY || got_data !== 32'h2222_2222) begin
      fail($sformatf("write before rst_ring_n: word 7 reads %h marked %h after the reset, expected 22222222", got_data, got_mark));
    end
    check_memory("write before rst_ring_n");
  endtask

  // one frame with a reset pulse that asserts in a given cycle of it
  task automatic reset_in_frame(input integer kind, input integer offset, input logic [1:0] command, input real length);
    logic [15:0] address;
    logic [31:0] data;
    integer      sampled;
    integer      expect_address;
    logic [31:0] expect_data;
    address = 16'h1000 + 16'(uniform(512));
    data = 32'(uniform(32'h7fffffff)) ^ 32'(uniform(4) << 30);
    if (command == COLLECT) begin
      ring_read(address, 1);
      idle(8);
    end
    expect_address = reply_address.size() > 0 ? reply_address[0] : -1;
    expect_data = reply_data.size() > 0 ? reply_data[0] : '0;
    clear_windows();
    build(command, address, data, 6'd0, UNMARKED);
    fork
      send_run(8, 3);
      begin
        repeat (offset + 1) @(posedge clk_ring);
        #(fraction(0.1, 0.9) * ring_period);
        pulse_reset(kind, length);
      end
    join
    frames = frames + 1;

    // bytes sampled after the node went into reset are dropped, and so is
    // the rest of the run
    sampled = 8;
    if (kind != KIND_EQ) begin
      for (int index = 0; index < 8; index++) begin
        if (run_cycle[index] > ring_asserted_cycle && sampled == 8) begin
          sampled = index;
        end
      end
    end
    for (int index = sampled; index < 8; index++) begin
      if (run_out_valid[index] !== 1'b0) begin
        fail($sformatf("reset %0d offset %0d: byte %0d forwarded after rst_ring_n", kind, offset, index));
      end
    end
    if (command != COLLECT && sampled > 0) begin
      expect_forwarded(0, sampled > 7 ? 6 : sampled - 1, "reset frame");
    end

    // the decision at the eighth byte
    if (sampled == 8) begin
      got_mark = run_out[7];
      if (command == COLLECT) begin
        if (run_cycle[7] > ring_asserted_cycle && ring_asserted_cycle >= 0 || eq_asserted_cycle >= 0 && run_cycle[7] > eq_asserted_cycle) begin
          if (got_mark !== REFUSED) begin
            fail($sformatf("reset %0d offset %0d: collect marked %h, expected refused", kind, offset, got_mark));
          end
        end else if (got_mark !== REPLY) begin
          fail($sformatf("reset %0d offset %0d: collect marked %h, expected reply", kind, offset, got_mark));
        end else if ({run_out[1], run_out[2]} !== 16'(expect_address) || {run_out[3], run_out[4], run_out[5], run_out[6]} !== expect_data) begin
          fail($sformatf("reset %0d offset %0d: wrong reply", kind, offset));
        end
      end else if (fifo_in_reset(run_cycle[7])) begin
        if (got_mark !== REFUSED) begin
          fail($sformatf("reset %0d offset %0d: frame marked %h in reset", kind, offset, got_mark));
        end
      end else if (got_mark !== TAKEN) begin
        fail($sformatf("reset %0d offset %0d: frame marked %h out of reset", kind, offset, got_mark));
      end
    end

    idle(6);
  endtask

  // the first frame after a reset: decided at the last edge in reset it is
  // refused, at the first edge out of reset it is taken
  task automatic first_after_eq_reset(input integer kind, input integer late);
    logic [15:0] address;
    logic [31:0] data;
    address = 16'h1000 + 16'(uniform(512));
    data = 32'(uniform(32'h7fffffff));
    clear_windows();
    build(WRITE, address, data, 6'd0, UNMARKED);
    fork
      send_run(8, 2);
      begin
        repeat (5 - late) @(posedge clk_ring);
        #(fraction(0.2, 0.8) * ring_period + ring_period - RESET_MINIMUM);
        pulse_reset(kind, RESET_MINIMUM);
      end
    join
    frames = frames + 1;
    if (run_cycle[7] != eq_released_cycle + late) begin
      fail($sformatf("eighth byte at cycle %0d, release at %0d", run_cycle[7], eq_released_cycle));
    end
    got_mark = run_out[7];
    if (late == 0 && got_mark !== REFUSED) begin
      fail($sformatf("frame decided at the release edge marked %h", got_mark));
    end
    if (late == 1 && got_mark !== TAKEN) begin
      fail($sformatf("frame in the first cycle after rst_eq_n marked %h", got_mark));
    end
    idle(4);
  endtask

  task automatic first_after_ring_reset(input integer kind);
    logic [15:0] address;
    logic [31:0] data;

    // a run that is under way when the node leaves reset is ignored
    address = 16'h1000 + 16'(uniform(512));
    data = 32'(uniform(32'h7fffffff));
    clear_windows();
    pulse_reset(kind, RESET_MINIMUM + fraction(0.0, 10.0));
    #2;
    build(WRITE, address, data, 6'd0, UNMARKED);
    send_run(8, 1);
    frames = frames + 1;
    for (int index = 0; index < 8; index++) begin
      if (run_out_valid[index] !== 1'b0) begin
        fail($sformatf("byte %0d of a run started at the release was forwarded", index));
      end
    end

    // one idle cycle after the release, then a frame is taken
    clear_windows();
    pulse_reset(kind, RESET_MINIMUM + fraction(0.0, 10.0));
    #2;
    idle(1);
    ring_write(address, data, 1);
    check_memory("first after rst_ring_n");
  endtask

  initial begin
    integer runs;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("seed %0d", seed);
    eq_half = 8.547 / 2.0 * fraction(0.97, 1.03);
    eq_jitter = 0.04;
    ring_period = 38.461 * fraction(0.99, 1.01);
    for (int index = 0; index < 512; index++) begin
      memory[index] = 32'(uniform(32'h7fffffff));
      expect_memory[index] = memory[index];
    end

    // power-up
    #(fraction(60.0, 120.0));
    rst_eq_n = 1'b1;
    #(fraction(0.0, 50.0));
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    #2;
    idle(2);

    // registers
    busy = 1'(uniform(2));
    check_registers("after power-up");
    pulse_counters(1 + uniform(6), 1 + uniform(6), 1 + uniform(6));
    ring_write(16'h0000, 32'hffff_fff1, 1);
    ring_write(16'h0001, 32'hffff_ffff, 1);
    ring_write(16'h0002, 32'hffff_ffff, 1);
    ring_write(16'h0005, 32'hffff_ffff, 1);
    ring_write(16'h1200, 32'hffff_ffff, 1);
    ring_write(16'h0fff, 32'hffff_ffff, 1);
    check_registers("after register writes");
    ring_read(16'h0005, 1);
    ring_read(16'h0fff, 1);
    ring_read(16'h1200, 1);
    ring_read(16'hffff, 1);
    drain_replies();
    expect_no_reply("no reads outstanding");

    // back-to-back load of the whole table, then read-back
    for (int index = 0; index < 512; index++) begin
      ring_write(16'h1000 + 16'(index), 32'(uniform(32'h7fffffff)) ^ 32'(uniform(4) << 30), 1);
    end
    check_memory("table load");
    check_read_limit("read limit");
    for (int index = 0; index < 512; index += 4) begin
      for (int part = 0; part < 4; part++) begin
        ring_read(16'h1000 + 16'(index + part), 1);
      end
      drain_replies();
    end

    // a read just after a write to the same word returns the new value
    for (int index = 0; index < 8; index++) begin
      ring_write(16'h1000 + 16'(uniform(512)), 32'(uniform(32'h7fffffff)), 1);
      ring_read(16'h1000 + 16'(pending_address.size() > 0 ? pending_address[pending_address.size() - 1] : 0), 1);
      drain_replies();
    end

    // frames for other nodes pass with the hop count decremented
    for (int index = 0; index < 40; index++) begin
      build(2'(uniform(4)), 16'(uniform(65536)), 32'(uniform(32'h7fffffff)), 6'(1 + uniform(63)), 8'(uniform(2) ? 0 : uniform(4)));
      send_run(8, 1 + uniform(2));
      frames = frames + 1;
      expect_forwarded(0, 7, "other node");
    end
    expect_no_reply("after frames for other nodes");

    // frames already marked pass unchanged
    for (int index = 0; index < 30; index++) begin
      build(2'(uniform(3)), 16'h1000 + 16'(uniform(512)), 32'(uniform(32'h7fffffff)), 6'd0, 8'(1 + uniform(255)));
      send_run(8, 1);
      frames = frames + 1;
      expect_forwarded(0, 7, "marked frame");
    end
    expect_no_reply("after marked frames");

    // a marked collect with hop count zero can only come from a faulty
    // master: its mark passes unchanged and the waiting reply stays
    ring_read(16'h1000 + 16'(uniform(512)), 1);
    idle(8);
    build(COLLECT, 16'h1234, 32'h5678_9abc, 6'd0, REPLY);
    send_run(8, 1);
    frames = frames + 1;
    expect_forwarded(0, 0, "marked collect");
    expect_forwarded(7, 7, "marked collect");
    drain_replies();

    // runs shorter than a frame are forwarded and never acted on, even a
    // collect that carries a reply
    for (int length = 1; length < 8; length++) begin
      build(2'(uniform(3)), 16'h1000 + 16'(uniform(512)), 32'(uniform(32'h7fffffff)), 6'(uniform(2) ? 0 : uniform(64)), UNMARKED);
      send_run(length, 1 + uniform(2));
      frames = frames + 1;
      if (run_in[0][7:6] != COLLECT) begin
        expect_forwarded(0, length - 1, "short run");
      end else begin
        expect_forwarded(0, 0, "short collect");
      end
    end
    ring_read(16'h1000 + 16'(uniform(512)), 1);
    idle(8);
    for (int length = 1; length < 8; length++) begin
      build(COLLECT, '0, '0, 6'd0, UNMARKED);
      send_run(length, 1);
      frames = frames + 1;
    end
    drain_replies();
    expect_no_reply("after short runs");

    // a frame truncated by an upstream reset, then idle, then a frame
    for (int length = 1; length < 8; length++) begin
      build(WRITE, 16'h1000 + 16'(uniform(512)), 32'(uniform(32'h7fffffff)), 6'd0, UNMARKED);
      send_run(length, 1 + uniform(3));
      frames = frames + 1;
      expect_forwarded(0, length - 1, "truncated frame");
      ring_write(16'h1000 + 16'(uniform(512)), 32'(uniform(32'h7fffffff)), 1);
    end

    // runs longer than a frame: the first eight bytes act, the rest pass
    for (int length = 9; length < 20; length++) begin
      build(WRITE, 16'h1000 + 16'(uniform(512)), 32'(uniform(32'h7fffffff)), 6'd0, UNMARKED);
      for (int index = 8; index < length; index++) begin
        run_in[index] = uniform(2) ? 8'd0 : 8'(uniform(256));
      end
      send_run(length, 1);
      frames = frames + 1;
      expect_forwarded(0, 6, "long run");
      expect_forwarded(8, length - 1, "long run tail");
      if (run_out[7] !== TAKEN) begin
        fail($sformatf("long run marked %h", run_out[7]));
      end
    end
    check_memory("short and long runs");

    // with clk_eq stopped the command FIFO fills after four frames
    @(negedge clk_eq);
    clk_eq_run = 1'b0;
    for (int index = 0; index < 6; index++) begin
      build(WRITE, 16'h1000 + 16'(uniform(512)), 32'(uniform(32'h7fffffff)), 6'd0, UNMARKED);
      send_run(8, 1);
      frames = frames + 1;
      if (run_out[7] !== (index < 4 ? TAKEN : REFUSED)) begin
        fail($sformatf("write %0d with clk_eq stopped marked %h", index, run_out[7]));
      end
    end
    clk_eq_run = 1'b1;
    idle(8);
    check_memory("command FIFO full");

    // writes behind four uncollected replies
    write_behind_replies();
    write_before_ring_reset();

    // resets alone and together, in every cycle of a frame and around it
    runs = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 11; offset++) begin
        if (!expect_enable) begin
          ring_write(16'h0000, 32'h1, 1);
        end
        pulse_counters(uniform(3), uniform(3), uniform(3));
        if (uniform(2)) begin
          ring_read(16'h1000 + 16'(uniform(512)), 1);
        end
        reset_in_frame(kind, offset, 2'(offset % 3), runs % 3 == 2 ? fraction(40.0, 200.0) : RESET_MINIMUM);
        runs = runs + 1;
        check_memory($sformatf("reset %0d offset %0d", kind, offset));
        drain_replies();
        expect_no_reply($sformatf("reset %0d offset %0d", kind, offset));
        if (offset % 4 == 0) begin
          check_registers($sformatf("reset %0d offset %0d", kind, offset));
          check_read_limit($sformatf("reset %0d offset %0d", kind, offset));
        end
      end
    end

    // the first access after each reset
    for (int kind = 0; kind < 3; kind++) begin
      if (kind == KIND_EQ) begin
        first_after_eq_reset(kind, 0);
        first_after_eq_reset(kind, 1);
      end else begin
        first_after_ring_reset(kind);
      end
      check_memory("first access after reset");
      check_registers("first access after reset");
    end

    // full read-back
    for (int index = 0; index < 512; index += 4) begin
      for (int part = 0; part < 4; part++) begin
        ring_read(16'h1000 + 16'(index + part), 1);
      end
      drain_replies();
    end
    check_memory("end");

    $display("frames %0d, refusals %0d, resets %0d", frames, refusals, resets);
    if (errors == 0 && misses == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL errors %0d misses %0d", errors, misses);
    end
    $finish;
  end

  initial begin
    #5ms;
    fail("time-out");
    $display("FAIL errors %0d misses %0d", errors, misses);
    $finish;
  end

endmodule
