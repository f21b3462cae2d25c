// Replica subtractor top level
module replica_subtractor #(
  parameter int REPLICA_ENTRIES = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic [31:0] rx_tdata,
  input  logic        rx_tvalid,
  output logic        rx_tready,

  input  logic [31:0] rep_tdata,
  input  logic [3:0]  rep_tuser,
  input  logic        rep_tlast,
  input  logic        rep_tvalid,
  output logic        rep_tready,

  input  logic [95:0] desc_data,
  input  logic        desc_valid,
  output logic        desc_ready,

  output logic [31:0] out_tdata,
  output logic        out_tlast,
  output logic        out_tvalid,
  input  logic        out_tready,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int ROTATOR_LATENCY = 7;

  logic             core_reset_n;
  logic             config_reset_n;

  logic             framer_clock;
  logic             control_clock;
  logic             engine_clock;
  logic             store_clock;
  logic             output_clock;
  logic             register_clock;
  logic             framer_enable;
  logic             control_enable;
  logic             engine_enable;
  logic             store_enable;
  logic             output_enable;
  logic             register_enable;

  logic             engine_step;
  logic             engine_awake;

  logic             window_ready;
  logic             window_granted;
  logic             read_window;
  logic             read_enable;
  logic [7:0]       read_address;
  logic             read_done;
  logic [31:0]      read_data;

  logic             table_busy;
  logic             rejected_event;
  logic [15:0]      valid_mask;
  logic             lookup_fresh;
  logic             lookup_valid;
  logic [11:0]      lookup_next_block;
  logic [23:0]      lookup_phase;
  logic [17:0]      lookup_doppler;
  logic [11:0]      lookup_gain_i;
  logic [11:0]      lookup_gain_q;
  logic [7:0]       lookup_delay;
  logic             lookup_last;
  logic [11:0]      next_window;
  logic [15:0]      cover_mask;
  logic             advance;
  logic [15:0]      retire_mask;
  logic [15:0]      freed_mask;

  logic             intake_busy;
  logic             front_valid;
  logic [3:0]       front_entry;
  logic             dispatch_drop;
  logic             dispatch_use;
  logic             drop_allowed;
  logic             use_allowed;
  logic             pause_stall;
  logic             rotator_valid;
  logic             rotator_first;
  logic [31:0]      rotator_data;
  logic [23:0]      rotator_phase;
  logic [17:0]      rotator_doppler;
  logic [11:0]      rotator_gain_i;
  logic [11:0]      rotator_gain_q;
  logic             length_event;
  logic             pause_event;
  logic             retire_request;
  logic [3:0]       retire_entry;
  logic [15:0]      pause_retire_mask;

  logic             unknown_event;
  logic             late_event;
  logic [1:0]       record_free;
  logic [1:0]       record_open;
  logic [1:0][11:0] record_block;
  logic [1:0][15:0] record_waiting;
  logic [1:0]       record_complete;
  logic [1:0]       record_has_replicas;
  logic             rx_grant;
  logic             rep_grant;
  logic             rep_parity;
  logic             inv_grant;
  logic             inv_parity;
  logic [1:0]       close_request;
  logic [15:0]      close_retire_mask;
  logic [4:0]       retire_count;
  logic [1:0]       timeout_count;
  logic             tracker_busy;
  logic [1:0]       spectrum_stored;
  logic [1:0]       replica_accumulated;

  logic             inv_start;
  logic             inv_start_parity;
  logic             inv_start_has_replicas;
  logic [31:0]      inv_data;
  logic             received_read;
  logic             received_parity;
  logic [6:0]       received_word;
  logic [63:0]      received_data;
  logic             replica_read;
  logic             replica_parity;
  logic [6:0]       replica_word;
  logic [95:0]      replica_data;

  logic             rotator_out_valid;
  logic [31:0]      rotator_out_data;
  logic             fft_in_valid;
  logic [31:0]      fft_in_data;
  logic [15:0]      fft_in_tag;
  logic [7:0]       frame_position;
  logic             fft_out_valid;
  logic [31:0]      fft_out_data;
  logic [7:0]       fft_out_position;
  logic [15:0]      fft_out_tag;
  logic             ramp_in_valid;
  logic             ramp_out_valid;
  logic [31:0]      ramp_out_data;
  logic [7:0]       ramp_out_position;
  logic [15:0]      ramp_out_tag;

  logic [1:0]       kept_busy;
  logic [1:0][8:0]  inv_progress;
  logic [1:0]       kept_released;
  logic             output_read;
  logic             output_parity;
  logic [6:0]       output_index;
  logic             output_granted;
  logic [31:0]      output_data;
  logic             output_data_valid;
  logic             block_event;
  logic             output_busy;

  logic             access_valid;
  logic             access_write;
  logic [15:0]      access_address;
  logic [31:0]      access_write_data;
  logic             access_done;
  logic [31:0]      access_read_data;
  logic [15:0]      block_timeout;
  logic [15:0]      pause_limit;
  logic             rotator_table_request;
  logic             delay_table_request;
  logic [7:0]       table_address;
  logic [31:0]      table_data;
  logic             rotator_table_done;
  logic             delay_table_done;
  logic             table_write_pending;

  // Resets
  reset_sync core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_n)
  );

  reset_sync config_reset (
    .clk         (cfg_clk),
    .reset_n_in  (cfg_rst_n),
    .reset_n_out (config_reset_n)
  );

  // Clock gates
  clock_gate framer_gate (
    .clk         (clk),
    .enable      (framer_enable),
    .test_enable (scan_en),
    .gated_clock (framer_clock)
  );

  clock_gate control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  clock_gate engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clock (engine_clock)
  );

  clock_gate store_gate (
    .clk         (clk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gated_clock (store_clock)
  );

  clock_gate output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  clock_gate register_gate (
    .clk         (clk),
    .enable      (register_enable),
    .test_enable (scan_en),
    .gated_clock (register_clock)
  );

  assign output_enable = !core_reset_n || output_busy;

  // Received samples
  input_framer framer (
    .clk            (clk),
    .framer_clock   (framer_clock),
    .test_enable    (scan_en),
    .reset_n        (core_reset_n),
    .rx_tdata       (rx_tdata),
    .rx_tvalid      (rx_tvalid),
    .rx_tready      (rx_tready),
    .framer_enable  (framer_enable),
    .window_ready   (window_ready),
    .window_granted (window_granted),
    .read_window    (read_window),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_done      (read_done),
    .read_data      (read_data)
  );

  // Replica table and segments
  replica_table #(
    .ENTRIES (REPLICA_ENTRIES)
  ) replicas (
    .clk                 (clk),
    .table_clock         (control_clock),
    .test_enable         (scan_en),
    .reset_n             (core_reset_n),
    .desc_data           (desc_data),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .table_busy          (table_busy),
    .descriptor_rejected (rejected_event),
    .valid_mask          (valid_mask),
    .lookup_entry        (front_entry),
    .lookup_fresh        (lookup_fresh),
    .lookup_valid        (lookup_valid),
    .lookup_next_block   (lookup_next_block),
    .lookup_phase        (lookup_phase),
    .lookup_doppler      (lookup_doppler),
    .lookup_gain_i       (lookup_gain_i),
    .lookup_gain_q       (lookup_gain_q),
    .lookup_delay        (lookup_delay),
    .lookup_last         (lookup_last),
    .cover_block         (next_window),
    .cover_mask          (cover_mask),
    .advance             (advance),
    .advance_entry       (front_entry),
    .unknown_drop        (unknown_event),
    .retire_mask         (retire_mask),
    .freed_mask          (freed_mask)
  );

  segment_intake intake (
    .clk             (clk),
    .intake_clock    (control_clock),
    .test_enable     (scan_en),
    .reset_n         (core_reset_n),
    .rep_tdata       (rep_tdata),
    .rep_tuser       (rep_tuser),
    .rep_tlast       (rep_tlast),
    .rep_tvalid      (rep_tvalid),
    .rep_tready      (rep_tready),
    .intake_busy     (intake_busy),
    .front_valid     (front_valid),
    .front_entry     (front_entry),
    .dispatch_drop   (dispatch_drop),
    .dispatch_use    (dispatch_use),
    .use_phase       (lookup_phase),
    .use_doppler     (lookup_doppler),
    .use_gain_i      (lookup_gain_i),
    .use_gain_q      (lookup_gain_q),
    .use_last        (lookup_last),
    .drop_allowed    (drop_allowed),
    .use_allowed     (use_allowed),
    .engine_step     (engine_step),
    .pause_limit     (pause_limit),
    .pause_stall     (pause_stall),
    .valid_mask      (valid_mask),
    .rotator_valid   (rotator_valid),
    .rotator_first   (rotator_first),
    .rotator_data    (rotator_data),
    .rotator_phase   (rotator_phase),
    .rotator_doppler (rotator_doppler),
    .rotator_gain_i  (rotator_gain_i),
    .rotator_gain_q  (rotator_gain_q),
    .length_event    (length_event),
    .pause_event     (pause_event),
    .retire_request  (retire_request),
    .retire_entry    (retire_entry)
  );

  always_comb begin
    pause_retire_mask = 16'd0;
    pause_retire_mask[retire_entry] = retire_request;
  end

  assign retire_mask = close_retire_mask | pause_retire_mask;

  // Blocks and grants
  block_tracker tracker (
    .clk                 (control_clock),
    .test_enable         (scan_en),
    .reset_n             (core_reset_n),
    .rx_grant            (rx_grant),
    .rx_block            (next_window),
    .cover_mask          (cover_mask),
    .rep_grant           (rep_grant),
    .rep_parity          (rep_parity),
    .rep_entry           (front_entry),
    .inv_grant           (inv_grant),
    .inv_parity          (inv_parity),
    .close_request       (close_request),
    .freed_mask          (freed_mask),
    .valid_mask          (valid_mask),
    .pause_retire_mask   (pause_retire_mask),
    .spectrum_stored     (spectrum_stored),
    .replica_accumulated (replica_accumulated),
    .block_timeout       (block_timeout),
    .record_free         (record_free),
    .record_open         (record_open),
    .record_block        (record_block),
    .record_waiting      (record_waiting),
    .record_complete     (record_complete),
    .record_has_replicas (record_has_replicas),
    .retire_mask         (close_retire_mask),
    .retire_count        (retire_count),
    .timeout_count       (timeout_count),
    .tracker_busy        (tracker_busy)
  );

  pass_scheduler #(
    .ENTRIES         (REPLICA_ENTRIES),
    .ROTATOR_LATENCY (ROTATOR_LATENCY)
  ) scheduler (
    .clk                    (control_clock),
    .reset_n                (core_reset_n),
    .engine_enable          (engine_enable),
    .engine_step            (engine_step),
    .engine_awake           (engine_awake),
    .control_enable         (control_enable),
    .table_busy             (table_busy),
    .intake_busy            (intake_busy),
    .tracker_busy           (tracker_busy),
    .table_write_pending    (table_write_pending),
    .frame_position         (frame_position),
    .next_window            (next_window),
    .window_ready           (window_ready),
    .window_granted         (window_granted),
    .read_window            (read_window),
    .read_enable            (read_enable),
    .read_address           (read_address),
    .read_done              (read_done),
    .read_data              (read_data),
    .front_valid            (front_valid),
    .front_entry            (front_entry),
    .lookup_fresh           (lookup_fresh),
    .lookup_valid           (lookup_valid),
    .lookup_next_block      (lookup_next_block),
    .lookup_delay           (lookup_delay),
    .drop_allowed           (drop_allowed),
    .use_allowed            (use_allowed),
    .pause_stall            (pause_stall),
    .dispatch_drop          (dispatch_drop),
    .dispatch_use           (dispatch_use),
    .advance                (advance),
    .unknown_event          (unknown_event),
    .late_event             (late_event),
    .record_free            (record_free),
    .record_open            (record_open),
    .record_block           (record_block),
    .record_waiting         (record_waiting),
    .record_complete        (record_complete),
    .record_has_replicas    (record_has_replicas),
    .kept_busy              (kept_busy),
    .rx_grant               (rx_grant),
    .rep_grant              (rep_grant),
    .rep_parity             (rep_parity),
    .inv_grant              (inv_grant),
    .inv_parity             (inv_parity),
    .close_request          (close_request),
    .inv_start              (inv_start),
    .inv_start_parity       (inv_start_parity),
    .inv_start_has_replicas (inv_start_has_replicas),
    .inv_data               (inv_data),
    .rotator_out_valid      (rotator_out_valid),
    .rotator_out_data       (rotator_out_data),
    .fft_in_valid           (fft_in_valid),
    .fft_in_data            (fft_in_data),
    .fft_in_tag             (fft_in_tag)
  );

  // Engine
  replica_rotator rotator (
    .clk                 (engine_clock),
    .test_enable         (scan_en),
    .rst_n               (core_reset_n),
    .in_valid            (rotator_valid),
    .in_first            (rotator_first),
    .in_data             (rotator_data),
    .start_phase         (rotator_phase),
    .doppler             (rotator_doppler),
    .gain_i              (rotator_gain_i),
    .gain_q              (rotator_gain_q),
    .out_valid           (rotator_out_valid),
    .out_data            (rotator_out_data),
    .table_write_request (rotator_table_request),
    .table_write_address (table_address),
    .table_write_data    (table_data),
    .table_write_done    (rotator_table_done)
  );

  fft256 #(
    .TAG_WIDTH (16)
  ) fft (
    .clk            (engine_clock),
    .rst_n          (core_reset_n),
    .in_valid       (fft_in_valid),
    .in_data        (fft_in_data),
    .in_tag         (fft_in_tag),
    .frame_position (frame_position),
    .out_valid      (fft_out_valid),
    .out_data       (fft_out_data),
    .out_position   (fft_out_position),
    .out_tag        (fft_out_tag)
  );

  // Only replica bins enter the ramp, so delay table writes find free cycles
  assign ramp_in_valid = fft_out_valid && fft_out_tag[1:0] == 2'd2;

  delay_ramp #(
    .TAG_WIDTH (16)
  ) ramp (
    .clk                 (engine_clock),
    .test_enable         (scan_en),
    .rst_n               (core_reset_n),
    .in_valid            (ramp_in_valid),
    .in_data             (fft_out_data),
    .in_position         (fft_out_position),
    .in_delay            (fft_out_tag[11:4]),
    .in_tag              (fft_out_tag),
    .out_valid           (ramp_out_valid),
    .out_data            (ramp_out_data),
    .out_position        (ramp_out_position),
    .out_tag             (ramp_out_tag),
    .table_write_request (delay_table_request),
    .table_write_address (table_address),
    .table_write_data    (table_data),
    .table_write_done    (delay_table_done)
  );

  spectrum_accumulator accumulator (
    .clk             (engine_clock),
    .test_enable     (scan_en),
    .reset_n         (core_reset_n),
    .engine_step     (engine_step),
    .in_valid        (ramp_out_valid),
    .in_data         (ramp_out_data),
    .in_position     (ramp_out_position),
    .in_tag          (ramp_out_tag[3:0]),
    .subtract_read   (replica_read),
    .subtract_parity (replica_parity),
    .subtract_word   (replica_word),
    .subtract_data   (replica_data),
    .accumulated     (replica_accumulated)
  );

  spectrum_subtractor subtractor (
    .clk                (engine_clock),
    .test_enable        (scan_en),
    .reset_n            (core_reset_n),
    .start              (inv_start),
    .start_parity       (inv_start_parity),
    .start_has_replicas (inv_start_has_replicas),
    .received_read      (received_read),
    .received_parity    (received_parity),
    .received_word      (received_word),
    .received_data      (received_data),
    .replica_read       (replica_read),
    .replica_parity     (replica_parity),
    .replica_word       (replica_word),
    .replica_data       (replica_data),
    .feed_data          (inv_data)
  );

  // Store and output
  spectrum_store store (
    .engine_clock      (engine_clock),
    .store_clock       (store_clock),
    .test_enable       (scan_en),
    .reset_n           (core_reset_n),
    .engine_step       (engine_step),
    .engine_awake      (engine_awake),
    .output_busy       (output_busy),
    .store_enable      (store_enable),
    .fft_valid         (fft_out_valid),
    .fft_data          (fft_out_data),
    .fft_position      (fft_out_position),
    .fft_tag           (fft_out_tag),
    .subtract_read     (received_read),
    .subtract_parity   (received_parity),
    .subtract_word     (received_word),
    .subtract_data     (received_data),
    .inv_grant         (inv_grant),
    .inv_parity        (inv_parity),
    .kept_busy         (kept_busy),
    .inv_progress      (inv_progress),
    .spectrum_stored   (spectrum_stored),
    .output_read       (output_read),
    .output_parity     (output_parity),
    .output_index      (output_index),
    .output_granted    (output_granted),
    .output_data       (output_data),
    .output_data_valid (output_data_valid),
    .kept_released     (kept_released)
  );

  output_stream stream (
    .clk             (output_clock),
    .test_enable     (scan_en),
    .reset_n         (core_reset_n),
    .kept_busy       (kept_busy),
    .inv_progress    (inv_progress),
    .kept_released   (kept_released),
    .read_request    (output_read),
    .read_parity     (output_parity),
    .read_index      (output_index),
    .read_granted    (output_granted),
    .read_data       (output_data),
    .read_data_valid (output_data_valid),
    .out_tdata       (out_tdata),
    .out_tlast       (out_tlast),
    .out_tvalid      (out_tvalid),
    .out_tready      (out_tready),
    .block_event     (block_event),
    .output_busy     (output_busy)
  );

  // Register port
  register_port port (
    .cfg_clk           (cfg_clk),
    .config_reset_n    (config_reset_n),
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  control_registers #(
    .ENTRIES (REPLICA_ENTRIES)
  ) registers (
    .clk                   (clk),
    .register_clock        (register_clock),
    .reset_n               (core_reset_n),
    .register_enable       (register_enable),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_write_data     (access_write_data),
    .access_done           (access_done),
    .access_read_data      (access_read_data),
    .next_window           (next_window),
    .valid_mask            (valid_mask),
    .unknown_event         (unknown_event),
    .late_event            (late_event),
    .retire_count          (retire_count),
    .length_event          (length_event),
    .pause_event           (pause_event),
    .pause_retire          (retire_request),
    .rejected_event        (rejected_event),
    .block_event           (block_event),
    .timeout_count         (timeout_count),
    .block_timeout         (block_timeout),
    .pause_limit           (pause_limit),
    .engine_step           (engine_step),
    .rotator_table_request (rotator_table_request),
    .delay_table_request   (delay_table_request),
    .table_address         (table_address),
    .table_data            (table_data),
    .rotator_table_done    (rotator_table_done),
    .delay_table_done      (delay_table_done),
    .table_write_pending   (table_write_pending)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
