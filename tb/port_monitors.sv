// Port rule monitors

`timescale 1ns/1ps

module port_monitors (
  input logic        clk,
  input logic        rst_n,
  input logic        cfg_clk,
  input logic        cfg_rst_n,
  input logic        rx_tvalid,
  input logic        rx_tready,
  input logic        rep_tvalid,
  input logic        rep_tready,
  input logic        rep_tlast,
  input logic        desc_valid,
  input logic        desc_ready,
  input logic        out_tvalid,
  input logic        out_tready,
  input logic        cfg_req,
  input logic        cfg_we,
  input logic [15:0] cfg_addr,
  input logic        cfg_ack,
  input logic [31:0] cfg_rdata
);

  localparam int ACK_EDGE = 4;
  localparam int RESET_ACK_CLK_EDGE = 6;
  localparam int RESET_ACK_EDGE = 3;
  localparam real CROSSING_WINDOW_NS = 0.05;
  localparam int INTAKE_BEATS = 8;
  localparam int SKID_SAMPLES = 16;
  localparam int LONG_STALL = 600;

  int failures;
  bit verbose;

  initial begin
    failures = 0;
    verbose = $test$plusargs("verbose");
  end

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("ERROR at %0.1f ns: port rule: %s", $realtime, text);
  endfunction

  // Stream handshakes, sampled at the core clock edge

  logic [1:0] rx_valid_history;
  logic [1:0] rep_valid_history;
  logic [1:0] desc_valid_history;
  logic [3:1] desc_ready_history;
  logic       out_taken_before;
  logic [2:1] out_stalled_history;
  int         reset_edges;
  bit         armed;

  initial begin
    reset_edges = 0;
    armed = 1'b0;
    rx_valid_history = '0;
    rep_valid_history = '0;
    desc_valid_history = '0;
    desc_ready_history = '0;
    out_taken_before = 1'b0;
    out_stalled_history = '0;
  end

  // Check that a ready follows the valid of two cycles before
  function automatic void check_ready(string port, logic ready, logic valid_before);
    if (ready === 1'b1 && valid_before !== 1'b1)
      fail($sformatf("%s high two cycles after a cycle without valid", port));
  endfunction

  always @(posedge clk) begin
    bit out_taken;

    // Judge the ports once the first core reset has closed them
    if (rst_n !== 1'b1) begin
      reset_edges++;
      if (reset_edges >= 3)
        armed = 1'b1;
    end else
      reset_edges = 0;

    if (armed) begin
      check_ready("rx_tready", rx_tready, rx_valid_history[1]);
      check_ready("rep_tready", rep_tready, rep_valid_history[1]);
      check_ready("desc_ready", desc_ready, desc_valid_history[1]);

      // Check one descriptor every four cycles
      if (desc_ready === 1'b1) begin
        if (desc_valid !== 1'b1)
          fail("desc_ready high without desc_valid");
        if (desc_ready_history !== 3'b000)
          fail("desc_ready high again within three cycles");
      end
    end

    // Check one cleaned sample every two cycles
    out_taken = out_tvalid === 1'b1 && out_tready === 1'b1;
    if (armed && out_taken && out_taken_before && !out_stalled_history[2])
      fail("two cleaned samples in consecutive cycles without a stall before them");

    rx_valid_history <= {rx_valid_history[0], rx_tvalid === 1'b1};
    rep_valid_history <= {rep_valid_history[0], rep_tvalid === 1'b1};
    desc_valid_history <= {desc_valid_history[0], desc_valid === 1'b1};
    desc_ready_history <= {desc_ready_history[2:1], desc_ready === 1'b1};
    out_taken_before <= out_taken;
    out_stalled_history <= {out_stalled_history[1], out_tvalid === 1'b1 && out_tready !== 1'b1};
  end

  // Intake and skid depths

  int rx_taken;
  int rx_stall;
  int rep_stall;
  int segment_beats;
  int previous_beats;
  bit skid_pending;
  int skid_cycles;
  int skid_taken;
  logic [11:0] skid_next_block;
  int rx_valid_run;
  bit rx_stall_judged;
  int short_stalls;

  // Start with a segment of full length ahead, as after a reset
  initial begin
    rx_taken = 0;
    rx_stall = 0;
    rep_stall = 0;
    segment_beats = 0;
    previous_beats = INTAKE_BEATS;
    skid_pending = 1'b0;
    rx_valid_run = 0;
    rx_stall_judged = 1'b0;
    short_stalls = 0;
  end

  always @(posedge clk) begin
    int expected;
    if (rst_n !== 1'b1) begin
      rx_taken = 0;
      rx_stall = 0;
      rx_valid_run = 0;
      rx_stall_judged = 1'b0;
      rep_stall = 0;
      segment_beats = 0;
      previous_beats = INTAKE_BEATS;
      skid_pending = 1'b0;
    end else begin

      // Check the samples taken when the skid buffer fills
      // Only a stall with rx_tvalid high for three cycles before is judged, because a ready
      // answers the valid of two cycles before.
      if (rx_tvalid === 1'b1 && rx_tready !== 1'b1 && rx_stall == 0) begin
        rx_stall_judged = rx_valid_run >= 3;
        if (rx_stall_judged && (rx_taken < 2 * 128 + SKID_SAMPLES || rx_taken % 128 != SKID_SAMPLES))
          fail($sformatf("rx_tready fell after %0d samples, expected 128b + %0d with window b waiting", rx_taken,
                         2 * 128 + SKID_SAMPLES));
      end
      if (rx_stall > 0 && rx_tready === 1'b1 && rx_stall_judged) begin
        if (verbose)
          $display("[%0.1f ns] rx_ stalled for %0d cycles after %0d samples", $realtime, rx_stall, rx_taken);
        if (rx_stall < LONG_STALL)
          short_stalls++;
      end

      // Count received samples and stall cycles
      if (rx_tvalid === 1'b1 && rx_tready === 1'b1)
        rx_taken++;
      rx_stall = rx_tvalid === 1'b1 && rx_tready !== 1'b1 ? rx_stall + 1 : 0;
      rx_valid_run = rx_tvalid === 1'b1 ? rx_valid_run + 1 : 0;

      // Check the samples held while a window waits, once a stall has gone on long after a STATUS read
      // A shorter stall can end with the read of a window whose RX pass was granted just before the read.
      if (skid_pending) begin
        skid_cycles++;
        if (rx_stall == 0 || rx_taken != skid_taken)
          skid_pending = 1'b0;
        else if (skid_cycles == LONG_STALL) begin
          skid_pending = 1'b0;
          expected = 128 * (int'(skid_next_block) + 2) + SKID_SAMPLES;
          if (verbose)
            $display("[%0.1f ns] rx_ stalled for %0d cycles with %0d samples taken and RX of block %0d next",
                     $realtime, rx_stall, rx_taken, skid_next_block);
          if (rx_taken != expected)
            fail($sformatf("rx_ took %0d samples while window %0d waits, expected %0d", rx_taken,
                           skid_next_block, expected));
        end
      end

      // Check the beats that a segment without its pass holds in the intake buffer
      // Only a stall inside a segment after one of at least eight beats is judged, because
      // beats of shorter segments ahead can share the buffer.
      rep_stall = rep_tvalid === 1'b1 && rep_tready !== 1'b1 ? rep_stall + 1 : 0;
      if (rep_stall == LONG_STALL && segment_beats > 0 && previous_beats >= INTAKE_BEATS) begin
        if (verbose)
          $display("[%0.1f ns] rep_ stalled for %0d cycles after %0d beats of a segment", $realtime, rep_stall,
                   segment_beats);
        if (segment_beats != INTAKE_BEATS)
          fail($sformatf("rep_tready low for %0d cycles after %0d beats of a segment, expected %0d",
                         LONG_STALL, segment_beats, INTAKE_BEATS));
      end
      if (rep_tvalid === 1'b1 && rep_tready === 1'b1) begin
        segment_beats++;
        if (rep_tlast === 1'b1) begin
          previous_beats = segment_beats;
          segment_beats = 0;
        end
      end
    end
  end

  // Register port acknowledge, counted in cfg_clk edges

  typedef enum {CFG_IDLE, CFG_RISE, CFG_HIGH, CFG_FALL} cfg_phase_t;

  cfg_phase_t cfg_phase;
  int cfg_edges;
  int cfg_live_edges;
  bit cfg_table_write;
  bit cfg_disturbed;
  logic [15:0] cfg_address;
  logic cfg_we_taken;

  initial begin
    cfg_phase = CFG_IDLE;
    cfg_edges = 0;
    cfg_live_edges = 0;
    cfg_disturbed = 1'b0;
  end

  // Time the clk edge from which an access that waited through a core reset is acknowledged
  bit cfg_waited;
  int core_edges;
  realtime core_ready_time;

  initial begin
    cfg_waited = 1'b0;
    core_edges = 0;
    core_ready_time = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      core_edges = 0;
    else begin
      core_edges++;
      if (core_edges == RESET_ACK_CLK_EDGE)
        core_ready_time = $realtime;
    end

    // Mark an access that a reset meets after its request was taken
    if ((rst_n !== 1'b1 && !cfg_waited) || cfg_rst_n !== 1'b1)
      cfg_disturbed = 1'b1;
  end

  int edges_after_reset;
  realtime first_edge_after_reset;

  // Check an acknowledge that waited through a core reset, which crosses from clk
  function automatic void check_reset_wait();
    bit near;
    near = first_edge_after_reset - core_ready_time < CROSSING_WINDOW_NS;
    if (verbose)
      $display("[%0.1f ns] cfg_ack after a core reset, edge %0d after the ready edge, first %0.3f ns after it",
               $realtime, edges_after_reset, first_edge_after_reset - core_ready_time);
    if (edges_after_reset != RESET_ACK_EDGE && !(near && edges_after_reset == RESET_ACK_EDGE + 1))
      fail($sformatf("cfg_ack for address %h rose at edge %0d of cfg_clk after clk edge %0d of the core reset release",
                     cfg_address, edges_after_reset, RESET_ACK_CLK_EDGE));
  endfunction

  always @(posedge cfg_clk) begin
    int edge_number;
    cfg_edges++;
    edge_number = cfg_edges - 1;
    if (cfg_rst_n !== 1'b1) begin
      cfg_phase = CFG_IDLE;
      cfg_live_edges = 0;
    end else
      cfg_live_edges++;

    // Check the acknowledge rise
    if (cfg_phase == CFG_RISE && cfg_ack === 1'b1) begin
      if (!cfg_disturbed && !cfg_table_write && !cfg_waited && edge_number != ACK_EDGE)
        fail($sformatf("cfg_ack for address %h rose at edge %0d of cfg_clk", cfg_address, edge_number));
      if (!cfg_disturbed && !cfg_table_write && cfg_waited)
        check_reset_wait();
      if (!cfg_disturbed && cfg_address == 16'h0003 && cfg_we_taken !== 1'b1 && rx_stall > 0) begin
        skid_pending = 1'b1;
        skid_cycles = 0;
        skid_taken = rx_taken;
        skid_next_block = cfg_rdata[11:0];
      end
      cfg_phase = CFG_HIGH;
    end

    // Check the acknowledge fall
    if (cfg_phase == CFG_FALL && cfg_ack !== 1'b1) begin
      if (!cfg_disturbed && edge_number != ACK_EDGE)
        fail($sformatf("cfg_ack for address %h fell at edge %0d of cfg_clk", cfg_address, edge_number));
      cfg_phase = CFG_IDLE;
    end

    // Count cfg_clk edges after the clk edge that ends a core reset
    if (cfg_phase == CFG_RISE && cfg_waited && core_edges >= RESET_ACK_CLK_EDGE) begin
      if (edges_after_reset == 0)
        first_edge_after_reset = $realtime;
      edges_after_reset++;
    end

    // Count from the edge that first samples a request change
    if (cfg_live_edges >= 3 && cfg_phase == CFG_HIGH && cfg_req !== 1'b1) begin
      cfg_phase = CFG_FALL;
      cfg_edges = 1;
      cfg_waited = 1'b0;
      cfg_disturbed = rst_n !== 1'b1;
    end
    if (cfg_live_edges >= 3 && cfg_phase == CFG_IDLE && cfg_req === 1'b1) begin
      cfg_phase = CFG_RISE;
      cfg_edges = 1;
      cfg_waited = rst_n !== 1'b1;
      cfg_disturbed = 1'b0;
      edges_after_reset = 0;
      cfg_address = cfg_addr;
      cfg_we_taken = cfg_we;
      cfg_table_write = cfg_we === 1'b1 && cfg_addr >= 16'h0100 && cfg_addr <= 16'h02FF;
    end
  end

endmodule
