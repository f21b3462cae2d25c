// Pass scheduler
module pass_scheduler #(
  parameter int ENTRIES = 14,
  parameter int ROTATOR_LATENCY = 10
) (
  input  logic             clk,
  input  logic             reset_n,

  output logic             engine_enable,
  output logic             engine_step,
  output logic             engine_awake,
  output logic             control_enable,
  input  logic             table_busy,
  input  logic             intake_busy,
  input  logic             tracker_busy,
  input  logic             table_write_pending,

  input  logic [7:0]       frame_position,
  output logic [11:0]      next_window,

  input  logic             window_ready,
  output logic             window_granted,
  output logic             read_window,
  output logic             read_enable,
  output logic [7:0]       read_address,
  output logic             read_done,
  input  logic [31:0]      read_data,

  input  logic             front_valid,
  input  logic [3:0]       front_entry,
  input  logic             lookup_fresh,
  input  logic             lookup_valid,
  input  logic [11:0]      lookup_next_block,
  input  logic [7:0]       lookup_delay,
  input  logic             drop_allowed,
  input  logic             use_allowed,
  input  logic             pause_stall,
  output logic             dispatch_drop,
  output logic             dispatch_use,
  output logic             advance,
  output logic             unknown_event,
  output logic             late_event,

  input  logic [1:0]       record_free,
  input  logic [1:0]       record_open,
  input  logic [1:0][11:0] record_block,
  input  logic [1:0][15:0] record_waiting,
  input  logic [1:0]       record_complete,
  input  logic [1:0]       record_has_replicas,
  input  logic [1:0]       kept_busy,
  output logic             rx_grant,
  output logic             rep_grant,
  output logic             rep_parity,
  output logic             inv_grant,
  output logic             inv_parity,
  output logic [1:0]       close_request,

  output logic             inv_start,
  output logic             inv_start_parity,
  output logic             inv_start_has_replicas,
  input  logic [31:0]      inv_data,

  input  logic             rotator_out_valid,
  input  logic [31:0]      rotator_out_data,

  output logic             fft_in_valid,
  output logic [31:0]      fft_in_data,
  output logic [15:0]      fft_in_tag
);

  localparam int LEAD = ROTATOR_LATENCY + 1;
  localparam logic [1:0] PASS_NONE = 2'd0;
  localparam logic [1:0] PASS_RX = 2'd1;
  localparam logic [1:0] PASS_REP = 2'd2;
  localparam logic [1:0] PASS_INV = 2'd3;

  logic        awake;
  logic [7:0]  schedule_position;
  logic [1:0]  frame_age;
  logic [11:0] next_inverse;

  logic        front_known;
  logic [11:0] segment_block;
  logic [11:0] granted_distance;
  logic        segment_granted;
  logic        use_parity;
  logic        use_match;
  logic        segment_use;
  logic        segment_late;
  logic        segment_unknown;
  logic [1:0][11:0] later_distance;

  logic        decision;
  logic        rx_parity;
  logic        rx_ready;
  logic        inv_ready;
  logic        rep_ready;
  logic        work_pending;

  logic [1:0]  pass_kind;
  logic        pass_parity;
  logic        pass_first;
  logic        pass_has_replicas;
  logic [7:0]  pass_delay;

  logic        rx_reading;
  logic [7:0]  rx_index;
  logic        rx_base;
  logic        rx_pending;
  logic [31:0] rx_feed;

  logic [1:0]  fft_kind;
  logic [1:0]  fft_replica;

  // Classify the front segment
  assign front_known = front_valid && lookup_fresh && 5'(front_entry) < 5'(ENTRIES) && lookup_valid;
  assign segment_block = lookup_next_block;
  assign granted_distance = next_window - segment_block;
  assign segment_granted = granted_distance != 12'd0 && granted_distance <= 12'd2048;
  assign use_parity = segment_block[0];
  assign use_match = record_open[use_parity] && record_block[use_parity] == segment_block
                     && record_waiting[use_parity][front_entry];
  assign segment_use = front_known && segment_granted && use_match;
  assign segment_late = front_known && segment_granted && !use_match;
  assign segment_unknown = front_valid && lookup_fresh && !(5'(front_entry) < 5'(ENTRIES) && lookup_valid);

  // Close blocks that a later segment overtakes
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      later_distance[p] = segment_block - record_block[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!reset_n) begin
        close_request[p] <= 1'b0;
      end else begin
        close_request[p] <= front_known && record_open[p] && later_distance[p] != 12'd0 && later_distance[p] < 12'd2048;
      end
    end
  end

  // Drop segments
  assign dispatch_drop = (segment_unknown || segment_late) && drop_allowed;
  assign unknown_event = dispatch_drop && segment_unknown;
  assign late_event = dispatch_drop && segment_late;

  // Grant a pass at frame start
  // Received and inverse readiness only falls at their own grant, so it is
  // taken from registers and cleared by the grant.
  assign decision = engine_step && schedule_position == 8'd0;
  assign rx_parity = next_window[0];
  assign inv_parity = next_inverse[0];
  assign rep_ready = segment_use && use_allowed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rx_ready <= 1'b0;
      inv_ready <= 1'b0;
    end else begin
      rx_ready <= window_ready && record_free[rx_parity] && !rx_grant;
      inv_ready <= record_complete[inv_parity] && record_block[inv_parity] == next_inverse && !kept_busy[inv_parity]
                   && !inv_grant;
    end
  end

  assign rx_grant = decision && rx_ready;
  assign inv_grant = decision && !rx_ready && inv_ready;
  assign rep_grant = decision && !rx_ready && !inv_ready && rep_ready;
  assign rep_parity = use_parity;
  assign window_granted = rx_grant;
  assign dispatch_use = rep_grant;
  assign advance = rep_grant || late_event;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_window <= 12'd0;
      next_inverse <= 12'd0;
      pass_kind <= PASS_NONE;
      frame_age <= 2'd3;
    end else if (decision) begin
      if (rx_grant) begin
        next_window <= next_window + 12'd1;
      end
      if (inv_grant) begin
        next_inverse <= next_inverse + 12'd1;
      end
      if (rx_grant) begin
        pass_kind <= PASS_RX;
      end else if (inv_grant) begin
        pass_kind <= PASS_INV;
      end else if (rep_grant) begin
        pass_kind <= PASS_REP;
      end else begin
        pass_kind <= PASS_NONE;
      end
      if (rx_grant || inv_grant || rep_grant) begin
        frame_age <= 2'd0;
      end else if (frame_age != 2'd3) begin
        frame_age <= frame_age + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decision) begin
      pass_parity <= rx_grant ? rx_parity : inv_grant ? inv_parity : use_parity;
      pass_first <= !record_has_replicas[use_parity];
      pass_has_replicas <= record_has_replicas[inv_parity];
      pass_delay <= lookup_delay;
    end
  end

  // Engine clock enable
  // The engine stops at frame start once the last pass has drained (three
  // frames) and wakes a cycle after work appears.
  assign work_pending = rx_ready || inv_ready || segment_use || table_write_pending;
  assign engine_step = awake && !pause_stall;
  assign engine_enable = !reset_n || engine_step;
  assign engine_awake = awake;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      awake <= 1'b1;
    end else if (awake) begin
      if (engine_step && schedule_position == 8'd255 && frame_age >= 2'd2 && !work_pending) begin
        awake <= 1'b0;
      end
    end else if (work_pending) begin
      awake <= 1'b1;
    end
  end

  // Frame position
  // The schedule runs LEAD steps ahead of the FFT frame so that a replica
  // sample leaves the rotator exactly at its frame position.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      schedule_position <= 8'(LEAD);
    end else if (engine_step) begin
      schedule_position <= schedule_position + 8'd1;
    end
  end

  // Read the received window
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rx_reading <= 1'b0;
      rx_index <= 8'd0;
      rx_pending <= 1'b0;
      rx_feed <= 32'd0;
    end else if (engine_step) begin
      if (schedule_position == 8'(LEAD - 3) && pass_kind == PASS_RX) begin
        rx_reading <= 1'b1;
        rx_index <= 8'd0;
        rx_base <= pass_parity;
      end else if (rx_reading) begin
        rx_index <= rx_index + 8'd1;
        if (rx_index == 8'd255) begin
          rx_reading <= 1'b0;
        end
      end
      rx_pending <= rx_reading;
      rx_feed <= rx_pending ? read_data : 32'd0;
    end
  end

  assign read_window = rx_reading;
  assign read_enable = rx_reading && engine_step;
  assign read_address = {rx_base, 7'd0} + rx_index;
  assign read_done = read_enable && rx_index == 8'd255;

  // Start the inverse feed
  assign inv_start = schedule_position == 8'(LEAD - 4) && pass_kind == PASS_INV;
  assign inv_start_parity = pass_parity;
  assign inv_start_has_replicas = pass_has_replicas;

  // FFT input
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fft_kind <= PASS_NONE;
      fft_replica <= 2'b00;
      fft_in_tag <= 16'd0;
    end else if (engine_step && schedule_position == 8'(LEAD - 1)) begin
      fft_kind <= pass_kind;
      fft_replica <= {2{pass_kind == PASS_REP}};
      fft_in_tag <= {4'd0, pass_delay, pass_first, pass_parity, pass_kind};
    end
  end

  assign fft_in_valid = fft_kind != PASS_NONE;
  assign fft_in_data = {rotator_out_data[31:16] & {16{fft_replica[1]}}, rotator_out_data[15:0] & {16{fft_replica[0]}}}
                       | rx_feed | inv_data;

  // Clock enable
  assign control_enable = !reset_n || awake || window_ready || table_write_pending || table_busy || intake_busy
                          || tracker_busy;

  // Invariants
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (frame_position == schedule_position - 8'(LEAD));
      assert (!(fft_kind == PASS_REP && !rotator_out_valid));
      assert (!(fft_kind != PASS_RX && rx_feed != 32'd0));
      assert (!(fft_kind != PASS_INV && inv_data != 32'd0));
    end
  end

endmodule
