// Replica segment intake
module segment_intake #(
  parameter int BEAT_DEPTH = 8,
  parameter int HEAD_DEPTH = 4
) (
  input  logic        clk,
  input  logic        intake_clock,
  input  logic        test_enable,
  input  logic        reset_n,

  input  logic [31:0] rep_tdata,
  input  logic [3:0]  rep_tuser,
  input  logic        rep_tlast,
  input  logic        rep_tvalid,
  output logic        rep_tready,

  output logic        intake_busy,
  output logic        front_valid,
  output logic [3:0]  front_entry,

  input  logic        dispatch_drop,
  input  logic        dispatch_use,
  input  logic [23:0] use_phase,
  input  logic [17:0] use_doppler,
  input  logic [11:0] use_gain_i,
  input  logic [11:0] use_gain_q,
  input  logic        use_last,
  output logic        drop_allowed,
  output logic        use_allowed,

  input  logic        engine_step,
  input  logic [15:0] pause_limit,
  output logic        pause_stall,

  input  logic [15:0] valid_mask,

  output logic        rotator_valid,
  output logic        rotator_first,
  output logic [31:0] rotator_data,
  output logic [23:0] rotator_phase,
  output logic [17:0] rotator_doppler,
  output logic [11:0] rotator_gain_i,
  output logic [11:0] rotator_gain_q,

  output logic        length_event,
  output logic        pause_event,
  output logic        retire_request,
  output logic [3:0]  retire_entry
);

  localparam int BEAT_POINTER = $clog2(BEAT_DEPTH);
  localparam int BEAT_COUNT = $clog2(BEAT_DEPTH + 1);
  localparam int HEAD_POINTER = $clog2(HEAD_DEPTH);
  localparam int HEAD_COUNT = $clog2(HEAD_DEPTH + 1);

  logic                    valid_seen;
  logic                    ready_seen;
  logic [31:0]             beat_data;
  logic [3:0]              beat_user;
  logic                    beat_last;
  logic                    beat_taken;
  logic                    expect_first;
  logic                    beat_room;
  logic                    head_room;

  logic [32:0]             beats [BEAT_DEPTH];
  logic [BEAT_DEPTH-1:0]   beat_clock;
  logic [BEAT_POINTER-1:0] beat_head;
  logic [BEAT_POINTER-1:0] beat_tail;
  logic [BEAT_COUNT-1:0]   beat_count;
  logic                    beats_present;
  logic [31:0]             head_data;
  logic                    head_last;
  logic                    beat_pop;

  logic [3:0]              heads [HEAD_DEPTH];
  logic [HEAD_POINTER-1:0] head_read;
  logic [HEAD_POINTER-1:0] head_write;
  logic [HEAD_COUNT-1:0]   head_count;
  logic                    head_push;
  logic                    head_pop;

  logic                    segment_open;
  logic                    segment_used;
  logic                    feeding;
  logic [7:0]              feed_position;
  logic                    feed_beat;
  logic                    feed_step;
  logic                    feed_end;
  logic                    drop_pop;
  logic [15:0]             pause_count;
  logic                    pass_released;
  logic [3:0]              pass_entry;
  logic                    pass_entry_valid;
  logic                    abort;
  logic                    pass_clock;

  // Port watch
  assign beat_taken = valid_seen && ready_seen;
  assign beat_room = (BEAT_COUNT + 2)'(beat_count) + (BEAT_COUNT + 2)'(beat_taken) + (BEAT_COUNT + 2)'(rep_tready)
                     < (BEAT_COUNT + 2)'(BEAT_DEPTH);
  assign head_room = (HEAD_COUNT + 2)'(head_count) + (HEAD_COUNT + 2)'(beat_taken) + (HEAD_COUNT + 2)'(rep_tready)
                     < (HEAD_COUNT + 2)'(HEAD_DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_seen <= 1'b0;
      ready_seen <= 1'b0;
      rep_tready <= 1'b0;
    end else begin
      valid_seen <= rep_tvalid;
      ready_seen <= rep_tready;
      rep_tready <= valid_seen && beat_room && head_room;
    end
  end

  // Capture beat
  always_ff @(posedge intake_clock) begin
    if (rep_tready) begin
      beat_data <= rep_tdata;
      beat_user <= rep_tuser;
      beat_last <= rep_tlast;
    end
  end

  // Beat queue
  assign beats_present = beat_count != '0;
  assign head_data = beats[beat_head][31:0];
  assign head_last = beats[beat_head][32];

  // Write each slot through a gate of its own
  for (genvar i = 0; i < BEAT_DEPTH; i++) begin : beat_slot
    clock_gate gate (
      .clk         (intake_clock),
      .enable      (beat_taken && beat_tail == BEAT_POINTER'(i)),
      .test_enable (test_enable),
      .gated_clock (beat_clock[i])
    );

    logic [32:0] beat;

    always_ff @(posedge beat_clock[i]) begin
      beat <= {beat_last, beat_data};
    end

    assign beats[i] = beat;
  end

  always_ff @(posedge intake_clock) begin
    if (!reset_n) begin
      beat_head <= '0;
      beat_tail <= '0;
      beat_count <= '0;
      expect_first <= 1'b1;
    end else begin
      if (beat_taken) begin
        beat_tail <= beat_tail + 1'b1;
        expect_first <= beat_last;
      end
      if (beat_pop) begin
        beat_head <= beat_head + 1'b1;
      end
      beat_count <= beat_count + BEAT_COUNT'(beat_taken) - BEAT_COUNT'(beat_pop);
    end
  end

  // Segment heads not yet dispatched
  // The front entry is kept in its own register, so the table lookup starts
  // from a flop.
  assign head_push = beat_taken && expect_first;
  assign head_pop = dispatch_drop || dispatch_use;
  assign front_valid = head_count != '0;

  always_ff @(posedge intake_clock) begin
    if (!reset_n) begin
      front_entry <= 4'd0;
    end else if (head_pop && head_count > HEAD_COUNT'(1)) begin
      front_entry <= heads[head_read + 1'b1];
    end else if (head_push && (head_count == '0 || (head_pop && head_count == HEAD_COUNT'(1)))) begin
      front_entry <= beat_user;
    end
  end

  always_ff @(posedge intake_clock) begin
    if (head_push) begin
      heads[head_write] <= beat_user;
    end
  end

  always_ff @(posedge intake_clock) begin
    if (!reset_n) begin
      head_read <= '0;
      head_write <= '0;
      head_count <= '0;
    end else begin
      if (head_push) begin
        head_write <= head_write + 1'b1;
      end
      if (head_pop) begin
        head_read <= head_read + 1'b1;
      end
      head_count <= head_count + HEAD_COUNT'(head_push) - HEAD_COUNT'(head_pop);
    end
  end

  // Beat consumer
  // A used segment feeds one beat per engine step. Beats of a dropped
  // segment, and the excess of a long one, leave at one per cycle.
  assign feed_beat = feeding && segment_open && segment_used;
  assign pause_stall = feed_beat && !beats_present;
  assign feed_step = feeding && engine_step;
  assign feed_end = feed_step && feed_position == 8'd255;
  assign drop_pop = segment_open && !segment_used && beats_present;
  assign beat_pop = (feed_beat && engine_step) || drop_pop;

  assign drop_allowed = !segment_open;
  assign use_allowed = (!feeding || feed_position == 8'd255)
                       && (!segment_open || (beats_present && head_last && (feed_beat || drop_pop)));

  always_ff @(posedge intake_clock) begin
    if (!reset_n) begin
      segment_open <= 1'b0;
      segment_used <= 1'b0;
      feeding <= 1'b0;
      feed_position <= 8'd0;
    end else if (dispatch_use) begin
      segment_open <= 1'b1;
      segment_used <= 1'b1;
      feeding <= 1'b1;
      feed_position <= 8'd0;
    end else begin
      if (dispatch_drop) begin
        segment_open <= 1'b1;
        segment_used <= 1'b0;
      end else if (beat_pop && head_last) begin
        segment_open <= 1'b0;
        segment_used <= 1'b0;
      end else if (abort || feed_end) begin
        segment_used <= 1'b0;
      end
      if (feed_step) begin
        feed_position <= feed_position + 8'd1;
      end
      if (feed_end) begin
        feeding <= 1'b0;
      end
    end
  end

  // Segment length
  assign length_event = feed_beat && engine_step && (head_last ? feed_position != 8'd255 : feed_position == 8'd255);

  // Pause limit
  assign abort = pause_stall && pause_count >= pause_limit;
  assign pause_event = abort;

  // Retire the entry only while it still holds this packet
  // The last segment frees its entry at the grant, and a block close can retire the entry during the pass.
  // Once the entry has been free for a cycle the pass is released for good, because a new descriptor can
  // take the entry a few cycles later.
  assign pass_entry_valid = valid_mask[pass_entry];
  assign retire_request = abort && !pass_released && pass_entry_valid;
  assign retire_entry = pass_entry;

  always_ff @(posedge intake_clock) begin
    if (dispatch_use) begin
      pass_released <= use_last;
    end else if (!pass_entry_valid) begin
      pass_released <= 1'b1;
    end
  end

  always_ff @(posedge intake_clock) begin
    if (!reset_n) begin
      pause_count <= 16'd0;
    end else if (pause_stall && !abort) begin
      pause_count <= pause_count + 16'd1;
    end else begin
      pause_count <= 16'd0;
    end
  end

  // Pass parameters
  clock_gate pass_gate (
    .clk         (intake_clock),
    .enable      (dispatch_use),
    .test_enable (test_enable),
    .gated_clock (pass_clock)
  );

  always_ff @(posedge pass_clock) begin
    rotator_phase <= use_phase;
    rotator_doppler <= use_doppler;
    rotator_gain_i <= use_gain_i;
    rotator_gain_q <= use_gain_q;
    pass_entry <= front_entry;
  end

  // Rotator feed
  assign rotator_valid = feeding;
  assign rotator_first = feeding && feed_position == 8'd0;
  assign rotator_data = feed_beat ? head_data : 32'd0;

  assign intake_busy = valid_seen || ready_seen || rep_tready || beats_present || front_valid || segment_open || feeding;

  // Invariants
  always_ff @(posedge intake_clock) begin
    if (reset_n) begin
      assert (!(dispatch_use && dispatch_drop));
      assert (!(dispatch_use && !use_allowed));
      assert (!(dispatch_drop && !drop_allowed));
      assert (!(head_pop && !front_valid));
      assert (!(beat_taken && beat_count == BEAT_COUNT'(BEAT_DEPTH)));
      assert (!(head_push && head_count == HEAD_COUNT'(HEAD_DEPTH)));
    end
  end

endmodule
