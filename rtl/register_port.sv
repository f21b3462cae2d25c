// Register port crossing
module register_port (
  input  logic        cfg_clk,
  input  logic        config_reset_n,
  input  logic        clk,
  input  logic        core_reset_n,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACCESS = 2'd1;
  localparam logic [1:0] ACKNOWLEDGE = 2'd2;

  logic        request_level;
  logic        write_level;
  logic [15:0] address_level;
  logic [31:0] data_level;
  logic        acknowledge_seen;

  logic        request_seen;
  logic [1:0]  state;
  logic        acknowledge_level;
  logic [31:0] read_hold;

  // Configuration side
  always_ff @(posedge cfg_clk) begin
    if (!config_reset_n) begin
      request_level <= 1'b0;
    end else begin
      request_level <= cfg_req;
    end
  end

  // Hold the access levels while the request is up
  // They load only while request_level is low, so they hold until one cfg_clk period after it falls. A core
  // that leaves reset while it still sees a dropped request takes that request's levels, not the next ones.
  always_ff @(posedge cfg_clk) begin
    if (!request_level) begin
      write_level <= cfg_we;
      address_level <= cfg_addr;
      data_level <= cfg_wdata;
    end
  end

  sync_cell acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_seen)
  );

  always_ff @(posedge cfg_clk) begin
    if (!config_reset_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= acknowledge_seen;
      if (acknowledge_seen && !cfg_ack) begin
        cfg_rdata <= read_hold;
      end
    end
  end

  // Core side
  // Direction, address and data are stable while the request is up, so
  // they are captured here without synchronisers.
  sync_cell request_sync (
    .clk      (clk),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // Keep an acknowledged access through a core reset
  // The crossings and the configuration side do not see the core reset, so the core stays in ACKNOWLEDGE
  // until the request falls rather than take the access again.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      acknowledge_level <= state == ACKNOWLEDGE && request_seen;
      if (state != ACKNOWLEDGE || !request_seen) begin
        state <= IDLE;
      end
    end else begin
      acknowledge_level <= state == ACCESS ? request_seen && access_done : state == ACKNOWLEDGE && request_seen;
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (!request_seen) begin
            state <= IDLE;
          end else if (access_done) begin
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      access_write <= write_level;
      access_address <= address_level;
      access_write_data <= data_level;
    end
    if (state == ACCESS && access_done) begin
      read_hold <= access_read_data;
    end
  end

  assign access_valid = state == ACCESS;

endmodule
