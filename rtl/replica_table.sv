// Replica table
module replica_table #(
  parameter int ENTRIES = 14
) (
  input  logic               clk,
  input  logic               table_clock,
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
  logic [ENTRIES-1:0]             entry_written;
  logic                           lookup_touched;
  logic [3:0]                     lookup_index;

  // Descriptor watch
  // The ready is raised for one cycle, then held low for three, so that the
  // entry seen belongs to the descriptor now on the port and a taken
  // descriptor has reached its entry.
  assign entry_free = entry_seen >= 4'(ENTRIES) || !entry_valid[entry_seen];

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
  always_ff @(posedge table_clock) begin
    if (desc_ready) begin
      descriptor <= desc_data;
    end
  end

  assign accepted = valid_seen && ready_seen;
  assign descriptor_rejected = accepted && descriptor[3:0] >= 4'(ENTRIES);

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
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      advance_select[i] = advance && advance_entry == 4'(i);
      free_now[i] = entry_valid[i] && (retire_mask[i] || (advance_select[i] && entry_next_block[i] == entry_last[i]));
      entry_written[i] = load_select[i] || advance_select[i] || free_now[i];
    end
  end

  always_ff @(posedge table_clock) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!reset_n) begin
        entry_valid[i] <= 1'b0;
      end else if (load_select[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (free_now[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge table_clock) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (load_select[i]) begin
        entry_first[i] <= descriptor[15:4];
        entry_last[i] <= descriptor[27:16];
        entry_span[i] <= descriptor_span;
        entry_next_block[i] <= descriptor[15:4];
        entry_doppler[i] <= descriptor[45:28];
        entry_phase[i] <= {descriptor[63:46], 6'd0};
        entry_gain_i[i] <= descriptor[75:64];
        entry_gain_q[i] <= descriptor[87:76];
        entry_delay[i] <= descriptor[95:88];
      end else if (advance_select[i]) begin
        entry_next_block[i] <= entry_next_block[i] + 12'd1;
        entry_phase[i] <= entry_phase[i] + {entry_doppler[i][16:0], 7'd0};
      end
    end
  end

  // Look up the front segment's entry
  // The fields are registered. They are fresh when the entry number is
  // unchanged and the entry was not written in the cycle before.
  always_ff @(posedge table_clock) begin
    lookup_index <= lookup_entry;
    lookup_valid <= 1'b0;
    lookup_last <= 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (lookup_entry == 4'(i)) begin
        lookup_valid <= entry_valid[i];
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

  assign table_busy = entry_valid != '0 || valid_seen || ready_seen || desc_ready;

endmodule
