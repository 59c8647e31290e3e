module burst_equalizer #(
  parameter int BRANCH_METRIC_UNITS = 4
) (
  input  logic        clk_eq,
  input  logic        rst_eq_n,
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [63:0] sample_data,
  input  logic [4:0]  sample_carrier,
  input  logic [2:0]  sample_slot,
  input  logic        sample_first,
  input  logic        sample_last,

  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [63:0] soft_data,
  output logic [4:0]  soft_carrier,
  output logic [2:0]  soft_slot,
  output logic        soft_first,
  output logic        soft_last,

  input  logic [71:0] tx_in_data,
  output logic [71:0] tx_out_data,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic rst_n;
  logic rst_tx_sync_n;

  reset_synchronizer u_reset_eq (
    .clk       (clk_eq),
    .rst_n     (rst_eq_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  reset_synchronizer u_reset_tx (
    .clk       (clk_tx),
    .rst_n     (rst_tx_n),
    .test_mode (test_mode),
    .rst_n_out (rst_tx_sync_n)
  );

  // transmit bus
  transmit_pipe u_transmit (
    .clk         (clk_tx),
    .rst_n       (rst_tx_sync_n),
    .tx_in_data  (tx_in_data),
    .tx_out_data (tx_out_data)
  );

  // ring and registers
  logic        enable;
  logic        table_request;
  logic        table_write;
  logic [8:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] inverse_rdata;
  logic        accepted;
  logic        dropped;
  logic        delivered;
  logic        busy;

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
    .BRANCH_METRIC_UNITS (BRANCH_METRIC_UNITS)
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

  // intake
  logic        buffer_write;
  logic        buffer_write_bank;
  logic [8:0]  buffer_write_addr;
  logic [63:0] buffer_write_data;
  logic        slot_release;
  logic [2:0]  slot_release_id;
  logic        burst_valid;
  logic        burst_ready;
  logic [2:0]  burst_slot;
  logic [4:0]  burst_carrier;
  logic [2:0]  burst_timeslot;
  logic        intake_occupied;

  intake u_intake (
    .clk               (clk_eq),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .enable            (enable),
    .sample_valid      (sample_valid),
    .sample_ready      (sample_ready),
    .sample_data       (sample_data),
    .sample_carrier    (sample_carrier),
    .sample_slot       (sample_slot),
    .sample_first      (sample_first),
    .sample_last       (sample_last),
    .buffer_write      (buffer_write),
    .buffer_write_bank (buffer_write_bank),
    .buffer_write_addr (buffer_write_addr),
    .buffer_write_data (buffer_write_data),
    .slot_release      (slot_release),
    .slot_release_id   (slot_release_id),
    .burst_valid       (burst_valid),
    .burst_ready       (burst_ready),
    .burst_slot        (burst_slot),
    .burst_carrier     (burst_carrier),
    .burst_timeslot    (burst_timeslot),
    .accepted          (accepted),
    .dropped           (dropped),
    .occupied          (intake_occupied)
  );

  // channel estimator
  logic         estimator_read;
  logic         estimator_read_bank;
  logic [8:0]   estimator_read_addr;
  logic         estimator_read_gnt;
  logic [63:0]  estimator_read_data;
  logic         inverse_read;
  logic [8:0]   inverse_read_addr;
  logic         inverse_read_gnt;
  logic         estimate_valid;
  logic         estimate_ready;
  logic [2:0]   estimate_slot;
  logic [4:0]   estimate_carrier;
  logic [2:0]   estimate_timeslot;
  logic [25:0]  estimate_training;
  logic [3:0]   estimate_offset;
  logic [223:0] estimate_channel0;
  logic [223:0] estimate_channel1;
  logic [15:0]  estimate_noise;

  channel_estimator u_estimator (
    .clk               (clk_eq),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .burst_valid       (burst_valid),
    .burst_ready       (burst_ready),
    .burst_slot        (burst_slot),
    .burst_carrier     (burst_carrier),
    .burst_timeslot    (burst_timeslot),
    .buffer_read       (estimator_read),
    .buffer_read_bank  (estimator_read_bank),
    .buffer_read_addr  (estimator_read_addr),
    .buffer_read_gnt   (estimator_read_gnt),
    .buffer_read_data  (estimator_read_data),
    .inverse_read      (inverse_read),
    .inverse_read_addr (inverse_read_addr),
    .inverse_read_gnt  (inverse_read_gnt),
    .inverse_read_data (inverse_rdata),
    .estimate_valid    (estimate_valid),
    .estimate_ready    (estimate_ready),
    .estimate_slot     (estimate_slot),
    .estimate_carrier  (estimate_carrier),
    .estimate_timeslot (estimate_timeslot),
    .estimate_training (estimate_training),
    .estimate_offset   (estimate_offset),
    .estimate_channel0 (estimate_channel0),
    .estimate_channel1 (estimate_channel1),
    .estimate_noise    (estimate_noise)
  );

  // prefilter design and prefilter
  logic        prefilter_read;
  logic        prefilter_read_bank;
  logic [8:0]  prefilter_read_addr;
  logic        prefilter_read_gnt;
  logic [63:0] prefilter_read_data;
  logic        combined_write;
  logic [8:0]  combined_write_addr;
  logic [31:0] combined_write_data;
  logic        combined_write_gnt;
  logic        frame_valid;
  logic        frame_ready;
  logic [1:0]  frame_slot;
  logic [4:0]  frame_carrier;
  logic [2:0]  frame_timeslot;
  logic        combined_release;
  logic [1:0]  combined_release_id;
  logic        prefilter_occupied;

  logic         record_valid;
  logic         record_half;
  logic         record_taken;
  logic [383:0] record_coefficients;
  logic [195:0] record_channel;
  logic [5:0]   record_shift;
  logic [15:0]  record_scale;
  logic [25:0]  record_training;
  logic [2:0]   record_slot;
  logic [4:0]   record_carrier;
  logic [2:0]   record_timeslot;
  logic [3:0]   record_offset;
  logic         design_busy;

  prefilter_design u_prefilter_design (
    .clk                 (clk_eq),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .estimate_valid      (estimate_valid),
    .estimate_ready      (estimate_ready),
    .estimate_slot       (estimate_slot),
    .estimate_carrier    (estimate_carrier),
    .estimate_timeslot   (estimate_timeslot),
    .estimate_training   (estimate_training),
    .estimate_offset     (estimate_offset),
    .estimate_channel0   (estimate_channel0),
    .estimate_channel1   (estimate_channel1),
    .estimate_noise      (estimate_noise),
    .record_valid        (record_valid),
    .record_half         (record_half),
    .record_taken        (record_taken),
    .record_coefficients (record_coefficients),
    .record_channel      (record_channel),
    .record_shift        (record_shift),
    .record_scale        (record_scale),
    .record_training     (record_training),
    .record_slot         (record_slot),
    .record_carrier      (record_carrier),
    .record_timeslot     (record_timeslot),
    .record_offset       (record_offset),
    .design_busy         (design_busy)
  );

  prefilter u_prefilter (
    .clk                 (clk_eq),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record_half         (record_half),
    .record_taken        (record_taken),
    .record_coefficients (record_coefficients),
    .record_channel      (record_channel),
    .record_shift        (record_shift),
    .record_scale        (record_scale),
    .record_training     (record_training),
    .record_slot         (record_slot),
    .record_carrier      (record_carrier),
    .record_timeslot     (record_timeslot),
    .record_offset       (record_offset),
    .design_busy         (design_busy),
    .buffer_read         (prefilter_read),
    .buffer_read_bank    (prefilter_read_bank),
    .buffer_read_addr    (prefilter_read_addr),
    .buffer_read_gnt     (prefilter_read_gnt),
    .buffer_read_data    (prefilter_read_data),
    .slot_release        (slot_release),
    .slot_release_id     (slot_release_id),
    .combined_write      (combined_write),
    .combined_write_addr (combined_write_addr),
    .combined_write_data (combined_write_data),
    .combined_write_gnt  (combined_write_gnt),
    .frame_valid         (frame_valid),
    .frame_ready         (frame_ready),
    .frame_slot          (frame_slot),
    .frame_carrier       (frame_carrier),
    .frame_timeslot      (frame_timeslot),
    .combined_release    (combined_release),
    .combined_release_id (combined_release_id),
    .occupied            (prefilter_occupied)
  );

  // trellis
  logic        combined_read;
  logic [8:0]  combined_read_addr;
  logic [31:0] combined_rdata;
  logic        soft_write;
  logic        soft_write_select;
  logic [8:0]  soft_write_addr;
  logic [31:0] soft_write_data;
  logic [31:0] soft_write_mask;
  logic        done;
  logic [3:0]  done_slot;
  logic [4:0]  done_carrier;
  logic [2:0]  done_timeslot;
  logic        soft_release;
  logic [3:0]  soft_release_id;
  logic        trellis_occupied;

  trellis_engine #(
    .BRANCH_METRIC_UNITS (BRANCH_METRIC_UNITS)
  ) u_trellis (
    .clk                 (clk_eq),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .frame_valid         (frame_valid),
    .frame_ready         (frame_ready),
    .frame_slot          (frame_slot),
    .frame_carrier       (frame_carrier),
    .frame_timeslot      (frame_timeslot),
    .combined_read       (combined_read),
    .combined_read_addr  (combined_read_addr),
    .combined_read_data  (combined_rdata),
    .combined_release    (combined_release),
    .combined_release_id (combined_release_id),
    .soft_write          (soft_write),
    .soft_write_select   (soft_write_select),
    .soft_write_addr     (soft_write_addr),
    .soft_write_data     (soft_write_data),
    .soft_write_mask     (soft_write_mask),
    .done                (done),
    .done_slot           (done_slot),
    .done_carrier        (done_carrier),
    .done_timeslot       (done_timeslot),
    .soft_release        (soft_release),
    .soft_release_id     (soft_release_id),
    .occupied            (trellis_occupied)
  );

  // soft output
  logic        soft_read;
  logic [8:0]  soft_read_addr;
  logic        soft_read_gnt;
  logic [63:0] soft_rdata;
  logic        soft_output_occupied;

  soft_output u_soft_output (
    .clk             (clk_eq),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .done            (done),
    .done_slot       (done_slot),
    .done_carrier    (done_carrier),
    .done_timeslot   (done_timeslot),
    .soft_read       (soft_read),
    .soft_read_addr  (soft_read_addr),
    .soft_read_gnt   (soft_read_gnt),
    .soft_read_data  (soft_rdata),
    .soft_release    (soft_release),
    .soft_release_id (soft_release_id),
    .soft_valid      (soft_valid),
    .soft_ready      (soft_ready),
    .soft_data       (soft_data),
    .soft_carrier    (soft_carrier),
    .soft_slot       (soft_slot),
    .soft_first      (soft_first),
    .soft_last       (soft_last),
    .delivered       (delivered),
    .occupied        (soft_output_occupied)
  );

  assign busy = intake_occupied | prefilter_occupied | trellis_occupied | soft_output_occupied;

  // burst buffers: intake, then prefilter, then estimator. The prefilter
  // reads each sample once and would otherwise wait out the estimator's
  // runs of reads on the bank they share in steady state.
  logic [1:0]  bank_write;
  logic [1:0]  bank_estimator;
  logic [1:0]  bank_prefilter;
  logic [1:0]  bank_select;
  logic [8:0]  bank_addr [2];
  logic [31:0] buffer_rdata [4];
  logic [1:0]  estimator_bank_pipe;
  logic [1:0]  prefilter_bank_pipe;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = buffer_write & (buffer_write_bank == bank[0]);
    assign bank_estimator[bank] = estimator_read & (estimator_read_bank == bank[0]);
    assign bank_prefilter[bank] = prefilter_read & (prefilter_read_bank == bank[0]);
    assign bank_select[bank] = bank_write[bank] | bank_estimator[bank] | bank_prefilter[bank];

    always_comb begin
      if (bank_write[bank]) begin
        bank_addr[bank] = buffer_write_addr;
      end else if (bank_prefilter[bank]) begin
        bank_addr[bank] = prefilter_read_addr;
      end else begin
        bank_addr[bank] = estimator_read_addr;
      end
    end
  end

  assign prefilter_read_gnt = prefilter_read & ~bank_write[prefilter_read_bank];
  assign estimator_read_gnt = estimator_read & ~bank_write[estimator_read_bank] & ~bank_prefilter[estimator_read_bank];

  sram_512x32 u_buffer0 (
    .clk   (clk_eq),
    .select(bank_select[0]),
    .write (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (buffer_write_data[31:0]),
    .mask  ('1),
    .rdata (buffer_rdata[0])
  );

  sram_512x32 u_buffer1 (
    .clk   (clk_eq),
    .select(bank_select[1]),
    .write (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (buffer_write_data[31:0]),
    .mask  ('1),
    .rdata (buffer_rdata[1])
  );

  sram_512x32 u_buffer2 (
    .clk   (clk_eq),
    .select(bank_select[0]),
    .write (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (buffer_write_data[63:32]),
    .mask  ('1),
    .rdata (buffer_rdata[2])
  );

  sram_512x32 u_buffer3 (
    .clk   (clk_eq),
    .select(bank_select[1]),
    .write (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (buffer_write_data[63:32]),
    .mask  ('1),
    .rdata (buffer_rdata[3])
  );

  // read data returns two cycles after the grant
  always_ff @(posedge clk_eq or negedge rst_n) begin
    if (!rst_n) begin
      estimator_bank_pipe <= '0;
      prefilter_bank_pipe <= '0;
    end else begin
      estimator_bank_pipe <= {estimator_bank_pipe[0], estimator_read_bank};
      prefilter_bank_pipe <= {prefilter_bank_pipe[0], prefilter_read_bank};
    end
  end

  assign estimator_read_data = estimator_bank_pipe[1] ? {buffer_rdata[3], buffer_rdata[1]} : {buffer_rdata[2], buffer_rdata[0]};
  assign prefilter_read_data = prefilter_bank_pipe[1] ? {buffer_rdata[3], buffer_rdata[1]} : {buffer_rdata[2], buffer_rdata[0]};

  // table memory: the ring always wins
  logic       inverse_select;
  logic [8:0] inverse_addr;

  assign inverse_read_gnt = inverse_read & ~table_request;
  assign inverse_select = table_request | inverse_read;
  assign inverse_addr = table_request ? table_addr : inverse_read_addr;

  sram_512x32 u_inverse (
    .clk   (clk_eq),
    .select(inverse_select),
    .write (table_request & table_write),
    .addr  (inverse_addr),
    .wdata (table_wdata),
    .mask  ('1),
    .rdata (inverse_rdata)
  );

  // combined memory: the trellis read always wins
  assign combined_write_gnt = combined_write & ~combined_read;

  sram_512x32 u_combined (
    .clk   (clk_eq),
    .select(combined_read | combined_write),
    .write (~combined_read),
    .addr  (combined_read ? combined_read_addr : combined_write_addr),
    .wdata (combined_write_data),
    .mask  ('1),
    .rdata (combined_rdata)
  );

  // soft-bit memories: the trellis write always wins, the soft output reads both
  logic        soft_write0;
  logic        soft_write1;
  logic [31:0] soft_rdata0;
  logic [31:0] soft_rdata1;
  logic [8:0]  soft_addr;

  assign soft_write0 = soft_write & ~soft_write_select;
  assign soft_write1 = soft_write & soft_write_select;
  assign soft_read_gnt = soft_read & ~soft_write;
  assign soft_addr = soft_write ? soft_write_addr : soft_read_addr;

  sram_512x32 u_soft0 (
    .clk   (clk_eq),
    .select(soft_write0 | soft_read_gnt),
    .write (soft_write0),
    .addr  (soft_addr),
    .wdata (soft_write_data),
    .mask  (soft_write_mask),
    .rdata (soft_rdata0)
  );

  sram_512x32 u_soft1 (
    .clk   (clk_eq),
    .select(soft_write1 | soft_read_gnt),
    .write (soft_write1),
    .addr  (soft_addr),
    .wdata (soft_write_data),
    .mask  (soft_write_mask),
    .rdata (soft_rdata1)
  );

  assign soft_rdata = {soft_rdata1, soft_rdata0};

endmodule
