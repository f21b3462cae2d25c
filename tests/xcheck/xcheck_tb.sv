// Unknown control outputs after reset
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.904;
  localparam real CONFIG_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 70;
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 1200;
  localparam int ACK_TIMEOUT = 200;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [31:0] rx_tdata = '0;
  logic        rx_tvalid = 1'b0;
  logic        rx_tready;
  logic [31:0] rep_tdata = '0;
  logic [3:0]  rep_tuser = '0;
  logic        rep_tlast = 1'b0;
  logic        rep_tvalid = 1'b0;
  logic        rep_tready;
  logic [95:0] desc_data = '0;
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [31:0] out_tdata;
  logic        out_tlast;
  logic        out_tvalid;
  logic        out_tready = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  replica_subtractor dut (.*);

  always #(CORE_PERIOD_NS / 2) clk = ~clk;
  always #(CONFIG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;

  // Watch the control outputs on every core cycle once reset has acted
  localparam int WATCHED = 6;
  localparam string WATCHED_NAMES [WATCHED] = '{"rx_tready", "rep_tready", "desc_ready", "out_tvalid", "out_tlast", "cfg_ack"};

  logic watching = 1'b0;
  int cycle = 0;
  int unknown_count [WATCHED];
  int first_unknown [WATCHED];
  logic [WATCHED-1:0] control;

  assign control = {cfg_ack, out_tlast, out_tvalid, desc_ready, rep_tready, rx_tready};

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (watching) begin
      for (int index = 0; index < WATCHED; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = cycle;
            $display("xcheck: %s is %b at core cycle %0d", WATCHED_NAMES[index], control[index], cycle);
          end
          unknown_count[index]++;
        end
      end
    end
  end

  // Register access by the four-phase handshake
  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    read_data = cfg_rdata;
    if (waited >= ACK_TIMEOUT) begin
      $display("xcheck: no acknowledge for address %h", address);
    end
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  // Received samples, one every other cycle at most
  // Ready is a registered output, so its value at the falling edge is what the next rising edge takes.
  task automatic send_samples();
    forever begin
      @(negedge clk);
      rx_tdata = {4'($urandom) == 0 ? 16'sh8000 : 16'($urandom_range(0, 4095) - 2048),
                  16'($urandom_range(0, 4095) - 2048)};
      rx_tvalid = 1'b1;
      while (rx_tready !== 1'b1) @(negedge clk);
      @(negedge clk);
      rx_tvalid = 1'b0;
    end
  endtask

  // One descriptor and its first replica segment
  task automatic send_replica();
    @(negedge clk);
    desc_data = {8'sd3, 12'sd0, 12'sd1024, 18'd0, 18'sd1200, 12'd3, 12'd1, 4'd0};
    desc_valid = 1'b1;
    while (desc_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    desc_valid = 1'b0;
    $display("xcheck: descriptor accepted at core cycle %0d", cycle);
    for (int beat = 0; beat < 256; beat++) begin
      rep_tdata = {16'($urandom_range(0, 4095) - 2048), 16'($urandom_range(0, 4095) - 2048)};
      rep_tuser = 4'd0;
      rep_tlast = (beat == 255);
      rep_tvalid = 1'b1;
      while (rep_tready !== 1'b1) @(negedge clk);
      @(negedge clk);
    end
    rep_tvalid = 1'b0;
    rep_tlast = 1'b0;
    $display("xcheck: replica segment taken at core cycle %0d", cycle);
  endtask

  // Output backpressure
  task automatic vary_ready();
    forever begin
      @(negedge clk);
      out_tready = ($urandom_range(0, 3) != 0);
    end
  endtask

  initial begin
    logic [31:0] read_data;
    int failed;

    for (int index = 0; index < WATCHED; index++) begin
      unknown_count[index] = 0;
    end

    // Reset both domains
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    watching = 1'b1;
    $display("xcheck: reset released at core cycle %0d", cycle);

    // Idle with no input
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xcheck: %0d idle cycles done", IDLE_CYCLES);

    // Light traffic on every port
    fork
      send_samples();
      send_replica();
      vary_ready();
    join_none
    register_access(1'b0, 16'h0000, '0, read_data);
    $display("xcheck: ID reads %h", read_data);
    register_access(1'b1, 16'h0001, 32'd600, read_data);
    register_access(1'b0, 16'h0001, '0, read_data);
    $display("xcheck: BLOCK_TIMEOUT reads %0d", read_data);
    register_access(1'b0, 16'h0003, '0, read_data);
    $display("xcheck: STATUS reads %h", read_data);
    while (cycle < RESET_CYCLES + IDLE_CYCLES + TRAFFIC_CYCLES) begin
      @(posedge clk);
    end
    disable fork;
    watching = 1'b0;
    $display("xcheck: %0d cycles of traffic done", TRAFFIC_CYCLES);

    // Report each watched output
    failed = 0;
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown_count[index] > 0) begin
        $display("xcheck: %s unknown on %0d cycles from core cycle %0d", WATCHED_NAMES[index], unknown_count[index], first_unknown[index]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("control outputs unknown after reset");
      $display("CHECK xcheck FAIL: %0d control outputs are X or Z after reset", failed);
    end else begin
      $display("CHECK xcheck PASS");
    end
    $finish;
  end

endmodule
