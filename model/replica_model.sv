// Replica subtractor reference model

`timescale 1ns/1ps

package replica_model;

  localparam int POINTS = 256;
  localparam int KEPT = 128;
  localparam int KEPT_FIRST = 64;
  localparam int MAX_ENTRIES = 16;
  localparam int MAX_BLOCKS = 4096;

  typedef logic [31:0] word_t;
  typedef int vector_t [POINTS];
  typedef word_t window_t [POINTS];
  typedef word_t kept_t [KEPT];

  // Field order gives the bit positions of desc_data
  typedef struct packed {
    logic [7:0]  delay;
    logic [11:0] gain_q;
    logic [11:0] gain_i;
    logic [17:0] phase;
    logic [17:0] doppler;
    logic [11:0] last;
    logic [11:0] first;
    logic [3:0]  entry;
  } descriptor_t;

  // Status counters, in register order from address 0x0010
  localparam int SEG_UNKNOWN = 0;
  localparam int SEG_LATE = 1;
  localparam int RETIRED = 2;
  localparam int SEG_LENGTH = 3;
  localparam int PAUSES = 4;
  localparam int DESC_REJECTED = 5;
  localparam int BLOCKS_OUT = 6;
  localparam int BLOCK_TIMEOUTS = 7;
  localparam int COUNTERS = 8;

  // Reset values of BLOCK_TIMEOUT and PAUSE_LIMIT in core cycles: two block periods and about 58 ns
  // (the interface, section Registers); SPEED_GRADE selects the speed grade's
`ifdef SPEED_GRADE
  localparam int RESET_BLOCK_TIMEOUT = 10240;
  localparam int RESET_PAUSE_LIMIT = 71;
`else
  localparam int RESET_BLOCK_TIMEOUT = 9216;
  localparam int RESET_PAUSE_LIMIT = 64;
`endif

  // Segment outcomes
  localparam int FATE_USED = 0;
  localparam int FATE_LATE = 1;
  localparam int FATE_UNKNOWN = 2;
  localparam int FATE_EARLY = 3;

  // Arithmetic primitives
  // The pure functions below carry a Verilator pragma that keeps them out of line. Inlined, they
  // unroll into several megabytes of C++ and the testbench build takes minutes.

  function automatic longint rhe(longint value, int shift);
    /* verilator no_inline_task */
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0)
      return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint sat(longint value, int width);
    /* verilator no_inline_task */
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int sat16(longint value);
    /* verilator no_inline_task */
    return int'(sat(value, 16));
  endfunction

  function automatic int neg16(int value);
    /* verilator no_inline_task */
    return sat16(-longint'(value));
  endfunction

  function automatic void cmul(input int ar, input int ai, input int br, input int bi,
                               input int shift, output int re, output int im);
    /* verilator no_inline_task */
    longint product_re;
    longint product_im;
    product_re = longint'(ar) * br - longint'(ai) * bi;
    product_im = longint'(ar) * bi + longint'(ai) * br;
    re = sat16(rhe(product_re, shift));
    im = sat16(rhe(product_im, shift));
  endfunction

  function automatic int lane_i(word_t word);
    /* verilator no_inline_task */
    return int'($signed(word[15:0]));
  endfunction

  function automatic int lane_q(word_t word);
    /* verilator no_inline_task */
    return int'($signed(word[31:16]));
  endfunction

  function automatic word_t pack_word(int re, int im);
    /* verilator no_inline_task */
    logic [15:0] i_part;
    logic [15:0] q_part;
    i_part = re[15:0];
    q_part = im[15:0];
    return {q_part, i_part};
  endfunction

  function automatic int bitrev8(int position);
    /* verilator no_inline_task */
    int result;
    result = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (position[bit_index])
        result[7 - bit_index] = 1'b1;
    return result;
  endfunction

  function automatic int round_real(real value);
    /* verilator no_inline_task */
    if (value >= 0.0)
      return $rtoi(value + 0.5);
    return -$rtoi(-value + 0.5);
  endfunction

  // Standard table contents, word = {S, C}
  function automatic word_t standard_table_word(int index);
    /* verilator no_inline_task */
    real angle;
    angle = 2.0 * 3.14159265358979323846 * index / 1024.0;
    return pack_word(round_real(32767.0 * $cos(angle)), round_real(32767.0 * $sin(angle)));
  endfunction

  function automatic descriptor_t make_descriptor(int entry, int first, int last, int doppler, int phase,
                                                  int gain_i, int gain_q, int delay);
    /* verilator no_inline_task */
    descriptor_t desc;
    desc.entry = entry[3:0];
    desc.first = first[11:0];
    desc.last = last[11:0];
    desc.doppler = doppler[17:0];
    desc.phase = phase[17:0];
    desc.gain_i = gain_i[11:0];
    desc.gain_q = gain_q[11:0];
    desc.delay = delay[7:0];
    return desc;
  endfunction

  // Quarter-wave lookup, q in 0..1023
  function automatic void phasor(input window_t table_words, input int index,
                                 output int re, output int im);
    /* verilator no_inline_task */
    int cosine;
    int sine;
    cosine = lane_i(table_words[index & 255]);
    sine = lane_q(table_words[index & 255]);
    case ((index >> 8) & 3)
      0: begin re = cosine; im = sine; end
      1: begin re = neg16(sine); im = cosine; end
      2: begin re = neg16(cosine); im = neg16(sine); end
      default: begin re = sine; im = neg16(cosine); end
    endcase
  endfunction

  // Shared FFT on positions, output position p holds bin bitrev8(p)
  function automatic void fft256(inout vector_t re, inout vector_t im);
    /* verilator no_inline_task */
    int twiddle_re [POINTS];
    int twiddle_im [POINTS];
    real angle;
    int span;
    int half;
    int quarter;
    int a_re;
    int a_im;
    int b_re;
    int b_im;
    int swap_value;
    int position;
    int exponent;

    // Build twiddle tables
    for (int e = 0; e < POINTS; e++) begin
      angle = 2.0 * 3.14159265358979323846 * e / 256.0;
      twiddle_re[e] = round_real(32767.0 * $cos(angle));
      twiddle_im[e] = round_real(-32767.0 * $sin(angle));
    end

    for (int stage = 0; stage < 4; stage++) begin
      span = POINTS >> (2 * stage);
      half = span / 2;
      quarter = span / 4;
      for (int offset = 0; offset < POINTS; offset += span) begin

        // Run odd butterfly with halving
        // Saturate after rounding: 32767 - (-32768) halves to 32768 with ties to even.
        for (int n = 0; n < half; n++) begin
          a_re = re[offset + n];
          a_im = im[offset + n];
          b_re = re[offset + n + half];
          b_im = im[offset + n + half];
          re[offset + n] = sat16(rhe(a_re + b_re, 1));
          im[offset + n] = sat16(rhe(a_im + b_im, 1));
          re[offset + n + half] = sat16(rhe(a_re - b_re, 1));
          im[offset + n + half] = sat16(rhe(a_im - b_im, 1));
        end

        // Multiply last quarter by -j
        for (int p = 3 * quarter; p < span; p++) begin
          swap_value = re[offset + p];
          re[offset + p] = im[offset + p];
          im[offset + p] = neg16(swap_value);
        end

        // Run even butterfly with saturation
        for (int h = 0; h < span; h += half)
          for (int n = 0; n < quarter; n++) begin
            a_re = re[offset + h + n];
            a_im = im[offset + h + n];
            b_re = re[offset + h + n + quarter];
            b_im = im[offset + h + n + quarter];
            re[offset + h + n] = sat16(a_re + b_re);
            im[offset + h + n] = sat16(a_im + b_im);
            re[offset + h + n + quarter] = sat16(a_re - b_re);
            im[offset + h + n + quarter] = sat16(a_im - b_im);
          end

        // Apply twiddles after the first three pairs
        if (stage < 3)
          for (int k1 = 0; k1 < 2; k1++)
            for (int k2 = 0; k2 < 2; k2++)
              for (int n3 = 0; n3 < quarter; n3++) begin
                position = offset + k1 * half + k2 * quarter + n3;
                exponent = n3 * (k1 + 2 * k2) * (POINTS / span);
                if (exponent != 0)
                  cmul(re[position], im[position], twiddle_re[exponent], twiddle_im[exponent], 15,
                       re[position], im[position]);
              end
      end
    end
  endfunction

  // Rotated replica samples of one segment
  function automatic void rotate_replica(input descriptor_t desc, input int block,
                                         input window_t samples, input window_t quarter_wave,
                                         output vector_t re, output vector_t im);
    /* verilator no_inline_task */
    longint doppler;
    longint offset;
    longint phase_block;
    longint phase_sample;
    int index;
    int w_re;
    int w_im;
    int a_re;
    int a_im;
    doppler = longint'($signed(desc.doppler));
    offset = longint'((block - int'(desc.first)) & 4095);
    phase_block = ((longint'(desc.phase) <<< 6) + offset * 128 * doppler) & 64'hFFFFFF;
    for (int n = 0; n < POINTS; n++) begin
      phase_sample = (phase_block + n * doppler) & 64'hFFFFFF;
      index = int'(rhe(phase_sample, 14)) & 1023;
      phasor(quarter_wave, index, w_re, w_im);
      cmul(lane_i(samples[n]), lane_q(samples[n]), int'($signed(desc.gain_i)), int'($signed(desc.gain_q)),
           10, a_re, a_im);
      cmul(a_re, a_im, w_re, w_im, 15, re[n], im[n]);
    end
  endfunction

  // Delay ramp, FFT positions in, bins out
  function automatic void delay_ramp(input vector_t position_re, input vector_t position_im,
                                     input int delay, input window_t delay_table,
                                     output vector_t bin_re, output vector_t bin_im);
    /* verilator no_inline_task */
    int signed_bin;
    int index;
    int w_re;
    int w_im;
    int position;
    for (int k = 0; k < POINTS; k++) begin
      position = bitrev8(k);
      signed_bin = (k < 128) ? k : k - 256;
      index = int'(rhe(-longint'(signed_bin) * delay, 5)) & 1023;
      phasor(delay_table, index, w_re, w_im);
      cmul(position_re[position], position_im[position], w_re, w_im, 15, bin_re[k], bin_im[k]);
    end
  endfunction

  // Received pass, bins out
  function automatic void received_spectrum(input window_t window, output vector_t bin_re,
                                            output vector_t bin_im);
    /* verilator no_inline_task */
    vector_t re;
    vector_t im;
    for (int n = 0; n < POINTS; n++) begin
      re[n] = lane_i(window[n]);
      im[n] = lane_q(window[n]);
    end
    fft256(re, im);
    for (int k = 0; k < POINTS; k++) begin
      bin_re[k] = re[bitrev8(k)];
      bin_im[k] = im[bitrev8(k)];
    end
  endfunction

  // Replica pass with delay ramp, bins out
  function automatic void replica_spectrum(input descriptor_t desc, input int block,
                                           input window_t samples, input window_t quarter_wave,
                                           input window_t delay_table,
                                           output vector_t bin_re, output vector_t bin_im);
    /* verilator no_inline_task */
    vector_t re;
    vector_t im;
    rotate_replica(desc, block, samples, quarter_wave, re, im);
    fft256(re, im);
    delay_ramp(re, im, int'($signed(desc.delay)), delay_table, bin_re, bin_im);
  endfunction

  // Accumulate one replica pass into the 24-bit sum
  function automatic void accumulate(inout vector_t sum_re, inout vector_t sum_im,
                                     input vector_t bin_re, input vector_t bin_im,
                                     input bit first_pass);
    /* verilator no_inline_task */
    for (int k = 0; k < POINTS; k++)
      if (first_pass) begin
        sum_re[k] = bin_re[k];
        sum_im[k] = bin_im[k];
      end else begin
        sum_re[k] = int'(sat(longint'(sum_re[k]) + bin_re[k], 24));
        sum_im[k] = int'(sat(longint'(sum_im[k]) + bin_im[k], 24));
      end
  endfunction

  // Subtract, inverse pass and kept samples
  function automatic void inverse_pass(input vector_t received_re, input vector_t received_im,
                                       input vector_t sum_re, input vector_t sum_im,
                                       output kept_t cleaned);
    /* verilator no_inline_task */
    vector_t re;
    vector_t im;
    int position;
    for (int k = 0; k < POINTS; k++) begin
      re[k] = sat16(longint'(received_im[k]) - sum_im[k]);
      im[k] = sat16(longint'(received_re[k]) - sum_re[k]);
    end
    fft256(re, im);
    for (int n = KEPT_FIRST; n < KEPT_FIRST + KEPT; n++) begin
      position = bitrev8(n);
      cleaned[n - KEPT_FIRST] = pack_word(im[position], re[position]);
    end
  endfunction

  // Whole block from its window and the segments used for it
  function automatic void clean_block(input window_t received, input window_t quarter_wave,
                                      input window_t delay_table, input int segment_count,
                                      input descriptor_t segment_desc [MAX_ENTRIES],
                                      input int segment_block [MAX_ENTRIES],
                                      input window_t segment_samples [MAX_ENTRIES],
                                      output kept_t cleaned);
    /* verilator no_inline_task */
    vector_t received_re;
    vector_t received_im;
    vector_t sum_re;
    vector_t sum_im;
    vector_t bin_re;
    vector_t bin_im;
    received_spectrum(received, received_re, received_im);
    for (int k = 0; k < POINTS; k++) begin
      sum_re[k] = 0;
      sum_im[k] = 0;
    end
    for (int s = 0; s < segment_count; s++) begin
      replica_spectrum(segment_desc[s], segment_block[s], segment_samples[s], quarter_wave,
                       delay_table, bin_re, bin_im);
      accumulate(sum_re, sum_im, bin_re, bin_im, s == 0);
    end
    inverse_pass(received_re, received_im, sum_re, sum_im, cleaned);
  endfunction

  // Replica table and block schedule

  int schedule_entries;
  int schedule_faults;
  string schedule_fault_text;
  bit entry_valid [MAX_ENTRIES];
  int entry_drain [MAX_ENTRIES];
  descriptor_t entry_desc [MAX_ENTRIES];
  int entry_seen [MAX_ENTRIES];
  int entry_serial [MAX_ENTRIES];
  int packet_serial;
  int blocks_granted;
  int oldest_open;
  bit block_closed [MAX_BLOCKS];
  int block_member [MAX_BLOCKS][MAX_ENTRIES];
  bit block_delivered [MAX_BLOCKS][MAX_ENTRIES];
  int waiting_entry;
  int status_count [COUNTERS];

  function automatic void count_event(int counter);
    if (status_count[counter] < 65535)
      status_count[counter]++;
  endfunction

  function automatic void schedule_fault(string text);
    schedule_faults++;
    if (schedule_faults == 1)
      schedule_fault_text = text;
  endfunction

  function automatic bit covers(descriptor_t desc, int block);
    return ((block - int'(desc.first)) & 4095) <= ((int'(desc.last) - int'(desc.first)) & 4095);
  endfunction

  function automatic int next_block(int entry);
    return int'(entry_desc[entry].first) + entry_seen[entry];
  endfunction

  function automatic int final_block(int entry);
    return int'(entry_desc[entry].first) + ((int'(entry_desc[entry].last) - int'(entry_desc[entry].first)) & 4095);
  endfunction

  function automatic void schedule_reset(int entries);
    schedule_entries = entries;
    schedule_faults = 0;
    schedule_fault_text = "";
    packet_serial = 0;
    blocks_granted = 0;
    oldest_open = 0;
    waiting_entry = -1;
    for (int e = 0; e < MAX_ENTRIES; e++) begin
      entry_valid[e] = 1'b0;
      entry_drain[e] = 0;
      entry_desc[e] = '0;
      entry_seen[e] = 0;
      entry_serial[e] = -1;
    end
    for (int c = 0; c < COUNTERS; c++)
      status_count[c] = 0;
  endfunction

  function automatic bit block_is_open(int block);
    return block < blocks_granted && !block_closed[block];
  endfunction

  // Set entry that still holds the packet for which the set was fixed
  function automatic bit member_holds(int block, int entry);
    return block_member[block][entry] >= 0 && entry_valid[entry] && entry_serial[entry] == block_member[block][entry];
  endfunction

  // Retire an entry: it frees at once, and the segments its packet still owes are dropped as unknown
  function automatic void retire_entry(int entry);
    entry_valid[entry] = 1'b0;
    entry_drain[entry] += final_block(entry) - next_block(entry) + 1;
    count_event(RETIRED);
  endfunction

  function automatic void close_block(int block, bit timed_out);
    block_closed[block] = 1'b1;
    if (timed_out)
      count_event(BLOCK_TIMEOUTS);
    for (int e = 0; e < schedule_entries; e++)
      if (member_holds(block, e) && !block_delivered[block][e])
        retire_entry(e);
    while (oldest_open < blocks_granted && block_closed[oldest_open])
      oldest_open++;
  endfunction

  // Close every open block whose valid entries have all had their pass granted
  // A retire can leave another open block with nothing to wait for, so the scan repeats after each close.
  function automatic void close_delivered();
    bit closed;
    bit waiting;
    do begin
      closed = 1'b0;
      for (int b = oldest_open; b < blocks_granted; b++) begin
        if (block_closed[b])
          continue;
        waiting = 1'b0;
        for (int e = 0; e < schedule_entries; e++)
          if (member_holds(b, e) && !block_delivered[b][e])
            waiting = 1'b1;
        if (!waiting) begin
          close_block(b, 1'b0);
          closed = 1'b1;
        end
      end
    end while (closed);
  endfunction

  // Close every open block before the next block of the waiting entry
  function automatic void check_waiting();
    int wanted;
    if (waiting_entry < 0 || waiting_entry >= schedule_entries || !entry_valid[waiting_entry]
        || entry_drain[waiting_entry] > 0)
      return;
    wanted = next_block(waiting_entry);
    for (int b = oldest_open; b < blocks_granted && b < wanted; b++)
      if (!block_closed[b])
        close_block(b, 1'b0);
    close_delivered();
  endfunction

  // Descriptor taken on desc_; returns 0 when discarded
  function automatic bit schedule_descriptor(descriptor_t desc);
    int entry;
    entry = int'(desc.entry);
    if (entry >= schedule_entries) begin
      count_event(DESC_REJECTED);
      return 1'b0;
    end
    if (entry_valid[entry])
      schedule_fault($sformatf("descriptor taken for busy entry %0d", entry));
    entry_valid[entry] = 1'b1;
    entry_desc[entry] = desc;
    entry_seen[entry] = 0;
    entry_serial[entry] = packet_serial;
    packet_serial++;
    return 1'b1;
  endfunction

  // Received pass granted: the replica set of the block is fixed
  function automatic void schedule_grant(int block);
    if (block != blocks_granted)
      schedule_fault($sformatf("window %0d granted out of order", block));
    blocks_granted = block + 1;
    block_closed[block] = 1'b0;
    for (int e = 0; e < MAX_ENTRIES; e++) begin
      block_delivered[block][e] = 1'b0;
      block_member[block][e] = -1;
      if (e < schedule_entries && entry_valid[e] && covers(entry_desc[e], block))
        block_member[block][e] = entry_serial[e];
    end
    close_delivered();
    check_waiting();
  endfunction

  // First beat of a segment waits on rep_
  function automatic void schedule_present(int entry);
    waiting_entry = entry;
    check_waiting();
  endfunction

  // Segment decided when its first beat is taken and its received pass is granted
  // The model takes the REP grant to fall here, so the entry counts as delivered for its block from now on.
  function automatic int schedule_segment_start(input int entry, output int block, output int serial);
    int fate;
    waiting_entry = -1;
    block = -1;
    serial = -1;
    if (entry >= schedule_entries || !entry_valid[entry] || entry_drain[entry] > 0) begin
      if (entry < schedule_entries && entry_drain[entry] > 0)
        entry_drain[entry]--;
      count_event(SEG_UNKNOWN);
      return FATE_UNKNOWN;
    end
    block = next_block(entry);
    serial = entry_serial[entry];
    entry_seen[entry]++;
    if (block >= blocks_granted)
      return FATE_EARLY;
    if (block_member[block][entry] == serial && !block_closed[block]) begin
      fate = FATE_USED;
      block_delivered[block][entry] = 1'b1;
    end else begin
      count_event(SEG_LATE);
      fate = FATE_LATE;
    end

    // Free the entry once the segment for its last block is taken
    if (block == final_block(entry))
      entry_valid[entry] = 1'b0;
    close_delivered();
    return fate;
  endfunction

  // Used part of a segment delivered; paused_after is the beat count at a pause beyond the limit, or -1
  function automatic void schedule_segment_end(int entry, int serial, int fate, int block, int beats,
                                               int paused_after);
    if (fate != FATE_USED)
      return;
    if (beats != POINTS)
      count_event(SEG_LENGTH);
    if (paused_after >= 0) begin
      count_event(PAUSES);

      // Retire nothing after the last segment, whose grant freed the entry
      if (entry_valid[entry] && entry_serial[entry] == serial)
        retire_entry(entry);
    end
    close_delivered();
  endfunction

  function automatic void schedule_timeout(int block);
    if (block_is_open(block))
      close_block(block, 1'b1);
    close_delivered();
  endfunction

  function automatic void schedule_block_out();
    count_event(BLOCKS_OUT);
  endfunction

  function automatic logic [15:0] schedule_valid_mask();
    logic [15:0] mask;
    mask = '0;
    for (int e = 0; e < schedule_entries; e++)
      mask[e] = entry_valid[e];
    return mask;
  endfunction

endpackage
