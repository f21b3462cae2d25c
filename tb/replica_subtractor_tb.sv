// Replica subtractor testbench

`timescale 1ns/1ps

module replica_subtractor_tb;

  import replica_model::*;

  localparam int RATE_FULL = 0;
  localparam int RATE_NOMINAL = 1;
  localparam int RATE_RANDOM = 2;
`ifdef SPEED_GRADE
  localparam int NOMINAL_INTERVAL = 40;
  localparam real DEFAULT_PERIOD_NS = 0.8138;
`else
  localparam int NOMINAL_INTERVAL = 36;
  localparam real DEFAULT_PERIOD_NS = 0.904;
`endif
  localparam int DESC_MARGIN = 16;
  localparam int REP_AFTER_DESC = 1;
  localparam int INTAKE_AHEAD = 16;
  localparam int INTAKE_SEGMENTS = 4;
  localparam int WAIT_LIMIT = 200000;
  localparam int CFG_WAIT_LIMIT = 4000;
  localparam int DEFAULT_BLOCK_TIMEOUT = RESET_BLOCK_TIMEOUT;
  localparam int DEFAULT_PAUSE_LIMIT = RESET_PAUSE_LIMIT;
  localparam int ACROSS_TIMEOUT = 1000;
  localparam int ACROSS_GAP = 400;
  localparam int PAUSE_END_LAG = 7;
  // A segment late by less than the timeout, and a pause three cycles shorter than the pause limit
  localparam int LATE_SEGMENT_DELAY = DEFAULT_BLOCK_TIMEOUT - 512;
  localparam int SHORT_PAUSE = DEFAULT_PAUSE_LIMIT - 3;
  localparam int WRITTEN_BLOCK_TIMEOUT = 16'h2C00;
  localparam int WRITTEN_PAUSE_LIMIT = 16'h0050;
  localparam real PI = 3.14159265358979323846;

  typedef struct {
    int id;
    descriptor_t desc;
    int on_time_for;
    int after_rep_block;
    int after_rep_job;
  } desc_job_t;

  typedef struct {
    int id;
    int entry;
    int beats;
    int data_base;
    int pause_after;
    int pause_cycles;
    int pause_ends;
    int after_desc;
  } rep_job_t;

  // Clocks and resets
  real period_ns;
  real cfg_period_ns;
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;

  // Ports
  logic [31:0] rx_tdata;
  logic        rx_tvalid;
  logic        rx_tready;
  logic [31:0] rep_tdata;
  logic [3:0]  rep_tuser;
  logic        rep_tlast;
  logic        rep_tvalid;
  logic        rep_tready;
  logic [95:0] desc_data;
  logic        desc_valid;
  logic        desc_ready;
  logic [31:0] out_tdata;
  logic        out_tlast;
  logic        out_tvalid;
  logic        out_tready;
  logic        cfg_req;
  logic        cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  replica_subtractor dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .rx_tdata   (rx_tdata),
    .rx_tvalid  (rx_tvalid),
    .rx_tready  (rx_tready),
    .rep_tdata  (rep_tdata),
    .rep_tuser  (rep_tuser),
    .rep_tlast  (rep_tlast),
    .rep_tvalid (rep_tvalid),
    .rep_tready (rep_tready),
    .desc_data  (desc_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .out_tdata  (out_tdata),
    .out_tlast  (out_tlast),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  port_monitors monitors (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .rx_tvalid  (rx_tvalid),
    .rx_tready  (rx_tready),
    .rep_tvalid (rep_tvalid),
    .rep_tready (rep_tready),
    .rep_tlast  (rep_tlast),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  // Run state
  string test_name;
  int unsigned seed;
  random_source random;
  int entries;
  longint cycle;
  longint max_cycles;
  int error_count;
  bit started;
  bit run_ready;
  int test_index;
  bit checks_armed;
  bit timeouts_allowed;
  bit verbose;
  int block_timeout_value;
  int pause_limit_value;

  // Lookup tables in force
  word_t table_qw [POINTS];
  word_t table_dt [POINTS];
  bit tables_ready;

  // Core reset sequencing
  int reset_cycles_left;
  bit in_core_reset;

  // Received samples
  word_t rx_source [$];
  word_t rx_record [$];
  longint window_done [$];
  int window_wait_out [int];
  int first_replica_window;
  int rx_next;
  int rx_allowed;
  int rx_mode;
  int sample_interval;
  int rx_gap_percent;
  longint rx_last_offer;
  bit rx_taken;
  longint rx_stall_run;
  longint rx_stall_longest;

  // Descriptors
  desc_job_t desc_jobs [$];
  longint desc_taken_at [int];
  int desc_next_id;
  longint last_desc_taken;
  bit desc_taken;
  int desc_gap_max;
  int desc_gap_left;

  // Replica segments
  rep_job_t rep_jobs [$];
  word_t rep_pool [$];
  bit rep_job_done [int];
  longint rep_done_cycle [int];
  int rep_index;
  int rep_limit;
  int rep_beat;
  int rep_pause_left;
  int rep_gap_percent;
  int rep_gap_max;
  bit rep_taken;
  int rep_granted_block_max;
  word_t segment_scratch [POINTS];

  // Segment monitor
  bit segment_presented;
  int segment_beats;
  int segment_entry;
  int segment_fate;
  int segment_block;
  int segment_serial;
  int segment_gap;
  bit segment_gapped;
  bit segment_stalled;
  int segment_resumes;
  bit segment_after_regular;
  bit previous_regular;
  int segment_paused_after;
  bit segment_delivered;
  bit segment_pending;
  descriptor_t segment_desc;
  window_t segment_words;
  longint last_tlast_cycle [int];

  // Cleaned samples
  bit out_hold;
  bit out_random;
  int out_ready_percent;
  int out_hold_left;
  int out_index;
  int out_blocks_started;
  int out_blocks_done;
  int out_mismatches;
  kept_t expected;
  bit out_stalled;
  logic [31:0] stalled_data;
  logic stalled_last;
  longint tlast_cycle [$];
  realtime tlast_time [$];
  longint first_valid_cycle [int];
  real residual_power [int];
  real received_power [int];
  int latency_max;

  // Replica sums by block
  vector_t sum_re [16];
  vector_t sum_im [16];
  int sum_passes [16];

  // Register port
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    bit hold;
  } cfg_op_t;

  cfg_op_t cfg_ops [$];
  logic [31:0] cfg_results [int];
  bit cfg_completed [int];
  int cfg_issued;
  int cfg_finished;
  int cfg_resets;
  int cfg_acks_this_request;
  logic cfg_req_at_edge;
  logic cfg_ack_prev;
  realtime cfg_rise_time;

  // Reporting

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 20)
      $display("ERROR at %0.1f ns (cycle %0d): %s", $realtime, cycle, text);
  endfunction

  function automatic void show_state();
    $display("state: rx sent %0d of %0d, windows %0d, desc pending %0d, rep job %0d of %0d beat %0d, out blocks %0d started %0d done",
             rx_next, rx_source.size(), window_done.size(), desc_jobs.size(), rep_index, rep_jobs.size(),
             rep_beat, out_blocks_started, out_blocks_done);
  endfunction

  task automatic abort_run(string text);
    fail(text);
    show_state();
    $display("BENCH FAIL");
    $finish;
  endtask

  // Stimulus numbers

  function automatic int samples_for(int windows);
    return 128 * windows + 128;
  endfunction

  // Queue stimulus

  function automatic void queue_rx_random(int count, int amplitude);
    for (int n = 0; n < count; n++)
      rx_source.push_back(random.word(amplitude));
  endfunction

  function automatic void queue_rx_windows(int windows);
    if (rx_source.size() < samples_for(windows))
      queue_rx_random(samples_for(windows) - rx_source.size(), 2047);
  endfunction

  function automatic int queue_desc(descriptor_t desc, int on_time_for, int after_rep_block, int after_rep_job);
    desc_job_t job;
    job.id = desc_next_id;
    job.desc = desc;
    job.on_time_for = on_time_for;
    job.after_rep_block = after_rep_block;
    job.after_rep_job = after_rep_job;
    desc_jobs.push_back(job);
    desc_next_id++;
    if (int'(desc.first) < first_replica_window)
      first_replica_window = int'(desc.first);
    return job.id;
  endfunction

  function automatic int queue_segment_job(int entry, int beats, int after_desc);
    rep_job_t job;
    job.id = rep_jobs.size();
    job.entry = entry;
    job.beats = beats;
    job.data_base = rep_pool.size() - beats;
    job.pause_after = -1;
    job.pause_cycles = 0;
    job.pause_ends = -1;
    job.after_desc = after_desc;
    rep_jobs.push_back(job);
    return job.id;
  endfunction

  function automatic int queue_segment(int entry, int beats, int after_desc);
    for (int n = 0; n < beats; n++)
      rep_pool.push_back(random.word(2047));
    return queue_segment_job(entry, beats, after_desc);
  endfunction

  function automatic int queue_segment_scratch(int entry, int after_desc);
    for (int n = 0; n < POINTS; n++)
      rep_pool.push_back(segment_scratch[n]);
    return queue_segment_job(entry, POINTS, after_desc);
  endfunction

  function automatic void shuffle(inout int order [MAX_ENTRIES], input int count);
    int pick;
    int held;
    for (int i = count - 1; i > 0; i--) begin
      pick = random.range(0, i);
      held = order[i];
      order[i] = order[pick];
      order[pick] = held;
    end
  endfunction

  // Core state after a core reset

  function automatic void clear_core_state();
    rx_source.delete();
    rx_record.delete();
    window_done.delete();
    window_wait_out.delete();
    first_replica_window = 1 << 30;
    rx_next = 0;
    rx_allowed = 1 << 30;
    rx_last_offer = -1000;
    rx_taken = 1'b0;
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    desc_jobs.delete();
    desc_taken_at.delete();
    last_desc_taken = -1000;
    desc_taken = 1'b0;
    desc_gap_left = 0;
    desc_valid = 1'b0;
    desc_data = '0;
    rep_jobs.delete();
    rep_pool.delete();
    rep_job_done.delete();
    rep_done_cycle.delete();
    rep_index = 0;
    rep_limit = 1 << 30;
    rep_beat = 0;
    rep_pause_left = 0;
    rep_taken = 1'b0;
    rep_granted_block_max = -1;
    rep_tvalid = 1'b0;
    rep_tdata = '0;
    rep_tuser = '0;
    rep_tlast = 1'b0;
    segment_presented = 1'b0;
    segment_beats = 0;
    segment_gap = 0;
    segment_gapped = 1'b0;
    segment_stalled = 1'b0;
    segment_resumes = 0;
    previous_regular = 1'b1;
    segment_paused_after = -1;
    segment_delivered = 1'b0;
    segment_pending = 1'b0;
    last_tlast_cycle.delete();
    out_index = 0;
    out_blocks_started = 0;
    out_blocks_done = 0;
    out_stalled = 1'b0;
    tlast_cycle.delete();
    tlast_time.delete();
    first_valid_cycle.delete();
    residual_power.delete();
    received_power.delete();
    for (int s = 0; s < 16; s++)
      sum_passes[s] = 0;
    block_timeout_value = DEFAULT_BLOCK_TIMEOUT;
    pause_limit_value = DEFAULT_PAUSE_LIMIT;
    schedule_reset(entries);
  endfunction

  // Drivers, run at the falling edge of clk

  function automatic bit rx_may_send(int index);
    int window;
    if (index >= rx_allowed)
      return 1'b0;
    if (index < 255 || ((index - 255) % 128) != 0)
      return 1'b1;

    // Hold the last sample of a window until its descriptors are taken
    window = (index - 255) / 128;
    foreach (desc_jobs[j])
      if (desc_jobs[j].on_time_for >= 0 && desc_jobs[j].on_time_for <= window)
        return 1'b0;
    if (cycle < last_desc_taken + DESC_MARGIN)
      return 1'b0;
    if (window_wait_out.exists(window) && out_blocks_started < window_wait_out[window])
      return 1'b0;

    // Keep replica windows closed until the tables are in, to avoid block timeouts
    if (!tables_ready && window >= first_replica_window)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit rx_rate_ready();
    case (rx_mode)
      RATE_NOMINAL: return cycle >= rx_last_offer + sample_interval;
      RATE_RANDOM: return random.range(0, 99) >= rx_gap_percent;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit desc_may_send(desc_job_t job);
    if (job.after_rep_block >= 0 && rep_granted_block_max < job.after_rep_block)
      return 1'b0;
    if (job.after_rep_job >= 0 && !rep_job_done.exists(job.after_rep_job))
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit rep_may_send();
    rep_job_t job;
    if (!tables_ready || rep_index >= rep_limit)
      return 1'b0;
    job = rep_jobs[rep_index];
    if (rep_beat == 0 && job.after_desc >= 0) begin
      if (!desc_taken_at.exists(job.after_desc))
        return 1'b0;
      if (cycle < desc_taken_at[job.after_desc] + REP_AFTER_DESC)
        return 1'b0;
    end
    if (rep_gap_percent > 0 && random.range(0, 99) < rep_gap_percent) begin
      rep_pause_left = random.range(1, rep_gap_max);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Release rst_n where a cfg_clk edge falls midway between the sixth and seventh clk edges after it, so
  // that one clk cycle more before the acknowledge of an access waiting through the reset moves cfg_ack.
  function automatic bit reset_release_due();
    realtime lead;
    lead = cfg_rise_time + cfg_period_ns - $realtime;
    return lead > 5.6 * period_ns && lead < 6.4 * period_ns;
  endfunction

  task automatic drive_core();
    rep_job_t job;

    // Sequence core reset
    if (reset_cycles_left > 0) begin
      if (!in_core_reset) begin
        rst_n = 1'b0;
        in_core_reset = 1'b1;
        clear_core_state();
      end
      reset_cycles_left--;
    end else if (in_core_reset && reset_release_due()) begin
      rst_n = 1'b1;
      in_core_reset = 1'b0;
    end

    // Offer received sample
    if (rx_taken) begin
      rx_tvalid = 1'b0;
      rx_taken = 1'b0;
    end
    if (rx_tvalid !== 1'b1 && rx_next < rx_source.size() && rx_may_send(rx_next) && rx_rate_ready()) begin
      rx_tvalid = 1'b1;
      rx_tdata = rx_source[rx_next];
      rx_last_offer = cycle;
    end

    // Offer descriptor
    if (desc_taken) begin
      desc_valid = 1'b0;
      desc_taken = 1'b0;
      desc_gap_left = (desc_gap_max > 0) ? random.range(0, desc_gap_max) : 0;
    end
    if (desc_valid !== 1'b1 && desc_jobs.size() > 0) begin
      if (desc_gap_left > 0)
        desc_gap_left--;
      else if (desc_may_send(desc_jobs[0])) begin
        desc_valid = 1'b1;
        desc_data = desc_jobs[0].desc;
      end
    end

    // Offer replica beat
    if (rep_taken) begin
      rep_tvalid = 1'b0;
      rep_taken = 1'b0;
    end
    if (rep_tvalid !== 1'b1 && rep_index < rep_jobs.size()) begin
      if (rep_pause_left > 0)
        rep_pause_left--;
      else if (rep_may_send()) begin
        job = rep_jobs[rep_index];
        rep_tvalid = 1'b1;
        rep_tdata = rep_pool[job.data_base + rep_beat];
        rep_tuser = job.entry[3:0];
        rep_tlast = (rep_beat == job.beats - 1);
      end
    end

    // Set output ready
    if (out_hold)
      out_tready = 1'b0;
    else if (out_random) begin
      if (out_hold_left > 0) begin
        out_hold_left--;
        out_tready = 1'b0;
      end else if (random.range(0, 999) < 2) begin
        out_hold_left = random.range(100, 800);
        out_tready = 1'b0;
      end else
        out_tready = random.range(0, 99) < out_ready_percent;
    end else
      out_tready = 1'b1;
  endtask

  // Monitors, run just after the falling edge

  function automatic void take_rx();
    int window;
    rx_record.push_back(rx_tdata);
    rx_next++;
    rx_taken = 1'b1;
    if (rx_record.size() >= POINTS && ((rx_record.size() - POINTS) % 128) == 0) begin
      window = window_done.size();
      window_done.push_back(cycle + 1);
      sum_passes[window % 16] = 0;
      schedule_grant(window);
      if (segment_pending && segment_block == window) begin
        segment_pending = 1'b0;
        start_segment();
      end
    end
  endfunction

  function automatic void take_desc();
    desc_job_t job;
    job = desc_jobs.pop_front();
    if (desc_data !== job.desc)
      fail("descriptor on desc_data differs from its job");
    desc_taken_at[job.id] = cycle;
    last_desc_taken = cycle;
    desc_taken = 1'b1;
    if (verbose)
      $display("[%0.1f ns] descriptor for entry %0d, blocks %0d to %0d taken", $realtime, desc_data[3:0],
               desc_data[15:4], desc_data[27:16]);
    void'(schedule_descriptor(desc_data));
  endfunction

  // Hand the used part of a segment to the model
  function automatic void deliver_segment(int beats);
    int slot;
    vector_t bin_re;
    vector_t bin_im;
    vector_t acc_re;
    vector_t acc_im;
    schedule_segment_end(segment_entry, segment_serial, segment_fate, segment_block, beats, segment_paused_after);
    if (segment_fate == FATE_USED) begin
      slot = segment_block % 16;
      replica_spectrum(segment_desc, segment_block, segment_words, table_qw, table_dt, bin_re, bin_im);
      for (int k = 0; k < POINTS; k++) begin
        acc_re[k] = sum_re[slot][k];
        acc_im[k] = sum_im[slot][k];
      end
      accumulate(acc_re, acc_im, bin_re, bin_im, sum_passes[slot] == 0);
      for (int k = 0; k < POINTS; k++) begin
        sum_re[slot][k] = acc_re[k];
        sum_im[slot][k] = acc_im[k];
      end
      sum_passes[slot]++;
      last_tlast_cycle[segment_block] = cycle + 1;
    end
    segment_delivered = 1'b1;
  endfunction

  function automatic void start_segment();
    string fate_names [4];
    fate_names = '{"used", "late", "unknown", "early"};
    segment_fate = schedule_segment_start(segment_entry, segment_block, segment_serial);
    if (segment_fate == FATE_USED || segment_fate == FATE_LATE)
      segment_desc = entry_desc[segment_entry];
    if (verbose)
      $display("[%0.1f ns] segment of entry %0d for block %0d: %s", $realtime, segment_entry, segment_block,
               fate_names[segment_fate]);
  endfunction

  function automatic void take_rep();
    rep_job_t job;
    job = rep_jobs[rep_index];

    // Classify segment at its first beat, or when its window completes
    if (segment_beats == 0) begin
      segment_entry = int'(rep_tuser);
      segment_paused_after = -1;
      segment_gap = 0;
      segment_gapped = 1'b0;
      segment_resumes = 0;
      segment_after_regular = previous_regular;
      for (int n = 0; n < POINTS; n++)
        segment_words[n] = '0;
      segment_pending = segment_entry < entries && entry_valid[segment_entry] && entry_drain[segment_entry] == 0
                        && next_block(segment_entry) >= blocks_granted;
      if (segment_pending)
        segment_block = next_block(segment_entry);
      else
        start_segment();
    end else if (job.pause_ends < 0 && segment_gap > pause_limit_value / 2 && segment_gap <= pause_limit_value + 200)
      fail($sformatf("stimulus pause of %0d cycles is too close to PAUSE_LIMIT", segment_gap));
    segment_gap = 0;

    // Allow the intake buffer to take a few beats ahead of the received pass
    if (segment_pending && segment_beats == INTAKE_AHEAD)
      fail($sformatf("rep_ took %0d beats of entry %0d for block %0d before window %0d was complete",
                     INTAKE_AHEAD + 1, segment_entry, segment_block, segment_block));
    if (!segment_pending && segment_beats == INTAKE_AHEAD && segment_block > rep_granted_block_max
        && (segment_fate == FATE_USED || segment_fate == FATE_LATE))
      rep_granted_block_max = segment_block;

    // Store beat
    if (segment_beats < POINTS && segment_paused_after < 0)
      segment_words[segment_beats] = rep_tdata;
    segment_beats++;

    // Deliver a long segment at its 256th beat, the rest is cut
    if (!segment_delivered && segment_beats == POINTS && rep_tlast !== 1'b1)
      deliver_segment(POINTS);

    // Advance driver
    rep_taken = 1'b1;
    rep_beat++;
    if (rep_beat == job.pause_after)
      rep_pause_left = job.pause_cycles;
    if (rep_tlast === 1'b1) begin

      // Check that rep_tready fell at most once, while the segment waited for its pass
      // Beats of a short segment ahead share the intake buffer and can cost extra stalls, so
      // only a segment that follows a regular one is checked.
      if (!segment_pending && segment_fate == FATE_USED && segment_after_regular && !segment_gapped
          && segment_resumes > 1)
        fail($sformatf("rep_tready fell %0d times inside the segment of entry %0d for block %0d",
                       segment_resumes, segment_entry, segment_block));
      previous_regular = segment_beats == POINTS && !segment_gapped;
      rep_job_done[job.id] = 1'b1;
      rep_done_cycle[job.id] = cycle;
      rep_index++;
      rep_beat = 0;
      if (segment_pending)
        segment_pending = 1'b0;
      else if (!segment_delivered)
        deliver_segment(segment_beats);
      else if (segment_beats > POINTS && segment_paused_after < 0 && segment_fate == FATE_USED)
        count_event(SEG_LENGTH);
      segment_beats = 0;
      segment_presented = 1'b0;
      segment_delivered = 1'b0;
    end
  endfunction

  function automatic void start_block(int block);
    window_t window;
    vector_t received_re;
    vector_t received_im;
    vector_t acc_re;
    vector_t acc_im;
    int slot;
    first_valid_cycle[block] = cycle;
    out_blocks_started++;
    residual_power[block] = 0.0;
    received_power[block] = 0.0;
    for (int n = 0; n < KEPT; n++)
      expected[n] = 'x;
    if (block >= window_done.size()) begin
      fail($sformatf("out_ started block %0d before its window was complete", block));
      return;
    end

    // Accept a timeout close where the run allows one
    if (block_is_open(block)) begin
      if (timeouts_allowed && cycle - window_done[block] >= block_timeout_value)
        schedule_timeout(block);
      else begin
        fail($sformatf("out_ started block %0d before every segment of its replica set was taken", block));
        for (int e = 0; e < entries; e++)
          if (block_member[block][e] >= 0 && !block_delivered[block][e])
            $display("  entry %0d has not delivered its segment for block %0d", e, block);
      end
    end

    // Compute expected samples
    slot = block % 16;
    for (int n = 0; n < POINTS; n++)
      window[n] = rx_record[128 * block + n];
    received_spectrum(window, received_re, received_im);
    for (int k = 0; k < POINTS; k++) begin
      acc_re[k] = (sum_passes[slot] > 0) ? sum_re[slot][k] : 0;
      acc_im[k] = (sum_passes[slot] > 0) ? sum_im[slot][k] : 0;
    end
    inverse_pass(received_re, received_im, acc_re, acc_im, expected);

    if (last_tlast_cycle.exists(block) && cycle - last_tlast_cycle[block] > latency_max)
      latency_max = int'(cycle - last_tlast_cycle[block]);
  endfunction

  function automatic void take_out();
    int block;
    int sample;
    word_t received;
    block = out_index / KEPT;
    sample = out_index % KEPT;
    if (out_tdata !== expected[sample]) begin
      out_mismatches++;
      fail($sformatf("block %0d sample %0d (window sample %0d): expected %h, got %h",
                     block, sample, sample + KEPT_FIRST, expected[sample], out_tdata));
    end
    if (out_tlast !== (sample == KEPT - 1))
      fail($sformatf("block %0d sample %0d: out_tlast is %b", block, sample, out_tlast));
    if (128 * block + KEPT_FIRST + sample < rx_record.size()) begin
      received = rx_record[128 * block + KEPT_FIRST + sample];
      residual_power[block] += real'(lane_i(out_tdata)) ** 2 + real'(lane_q(out_tdata)) ** 2;
      received_power[block] += real'(lane_i(received)) ** 2 + real'(lane_q(received)) ** 2;
    end
    out_index++;
    if (sample == KEPT - 1) begin
      out_blocks_done++;
      tlast_cycle.push_back(cycle + 1);
      tlast_time.push_back($realtime);
      schedule_block_out();
      $display("[%0.1f ns] block %0d out, %0d replica passes", $realtime, block, sum_passes[block % 16]);
    end
  endfunction

  task automatic sample_core();
    bit out_go;

    // Check ports held from the third edge after rst_n falls
    if (rst_n !== 1'b1) begin
      if (checks_armed && reset_edges >= 3 && (rx_tready !== 1'b0 || rep_tready !== 1'b0 || desc_ready !== 1'b0 || out_tvalid !== 1'b0))
        fail($sformatf("port open while rst_n is low (rx_tready %b, rep_tready %b, desc_ready %b, out_tvalid %b)",
                       rx_tready, rep_tready, desc_ready, out_tvalid));
      return;
    end
    if (!checks_armed)
      return;
    if ($isunknown({rx_tready, rep_tready, desc_ready, out_tvalid}))
      fail("unknown value on rx_tready, rep_tready, desc_ready or out_tvalid");

    // Watch received samples
    if (rx_tvalid === 1'b1) begin
      if (rx_tready === 1'b1) begin
        take_rx();
        rx_stall_run = 0;
      end else begin
        rx_stall_run++;
        if (rx_stall_run > rx_stall_longest)
          rx_stall_longest = rx_stall_run;
      end
    end

    // Watch descriptors
    if (desc_valid === 1'b1 && desc_ready === 1'b1)
      take_desc();

    // Watch replica beats
    if (rep_tvalid === 1'b1 && !segment_presented && segment_beats == 0) begin
      if (verbose)
        $display("[%0.1f ns] segment of entry %0d offered", $realtime, rep_tuser);
      segment_presented = 1'b1;
      schedule_present(int'(rep_tuser));
    end
    if (rep_tvalid === 1'b1 && rep_tready === 1'b1) begin
      if (segment_beats > 0 && segment_stalled)
        segment_resumes++;
      segment_stalled = 1'b0;
      take_rep();
    end else if (segment_beats > 0 && rep_tvalid === 1'b1)
      segment_stalled = 1'b1;
    else if (segment_beats > 0 && rep_tvalid !== 1'b1) begin
      segment_gap++;
      segment_gapped = 1'b1;

      // A pause beyond PAUSE_LIMIT completes the pass with zeros
      // Where the run states that a pause ends the segment, hand it over at the first cycle of the pause.
      if ((rep_jobs[rep_index].pause_ends < 0 ? segment_gap == pause_limit_value + 1 : rep_jobs[rep_index].pause_ends == 1)
          && !segment_delivered && !segment_pending) begin
        segment_paused_after = segment_beats;
        deliver_segment(POINTS);
      end
    end

    // Check cleaned samples
    if (out_stalled && (out_tvalid !== 1'b1 || out_tdata !== stalled_data || out_tlast !== stalled_last))
      fail("out_ changed a beat while out_tready was low");
    out_go = out_tvalid === 1'b1 && out_tready === 1'b1;
    if (out_tvalid === 1'b1 && out_index % KEPT == 0 && !first_valid_cycle.exists(out_index / KEPT))
      start_block(out_index / KEPT);
    if (out_go)
      take_out();
    out_stalled = out_tvalid === 1'b1 && out_tready !== 1'b1;
    stalled_data = out_tdata;
    stalled_last = out_tlast;
  endtask

  // Register port

  // Hand an access to the register port master
  task automatic cfg_post(input bit write, input logic [15:0] address, input logic [31:0] data, input bit hold,
                          output logic [31:0] read_data, output bit completed);
    cfg_op_t op;
    int ticket;
    op.write = write;
    op.address = address;
    op.data = data;
    op.hold = hold;
    ticket = cfg_issued;
    cfg_issued++;
    cfg_ops.push_back(op);
    wait (cfg_finished > ticket);
    read_data = cfg_results[ticket];
    completed = cfg_completed[ticket];
  endtask

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    cfg_post(write, address, data, 1'b0, read_data, completed);
  endtask

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    cfg_access(1'b1, address, data, ignored, completed);
    if (!completed)
      fail($sformatf("write to %h not completed", address));
  endtask

  task automatic cfg_read(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    cfg_access(1'b0, address, 32'h0, data, completed);
    if (!completed)
      fail($sformatf("read of %h not completed", address));
  endtask

  task automatic cfg_expect(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== value)
      fail($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  task automatic table_write(input bit delay_table, input int index, input word_t value);
    cfg_write(delay_table ? 16'h0200 + 16'(index) : 16'h0100 + 16'(index), value);
    if (delay_table)
      table_dt[index] = value;
    else
      table_qw[index] = value;
  endtask

  // Read a table word with junk on cfg_wdata, which a read must ignore
  task automatic table_read(input bit delay_table, input int index, input logic [31:0] junk);
    logic [31:0] data;
    bit completed;
    cfg_access(1'b0, delay_table ? 16'h0200 + 16'(index) : 16'h0100 + 16'(index), junk, data, completed);
    if (!completed)
      fail($sformatf("read of table word %0d not completed", index));
    else if (data !== 32'h0)
      fail($sformatf("table word %0d reads %h, expected 0", index, data));
  endtask

  task automatic load_tables();
    $display("[%0.1f ns] loading lookup tables", $realtime);
    for (int i = 0; i < POINTS; i++)
      table_write(1'b0, i, standard_table_word(i));
    for (int i = 0; i < POINTS; i++)
      table_write(1'b1, i, standard_table_word(i));
    $display("[%0.1f ns] lookup tables loaded", $realtime);
  endtask

  task automatic write_block_timeout(int value);
    cfg_write(16'h0001, 32'(value));
    block_timeout_value = value;
    cfg_expect(16'h0001, 32'(value), "BLOCK_TIMEOUT");
  endtask

  task automatic write_pause_limit(int value);
    cfg_write(16'h0002, 32'(value));
    pause_limit_value = value;
    cfg_expect(16'h0002, 32'(value), "PAUSE_LIMIT");
  endtask

  // Waiting

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_blocks_started(int blocks);
    longint limit;
    limit = cycle + WAIT_LIMIT;
    while (out_blocks_started < blocks) begin
      @(posedge clk);
      if (cycle > limit)
        abort_run($sformatf("hang waiting for block %0d on out_", blocks - 1));
    end
  endtask

  task automatic wait_blocks_done(int blocks);
    longint limit;
    limit = cycle + WAIT_LIMIT;
    while (out_blocks_done < blocks) begin
      @(posedge clk);
      if (cycle > limit)
        abort_run($sformatf("hang waiting for the end of block %0d on out_", blocks - 1));
    end
  endtask

  task automatic wait_mid_segment(int low, int high);
    longint limit;
    limit = cycle + WAIT_LIMIT;
    while (!(segment_beats >= low && segment_beats <= high)) begin
      @(posedge clk);
      if (cycle > limit)
        abort_run("hang waiting for a segment in flight");
    end
  endtask

  task automatic wait_drained();
    longint limit;
    limit = cycle + WAIT_LIMIT;
    while ((rx_next < rx_source.size() && rx_next < rx_allowed) || desc_jobs.size() > 0 || rep_index < rep_jobs.size()
           || out_blocks_done < window_done.size()) begin
      @(posedge clk);
      if (cycle > limit)
        abort_run("hang waiting for the traffic to drain");
    end
    wait_cycles(64);
    if (out_blocks_done != window_done.size() || out_index % KEPT != 0)
      fail("out_ carries samples beyond the completed windows");
  endtask

  // Status check

  task automatic check_counters();
    string names [COUNTERS];
    logic [31:0] value;
    logic [31:0] status;
    logic [15:0] mask;
    names = '{"SEG_UNKNOWN", "SEG_LATE", "RETIRED", "SEG_LENGTH", "PAUSES", "DESC_REJECTED", "BLOCKS_OUT",
              "BLOCK_TIMEOUTS"};

    // Read every counter twice, since a read must leave it unchanged
    for (int round = 1; round <= 2; round++)
      for (int c = 0; c < COUNTERS; c++) begin
        cfg_read(16'h0010 + 16'(c), value);
        if (value !== 32'(status_count[c]))
          fail($sformatf("%s reads %0d at read %0d, expected %0d", names[c], value, round, status_count[c]));
      end
    cfg_read(16'h0003, status);
    mask = schedule_valid_mask();
    if (status[11:0] !== 12'(window_done.size()) || status[31:16] !== mask)
      fail($sformatf("STATUS reads %h, expected window %0d and entry mask %h", status, window_done.size(), mask));
    if (schedule_faults > 0)
      fail($sformatf("schedule rule broken by the stimulus: %s", schedule_fault_text));
    $display("[%0.1f ns] counters SEG_UNKNOWN %0d SEG_LATE %0d RETIRED %0d SEG_LENGTH %0d PAUSES %0d DESC_REJECTED %0d BLOCKS_OUT %0d BLOCK_TIMEOUTS %0d",
             $realtime, status_count[SEG_UNKNOWN], status_count[SEG_LATE], status_count[RETIRED],
             status_count[SEG_LENGTH], status_count[PAUSES], status_count[DESC_REJECTED],
             status_count[BLOCKS_OUT], status_count[BLOCK_TIMEOUTS]);
  endtask

  task automatic finish_run();
    wait_drained();
    check_counters();
    error_count += monitors.failures;
    $display("[%0.1f ns] %0d blocks checked, %0d mismatching samples, %0d errors", $realtime, out_blocks_done,
             out_mismatches, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Runs

  task automatic test_workload();
    int windows;
    int busy_blocks;
    int first_measured;
    int last_measured;
    int ids [MAX_ENTRIES];
    int order [MAX_ENTRIES];
    longint span;
    int interval;
    logic [31:0] status;
    realtime idle_start;
    windows = 14;
    busy_blocks = 13;
    first_measured = 2;
    last_measured = 11;
    queue_rx_random(samples_for(windows), 2047);
    for (int e = 0; e < entries; e++)
      ids[e] = queue_desc(random.descriptor(e, 0, busy_blocks - 1), 0, -1, -1);
    for (int b = 0; b < busy_blocks; b++) begin
      for (int e = 0; e < MAX_ENTRIES; e++)
        order[e] = e;
      shuffle(order, entries);
      for (int i = 0; i < entries; i++)
        void'(queue_segment(order[i], POINTS, ids[order[i]]));
    end
    load_tables();
    tables_ready = 1'b1;
    wait_blocks_done(windows);

    // Report steady-state interval
    span = tlast_cycle[last_measured] - tlast_cycle[first_measured];
    interval = int'((span + last_measured - first_measured - 1) / (last_measured - first_measured));
    $display("FIGURE block_interval_cycles %0d", interval);
    $display("FIGURE full_start_ns %0d", longint'(tlast_time[first_measured]));
    $display("FIGURE full_end_ns %0d", longint'(tlast_time[last_measured]));

    // Check that no frame idles while samples and segments wait
    if (interval > (entries + 2) * POINTS)
      fail($sformatf("block interval of %0d cycles is above %0d frames of %0d cycles at full input rate",
                     interval, entries + 2, POINTS));

    // Idle with an empty table
    wait_cycles(100);
    cfg_read(16'h0003, status);
    if (status[31:16] !== 16'h0)
      fail($sformatf("entry mask %h is not empty before the idle window", status[31:16]));
    wait_cycles(100);
    idle_start = $realtime;
    wait_cycles(2500);
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
  endtask

  task automatic test_latency();
    int first;
    int id;
    int job;
    int window;
    int short_stalls;
    rx_mode = RATE_NOMINAL;
    queue_rx_random(samples_for(16), 2047);
    load_tables();
    tables_ready = 1'b1;

    // Start the packet two windows ahead
    // Samples are queued for each phase as it starts, because table loading is timed on cfg_clk and the
    // windows that pass during it depend on the core period.
    first = window_done.size() + 2;
    queue_rx_windows(first + 2);
    rx_allowed = samples_for(first + 2);
    id = queue_desc(random.descriptor(0, first, first + 1), first, -1, -1);
    void'(queue_segment(0, POINTS, id));
    void'(queue_segment(0, POINTS, id));
    wait_blocks_done(first + 2);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > 900)
      fail($sformatf("latency of %0d cycles is above 900", latency_max));

    // Fill the skid buffer in a short stall
    // A burst at full rate follows the last sample of a window, so the skid buffer fills while the RX
    // pass reads that window. The port monitors judge the samples taken when rx_tready falls.
    window = window_done.size();
    queue_rx_windows(window + 2);
    rx_allowed = 128 * window + 255;
    id = queue_desc(random.descriptor(1, window, window + 1), window, -1, -1);
    job = queue_segment(1, POINTS, id);
    void'(queue_segment(1, POINTS, id));
    rep_limit = job;
    while (rx_next < rx_allowed || desc_jobs.size() > 0)
      @(posedge clk);
    wait_cycles(1000);
    short_stalls = monitors.short_stalls;
    $display("[%0.1f ns] burst after the last sample of window %0d", $realtime, window);
    rx_mode = RATE_FULL;
    rep_limit = 1 << 30;
    rx_allowed = 128 * window + 511;
    wait_blocks_done(window + 2);
    if (monitors.short_stalls == short_stalls)
      fail("the burst ended without a short stall of rx_ in which the skid buffer filled");
  endtask

  task automatic push_reset_traffic(int windows, int entry, int first);
    int id;
    queue_rx_random(samples_for(windows), 2047);
    id = queue_desc(random.descriptor(entry, first, first + 1), first, -1, -1);
    void'(queue_segment(entries - 1, POINTS, -1));
    void'(queue_segment(entry, POINTS, id));
    void'(queue_segment(entry, POINTS, id));
  endtask

  // Wait for a segment in flight, or give up after a while
  task automatic wait_segment_in_flight(int limit);
    repeat (limit) begin
      if (segment_beats >= 10 && segment_beats <= 200)
        return;
      @(posedge clk);
    end
  endtask

  task automatic test_core_reset();
    int ids [3];
    logic [31:0] value;
    int windows;

    // Run traffic before the reset
    queue_rx_random(samples_for(7), 2047);
    ids[0] = queue_desc(random.descriptor(0, 1, 3), 1, -1, -1);
    ids[1] = queue_desc(random.descriptor(1, 2, 4), 2, -1, -1);
    ids[2] = queue_desc(random.descriptor(2, 2, 3), 2, -1, -1);
    void'(queue_segment(0, POINTS, ids[0]));
    void'(queue_segment(2, POINTS, ids[2]));
    void'(queue_segment(0, POINTS, ids[0]));
    void'(queue_segment(1, POINTS, ids[1]));
    void'(queue_segment(1, POINTS, ids[1]));
    void'(queue_segment(2, POINTS, ids[2]));
    void'(queue_segment(0, POINTS, ids[0]));
    void'(queue_segment(1, POINTS, ids[1]));
    load_tables();
    tables_ready = 1'b1;
    write_block_timeout(7777);
    write_pause_limit(99);
    wait_blocks_started(2);
    wait_segment_in_flight(5000);

    // Pulse rst_n with a register read waiting through it
    $display("[%0.1f ns] core reset in mid-traffic", $realtime);
    reset_cycles_left = 40;
    wait (in_core_reset);
    push_reset_traffic(5, 0, 1);
    fork
      cfg_expect(16'h0001, 32'(DEFAULT_BLOCK_TIMEOUT), "BLOCK_TIMEOUT after core reset");
    join_none
    wait (!in_core_reset);
    $display("[%0.1f ns] core reset released", $realtime);
    wait_drained();
    check_counters();
    cfg_expect(16'h0002, 32'(DEFAULT_PAUSE_LIMIT), "PAUSE_LIMIT after core reset");

    // Run more traffic on the same tables
    windows = window_done.size();
    queue_rx_random(128 * 5, 2047);
    ids[0] = queue_desc(random.descriptor(1, windows + 1, windows + 3), windows + 1, -1, -1);
    ids[1] = queue_desc(random.descriptor(2, windows + 1, windows + 3), windows + 1, -1, -1);
    for (int b = 1; b <= 3; b++) begin
      void'(queue_segment(1, POINTS, ids[0]));
      void'(queue_segment(2, POINTS, ids[1]));
    end
    wait_blocks_started(windows + 1);
    wait_segment_in_flight(5000);

    // Pulse rst_n again and read in the first cfg cycle after
    $display("[%0.1f ns] second core reset", $realtime);
    reset_cycles_left = 20;
    wait (in_core_reset);
    push_reset_traffic(4, 3, 1);
    wait (!in_core_reset);
    cfg_read(16'h0000, value);
    if (value[31:8] !== 24'h525301)
      fail($sformatf("ID reads %h in the first cfg cycle after core reset", value));

    // Reset the core around register accesses with the traffic drained
    wait_drained();
    check_counters();
    test_reset_accesses();
  endtask

  // Register access across a core reset
  // The trials drive cfg_req and rst_n themselves, edge by edge, while the master process waits for work.

  // Raise a request just after a falling edge of cfg_clk and check that cfg_ack rises at the fourth edge
  task automatic request_on_edge(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 input string name, output logic [31:0] read_data);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cfg_acks_this_request = 0;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(negedge cfg_clk);
      if (cfg_ack !== 1'(edge_count == 4))
        fail($sformatf("%s: cfg_ack is %b after edge %0d of the access to %h, expected to rise at edge 4", name,
                       cfg_ack, edge_count, address));
    end
    read_data = cfg_rdata;
  endtask

  // Drop the request and check that cfg_ack falls at the fourth edge
  task automatic drop_on_edge(input string name);
    cfg_req = 1'b0;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(negedge cfg_clk);
      if (cfg_ack !== 1'(edge_count < 4))
        fail($sformatf("%s: cfg_ack is %b after edge %0d with cfg_req low, expected to fall at edge 4", name, cfg_ack,
                       edge_count));
    end
  endtask

  // Assert rst_n at the next falling edge of clk and release it after a number of cycles
  task automatic pulse_core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    clear_core_state();
    fork
      begin
        repeat (cycles)
          @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
  endtask

  // Reset the core just after a write is acknowledged, then read or write PAUSE_LIMIT at once
  // The write was acknowledged before the reset, so it must not be performed again, and BLOCK_TIMEOUT keeps
  // its reset value.
  task automatic reset_after_acknowledge(int lead, int cycles, int extra, bit next_write);
    logic [31:0] data;
    string kind;
    string name;
    kind = "read";
    if (next_write)
      kind = "write";
    name = $sformatf("core reset of %0d cycles %0d cycles after cfg_ack, request held %0d edges more, then a %s",
                     cycles, lead, extra, kind);
    @(negedge cfg_clk);
    request_on_edge(1'b1, 16'h0001, 32'h1234, name, data);

    // Pulse rst_n and hold the request a few edges more
    repeat (lead - 1)
      @(negedge clk);
    pulse_core_reset(cycles);
    for (int edge_count = 1; edge_count <= extra; edge_count++) begin
      @(negedge cfg_clk);
      if (cfg_ack !== 1'b1)
        fail($sformatf("%s: cfg_ack fell with cfg_req high", name));
    end
    drop_on_edge(name);

    // Run the next access as soon as cfg_ack is low
    request_on_edge(next_write, 16'h0002, 32'h77, name, data);
    if (data !== (next_write ? 32'h0 : 32'(DEFAULT_PAUSE_LIMIT)))
      fail($sformatf("%s: cfg_rdata reads %h", name, data));
    drop_on_edge(name);
    if (next_write)
      pause_limit_value = 32'h77;
    cfg_expect(16'h0001, 32'(DEFAULT_BLOCK_TIMEOUT), $sformatf("BLOCK_TIMEOUT after a %s", name));
    if (next_write)
      cfg_expect(16'h0002, 32'h77, $sformatf("PAUSE_LIMIT after a %s", name));
  endtask

  // Reset the core while a write is performed, and expect one acknowledge
  task automatic reset_in_access(int lead, int cycles);
    logic [31:0] value;
    int rises;
    int waited;
    string name;
    name = $sformatf("core reset of %0d cycles %0d cycles after the request", cycles, lead);
    @(negedge cfg_clk);
    cfg_we = 1'b1;
    cfg_addr = 16'h0001;
    cfg_wdata = 32'h1234;
    cfg_req = 1'b1;
    cfg_acks_this_request = 0;
    @(posedge cfg_clk);
    repeat (lead - 1)
      @(negedge clk);
    pulse_core_reset(cycles);

    // Wait for the acknowledge, drop the request and watch for another
    waited = 0;
    while (cfg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 20)
        abort_run($sformatf("%s: no cfg_ack", name));
    end
    drop_on_edge(name);
    rises = 0;
    repeat (8) begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1)
        rises++;
    end
    if (rises > 0)
      fail($sformatf("%s: cfg_ack rose again with cfg_req low", name));
    cfg_read(16'h0001, value);
    if (value !== 32'h1234 && value !== 32'(DEFAULT_BLOCK_TIMEOUT))
      fail($sformatf("BLOCK_TIMEOUT reads %h after a %s", value, name));
    $display("[%0.1f ns] %s: BLOCK_TIMEOUT reads %h, acknowledged after %0d edges", $realtime, name, value, waited);
  endtask

  // Drop a request that waits through a core reset, and release the core around the drop
  // The next access is set up on the port with cfg_req low. The core's first clk edge out of reset is edge
  // `place` after the cfg_clk edge that samples the drop (1 the first after it, 0 the last before it). At
  // place 1 the core still sees the old request, and must perform that request's own write or none.
  task automatic drop_at_reset_release(int place);
    logic [31:0] value;
    realtime sampled_low;
    realtime first_edge;
    string name;
    name = $sformatf("request dropped with the core leaving reset at clk edge %0d after the drop", place);

    // Raise the request, then assert rst_n before the core takes it
    @(negedge cfg_clk);
    cfg_we = 1'b1;
    cfg_addr = 16'h0001;
    cfg_wdata = 32'h1234;
    cfg_req = 1'b1;
    cfg_acks_this_request = 0;
    @(posedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b0;
    clear_core_state();

    // Drop it with a write of PAUSE_LIMIT set up
    repeat (2)
      @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_addr = 16'h0002;
    cfg_wdata = 32'h55;
    sampled_low = $realtime + cfg_period_ns / 2.0;

    // Release rst_n three clk edges before the first edge with the core out of reset
    do begin
      @(negedge clk);
      first_edge = $realtime + 2.5 * period_ns;
    end while (first_edge <= sampled_low + (place - 1) * period_ns);
    rst_n = 1'b1;

    // Expect no acknowledge, then read both registers
    repeat (4) begin
      @(negedge cfg_clk);
      if (cfg_ack !== 1'b0)
        fail($sformatf("%s: cfg_ack rose", name));
    end
    cfg_expect(16'h0002, 32'(DEFAULT_PAUSE_LIMIT), $sformatf("PAUSE_LIMIT with its write set up and a %s", name));
    cfg_read(16'h0001, value);
    if (value !== 32'h1234 && value !== 32'(DEFAULT_BLOCK_TIMEOUT))
      fail($sformatf("BLOCK_TIMEOUT reads %h after a %s", value, name));
    $display("[%0.1f ns] %s: BLOCK_TIMEOUT reads %h", $realtime, name, value);
  endtask

  task automatic test_reset_accesses();
    $display("[%0.1f ns] core resets around register accesses", $realtime);
    for (int extra = 0; extra <= 3; extra++) begin
      reset_after_acknowledge(1, 10, extra, 1'b0);
      reset_after_acknowledge(1, 10, extra, 1'b1);
      reset_after_acknowledge(3, 20, extra, 1'(extra % 2));
    end
    reset_in_access(1, 10);
    reset_in_access(3, 10);
    reset_in_access(5, 10);
    reset_in_access(5, 40);
    for (int place = -1; place <= 2; place++)
      drop_at_reset_release(place);
    $display("[%0.1f ns] core resets around register accesses done", $realtime);
  endtask

  // Assert cfg_rst_n at once, the master drops its request with it
  task automatic cfg_reset_now(int cycles);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_resets++;
    repeat (cycles)
      @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic test_cfg_reset();
    int ids [8];
    logic [31:0] value;
    bit completed;
    queue_rx_random(samples_for(7), 2047);
    for (int e = 0; e < 8; e++)
      ids[e] = queue_desc(random.descriptor(e, 1, 5), 1, -1, -1);
    for (int b = 1; b <= 5; b++)
      for (int e = 0; e < 8; e++)
        void'(queue_segment((e + b) % 8, POINTS, ids[(e + b) % 8]));
    load_tables();
    tables_ready = 1'b1;

    // Reset while a table write waits for the rotator
    wait_mid_segment(20, 60);
    $display("[%0.1f ns] cfg reset while a table write waits", $realtime);
    fork
      cfg_access(1'b1, 16'h0100 + 16'd17, table_qw[17], value, completed);
    join_none
    wait (cfg_req === 1'b1);
    repeat (2)
      @(negedge cfg_clk);
    if (cfg_ack === 1'b1)
      $display("[%0.1f ns] note: the table write was acknowledged before the reset", $realtime);
    cfg_reset_now(4);
    write_pause_limit(100);

    // Reset while a read is acknowledged
    wait_mid_segment(20, 60);
    $display("[%0.1f ns] cfg reset while an access is acknowledged", $realtime);
    cfg_post(1'b0, 16'h0000, 32'h0, 1'b1, value, completed);
    cfg_reset_now(4);
    write_block_timeout(9000);

    // Reset after the request fell, before the acknowledge fell
    $display("[%0.1f ns] cfg reset while the acknowledge falls", $realtime);
    cfg_post(1'b0, 16'h0002, 32'h0, 1'b1, value, completed);
    if (value !== 32'd100)
      fail($sformatf("PAUSE_LIMIT reads %h, expected 100", value));
    cfg_req = 1'b0;
    @(negedge cfg_clk);
    if (cfg_ack !== 1'b1)
      $display("[%0.1f ns] note: cfg_ack fell before the reset", $realtime);
    cfg_reset_now(4);
    write_pause_limit(DEFAULT_PAUSE_LIMIT);
    cfg_expect(16'h0001, 32'd9000, "BLOCK_TIMEOUT after cfg resets");
  endtask

  task automatic test_banks();
    int ids [4];
    logic [31:0] status;
    queue_rx_random(samples_for(12), 2047);
    ids[0] = queue_desc(random.descriptor(0, 2, 2), 2, -1, -1);
    ids[1] = queue_desc(random.descriptor(1, 6, 9), 6, -1, -1);
    ids[2] = queue_desc(random.descriptor(2, 7, 8), 7, -1, -1);
    ids[3] = queue_desc(random.descriptor(3, 9, 10), 9, -1, -1);
    void'(queue_segment(0, POINTS, ids[0]));
    void'(queue_segment(1, POINTS, ids[1]));
    void'(queue_segment(2, POINTS, ids[2]));
    void'(queue_segment(1, POINTS, ids[1]));
    void'(queue_segment(1, POINTS, ids[1]));
    void'(queue_segment(2, POINTS, ids[2]));
    void'(queue_segment(3, POINTS, ids[3]));
    void'(queue_segment(1, POINTS, ids[1]));
    void'(queue_segment(3, POINTS, ids[3]));
    load_tables();
    tables_ready = 1'b1;

    // Hold out_ for several blocks
    wait_blocks_done(5);
    $display("[%0.1f ns] holding out_tready low", $realtime);
    out_hold = 1'b1;
    rx_stall_longest = 0;
    wait_cycles(3000);

    // Read STATUS while the received side waits for its banks
    cfg_read(16'h0003, status);
    wait_cycles(3000);
    out_hold = 1'b0;
    $display("[%0.1f ns] out_tready released, longest rx_ stall %0d cycles", $realtime, rx_stall_longest);
    if (rx_stall_longest < 1000)
      fail("rx_tready showed no backpressure while out_ was held");
  endtask

  task automatic test_ordering();
    int id [10];
    int id_late;
    int id_reused [2];
    int id_short [3];
    int unknown_job;
    timeouts_allowed = 1'b1;
    queue_rx_random(samples_for(19), 2047);

    // Run two entries over three blocks in block-major order
    id[0] = queue_desc(random.descriptor(0, 1, 3), 1, -1, -1);
    id[1] = queue_desc(random.descriptor(1, 1, 3), 1, -1, -1);
    void'(queue_segment(1, POINTS, id[1]));
    void'(queue_segment(0, POINTS, id[0]));
    void'(queue_segment(0, POINTS, id[0]));
    void'(queue_segment(1, POINTS, id[1]));
    void'(queue_segment(1, POINTS, id[1]));
    void'(queue_segment(0, POINTS, id[0]));

    // Send a segment ahead of its descriptor
    unknown_job = queue_segment(2, POINTS, -1);
    id[2] = queue_desc(random.descriptor(2, 5, 5), 5, -1, unknown_job);

    // Leave out one segment of block 6
    id_reused[0] = queue_desc(random.descriptor(0, 6, 7), 6, -1, -1);
    id_reused[1] = queue_desc(random.descriptor(1, 6, 7), 6, -1, -1);
    void'(queue_segment(1, POINTS, id_reused[1]));
    void'(queue_segment(1, POINTS, id_reused[1]));
    void'(queue_segment(0, POINTS, id_reused[0]));
    window_wait_out[7] = 7;

    // Take a descriptor late and reject two entry numbers
    id[4] = queue_desc(random.descriptor(4, 8, 10), 8, -1, -1);
    if (entries < MAX_ENTRIES)
      void'(queue_desc(random.descriptor(entries, 8, 8), -1, -1, -1));
    id_late = queue_desc(random.descriptor(3, 8, 10), 9, 8, -1);
    void'(queue_segment(4, POINTS, id[4]));
    void'(queue_segment(3, POINTS, id_late));
    if (entries < MAX_ENTRIES)
      void'(queue_segment(15, POINTS, -1));
    void'(queue_segment(3, POINTS, id_late));
    void'(queue_segment(4, POINTS, id[4]));
    void'(queue_segment(4, POINTS, id[4]));
    void'(queue_segment(3, POINTS, id_late));

    // Send one short and one long segment
    id[5] = queue_desc(random.descriptor(5, 11, 12), 11, -1, -1);
    void'(queue_segment(5, 200, id[5]));
    void'(queue_segment(5, 300, id[5]));

    // Queue three segments of two beats behind one pass
    for (int e = 9; e <= 11; e++)
      id_short[e - 9] = queue_desc(random.descriptor(e, 13, 13), 13, -1, -1);
    for (int e = 9; e <= 11; e++)
      void'(queue_segment(e, 2, id_short[e - 9]));

    // Send two entries in entry-major order
    id[6] = queue_desc(random.descriptor(6, 14, 15), 14, -1, -1);
    id[7] = queue_desc(random.descriptor(7, 14, 15), 14, -1, -1);
    void'(queue_segment(6, POINTS, id[6]));
    void'(queue_segment(6, POINTS, id[6]));
    void'(queue_segment(7, POINTS, id[7]));
    void'(queue_segment(7, POINTS, id[7]));
    window_wait_out[15] = 15;

    // Leave block 17 to its timeout
    id[8] = queue_desc(random.descriptor(8, 17, 17), 17, -1, -1);
    rx_allowed = 128 * 17 + 255;
    load_tables();
    tables_ready = 1'b1;
    wait_blocks_started(17);
    write_block_timeout(2000);
    rx_allowed = 1 << 30;
    wait_drained();

    // Send the segments that the retired packets still owe
    for (int e = 0; e < entries; e++)
      for (int n = entry_drain[e]; n > 0; n--)
        void'(queue_segment(e, 1, -1));
    wait_drained();
    check_counters();

    // Clear the counters by writing them
    for (int c = 0; c < COUNTERS; c++) begin
      cfg_write(16'h0010 + 16'(c), 32'h0);
      status_count[c] = 0;
    end
    intake_segment_limit();
  endtask

  // Send one segment more of a block than the intake buffer can hold waiting for their pass
  // Segments of one beat follow each other. The first starts its pass with the FFT idle, the next ones
  // wait, and the last must not be taken before the second starts its pass a frame later.
  task automatic intake_segment_limit();
    int window;
    int id [INTAKE_SEGMENTS + 2];
    int jobs [INTAKE_SEGMENTS + 2];
    int expected [COUNTERS];
    longint granted;
    longint taken;
    write_block_timeout(DEFAULT_BLOCK_TIMEOUT);
    window = window_done.size();
    queue_rx_random(128, 2047);
    for (int e = 0; e < INTAKE_SEGMENTS + 2; e++)
      id[e] = queue_desc(random.descriptor(e, window, window), window, -1, -1);
    for (int e = 0; e < INTAKE_SEGMENTS + 2; e++)
      jobs[e] = queue_segment(e, 1, id[e]);
    rep_limit = jobs[0];
    while (window_done.size() <= window)
      @(posedge clk);
    wait_cycles(1000);
    for (int c = 0; c < COUNTERS; c++)
      expected[c] = status_count[c];
    $display("[%0.1f ns] %0d segments of one beat for block %0d", $realtime, INTAKE_SEGMENTS + 2, window);

    // Time the grant of the first segment from its beat
    rep_limit = 1 << 30;
    while (!rep_job_done.exists(jobs[0]))
      @(posedge clk);
    granted = rep_done_cycle[jobs[0]] + ((rep_jobs[jobs[0] - 1].entry == 0) ? 3 : 4);

    // Check that the segments enter up to the limit, and the next waits a frame
    while (!rep_job_done.exists(jobs[INTAKE_SEGMENTS + 1])) begin
      @(posedge clk);
      if (cycle > granted + 4 * POINTS)
        break;
    end
    for (int e = 1; e <= INTAKE_SEGMENTS + 1; e++) begin
      taken = rep_job_done.exists(jobs[e]) ? rep_done_cycle[jobs[e]] : -1;
      if (verbose)
        $display("[%0.1f ns] segment %0d taken %0d cycles after the first REP grant", $realtime, e, taken - granted);
      if (e <= INTAKE_SEGMENTS && (taken < 0 || taken >= granted + POINTS))
        fail($sformatf("segment %0d of %0d was taken in cycle %0d, not before the next pass in cycle %0d",
                       e, INTAKE_SEGMENTS + 1, taken, granted + POINTS));
      if (e == INTAKE_SEGMENTS + 1 && (taken <= granted + POINTS || taken > granted + POINTS + 8))
        fail($sformatf("segment %0d was taken in cycle %0d, expected within 8 cycles after the pass start in cycle %0d",
                       e, taken, granted + POINTS));
    end
    wait_drained();
    expected[SEG_LENGTH] += INTAKE_SEGMENTS + 2;
    expected[BLOCKS_OUT]++;
    expect_counters(expected, "after the segments behind a full intake buffer");
    check_counters();
  endtask

  // Read every counter against the values that a directed part expects
  task automatic expect_counters(input int expected [COUNTERS], input string what);
    string names [COUNTERS];
    names = '{"SEG_UNKNOWN", "SEG_LATE", "RETIRED", "SEG_LENGTH", "PAUSES", "DESC_REJECTED", "BLOCKS_OUT",
              "BLOCK_TIMEOUTS"};
    for (int c = 0; c < COUNTERS; c++)
      cfg_expect(16'h0010 + 16'(c), 32'(expected[c]), $sformatf("%s %s", names[c], what));
  endtask

  // Retire an entry at a block timeout while a pause holds its segment for the block before
  // The pause ends that segment lead cycles after the timeout, so the entry meets two retires, and with
  // reuse set a new descriptor takes the entry between them. The retired packet's segment for the block
  // that timed out then comes first and must be dropped. The stall cycles are not seen at the ports,
  // so PAUSE_END_LAG, the cycles beyond PAUSE_LIMIT from the start of the gap to the end of a segment
  // that waited for its pass, was measured once. A lead of 1 and 0 then gives the cycle after the timeout
  // and the same cycle. A pause that ends first would close the block by its own rule, so no lead is negative.
  task automatic pause_across_timeout(int entry, int lead, bit reuse);
    int window;
    int id;
    int job;
    int fresh;
    int limit;
    int expected [COUNTERS];
    longint rx_granted;
    longint closes;
    longint gap_start;
    logic [31:0] status;
    limit = ACROSS_TIMEOUT + 1 + lead - ACROSS_GAP - PAUSE_END_LAG;
    write_block_timeout(ACROSS_TIMEOUT);
    write_pause_limit(limit);
    window = window_done.size();
    $display("[%0.1f ns] entry %0d for blocks %0d and %0d, pause ends its first segment %0d cycles after block %0d times out",
             $realtime, entry, window, window + 1, lead, window + 1);
    if (reuse)
      $display("[%0.1f ns] a new descriptor takes entry %0d between the two retires", $realtime, entry);

    // Queue the packet and hold its first segment
    queue_rx_random((reuse ? 5 : 2) * 128, 2047);
    rx_allowed = 128 * window + 255;
    id = queue_desc(random.descriptor(entry, window, window + 1), window, -1, -1);
    job = queue_segment(entry, POINTS, id);
    void'(queue_segment(entry, POINTS, id));
    rep_limit = job;
    wait_cycles(1000);
    for (int c = 0; c < COUNTERS; c++)
      expected[c] = status_count[c];

    // Complete both windows, so that RX(window + 1) takes the first frame after its window
    rx_allowed = 128 * window + 384;
    while (window_done.size() <= window + 1)
      @(posedge clk);
    rx_granted = window_done[window] + 4;
    while (rx_granted < window_done[window + 1] + 4)
      rx_granted += POINTS;
    closes = rx_granted + ACROSS_TIMEOUT + 1;
    if (rx_granted - window_done[window + 1] < 16)
      fail($sformatf("window %0d completed within 16 cycles of a frame start", window + 1));

    // Send the segment to wait for its REP pass, the frame after RX(window + 1)
    while (cycle < rx_granted + 40)
      @(posedge clk);
    rep_limit = 1 << 30;

    // Start the gap so that the pause ends the segment lead cycles after the timeout
    gap_start = rx_granted + ACROSS_GAP;
    while (cycle < gap_start)
      @(posedge clk);
    if (rep_index != job || segment_beats < 20 || segment_beats > 230)
      fail($sformatf("segment of entry %0d is not in its pass at the gap, %0d beats taken", entry, segment_beats));
    rep_pause_left = limit + 400;

    // Tell the model of the timeout at the gap
    // The model takes the end of the pause when the gap passes PAUSE_LIMIT, a few cycles before the block
    // ends the segment, which with a lead of 1 or 0 is before the timeout. Nothing else reaches the model
    // in between, and it must see the timeout first.
    schedule_timeout(window + 1);

    // Check the entry retired once
    while (cycle < closes + 2)
      @(posedge clk);
    if (lead > 100) begin
      cfg_read(16'h0003, status);
      if (status[16 + entry] !== 1'b0)
        fail($sformatf("STATUS reads %h after block %0d timed out, expected entry %0d free", status, window + 1, entry));
      cfg_expect(16'h0012, 32'(expected[RETIRED] + 1), "RETIRED after the timeout");
      if (reuse)
        fresh = queue_desc(random.descriptor(entry, window + 4, window + 4), window + 4, -1, -1);
    end
    while (cycle < closes + lead + 40)
      @(posedge clk);
    if (segment_paused_after < 0)
      fail($sformatf("the pause has not ended the segment of entry %0d", entry));
    cfg_expect(16'h0012, 32'(expected[RETIRED] + 1), "RETIRED after the pause");
    cfg_expect(16'h0014, 32'(expected[PAUSES] + 1), "PAUSES after the pause");
    cfg_read(16'h0003, status);
    if (status[31:16] !== schedule_valid_mask())
      fail($sformatf("STATUS reads %h after the pause, expected entry mask %h", status, schedule_valid_mask()));

    // Let the retired entry send its segment for the block that timed out, then the new packet run
    if (reuse)
      void'(queue_segment(entry, POINTS, fresh));
    rx_allowed = 1 << 30;
    wait_drained();
    expected[RETIRED]++;
    expected[PAUSES]++;
    expected[BLOCK_TIMEOUTS]++;
    expected[SEG_UNKNOWN]++;
    expected[BLOCKS_OUT] += reuse ? 5 : 2;
    expect_counters(expected, $sformatf("with the pause ending %0d cycles after the timeout", lead));
    check_counters();
  endtask

  task automatic test_pause();
    int id [2];
    int job;
    int jobs [4];
    int window;
    int timeouts;
    int pauses;
    int expected [COUNTERS];
    int rx_grant_delay;
    int rep_grant_delay;
    int timeout;
    longint target;
    longint limit;
    queue_rx_random(samples_for(5), 2047);
    id[0] = queue_desc(random.descriptor(0, 1, 2), 1, -1, -1);
    id[1] = queue_desc(random.descriptor(1, 1, 3), 1, -1, -1);

    // Pause briefly inside a segment of block 1
    job = queue_segment(0, POINTS, id[0]);
    rep_jobs[job].pause_after = 100;
    rep_jobs[job].pause_cycles = 20;
    void'(queue_segment(1, POINTS, id[1]));

    // Pause beyond PAUSE_LIMIT in block 2
    void'(queue_segment(0, POINTS, id[0]));
    job = queue_segment(1, POINTS, id[1]);
    rep_jobs[job].pause_after = 160;
    rep_jobs[job].pause_cycles = DEFAULT_PAUSE_LIMIT + 500;
    void'(queue_segment(1, POINTS, id[1]));
    window_wait_out[3] = 3;
    load_tables();
    tables_ready = 1'b1;
    wait_drained();
    check_counters();

    // Lower BLOCK_TIMEOUT below the time that a block has been open
    timeouts_allowed = 1'b1;
    window = window_done.size();
    queue_rx_random(128, 2047);
    void'(queue_desc(random.descriptor(2, window, window), window, -1, -1));
    while (window_done.size() <= window)
      @(posedge clk);
    while (cycle < window_done[window] + 5004)
      @(posedge clk);
    timeouts = status_count[BLOCK_TIMEOUTS];
    $display("[%0.1f ns] lowering BLOCK_TIMEOUT to 4000 with block %0d open for 5000 cycles", $realtime, window);
    write_block_timeout(4000);
    cfg_expect(16'h0017, 32'(timeouts + 1), "BLOCK_TIMEOUTS just after the write");
    limit = cycle + 1000;
    while (out_blocks_started <= window && cycle < limit)
      @(posedge clk);
    if (out_blocks_started <= window)
      fail($sformatf("block %0d did not leave within 1000 cycles of the lowered BLOCK_TIMEOUT", window));

    // Send the retired packet's segment, which must be dropped
    void'(queue_segment(2, POINTS, -1));
    wait_drained();
    cfg_expect(16'h0017, 32'(timeouts + 1), "BLOCK_TIMEOUTS after the block left");
    check_counters();
    write_block_timeout(DEFAULT_BLOCK_TIMEOUT);

    // Pause beyond PAUSE_LIMIT in the last segment of an entry
    // The entry frees at the grant of that segment and takes its next
    // descriptor before the pause, which the pause must not retire.
    window = window_done.size();
    queue_rx_random(256, 2047);
    id[0] = queue_desc(random.descriptor(3, window, window + 1), window, -1, -1);
    void'(queue_segment(3, POINTS, id[0]));
    job = queue_segment(3, POINTS, id[0]);
    rep_jobs[job].pause_after = 120;
    rep_jobs[job].pause_cycles = DEFAULT_PAUSE_LIMIT + 500;
    void'(queue_desc(random.descriptor(3, window + 200, window + 200), -1, window + 1, -1));
    for (int c = 0; c < COUNTERS; c++)
      expected[c] = status_count[c];
    wait_drained();
    $display("[%0.1f ns] checking the counters after a pause in the last segment of entry 3", $realtime);
    expected[PAUSES]++;
    expected[BLOCKS_OUT] += 2;
    expect_counters(expected, "after a pause in a last segment");
    check_counters();

    // Lower PAUSE_LIMIT below the length of a pause in progress
    write_pause_limit(1000);
    window = window_done.size();
    queue_rx_random(128, 2047);
    id[0] = queue_desc(random.descriptor(4, window, window), window, -1, -1);
    job = queue_segment(4, POINTS, id[0]);
    rep_jobs[job].pause_after = 100;
    rep_jobs[job].pause_cycles = 3000;
    rep_jobs[job].pause_ends = 1;
    pauses = status_count[PAUSES];
    while (segment_gap < 300)
      @(posedge clk);
    $display("[%0.1f ns] lowering PAUSE_LIMIT to 100 in a pause of 300 cycles", $realtime);
    write_pause_limit(100);
    cfg_expect(16'h0014, 32'(pauses + 1), "PAUSES just after the write");
    wait_drained();
    write_pause_limit(DEFAULT_PAUSE_LIMIT);
    check_counters();

    // Pause at the limit, in segments that waited for their pass
    // The first two have five beats in the intake buffer when the gap starts,
    // the last two one beat at their second gap, after a first gap has stalled the pass.
    $display("[%0.1f ns] pauses at PAUSE_LIMIT in segments that waited for their pass", $realtime);
    window = window_done.size();
    queue_rx_random(128, 2047);
    for (int e = 5; e <= 8; e++) begin
      id[0] = queue_desc(random.descriptor(e, window, window), window, -1, -1);
      jobs[e - 5] = queue_segment(e, POINTS, id[0]);
      rep_jobs[jobs[e - 5]].pause_after = 100;
      rep_jobs[jobs[e - 5]].pause_ends = 0;
    end
    rep_jobs[jobs[0]].pause_cycles = DEFAULT_PAUSE_LIMIT + 2;
    rep_jobs[jobs[1]].pause_cycles = DEFAULT_PAUSE_LIMIT + 3;
    rep_jobs[jobs[1]].pause_ends = 1;
    rep_jobs[jobs[2]].pause_cycles = 20;
    rep_jobs[jobs[3]].pause_cycles = 20;
    for (int c = 0; c < COUNTERS; c++)
      expected[c] = status_count[c];
    for (int i = 2; i <= 3; i++) begin
      while (rep_index < jobs[i] || rep_beat < 150)
        @(posedge clk);
      rep_pause_left = DEFAULT_PAUSE_LIMIT - 4 + i;
      rep_jobs[jobs[i]].pause_ends = i - 2;
    end
    wait_drained();
    expected[PAUSES] += 2;
    expected[BLOCKS_OUT]++;
    expect_counters(expected, "after pauses at PAUSE_LIMIT");
    check_counters();

    // Pause at the limit, in segments whose pass starts with the FFT idle
    // Such a pass starts four cycles after the first beat, or three for the entry of the segment
    // before, and that many beats wait when the gap starts. Entry 9 covers three blocks, so
    // its segments for the last two start after three cycles.
    $display("[%0.1f ns] pauses at PAUSE_LIMIT in segments that start with the FFT idle", $realtime);
    window = window_done.size();
    queue_rx_random(3 * 128, 2047);
    rx_allowed = 128 * window + 383;
    id[0] = queue_desc(random.descriptor(10, window, window), window, -1, -1);
    id[1] = queue_desc(random.descriptor(9, window, window + 2), window, -1, -1);
    jobs[0] = queue_segment(10, POINTS, id[0]);
    for (int i = 1; i <= 3; i++)
      jobs[i] = queue_segment(9, POINTS, id[1]);
    for (int i = 0; i <= 3; i++) begin
      rep_jobs[jobs[i]].pause_after = 100;
      rep_jobs[jobs[i]].pause_ends = (i == 0 || i == 3) ? 1 : 0;
    end
    rep_jobs[jobs[0]].pause_cycles = DEFAULT_PAUSE_LIMIT + 2;
    rep_jobs[jobs[1]].pause_cycles = DEFAULT_PAUSE_LIMIT + 1;
    rep_jobs[jobs[2]].pause_cycles = DEFAULT_PAUSE_LIMIT;
    rep_jobs[jobs[3]].pause_cycles = DEFAULT_PAUSE_LIMIT + 1;
    for (int c = 0; c < COUNTERS; c++)
      expected[c] = status_count[c];
    for (int i = 0; i <= 3; i++) begin
      rep_limit = jobs[i];
      if (i >= 2) begin
        wait_blocks_done(window + i - 1);
        rx_allowed = 128 * (window + i - 1) + 383;
      end
      while (window_done.size() <= window + ((i > 0) ? i - 1 : 0) || (i > 0 && !rep_job_done.exists(jobs[i - 1])))
        @(posedge clk);
      wait_cycles(1500);
      rep_limit = jobs[i] + 1;
    end
    rep_limit = 1 << 30;
    rx_allowed = 1 << 30;
    wait_drained();
    expected[PAUSES] += 2;
    expected[BLOCKS_OUT] += 3;
    expect_counters(expected, "after pauses at PAUSE_LIMIT with the FFT idle");
    check_counters();

    // Deliver the last segment of a block at the timeout and one and two cycles later
    // With the FFT idle, the RX pass is granted five cycles after the last sample of the window, and
    // the REP pass four cycles after the first beat of the segment, or three for the entry of the
    // segment before. Entry 12 covers the last two blocks, so both delays are used.
    rx_grant_delay = 5;
    timeout = 1000;
    write_block_timeout(timeout);
    for (int k = 0; k <= 2; k++) begin
      window = window_done.size();
      queue_rx_random(128, 2047);
      rx_allowed = 128 * window + 255;
      if (k < 2)
        id[0] = queue_desc(random.descriptor(11 + k, window, window + k), window, -1, -1);
      job = queue_segment(11 + (k + 1) / 2, POINTS, id[0]);
      rep_grant_delay = (k == 2) ? 3 : 4;
      rep_limit = job;
      for (int c = 0; c < COUNTERS; c++)
        expected[c] = status_count[c];
      wait_cycles(1000);
      rx_allowed = 1 << 30;
      while (window_done.size() <= window)
        @(posedge clk);
      target = window_done[window] - 1 + rx_grant_delay + timeout + k - rep_grant_delay;
      $display("[%0.1f ns] REP grant %0d cycles after the RX grant of block %0d, BLOCK_TIMEOUT %0d", $realtime,
               timeout + k, window, timeout);

      // Release the segment three cycles ahead, since its first beat is offered at the next
      // falling edge and ready follows valid two cycles later
      while (cycle < target - 3)
        @(posedge clk);

      // Tell the model what the interface gives for this case
      if (k == 1)
        count_event(BLOCK_TIMEOUTS);
      if (k == 2)
        schedule_timeout(window);
      rep_limit = 1 << 30;
      while (segment_beats == 0)
        @(posedge clk);
      if (cycle != target)
        fail($sformatf("first beat taken in cycle %0d, the case needs cycle %0d", cycle, target));
      wait_drained();
      expected[BLOCK_TIMEOUTS] += (k > 0) ? 1 : 0;
      expected[RETIRED] += (k > 1) ? 1 : 0;
      expected[SEG_UNKNOWN] += (k > 1) ? 1 : 0;
      expected[BLOCKS_OUT]++;
      expect_counters(expected, $sformatf("with the REP grant %0d cycles after the RX grant", timeout + k));
      check_counters();
    end

    // Retire at a timeout and by a pause, with the timeout first or in the same cycle
    pause_across_timeout(0, 300, 1'b0);
    pause_across_timeout(1, 600, 1'b1);
    pause_across_timeout(2, 1, 1'b0);
    pause_across_timeout(4, 0, 1'b0);
    write_block_timeout(DEFAULT_BLOCK_TIMEOUT);
    write_pause_limit(DEFAULT_PAUSE_LIMIT);

    // Time out a block during a pass, and retire the only entry of the next block at a timeout
    timeout_in_pass(13, 12);
    timeout_retires_member(11);

    // Retire an entry of the next block by a pause, with another entry and alone
    pause_retires_member(5, 6, 1'b0, 1'b0);
    pause_retires_member(7, 0, 1'b1, 1'b1);
  endtask

  // Read STATUS and check the valid bits of two entries against the model and the expected values
  task automatic expect_valid(int entry, bit entry_valid_now, int other, bit other_valid_now, string what);
    logic [31:0] status;
    cfg_read(16'h0003, status);
    if (status[16 + entry] !== entry_valid_now)
      fail($sformatf("STATUS reads %h %s, expected entry %0d %s", status, what, entry,
                     entry_valid_now ? "valid" : "free"));
    if (other >= 0 && status[16 + other] !== other_valid_now)
      fail($sformatf("STATUS reads %h %s, expected entry %0d %s", status, what, other,
                     other_valid_now ? "valid" : "free"));
    if (status[31:16] !== schedule_valid_mask())
      fail($sformatf("STATUS reads %h %s, the model's entry mask is %h", status, what, schedule_valid_mask()));
  endtask

  // Time out a block while one of its entries is in its pass
  // Entry E covers blocks b and b + 1, and entry F covers b and sends nothing. E's segment for b starts its
  // pass 150 cycles before block b times out, so the close retires F alone and E's next segment is used.
  task automatic timeout_in_pass(int entry, int missing);
    int window;
    int id [2];
    int job;
    int expected [COUNTERS];
    longint closes;
    write_block_timeout(1000);
    window = window_done.size();
    $display("[%0.1f ns] block %0d times out during the pass of entry %0d, entry %0d sends nothing", $realtime,
             window, entry, missing);
    queue_rx_random(2 * 128, 2047);
    rx_allowed = 128 * window + 255;
    id[0] = queue_desc(random.descriptor(entry, window, window + 1), window, -1, -1);
    id[1] = queue_desc(random.descriptor(missing, window, window), window, -1, -1);
    job = queue_segment(entry, POINTS, id[0]);
    void'(queue_segment(entry, POINTS, id[0]));
    rep_limit = job;
    while (desc_jobs.size() > 0)
      @(posedge clk);
    for (int c = 0; c < COUNTERS; c++)
      expected[c] = status_count[c];

    // Complete window b with the FFT idle, so that RX(b) is granted five cycles after its last sample
    rx_allowed = 128 * window + 256;
    while (window_done.size() <= window)
      @(posedge clk);
    closes = window_done[window] + 4 + block_timeout_value + 1;
    while (cycle < closes - 150)
      @(posedge clk);
    rep_limit = job + 1;

    // Tell the model of the timeout with the pass still running
    while (cycle < closes + 2)
      @(posedge clk);
    if (rep_index != job || segment_beats < 20 || segment_beats > 230)
      fail($sformatf("segment of entry %0d is not in its pass at the timeout, %0d beats taken", entry, segment_beats));
    schedule_timeout(window);
    expect_valid(entry, 1'b1, missing, 1'b0, "after the timeout");
    cfg_expect(16'h0012, 32'(expected[RETIRED] + 1), "RETIRED after the timeout");
    cfg_expect(16'h0017, 32'(expected[BLOCK_TIMEOUTS] + 1), "BLOCK_TIMEOUTS after the timeout");

    // Let the segment for b + 1 run
    rep_limit = 1 << 30;
    rx_allowed = 1 << 30;
    wait_drained();
    expected[RETIRED]++;
    expected[BLOCK_TIMEOUTS]++;
    expected[BLOCKS_OUT] += 2;
    expect_counters(expected, "after a timeout during a pass");
    check_counters();
    write_block_timeout(DEFAULT_BLOCK_TIMEOUT);
  endtask

  // Close the next block at once when a timeout retires its only entry
  // Entry E covers blocks b and b + 1 and sends nothing. RX(b + 1) is granted before block b times out, so
  // E is in both sets, and the timeout of b must close b + 1 too, long before its own timeout.
  task automatic timeout_retires_member(int entry);
    int window;
    int id;
    int expected [COUNTERS];
    longint limit;
    write_block_timeout(3000);
    window = window_done.size();
    $display("[%0.1f ns] entry %0d for blocks %0d and %0d sends nothing, block %0d times out", $realtime, entry,
             window, window + 1, window);
    queue_rx_random(2 * 128, 2047);
    rx_allowed = 128 * window + 256;
    id = queue_desc(random.descriptor(entry, window, window + 1), window, -1, -1);
    while (desc_jobs.size() > 0)
      @(posedge clk);
    for (int c = 0; c < COUNTERS; c++)
      expected[c] = status_count[c];

    // Complete window b + 1 well before block b times out
    while (window_done.size() <= window)
      @(posedge clk);
    while (cycle < window_done[window] + 2000)
      @(posedge clk);
    rx_allowed = 128 * window + 384;
    while (window_done.size() <= window + 1)
      @(posedge clk);

    // Check that block b + 1 leaves before its own timeout could close it
    limit = window_done[window + 1] + block_timeout_value;
    while (out_blocks_started <= window + 1 && cycle < limit)
      @(posedge clk);
    if (out_blocks_started <= window + 1)
      fail($sformatf("block %0d did not leave before its timeout with its only entry %0d retired", window + 1, entry));
    rx_allowed = 1 << 30;
    wait_drained();
    expect_valid(entry, 1'b0, -1, 1'b0, "after the timeout");
    expected[RETIRED]++;
    expected[BLOCK_TIMEOUTS]++;
    expected[BLOCKS_OUT] += 2;
    expect_counters(expected, "after a timeout that retired the only entry of the next block");
    check_counters();
    write_block_timeout(DEFAULT_BLOCK_TIMEOUT);
  endtask

  // Close the next block once a pause has retired one of its entries
  // Entry E covers blocks b and b + 1, and unless E stands alone so does entry F. RX(b + 1) fixes both sets
  // before E's segment for b starts its pass, and a pause beyond PAUSE_LIMIT then ends that segment and
  // retires E. Block b + 1 must leave once F has had its pass, or at once without F, while E's next segment
  // is held back, so that neither a waiting segment nor the timeout can close it. A new descriptor then
  // takes E, and its segment must be used. With early set, that descriptor is offered at once and takes E
  // at the pause, so E's stale segment must be dropped as unknown rather than taken as the new packet's.
  task automatic pause_retires_member(int entry, int other, bit alone, bit early);
    int window;
    int id [2];
    int fresh;
    int first_job;
    int paused_job;
    int other_job;
    int stale_job;
    int expected [COUNTERS];
    longint limit;
    window = window_done.size();
    if (alone)
      $display("[%0.1f ns] entry %0d alone for blocks %0d and %0d, a pause ends its segment for block %0d",
               $realtime, entry, window, window + 1, window);
    else
      $display("[%0.1f ns] entries %0d and %0d for blocks %0d and %0d, a pause ends the segment of entry %0d for block %0d",
               $realtime, entry, other, window, window + 1, entry, window);

    // Queue both packets, E's stale segment for b + 1 and the new packet of E
    queue_rx_random(5 * 128, 2047);
    rx_allowed = 128 * window + 255;
    id[0] = queue_desc(random.descriptor(entry, window, window + 1), window, -1, -1);
    if (!alone)
      id[1] = queue_desc(random.descriptor(other, window, window + 1), window, -1, -1);
    first_job = rep_jobs.size();
    if (!alone)
      void'(queue_segment(other, POINTS, id[1]));
    paused_job = queue_segment(entry, POINTS, id[0]);
    rep_jobs[paused_job].pause_after = 100;
    rep_jobs[paused_job].pause_cycles = pause_limit_value + 300;
    other_job = alone ? -1 : queue_segment(other, POINTS, id[1]);
    stale_job = queue_segment(entry, POINTS, id[0]);
    fresh = queue_desc(random.descriptor(entry, window + 4, window + 4), window + 4, -1, early ? -1 : stale_job);
    void'(queue_segment(entry, POINTS, fresh));
    rep_limit = first_job;
    while (desc_jobs.size() > 1)
      @(posedge clk);
    for (int c = 0; c < COUNTERS; c++)
      expected[c] = status_count[c];

    // Complete both windows, so that the segments for b start their passes after RX(b + 1)
    rx_allowed = 128 * window + 384;
    while (window_done.size() <= window + 1)
      @(posedge clk);
    wait_cycles(20);
    rep_limit = alone ? stale_job : other_job;
    while (!rep_job_done.exists(paused_job))
      @(posedge clk);
    if (segment_paused_after < 0)
      fail($sformatf("the pause has not ended the segment of entry %0d", entry));
    expect_valid(entry, early, alone ? -1 : other, 1'b1, "after the pause");
    cfg_expect(16'h0012, 32'(expected[RETIRED] + 1), "RETIRED after the pause");
    cfg_expect(16'h0017, 32'(expected[BLOCK_TIMEOUTS]), "BLOCK_TIMEOUTS after the pause");

    // Let F deliver for b + 1 and hold E's stale segment
    rep_limit = stale_job;
    limit = window_done[window + 1] + block_timeout_value;
    while (out_blocks_started <= window + 1 && cycle < limit)
      @(posedge clk);
    if (out_blocks_started <= window + 1)
      fail($sformatf("block %0d did not leave before its timeout with entry %0d retired", window + 1, entry));

    // Send the stale segment, then the new descriptor of E
    rep_limit = stale_job + 1;
    while (!desc_taken_at.exists(fresh))
      @(posedge clk);
    expect_valid(entry, 1'b1, -1, 1'b0, "after the new descriptor");
    rep_limit = 1 << 30;
    rx_allowed = 1 << 30;
    wait_drained();
    expected[PAUSES]++;
    expected[RETIRED]++;
    expected[SEG_UNKNOWN]++;
    expected[BLOCKS_OUT] += 5;
    expect_counters(expected, "after a pause that retired an entry of the next block");
    check_counters();
  endtask

  task automatic test_tables();
    int id [MAX_ENTRIES];
    int order [MAX_ENTRIES];
    int phase_one_jobs;
    int index;
    real angle;
    queue_rx_random(samples_for(9), 2047);

    // Load seven entries over blocks 0 to 4
    for (int e = 0; e < 7; e++)
      id[e] = queue_desc(random.descriptor(e, 0, 4), 0, -1, -1);
    for (int b = 0; b <= 4; b++) begin
      for (int e = 0; e < MAX_ENTRIES; e++)
        order[e] = e;
      shuffle(order, 7);
      for (int i = 0; i < 7; i++)
        void'(queue_segment(order[i], POINTS, id[order[i]]));
    end
    phase_one_jobs = rep_jobs.size();

    // Reuse four entries over blocks 7 and 8
    for (int e = 0; e < 4; e++)
      id[e] = queue_desc(random.descriptor(e, 7, 8), 7, -1, -1);
    for (int b = 7; b <= 8; b++)
      for (int e = 0; e < 4; e++)
        void'(queue_segment((e + b) % 4, POINTS, id[(e + b) % 4]));
    rep_limit = phase_one_jobs;
    rx_allowed = 128 * 7 + 255;
    load_tables();
    tables_ready = 1'b1;

    // Rewrite both tables during replica passes
    while (rep_granted_block_max < 1)
      @(posedge clk);
    $display("[%0.1f ns] rewriting and reading table words during replica passes", $realtime);
    for (int i = 0; i < 40; i++) begin
      index = random.range(0, 255);
      table_write(1'b0, index, table_qw[index]);
      index = random.range(0, 255);
      table_write(1'b1, index, table_dt[index]);
      index = random.range(0, 255);
      table_read(1'b0, index, ~table_qw[index]);
      index = random.range(0, 255);
      table_read(1'b1, index, ~table_dt[index]);
    end

    // Change both tables between blocks 4 and 7
    wait_blocks_started(5);
    $display("[%0.1f ns] changing table contents before block 7", $realtime);
    for (int i = 0; i < 64; i++) begin
      angle = 2.0 * PI * i / 1024.0;
      table_write(1'b0, i, pack_word(round_real(30000.0 * $cos(angle + 0.05)), round_real(30000.0 * $sin(angle + 0.05))));
      table_write(1'b1, 4 * i, pack_word(round_real(32000.0 * $cos(angle - 0.03)), round_real(32000.0 * $sin(angle - 0.03))));
    end
    rep_limit = 1 << 30;
    rx_allowed = 1 << 30;

    // Offer a lone descriptor to the idle block, then another for its busy entry
    wait_drained();
    check_counters();
    descriptor_to_idle_table(1'b0);
    descriptor_to_idle_table(1'b1);
  endtask

  // Offer one descriptor with no window waiting, no segment in progress and the FFT idle
  // The descriptor must reach its entry, so STATUS shows the entry 100 cycles later. With busy_follows
  // set, a second descriptor for the same entry follows 20 cycles after the first is taken and must
  // wait for the REP grant of the first packet's segment.
  task automatic descriptor_to_idle_table(bit busy_follows);
    int window;
    int id;
    int second;
    longint taken;
    logic [31:0] status;
    wait_cycles(3 * POINTS + 100);
    window = window_done.size();
    $display("[%0.1f ns] lone descriptor for entry 0, block %0d, with the FFT idle", $realtime, window);
    id = queue_desc(random.descriptor(0, window, window), window, -1, -1);
    while (!desc_taken_at.exists(id))
      @(posedge clk);
    taken = desc_taken_at[id];
    if (busy_follows) begin
      while (cycle < taken + 20)
        @(posedge clk);
      second = queue_desc(random.descriptor(0, window + 3, window + 3), window + 3, -1, -1);
      while (cycle < taken + 150)
        @(posedge clk);
      if (desc_taken_at.exists(second))
        fail($sformatf("descriptor for busy entry 0 taken %0d cycles after the first", desc_taken_at[second] - taken));
    end else begin
      while (cycle < taken + 100)
        @(posedge clk);
      cfg_read(16'h0003, status);
      if (status[16] !== 1'b1 || status[31:16] !== schedule_valid_mask())
        fail($sformatf("STATUS reads %h 100 cycles after the descriptor was taken, expected entry mask %h",
                       status, schedule_valid_mask()));
    end

    // Complete the packets
    queue_rx_windows(busy_follows ? window + 4 : window + 1);
    void'(queue_segment(0, POINTS, id));
    if (busy_follows)
      void'(queue_segment(0, POINTS, second));
    wait_drained();
    check_counters();
  endtask

  task automatic test_saturation();
    int id [MAX_ENTRIES];
    int phase;
    int delay;

    // Drive full-scale received samples
    for (int n = 0; n < samples_for(4); n++)
      if (n >= 128 && n < 384)
        rx_source.push_back(32'h8000_8000);
      else
        rx_source.push_back(pack_word(random.extreme_lane(), random.extreme_lane()));

    // Load every entry with full-scale replicas
    for (int e = 0; e < entries; e++) begin
      phase = (e % 4) << 16;
      delay = (e % 3 == 0) ? 0 : ((e % 3 == 1) ? 127 : -128);
      id[e] = queue_desc(make_descriptor(e, 1, 2, (e < 6) ? 0 : ((e % 2 == 0) ? 131071 : -131072), phase,
                                         (e % 2 == 0) ? 2047 : -2048, (e % 3 == 0) ? -2048 : 2047, delay),
                         1, -1, -1);
    end
    for (int b = 1; b <= 2; b++)
      for (int e = 0; e < entries; e++) begin
        for (int n = 0; n < POINTS; n++)
          segment_scratch[n] = pack_word(random.extreme_lane(), random.extreme_lane());
        void'(queue_segment_scratch(e, id[e]));
      end
    load_tables();

    // Put full-scale words at index 0 and 1 of both tables
    table_write(1'b0, 0, 32'h8000_8000);
    table_write(1'b0, 1, 32'h8000_7FFF);
    table_write(1'b1, 0, 32'h8000_8000);
    table_write(1'b1, 1, 32'h7FFF_8000);

    // Append four windows on a grid of 8192
    // Products of such samples with the twiddles often end exactly halfway between two
    // integers, which is where round half to even differs from plain rounding.
    for (int n = 0; n < 4 * 128; n++)
      rx_source.push_back(pack_word(8192 * random.range(-2, 2), 8192 * random.range(-2, 2)));
    tables_ready = 1'b1;
  endtask

  // Tones of one packet at time t, in samples
  function automatic void packet_tones(input int packet, input real t, output real re, output real im);
    real frequency [4];
    real amplitude [4];
    real offset [4];
    if (packet == 0) begin
      frequency = '{0.031, -0.072, 0.113, -0.18};
      amplitude = '{500.0, 350.0, 280.0, 200.0};
      offset = '{0.3, 1.1, 2.0, 4.0};
    end else begin
      frequency = '{0.05, -0.11, 0.2, 0.0};
      amplitude = '{420.0, 350.0, 250.0, 0.0};
      offset = '{2.5, 0.7, 5.1, 0.0};
    end
    re = 0.0;
    im = 0.0;
    for (int i = 0; i < 4; i++) begin
      re += amplitude[i] * $cos(2.0 * PI * frequency[i] * t + offset[i]);
      im += amplitude[i] * $sin(2.0 * PI * frequency[i] * t + offset[i]);
    end
  endfunction

  task automatic test_span();
    descriptor_t desc [2];
    int id [2];
    real tau [2];
    real gain_re [2];
    real gain_im [2];
    real theta;
    real tone_re;
    real tone_im;
    real mixed_re;
    real mixed_im;
    real sum_re_value;
    real sum_im_value;
    real ratio_db;
    int first [2];
    int last [2];
    int checked [3];

    // Describe a spanning packet and a late one
    desc[0] = make_descriptor(0, 1, 5, 40000, 12345, 700, -300, 64);
    desc[1] = make_descriptor(1, 3, 5, -30000, 200000, -400, 600, -40);
    for (int p = 0; p < 2; p++) begin
      tau[p] = real'($signed(desc[p].delay)) / 128.0;
      gain_re[p] = real'($signed(desc[p].gain_i)) / 1024.0;
      gain_im[p] = real'($signed(desc[p].gain_q)) / 1024.0;
      first[p] = int'(desc[p].first);
      last[p] = int'(desc[p].last);
    end

    // Generate the received signal in floating point
    for (int m = 0; m < samples_for(7); m++) begin
      sum_re_value = 0.0;
      sum_im_value = 0.0;
      for (int p = 0; p < 2; p++)
        if (m >= 128 * first[p] && m < 128 * last[p] + POINTS) begin
          packet_tones(p, real'(m) - tau[p], tone_re, tone_im);
          theta = real'(desc[p].phase) / 262144.0
                  + real'($signed(desc[p].doppler)) * (real'(m) - tau[p] - 128.0 * first[p]) / 16777216.0;
          mixed_re = tone_re * gain_re[p] - tone_im * gain_im[p];
          mixed_im = tone_re * gain_im[p] + tone_im * gain_re[p];
          sum_re_value += mixed_re * $cos(2.0 * PI * theta) - mixed_im * $sin(2.0 * PI * theta);
          sum_im_value += mixed_re * $sin(2.0 * PI * theta) + mixed_im * $cos(2.0 * PI * theta);
        end
      rx_source.push_back(pack_word(round_real(sum_re_value), round_real(sum_im_value)));
    end

    // Queue descriptors and segments block by block
    id[0] = queue_desc(desc[0], 1, -1, -1);
    id[1] = queue_desc(desc[1], 4, 3, -1);
    for (int b = 1; b <= 5; b++)
      for (int p = 0; p < 2; p++)
        if (b >= first[p] && b <= last[p]) begin
          for (int n = 0; n < POINTS; n++) begin
            packet_tones(p, real'(128 * b + n), tone_re, tone_im);
            segment_scratch[n] = pack_word(round_real(tone_re), round_real(tone_im));
          end
          void'(queue_segment_scratch(p, id[p]));
        end
    load_tables();
    tables_ready = 1'b1;
    wait_drained();

    // Check residual power where every packet on air is subtracted
    checked = '{1, 4, 5};
    foreach (checked[i]) begin
      ratio_db = 10.0 * $log10(residual_power[checked[i]] / received_power[checked[i]]);
      $display("[%0.1f ns] block %0d residual %0.1f dB below the received power", $realtime, checked[i], -ratio_db);
      if (ratio_db > -20.0)
        fail($sformatf("block %0d residual is only %0.1f dB below the received power", checked[i], -ratio_db));
    end
    if (status_count[SEG_LATE] != 1)
      fail("the late packet did not lose exactly its first segment");

    // Reuse entries that a timeout has retired
    retired_entry_reuse(1'b0);
    retired_entry_reuse(1'b1);
    retired_entry_short(7);
    timeouts_in_one_cycle(2, 3);
  endtask

  // Wait until RETIRED reads a count
  task automatic wait_retired(int count);
    logic [31:0] value;
    longint limit;
    limit = cycle + WAIT_LIMIT;
    cfg_read(16'h0012, value);
    while (value != 32'(count)) begin
      if (cycle > limit)
        abort_run($sformatf("hang waiting for RETIRED to reach %0d", count));
      cfg_read(16'h0012, value);
    end
  endtask

  // Check the model's counters against a directed part's values, before check_counters reads them
  function automatic void expect_model_counters(input int expected [COUNTERS], input string what);
    for (int c = 0; c < COUNTERS; c++)
      if (status_count[c] != expected[c])
        fail($sformatf("counter %0d is %0d %s, expected %0d", c, status_count[c], what, expected[c]));
  endfunction

  // Check that a block cancelled exactly
  function automatic void expect_cancelled(int block);
    if (residual_power[block] != 0.0)
      fail($sformatf("block %0d residual power is %0.0f, expected 0", block, residual_power[block] / KEPT));
  endfunction

  // Reuse an entry whose packet a timeout retired before its late segments come
  // Entry 2 carries P1 on blocks b + 2 to b + 5, then P2 on b + 8 and b + 9, whose descriptor waits on desc_
  // behind P1. Entry 5 carries Q on b + 3 to b + 6. Block b + 3 times out before P1 sends its segment for it,
  // which retires both entries and lets P2 take entry 2. The rest of P1 and Q must be dropped as unknown,
  // and P2's segments, which equal the received windows at unit gain, must cancel b + 8 and b + 9 exactly.
  // Window b + 3 completes with the FFT idle, so that its RX grant and the timeout fall in known cycles.
  // With paced set, window b + 7 waits until P2's first segment is on rep_.
  task automatic retired_entry_reuse(bit paced);
    int base;
    int p1;
    int q;
    int p2;
    int held;
    int p2_job;
    int expected [COUNTERS];
    longint closes;
    longint limit;
    base = window_done.size();
    $display("[%0.1f ns] entry 2 for blocks %0d to %0d and then %0d to %0d, entry 5 for %0d to %0d, block %0d times out%s",
             $realtime, base + 2, base + 5, base + 8, base + 9, base + 3, base + 6, base + 3,
             paced ? $sformatf(", window %0d held for P2's first segment", base + 7) : "");
    write_block_timeout(3000);
    for (int c = 0; c < COUNTERS; c++)
      expected[c] = status_count[c];

    // Queue the packets, the segments of P2 taken from the received windows
    queue_rx_windows(base + 11);
    p1 = queue_desc(random.descriptor(2, base + 2, base + 5), base + 2, -1, -1);
    q = queue_desc(random.descriptor(5, base + 3, base + 6), base + 3, -1, -1);
    p2 = queue_desc(make_descriptor(2, base + 8, base + 9, 0, 0, 1024, 0, 0), base + 8, -1, -1);
    void'(queue_segment(2, POINTS, p1));
    held = queue_segment(2, POINTS, p1);
    void'(queue_segment(5, POINTS, q));
    void'(queue_segment(2, POINTS, p1));
    void'(queue_segment(5, POINTS, q));
    void'(queue_segment(2, POINTS, p1));
    void'(queue_segment(5, POINTS, q));
    void'(queue_segment(5, POINTS, q));
    p2_job = rep_jobs.size();
    for (int b = base + 8; b <= base + 9; b++) begin
      for (int n = 0; n < POINTS; n++)
        segment_scratch[n] = rx_source[128 * b + n];
      void'(queue_segment_scratch(2, p2));
    end

    // Complete window b + 3 once block b + 2 has left and the FFT has fallen idle
    rep_limit = held;
    rx_allowed = 128 * (base + 3) + 255;
    wait_blocks_done(base + 3);
    wait_cycles(3 * POINTS);
    rx_allowed = paced ? 128 * (base + 6) + 255 : 1 << 30;
    while (window_done.size() <= base + 3)
      @(posedge clk);
    closes = window_done[base + 3] + 4 + block_timeout_value + 1;

    // Tell the model of the timeout before P2 can take entry 2
    while (cycle < closes - 1)
      @(posedge clk);
    schedule_timeout(base + 3);

    // Send P1's segment for block b + 3 just after the timeout has retired both entries
    while (cycle < closes + 2)
      @(posedge clk);
    rep_limit = 1 << 30;
    cfg_expect(16'h0012, 32'(expected[RETIRED] + 2), $sformatf("RETIRED after block %0d timed out", base + 3));

    // Hold window b + 7 until rep_ has taken a beat of P2's first segment
    if (paced) begin
      limit = cycle + 20000;
      while ((rep_index < p2_job || (rep_index == p2_job && segment_beats == 0)) && cycle < limit)
        @(posedge clk);
      if (rep_index < p2_job || (rep_index == p2_job && segment_beats == 0))
        fail($sformatf("P2's first segment was not taken with window %0d held", base + 7));
      else if (window_done.size() > base + 7)
        fail($sformatf("window %0d completed before P2's first segment", base + 7));
      rx_allowed = 1 << 30;
    end
    wait_drained();

    expect_cancelled(base + 8);
    expect_cancelled(base + 9);
    expected[SEG_UNKNOWN] += 7;
    expected[RETIRED] += 2;
    expected[BLOCK_TIMEOUTS]++;
    expected[BLOCKS_OUT] += 11;
    expect_model_counters(expected, "after the reuse of a retired entry");
    check_counters();
    write_block_timeout(DEFAULT_BLOCK_TIMEOUT);
  endtask

  // Reuse an entry whose retired packet never sends the rest of its segments
  // Entry E carries A on blocks v and v + 1 and sends only its first segment, so block v + 1 times out and E
  // still owes one segment. B on v + 4 then loses its only segment, block v + 4 times out, and E owes one
  // segment again. One segment more for E clears that, and C on v + 7 must cancel exactly.
  task automatic retired_entry_short(int entry);
    int base;
    int packet;
    int expected [COUNTERS];
    base = window_done.size();
    $display("[%0.1f ns] entry %0d for blocks %0d and %0d sends one segment, then takes blocks %0d and %0d",
             $realtime, entry, base, base + 1, base + 4, base + 7);
    write_block_timeout(1000);
    for (int c = 0; c < COUNTERS; c++)
      expected[c] = status_count[c];
    queue_rx_windows(base + 8);

    // Send A's first segment and let block v + 1 time out
    rx_allowed = 128 * (base + 2) + 255;
    packet = queue_desc(random.descriptor(entry, base, base + 1), base, -1, -1);
    void'(queue_segment(entry, POINTS, packet));
    wait_retired(expected[RETIRED] + 1);
    schedule_timeout(base + 1);

    // Send B, whose segment must be dropped, and let block v + 4 time out
    packet = queue_desc(make_descriptor(entry, base + 4, base + 4, 0, 0, 1024, 0, 0), base + 4, -1, -1);
    for (int n = 0; n < POINTS; n++)
      segment_scratch[n] = rx_source[128 * (base + 4) + n];
    void'(queue_segment_scratch(entry, packet));
    rx_allowed = 128 * (base + 5) + 255;
    wait_retired(expected[RETIRED] + 2);
    schedule_timeout(base + 4);
    cfg_expect(16'h0010, 32'(expected[SEG_UNKNOWN] + 1), "SEG_UNKNOWN after B's segment");

    // Send one segment more, then C
    packet = queue_desc(make_descriptor(entry, base + 7, base + 7, 0, 0, 1024, 0, 0), base + 7, -1, -1);
    void'(queue_segment(entry, POINTS, packet));
    for (int n = 0; n < POINTS; n++)
      segment_scratch[n] = rx_source[128 * (base + 7) + n];
    void'(queue_segment_scratch(entry, packet));
    rx_allowed = 1 << 30;
    wait_drained();

    expect_cancelled(base + 7);
    expected[SEG_UNKNOWN] += 2;
    expected[RETIRED] += 2;
    expected[BLOCK_TIMEOUTS] += 2;
    expected[BLOCKS_OUT] += 8;
    expect_model_counters(expected, "after the reuse of an entry that was owed a segment");
    check_counters();
    write_block_timeout(DEFAULT_BLOCK_TIMEOUT);
  endtask

  // Time out both open blocks in one cycle
  // Entry A covers block b and entry B block b + 1, and neither sends. Both blocks stay open under the
  // largest BLOCK_TIMEOUT until 3,000 cycles after window b + 1, so lowering it to 200 closes them together.
  task automatic timeouts_in_one_cycle(int first_entry, int second_entry);
    int window;
    int expected [COUNTERS];
    write_block_timeout(16'hFFFF);
    window = window_done.size();
    $display("[%0.1f ns] entries %0d and %0d for blocks %0d and %0d send nothing, both blocks time out together",
             $realtime, first_entry, second_entry, window, window + 1);
    queue_rx_random(2 * 128, 2047);
    void'(queue_desc(random.descriptor(first_entry, window, window), window, -1, -1));
    void'(queue_desc(random.descriptor(second_entry, window + 1, window + 1), window + 1, -1, -1));
    for (int c = 0; c < COUNTERS; c++)
      expected[c] = status_count[c];

    // Lower the timeout below the time that both blocks have been open
    while (window_done.size() <= window + 1)
      @(posedge clk);
    while (cycle < window_done[window + 1] + 3000)
      @(posedge clk);
    write_block_timeout(200);
    schedule_timeout(window);
    schedule_timeout(window + 1);
    cfg_expect(16'h0012, 32'(expected[RETIRED] + 2), "RETIRED after two timeouts in one cycle");
    cfg_expect(16'h0017, 32'(expected[BLOCK_TIMEOUTS] + 2), "BLOCK_TIMEOUTS after two timeouts in one cycle");
    wait_drained();
    expected[RETIRED] += 2;
    expected[BLOCK_TIMEOUTS] += 2;
    expected[BLOCKS_OUT] += 2;
    expect_counters(expected, "after two timeouts in one cycle");
  endtask

  task automatic test_burst();
    int id [MAX_ENTRIES];
    logic [31:0] status;
    int reused;
    int order [MAX_ENTRIES];
    queue_rx_random(samples_for(8), 2047);

    // Cover blocks 2 to 5, with entry 0 used twice
    id[0] = queue_desc(random.descriptor(0, 2, 2), 2, -1, -1);
    for (int e = 1; e < entries; e++)
      id[e] = queue_desc(random.descriptor(e, 2, 5), 2, -1, -1);
    reused = queue_desc(random.descriptor(0, 5, 6), 5, -1, -1);
    for (int b = 2; b <= 6; b++) begin
      for (int e = 0; e < MAX_ENTRIES; e++)
        order[e] = e;
      shuffle(order, entries);
      for (int i = 0; i < entries; i++)
        if (order[i] == 0) begin
          if (b == 2)
            void'(queue_segment(0, POINTS, id[0]));
          else if (b >= 5)
            void'(queue_segment(0, POINTS, reused));
        end else if (b <= 5)
          void'(queue_segment(order[i], POINTS, id[order[i]]));
    end

    // Hold out_ until the received side backs up
    out_hold = 1'b1;
    rx_stall_longest = 0;
    load_tables();
    tables_ready = 1'b1;
    wait_cycles(2000);

    // Read STATUS while the received side waits for its banks
    cfg_read(16'h0003, status);
    wait_cycles(1000);
    if (rx_stall_longest < 1000)
      fail("rx_tready showed no backpressure while out_ was held");
    out_hold = 1'b0;
    $display("[%0.1f ns] out_tready released for the burst", $realtime);
    wait_drained();
    if (status_count[RETIRED] != 0 || status_count[BLOCK_TIMEOUTS] != 0)
      fail("a replica was not subtracted in the burst");
  endtask

  task automatic test_random();
    int windows;
    int used;
    int order [MAX_ENTRIES];
    int first;
    int last;
    int packet_count;
    int packet_entry [$];
    int packet_first [$];
    int packet_last [$];
    int packet_desc [$];
    int just_in_time [$];
    int segment_packet [$];
    int segment_block_of [$];
    int covering [$];
    int pick;
    int index;
    logic [31:0] value;
    windows = 12;
    used = 6;
    rx_mode = RATE_RANDOM;
    rx_gap_percent = 20;
    rep_gap_percent = 2;
    rep_gap_max = 8;
    desc_gap_max = 20;
    out_random = 1'b1;
    out_ready_percent = 75;
    queue_rx_random(samples_for(windows), 2047);

    // Draw packets per entry with the reuse gap
    for (int e = 0; e < MAX_ENTRIES; e++)
      order[e] = e;
    shuffle(order, entries);
    for (int i = 0; i < used; i++) begin
      first = random.range(1, 3);
      while (first <= windows - 2) begin
        last = first + random.range(0, 2);
        if (last > windows - 2)
          last = windows - 2;
        packet_entry.push_back(order[i]);
        packet_first.push_back(first);
        packet_last.push_back(last);
        first = last + 3 + random.range(0, 2);
      end
    end
    packet_count = packet_entry.size();

    // Plan segments in block-major order
    for (int b = 0; b < windows; b++) begin
      covering.delete();
      for (int p = 0; p < packet_count; p++)
        if (b >= packet_first[p] && b <= packet_last[p])
          covering.push_back(p);
      while (covering.size() > 0) begin
        pick = random.range(0, covering.size() - 1);
        segment_packet.push_back(covering[pick]);
        segment_block_of.push_back(b);
        covering.delete(pick);
      end
    end

    // Hold some descriptors until the segment ahead of their first one is sent
    for (int p = 0; p < packet_count; p++) begin
      packet_desc.push_back(-1);
      just_in_time.push_back(-1);
      foreach (segment_packet[i])
        if (segment_packet[i] == p) begin
          if (i > 0 && segment_block_of[i - 1] < packet_first[p] && random.range(0, 1) == 1)
            just_in_time[p] = rep_jobs.size() + i - 1;
          break;
        end
    end

    // Queue descriptors in order of first block, then the segments
    for (int b = 0; b < windows; b++)
      for (int p = 0; p < packet_count; p++)
        if (packet_first[p] == b)
          packet_desc[p] = queue_desc(random.descriptor(packet_entry[p], packet_first[p], packet_last[p]),
                                      packet_first[p], -1, just_in_time[p]);
    foreach (segment_packet[i])
      void'(queue_segment(packet_entry[segment_packet[i]], POINTS, packet_desc[segment_packet[i]]));
    $display("[%0.1f ns] %0d packets on %0d entries over %0d windows", $realtime, packet_count, used, windows);
    load_tables();
    write_block_timeout(30000);
    write_pause_limit(300);
    tables_ready = 1'b1;

    // Mix register traffic into the run
    while (out_blocks_done < windows - 2) begin
      case (random.range(0, 3))
        0: cfg_expect(16'h0000, {16'h5253, 8'h01, 8'(entries)}, "ID");
        1: cfg_expect(16'h0001, 32'd30000, "BLOCK_TIMEOUT");
        2: begin
          index = random.range(0, 255);
          if (random.range(0, 1) == 1)
            table_write(1'b1, index, table_dt[index]);
          else
            table_write(1'b0, index, table_qw[index]);
        end
        default: cfg_read(16'h0003 + 16'(random.range(0, 1) * 16'h0013), value);
      endcase
      wait_cycles(random.range(50, 1500));
    end
  endtask

  // Send a queued segment so that its first beat is taken in the given cycle
  task automatic send_segment_at(int job, longint target);
    while (cycle < target - 3)
      @(posedge clk);
    rep_limit = job + 1;
    while (segment_beats == 0)
      @(posedge clk);
    if (cycle != target)
      fail($sformatf("first beat taken in cycle %0d, the case needs cycle %0d", cycle, target));
    while (!rep_job_done.exists(job))
      @(posedge clk);
  endtask

  // Run on the reset values of BLOCK_TIMEOUT and PAUSE_LIMIT, which no write changes
  // Windows complete with the FFT idle, so the RX pass is granted five cycles after the last sample of the
  // window and the REP pass four cycles after the first beat of a segment of another entry.
  task automatic test_reset_values();
    int window;
    int id;
    int late_job;
    int edge_job;
    int paused_job;
    longint rx_granted;
    longint target;
    rx_mode = RATE_NOMINAL;

    // Read each register in the first core cycle after a core reset
    $display("[%0.1f ns] core reset with a read of BLOCK_TIMEOUT waiting", $realtime);
    reset_cycles_left = 20;
    wait (in_core_reset);
    fork
      cfg_expect(16'h0001, 32'(DEFAULT_BLOCK_TIMEOUT), "BLOCK_TIMEOUT in the first core cycle after a core reset");
    join_none
    wait (!in_core_reset);
    wait (cfg_finished == cfg_issued);
    $display("[%0.1f ns] core reset with a read of PAUSE_LIMIT waiting", $realtime);
    reset_cycles_left = 20;
    wait (in_core_reset);
    fork
      cfg_expect(16'h0002, 32'(DEFAULT_PAUSE_LIMIT), "PAUSE_LIMIT in the first core cycle after a core reset");
    join_none
    wait (!in_core_reset);
    wait (cfg_finished == cfg_issued);

    // Queue a late segment, a segment at the timeout and a paused segment, one block each
    // A core reset keeps the tables, so a run that has loaded them goes on without loading them again.
    queue_rx_random(samples_for(2), 2047);
    if (!tables_ready) begin
      queue_rx_random(samples_for(14), 2047);
      load_tables();
      tables_ready = 1'b1;
    end
    window = window_done.size() + 1;
    queue_rx_windows(window + 4);
    id = queue_desc(random.descriptor(2, window, window), window, -1, -1);
    late_job = queue_segment(2, POINTS, id);
    id = queue_desc(random.descriptor(5, window + 1, window + 1), window + 1, -1, -1);
    edge_job = queue_segment(5, POINTS, id);
    id = queue_desc(random.descriptor(4, window + 2, window + 2), window + 2, -1, -1);
    paused_job = queue_segment(4, POINTS, id);
    rep_jobs[paused_job].pause_after = 100;
    rep_jobs[paused_job].pause_cycles = SHORT_PAUSE;
    rep_jobs[paused_job].pause_ends = 0;
    rep_limit = late_job;
    while (window_done.size() <= window)
      @(posedge clk);
    rx_granted = window_done[window] + 4;
    $display("[%0.1f ns] block %0d open, its segment of entry 2 due %0d cycles after its RX grant", $realtime,
             window, LATE_SEGMENT_DELAY);

    // Reset the configuration side while the block waits
    while (cycle < rx_granted + 2000)
      @(posedge clk);
    $display("[%0.1f ns] cfg reset with block %0d open", $realtime, window);
    cfg_reset_now(4);
    cfg_expect(16'h0001, 32'(DEFAULT_BLOCK_TIMEOUT), "BLOCK_TIMEOUT in the first cfg cycle after a cfg reset");
    cfg_expect(16'h0002, 32'(DEFAULT_PAUSE_LIMIT), "PAUSE_LIMIT after a cfg reset");

    // Send the late segment, which its block must still take
    send_segment_at(late_job, rx_granted + LATE_SEGMENT_DELAY - 4);
    cfg_expect(16'h0017, 32'd0, $sformatf("BLOCK_TIMEOUTS with a REP grant %0d cycles after the RX grant",
                                         LATE_SEGMENT_DELAY));
    cfg_expect(16'h0012, 32'd0, "RETIRED after the late segment");
    cfg_expect(16'h0010, 32'd0, "SEG_UNKNOWN after the late segment");

    // Send the next block's segment so that its REP pass is granted BLOCK_TIMEOUT cycles after its RX grant
    // Window b + 2 completes in the same cycle at the nominal sample rate, and its RX pass waits for INV(b).
    rx_granted = window_done[window + 1] + 4;
    target = rx_granted + DEFAULT_BLOCK_TIMEOUT - 4;
    $display("[%0.1f ns] block %0d open, its segment of entry 5 due %0d cycles after its RX grant", $realtime,
             window + 1, DEFAULT_BLOCK_TIMEOUT);
    send_segment_at(edge_job, target);
    cfg_expect(16'h0017, 32'd0, $sformatf("BLOCK_TIMEOUTS with a REP grant %0d cycles after the RX grant",
                                         DEFAULT_BLOCK_TIMEOUT));
    cfg_expect(16'h0012, 32'd0, "RETIRED after the segment at the timeout");

    // Pause twice in the last segment, the second time with one beat left in the intake buffer
    rep_limit = paused_job + 1;
    while (rep_index < paused_job || rep_beat < 180)
      @(posedge clk);
    rep_pause_left = SHORT_PAUSE;
    $display("[%0.1f ns] second pause of %0d cycles in the segment of entry 4 for block %0d", $realtime,
             SHORT_PAUSE, window + 2);
    while (!rep_job_done.exists(paused_job))
      @(posedge clk);
    wait_cycles(20);
    cfg_expect(16'h0014, 32'd0, $sformatf("PAUSES after two pauses of %0d cycles", SHORT_PAUSE));
    cfg_expect(16'h0012, 32'd0, "RETIRED after two pauses");
  endtask

  // Note whether a request rises inside a core reset
  bit cfg_request_in_reset;

  always @(posedge cfg_req)
    cfg_request_in_reset = rst_n === 1'b0 && reset_edges >= 3;

  // Post a write while rst_n is low, so that it waits through the core reset
  // The written register must keep the value, and the other one its reset value.
  task automatic write_through_core_reset(input logic [15:0] address, input int value, input string name,
                                          input logic [15:0] other_address, input int other_value,
                                          input string other_name);
    logic [31:0] data;
    bit completed;
    $display("[%0.1f ns] core reset with a write of %0d to %s waiting", $realtime, value, name);
    reset_cycles_left = 20;
    wait (in_core_reset);
    cfg_access(1'b1, address, 32'(value), data, completed);
    if (!cfg_request_in_reset)
      fail($sformatf("write to %s requested outside the core reset, the case needs it inside", name));
    if (!completed)
      fail($sformatf("write to %s waiting through a core reset not acknowledged", name));
    else if (data !== 32'h0)
      fail($sformatf("cfg_rdata reads %h with the acknowledge of a write to %s, expected 0", data, name));
    if (address == 16'h0001)
      block_timeout_value = value;
    else
      pause_limit_value = value;

    // Read back both registers
    cfg_expect(address, 32'(value), $sformatf("%s written through a core reset", name));
    cfg_expect(other_address, 32'(other_value), $sformatf("%s not written since the core reset", other_name));
  endtask

  task automatic test_reset_writes();
    write_through_core_reset(16'h0001, WRITTEN_BLOCK_TIMEOUT, "BLOCK_TIMEOUT", 16'h0002, DEFAULT_PAUSE_LIMIT,
                             "PAUSE_LIMIT");
    write_through_core_reset(16'h0002, WRITTEN_PAUSE_LIMIT, "PAUSE_LIMIT", 16'h0001, DEFAULT_BLOCK_TIMEOUT,
                             "BLOCK_TIMEOUT");
  endtask

  // Clocks

  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    wait (started);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
    join
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Count clock edges inside a core reset
  int reset_edges;

  always @(posedge clk) begin
    if (rst_n === 1'b1)
      reset_edges <= 0;
    else
      reset_edges <= reset_edges + 1;
  end

  // Core-side cycle loop with watchdog
  initial begin
    wait (started);
    forever begin
      @(negedge clk);
      if (cycle > max_cycles)
        abort_run("watchdog expired");
      drive_core();
      #(period_ns / 8.0);
      sample_core();
    end
  end

  // Register port master
  initial begin
    cfg_op_t op;
    int resets_at_start;
    int waited;
    logic [31:0] data;
    bit completed;
    wait (started);
    forever begin
      while (cfg_ops.size() == 0 || cfg_rst_n !== 1'b1)
        @(negedge cfg_clk);
      op = cfg_ops.pop_front();
      resets_at_start = cfg_resets;
      data = 'x;
      completed = 1'b0;

      // Wait for the previous acknowledge to fall
      waited = 0;
      while (cfg_ack !== 1'b0 && cfg_resets == resets_at_start) begin
        @(negedge cfg_clk);
        waited++;
        if (waited > CFG_WAIT_LIMIT)
          abort_run("cfg_ack stays high with no request");
      end

      // Raise the request and wait for the acknowledge
      if (cfg_resets == resets_at_start) begin
        cfg_we = op.write;
        cfg_addr = op.address;
        cfg_wdata = op.data;
        cfg_req = 1'b1;
        cfg_acks_this_request = 0;
        waited = 0;
        do begin
          @(negedge cfg_clk);
          waited++;
          if (waited > CFG_WAIT_LIMIT)
            abort_run($sformatf("no cfg_ack for the access to address %h", op.address));
        end while (cfg_ack !== 1'b1 && cfg_resets == resets_at_start);
      end

      // Drop the request and wait for the acknowledge to fall
      if (cfg_resets == resets_at_start) begin
        data = cfg_rdata;
        completed = 1'b1;
        if (!op.hold) begin
          cfg_req = 1'b0;
          waited = 0;
          do begin
            @(negedge cfg_clk);
            waited++;
            if (waited > CFG_WAIT_LIMIT)
              abort_run($sformatf("cfg_ack stays high after the access to address %h", op.address));
          end while (cfg_ack !== 1'b0 && cfg_resets == resets_at_start);
          completed = cfg_resets == resets_at_start;
        end
      end
      cfg_results[cfg_finished] = data;
      cfg_completed[cfg_finished] = completed;
      cfg_finished++;
    end
  end

  // Register port monitor
  realtime cfg_request_time;
  realtime core_reset_time;

  always @(posedge cfg_clk) begin
    if (cfg_req === 1'b1 && cfg_req_at_edge !== 1'b1)
      cfg_request_time = $realtime;
    cfg_req_at_edge <= cfg_req;
    cfg_rise_time = $realtime;
  end

  always @(negedge rst_n)
    core_reset_time = $realtime;

  initial begin
    wait (started);
    forever begin
      @(negedge cfg_clk);
      #(cfg_period_ns / 8.0);
      if (checks_armed && cfg_rst_n === 1'b1) begin
        if ($isunknown(cfg_ack))
          fail("cfg_ack is unknown");
        if (cfg_ack === 1'b1 && cfg_ack_prev === 1'b0) begin
          // An access acknowledged just before a core reset keeps its acknowledge, which can cross while rst_n
          // is low. A request sampled less than two clk cycles before rst_n fell can't have been performed.
          if (rst_n !== 1'b1 && cfg_request_time > core_reset_time - 2.0 * period_ns)
            fail("cfg_ack rose while rst_n is low for a request that the core could not take before the reset");
          if (cfg_req_at_edge !== 1'b1)
            fail("cfg_ack rose with no request");
          else if (cfg_acks_this_request > 0)
            fail("one request acknowledged twice");
          cfg_acks_this_request++;
        end
      end
      cfg_ack_prev = cfg_ack;
    end
  end

  // Run sequence
  initial begin
    logic [31:0] id_value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = DEFAULT_PERIOD_NS;
    if (!$value$plusargs("sample_interval=%d", sample_interval))
      sample_interval = NOMINAL_INTERVAL;
    cfg_period_ns = 10.0;
    random = new(seed * 32'h9E37_79B9 + 32'(test_name.len()) * 32'h85EB_CA6B);
    foreach (test_name[i])
      void'(random.range(0, int'(test_name[i])));

    // Settle every variable before the clocks start
    cycle = 0;
    run_ready = 1'b0;
    test_index = -1;
    max_cycles = 400000;
    error_count = 0;
    checks_armed = 1'b0;
    timeouts_allowed = 1'b0;
    tables_ready = 1'b0;
    reset_cycles_left = 0;
    in_core_reset = 1'b0;
    rx_mode = RATE_FULL;
    rx_gap_percent = 0;
    rx_stall_run = 0;
    rx_stall_longest = 0;
    desc_next_id = 0;
    desc_gap_max = 0;
    rep_gap_percent = 0;
    rep_gap_max = 1;
    out_hold = 1'b0;
    out_random = 1'b0;
    out_ready_percent = 100;
    out_hold_left = 0;
    out_mismatches = 0;
    latency_max = 0;
    entries = 14;
    cfg_issued = 0;
    cfg_finished = 0;
    cfg_resets = 0;
    cfg_acks_this_request = 0;
    cfg_ack_prev = 1'b0;
    cfg_req_at_edge = 1'b0;
    for (int i = 0; i < POINTS; i++) begin
      table_qw[i] = '0;
      table_dt[i] = '0;
    end
    clear_core_state();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    out_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("[0 ns] run %s, seed %0d, clk period %0.3f ns, nominal sample interval %0d cycles", test_name, seed,
             period_ns, sample_interval);
    started = 1'b1;

    // Reset both domains
    repeat (5)
      @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8)
      @(negedge clk);
    checks_armed = 1'b1;

    // Identify the block
    cfg_read(16'h0000, id_value);
    if (id_value[31:8] !== 24'h525301 || id_value[7:0] < 10 || id_value[7:0] > 16)
      abort_run($sformatf("ID reads %h", id_value));
    entries = int'(id_value[7:0]);
    schedule_reset(entries);
    cfg_expect(16'h0001, 32'(DEFAULT_BLOCK_TIMEOUT), "BLOCK_TIMEOUT");
    cfg_expect(16'h0002, 32'(DEFAULT_PAUSE_LIMIT), "PAUSE_LIMIT");

    case (test_name)
      "workload": test_index = 0;
      "latency": test_index = 1;
      "core_reset": test_index = 2;
      "cfg_reset": test_index = 3;
      "banks": test_index = 4;
      "ordering": test_index = 5;
      "pause": test_index = 6;
      "tables": test_index = 7;
      "saturation": test_index = 8;
      "span": test_index = 9;
      "burst": test_index = 10;
      "random": test_index = 11;
      "reset_values": test_index = 12;
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    run_ready = 1'b1;
  end

  // Runs, one process each
  initial begin
    wait (run_ready && test_index == 0);
    test_workload();
    finish_run();
  end

  initial begin
    wait (run_ready && test_index == 1);
    test_latency();
    if ($test$plusargs("reset_values")) begin
      wait_drained();
      check_counters();
      test_reset_values();
      wait_drained();
      check_counters();
      test_reset_writes();
    end
    finish_run();
  end

  initial begin
    wait (run_ready && test_index == 2);
    test_core_reset();
    finish_run();
  end

  initial begin
    wait (run_ready && test_index == 3);
    test_cfg_reset();
    finish_run();
  end

  initial begin
    wait (run_ready && test_index == 4);
    test_banks();
    finish_run();
  end

  initial begin
    wait (run_ready && test_index == 5);
    test_ordering();
    finish_run();
  end

  initial begin
    wait (run_ready && test_index == 6);
    test_pause();
    finish_run();
  end

  initial begin
    wait (run_ready && test_index == 7);
    test_tables();
    finish_run();
  end

  initial begin
    wait (run_ready && test_index == 8);
    test_saturation();
    finish_run();
  end

  initial begin
    wait (run_ready && test_index == 9);
    test_span();
    finish_run();
  end

  initial begin
    wait (run_ready && test_index == 10);
    test_burst();
    finish_run();
  end

  initial begin
    wait (run_ready && test_index == 11);
    test_random();
    finish_run();
  end

  initial begin
    wait (run_ready && test_index == 12);
    test_reset_values();
    wait_drained();
    check_counters();
    test_reset_writes();
    finish_run();
  end

endmodule
