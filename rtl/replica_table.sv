// Replica table
module replica_table #(
  parameter int ENTRIES = 14
) (
  input  logic               clk,
  input  logic               table_clock,
  input  logic               test_enable,
  input  logic               reset_n,

  input  logic [95:0]        desc_data,
  input  logic               desc_valid,
  output logic               desc_ready,

  output logic               table_busy,
  output logic               descriptor_rejected,
  output logic [15:0]        valid_mask,

  input  logic [3:0]         lookup_entry,
  output logic               lookup_fresh,
  output logic               lookup_valid,
  output logic [11:0]        lookup_next_block,
  output logic [23:0]        lookup_phase,
  output logic [17:0]        lookup_doppler,
  output logic [11:0]        lookup_gain_i,
  output logic [11:0]        lookup_gain_q,
  output logic [7:0]         lookup_delay,
  output logic               lookup_last,

  input  logic [11:0]        cover_block,
  output logic [15:0]        cover_mask,

  input  logic               advance,
  input  logic [3:0]         advance_entry,
  input  logic               unknown_drop,
  input  logic [15:0]        retire_mask,
  output logic [15:0]        freed_mask
);

  logic                           valid_seen;
  logic [3:0]                     entry_seen;
  logic                           ready_seen;
  logic                           ready_earlier;
  logic                           entry_free;
  logic [95:0]                    descriptor;
  logic [11:0]                    descriptor_span;
  logic                           accepted;
  logic [ENTRIES-1:0]             load_select;

  logic [ENTRIES-1:0]             entry_valid;
  logic [ENTRIES-1:0][11:0]       entry_first;
  logic [ENTRIES-1:0][11:0]       entry_span;
  logic [ENTRIES-1:0][11:0]       entry_next_block;
  logic [ENTRIES-1:0][11:0]       entry_last;
  logic [ENTRIES-1:0][23:0]       entry_phase;
  logic [ENTRIES-1:0][17:0]       entry_doppler;
  logic [ENTRIES-1:0][11:0]       entry_gain_i;
  logic [ENTRIES-1:0][11:0]       entry_gain_q;
  logic [ENTRIES-1:0][7:0]        entry_delay;
  logic [ENTRIES-1:0]             advance_select;
  logic [ENTRIES-1:0]             free_now;
  logic [ENTRIES-1:0]             retire_now;
  logic [ENTRIES-1:0]             drain_select;
  logic [ENTRIES-1:0]             drain_written;
  logic [ENTRIES-1:0][11:0]       entry_drain;
  logic [ENTRIES-1:0][11:0]       drain_next;
  logic [ENTRIES-1:0]             entry_written;
  logic                           lookup_touched;
  logic [3:0]                     lookup_index;
  logic                           descriptor_clock;
  logic [ENTRIES-1:0]             entry_clock;
  logic                           lookup_clock;

  // Descriptor watch
  // The ready is raised for one cycle, then held low for three, so that the
  // entry seen belongs to the descriptor now on the port and a taken
  // descriptor has reached its entry.
  assign entry_free = 5'(entry_seen) >= 5'(ENTRIES) || !entry_valid[entry_seen];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_seen <= 1'b0;
      ready_seen <= 1'b0;
      ready_earlier <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      valid_seen <= desc_valid;
      ready_seen <= desc_ready;
      ready_earlier <= ready_seen;
      desc_ready <= valid_seen && entry_free && !desc_ready && !ready_seen && !ready_earlier;
    end
  end

  always_ff @(posedge clk) begin
    entry_seen <= desc_data[3:0];
  end

  // Capture descriptor
  clock_gate descriptor_gate (
    .clk         (table_clock),
    .enable      (desc_ready),
    .test_enable (test_enable),
    .gated_clock (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    descriptor <= desc_data;
  end

  assign accepted = valid_seen && ready_seen;
  assign descriptor_rejected = accepted && 5'(descriptor[3:0]) >= 5'(ENTRIES);

  always_ff @(posedge table_clock) begin
    descriptor_span <= descriptor[27:16] - descriptor[15:4];
  end

  always_ff @(posedge table_clock) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!reset_n) begin
        load_select[i] <= 1'b0;
      end else begin
        load_select[i] <= accepted && descriptor[3:0] == 4'(i);
      end
    end
  end

  // Entry updates
  // A retire frees the entry at once and adds the retired packet's segments still to come to its drain
  // count. A segment carries only the entry number, so each of those segments must be dropped as unknown
  // rather than taken as the next packet's. An advance and an unknown drop of the same entry never meet,
  // because both act on the front segment.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      advance_select[i] = advance && advance_entry == 4'(i);
      drain_select[i] = unknown_drop && advance_entry == 4'(i) && entry_drain[i] != 12'd0;
      retire_now[i] = entry_valid[i] && retire_mask[i];
      free_now[i] = retire_now[i] || (entry_valid[i] && advance_select[i] && entry_next_block[i] == entry_last[i]);
      if (retire_now[i]) begin
        drain_next[i] = entry_drain[i] + entry_last[i] - entry_next_block[i]
                        + 12'(!(advance_select[i] || drain_select[i]));
      end else begin
        drain_next[i] = entry_drain[i] - 12'(drain_select[i]);
      end
      drain_written[i] = retire_now[i] || drain_select[i];
      entry_written[i] = load_select[i] || advance_select[i] || free_now[i] || drain_written[i];
    end
  end

  // Clock each entry only when it is written
  // The gate opens on every load of any field: a new descriptor, an advance for a pass or a late drop,
  // a retire or free, a drain count update, and reset. An entry whose gate missed a retire or reset would
  // stay valid, one that missed a late drop would keep a phase one block short, and one that missed a
  // drain update would take a retired packet's segment as its next packet's.
  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic        valid;
    logic [11:0] drain;
    logic [11:0] first;
    logic [11:0] span;
    logic [11:0] next_block;
    logic [11:0] last;
    logic [23:0] phase;
    logic [17:0] doppler;
    logic [11:0] gain_i;
    logic [11:0] gain_q;
    logic [7:0]  delay;

    clock_gate gate (
      .clk         (table_clock),
      .enable      (entry_written[i] || !reset_n),
      .test_enable (test_enable),
      .gated_clock (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      if (load_select[i]) begin
        first <= descriptor[15:4];
        last <= descriptor[27:16];
        span <= descriptor_span;
        doppler <= descriptor[45:28];
        gain_i <= descriptor[75:64];
        gain_q <= descriptor[87:76];
        delay <= descriptor[95:88];
      end
    end

    always_ff @(posedge entry_clock[i]) begin
      if (!reset_n) begin
        valid <= 1'b0;
      end else if (load_select[i]) begin
        valid <= 1'b1;
      end else if (free_now[i]) begin
        valid <= 1'b0;
      end
    end

    always_ff @(posedge entry_clock[i]) begin
      if (!reset_n) begin
        drain <= 12'd0;
      end else if (drain_written[i]) begin
        drain <= drain_next[i];
      end
    end

    always_ff @(posedge entry_clock[i]) begin
      if (load_select[i]) begin
        next_block <= descriptor[15:4];
        phase <= {descriptor[63:46], 6'd0};
      end else if (advance_select[i]) begin
        next_block <= next_block + 12'd1;
        phase <= phase + {doppler[16:0], 7'd0};
      end
    end

    assign entry_valid[i] = valid;
    assign entry_drain[i] = drain;
    assign entry_first[i] = first;
    assign entry_span[i] = span;
    assign entry_next_block[i] = next_block;
    assign entry_last[i] = last;
    assign entry_phase[i] = phase;
    assign entry_doppler[i] = doppler;
    assign entry_gain_i[i] = gain_i;
    assign entry_gain_q[i] = gain_q;
    assign entry_delay[i] = delay;
  end

  // Look up the front segment's entry
  // The fields are registered. They are fresh when the entry number is
  // unchanged and the entry was not written in the cycle before.
  always_ff @(posedge table_clock) begin
    lookup_index <= lookup_entry;
  end

  // Reload the fields only when they are not fresh
  // A fresh lookup would load the value that it already holds.
  clock_gate lookup_gate (
    .clk         (table_clock),
    .enable      (!lookup_fresh),
    .test_enable (test_enable),
    .gated_clock (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_valid <= 1'b0;
    lookup_last <= 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (lookup_entry == 4'(i)) begin
        lookup_valid <= entry_valid[i] && entry_drain[i] == 12'd0;
        lookup_next_block <= entry_next_block[i];
        lookup_phase <= entry_phase[i];
        lookup_doppler <= entry_doppler[i];
        lookup_gain_i <= entry_gain_i[i];
        lookup_gain_q <= entry_gain_q[i];
        lookup_delay <= entry_delay[i];
        lookup_last <= entry_next_block[i] == entry_last[i];
      end
    end
  end

  always_ff @(posedge table_clock) begin
    if (!reset_n) begin
      lookup_touched <= 1'b1;
    end else begin
      lookup_touched <= 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (lookup_entry == 4'(i) && entry_written[i]) begin
          lookup_touched <= 1'b1;
        end
      end
    end
  end

  assign lookup_fresh = lookup_index == lookup_entry && !lookup_touched;

  always_comb begin
    cover_mask = 16'd0;
    valid_mask = 16'd0;
    freed_mask = 16'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      cover_mask[i] = entry_valid[i] && 12'(cover_block - entry_first[i]) <= entry_span[i];
      valid_mask[i] = entry_valid[i];
      freed_mask[i] = free_now[i];
    end
  end

  // Keep the clock running until a taken descriptor has reached its entry
  assign table_busy = entry_valid != '0 || valid_seen || ready_seen || desc_ready || load_select != '0;

endmodule
