// Block tracker
module block_tracker (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             reset_n,

  input  logic             rx_grant,
  input  logic [11:0]      rx_block,
  input  logic [15:0]      cover_mask,
  input  logic             rep_grant,
  input  logic             rep_parity,
  input  logic [3:0]       rep_entry,
  input  logic             inv_grant,
  input  logic             inv_parity,

  input  logic [1:0]       close_request,
  input  logic [15:0]      freed_mask,
  input  logic [15:0]      valid_mask,
  input  logic [15:0]      pause_retire_mask,
  input  logic [1:0]       spectrum_stored,
  input  logic [1:0]       replica_accumulated,
  input  logic [15:0]      block_timeout,

  output logic [1:0]       record_free,
  output logic [1:0]       record_open,
  output logic [1:0][11:0] record_block,
  output logic [1:0][15:0] record_waiting,
  output logic [1:0]       record_complete,
  output logic [1:0]       record_has_replicas,

  output logic [15:0]      retire_mask,
  output logic [4:0]       retire_count,
  output logic [1:0]       timeout_count,
  output logic             tracker_busy
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] CLOSED = 2'd2;

  logic [1:0][1:0]  state;
  logic [1:0][4:0]  replicas_granted;
  logic [1:0][4:0]  replicas_done;
  logic [1:0]       stored;
  logic [1:0][15:0] timer;
  logic [1:0][15:0] waiting_granted;
  logic [1:0][15:0] waiting_next;
  logic [1:0]       close_all_delivered;
  logic [1:0]       close_timeout;
  logic [1:0]       close_now;
  logic [15:0]      freed_earlier;
  logic [1:0]       record_change;
  logic [1:0]       record_clock;

  // Close conditions
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      waiting_granted[p] = record_waiting[p];
      if (rep_grant && rep_parity == 1'(p)) begin
        waiting_granted[p][rep_entry] = 1'b0;
      end
      close_all_delivered[p] = state[p] == OPEN && (record_waiting[p] & valid_mask) == 16'd0;
      close_timeout[p] = state[p] == OPEN && timer[p] >= block_timeout;
      close_now[p] = state[p] == OPEN && (close_all_delivered[p] || close_request[p] || close_timeout[p]);
    end
  end

  always_comb begin
    retire_mask = 16'd0;
    timeout_count = 2'd0;
    for (int p = 0; p < 2; p++) begin
      if (close_now[p]) begin
        retire_mask = retire_mask | (waiting_granted[p] & valid_mask);
      end
      if (close_timeout[p] && !close_all_delivered[p] && !close_request[p]) begin
        timeout_count = timeout_count + 2'd1;
      end
    end
  end

  // Forget freed entries
  // The cleanup lags the free by a cycle, which is harmless because a freed
  // entry can take a new descriptor only several cycles later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      freed_earlier <= 16'd0;
    end else begin
      freed_earlier <= freed_mask;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      waiting_next[p] = waiting_granted[p] & ~freed_earlier;
    end
  end

  // Count each retired entry once
  // A pause can retire an entry in the cycle in which a close retires it too, and the pause counts it then.
  always_comb begin
    retire_count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      retire_count = retire_count + 5'(retire_mask[i] && !pause_retire_mask[i]);
    end
  end

  // Records
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!reset_n) begin
        state[p] <= FREE;
        replicas_granted[p] <= 5'd0;
        replicas_done[p] <= 5'd0;
        stored[p] <= 1'b0;
        timer[p] <= 16'd0;
      end else if (rx_grant && rx_block[0] == 1'(p)) begin
        state[p] <= OPEN;
        replicas_granted[p] <= 5'd0;
        replicas_done[p] <= 5'd0;
        stored[p] <= 1'b0;
        timer[p] <= 16'd0;
      end else if (inv_grant && inv_parity == 1'(p)) begin
        state[p] <= FREE;
      end else begin
        if (close_now[p]) begin
          state[p] <= CLOSED;
        end
        if (state[p] == OPEN) begin
          timer[p] <= timer[p] + 16'd1;
        end
        if (rep_grant && rep_parity == 1'(p)) begin
          replicas_granted[p] <= replicas_granted[p] + 5'd1;
        end
        if (replica_accumulated[p]) begin
          replicas_done[p] <= replicas_done[p] + 5'd1;
        end
        if (spectrum_stored[p]) begin
          stored[p] <= 1'b1;
        end
      end
    end
  end

  // Block number and waiting entries
  // Their gate opens on every grant, close, reset and freed entry, the only cycles in which they can
  // change.
  for (genvar p = 0; p < 2; p++) begin : record
    assign record_change[p] = !reset_n || (rx_grant && rx_block[0] == 1'(p)) || (inv_grant && inv_parity == 1'(p))
                              || close_now[p] || (rep_grant && rep_parity == 1'(p)) || freed_earlier != 16'd0;

    clock_gate gate (
      .clk         (clk),
      .enable      (record_change[p]),
      .test_enable (test_enable),
      .gated_clock (record_clock[p])
    );

    logic [11:0] block;
    logic [15:0] waiting;

    always_ff @(posedge record_clock[p]) begin
      if (!reset_n) begin
        waiting <= 16'd0;
      end else if (rx_grant && rx_block[0] == 1'(p)) begin
        block <= rx_block;
        waiting <= cover_mask;
      end else if (inv_grant && inv_parity == 1'(p)) begin
        waiting <= 16'd0;
      end else if (close_now[p]) begin
        waiting <= 16'd0;
      end else begin
        waiting <= waiting_next[p];
      end
    end

    assign record_block[p] = block;
    assign record_waiting[p] = waiting;
  end

  // Status
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      record_free[p] = state[p] == FREE;
      record_open[p] = state[p] == OPEN;
      record_complete[p] = state[p] == CLOSED && stored[p] && replicas_done[p] == replicas_granted[p];
      record_has_replicas[p] = replicas_granted[p] != 5'd0;
    end
  end

  assign tracker_busy = state != '0;

  // Invariants
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(rx_grant && state[rx_block[0]] != FREE));
      assert (!(inv_grant && state[inv_parity] != CLOSED));
      assert (!(rep_grant && state[rep_parity] != OPEN));
    end
  end

endmodule
