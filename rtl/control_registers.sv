// Control and status registers
module control_registers #(
  parameter int ENTRIES = 14
) (
  input  logic        clk,
  input  logic        register_clock,
  input  logic        reset_n,
  output logic        register_enable,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,

  input  logic [11:0] next_window,
  input  logic [15:0] valid_mask,

  input  logic        unknown_event,
  input  logic        late_event,
  input  logic [4:0]  retire_count,
  input  logic        length_event,
  input  logic        pause_event,
  input  logic        pause_retire,
  input  logic        rejected_event,
  input  logic        block_event,
  input  logic [1:0]  timeout_count,

  output logic [15:0] block_timeout,
  output logic [15:0] pause_limit,

  input  logic        engine_step,
  output logic        rotator_table_request,
  output logic        delay_table_request,
  output logic [7:0]  table_address,
  output logic [31:0] table_data,
  input  logic        rotator_table_done,
  input  logic        delay_table_done,
  output logic        table_write_pending
);

  localparam logic [15:0] IDENTIFICATION = 16'h0000;
  localparam logic [15:0] BLOCK_TIMEOUT = 16'h0001;
  localparam logic [15:0] PAUSE_LIMIT = 16'h0002;
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] COUNTER_BASE = 16'h0010;
  localparam int COUNTERS = 8;

  logic [COUNTERS-1:0][4:0]  event_capture;
  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0]       counter_clear;
  logic                      events_seen;
  logic                      access_table;
  logic                      access_rotator_table;
  logic                      access_delay_table;
  logic                      table_done;
  logic                      register_write;
  logic [31:0]               read_value;
  logic                      access_decoded;
  logic [COUNTERS-1:0]       select_counter;
  logic                      select_timeout;
  logic                      select_pause;

  // Capture events
  // Events are registered on the free clock first, so the gate enable never
  // sees the logic that produced them.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_capture <= '0;
    end else begin
      event_capture[0] <= 5'(unknown_event);
      event_capture[1] <= 5'(late_event);
      event_capture[2] <= retire_count + 5'(pause_retire);
      event_capture[3] <= 5'(length_event);
      event_capture[4] <= 5'(pause_event);
      event_capture[5] <= 5'(rejected_event);
      event_capture[6] <= 5'(block_event);
      event_capture[7] <= 5'(timeout_count);
    end
  end

  assign events_seen = event_capture != '0;

  // Decode access
  // The address is decoded into registers in the first cycle of an access
  // and the access is performed in the second.
  always_ff @(posedge register_clock) begin
    if (!reset_n) begin
      access_decoded <= 1'b0;
    end else begin
      access_decoded <= access_valid && !access_done;
    end
  end

  always_ff @(posedge register_clock) begin
    for (int i = 0; i < COUNTERS; i++) begin
      select_counter[i] <= access_address == COUNTER_BASE + 16'(i);
    end
    select_timeout <= access_address == BLOCK_TIMEOUT;
    select_pause <= access_address == PAUSE_LIMIT;
    access_rotator_table <= access_address[15:8] == 8'h01;
    access_delay_table <= access_address[15:8] == 8'h02;
  end

  assign access_table = access_write && (access_rotator_table || access_delay_table);
  assign register_write = access_valid && access_decoded && !access_done && access_write && !access_table;
  assign table_done = (rotator_table_request && rotator_table_done && engine_step)
                      || (delay_table_request && delay_table_done && engine_step);

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_clear[i] = register_write && select_counter[i];
    end
  end

  // Counters
  always_ff @(posedge register_clock) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!reset_n) begin
        counter[i] <= 16'd0;
      end else if (counter_clear[i]) begin
        counter[i] <= 16'(event_capture[i]);
      end else if (17'(counter[i]) + 17'(event_capture[i]) > 17'h0ffff) begin
        counter[i] <= 16'hffff;
      end else begin
        counter[i] <= counter[i] + 16'(event_capture[i]);
      end
    end
  end

  // Settings
  always_ff @(posedge register_clock) begin
    if (!reset_n) begin
      block_timeout <= register_resets::BLOCK_TIMEOUT;
      pause_limit <= register_resets::PAUSE_LIMIT;
    end else if (register_write) begin
      if (select_timeout) begin
        block_timeout <= access_write_data[15:0];
      end
      if (select_pause) begin
        pause_limit <= access_write_data[15:0];
      end
    end
  end

  // Read data
  always_comb begin
    read_value = 32'd0;
    if (access_address == IDENTIFICATION) begin
      read_value = {16'h5253, 8'h01, 8'(ENTRIES)};
    end else if (access_address == BLOCK_TIMEOUT) begin
      read_value = {16'd0, block_timeout};
    end else if (access_address == PAUSE_LIMIT) begin
      read_value = {16'd0, pause_limit};
    end else if (access_address == STATUS) begin
      read_value = {valid_mask, 4'd0, next_window};
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (access_address == COUNTER_BASE + 16'(i)) begin
          read_value = {16'd0, counter[i]};
        end
      end
    end
  end

  // Perform access
  // A table write is held until the datapath reports it done, and dropped
  // if the request goes away first.
  always_ff @(posedge register_clock) begin
    if (!reset_n) begin
      access_done <= 1'b0;
      rotator_table_request <= 1'b0;
      delay_table_request <= 1'b0;
    end else begin
      access_done <= 1'b0;
      if (table_write_pending) begin
        if (!access_valid || table_done) begin
          rotator_table_request <= 1'b0;
          delay_table_request <= 1'b0;
        end
        access_done <= access_valid && table_done;
      end else if (access_valid && access_decoded && !access_done) begin
        if (access_table) begin
          rotator_table_request <= access_rotator_table;
          delay_table_request <= access_delay_table;
        end else begin
          access_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge register_clock) begin
    if (access_valid && access_decoded && !access_done && !table_write_pending) begin
      access_read_data <= access_write ? 32'd0 : read_value;
      table_address <= access_address[7:0];
      table_data <= access_write_data;
    end
  end

  assign table_write_pending = rotator_table_request || delay_table_request;

  // Clock enable
  assign register_enable = !reset_n || access_valid || access_done || events_seen || table_write_pending;

endmodule
