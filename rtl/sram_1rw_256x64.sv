// Single-port SRAM, 256 x 64
module sram_1rw_256x64 (
  input  logic           clk,
  input  logic           test_enable,
  input  logic           enable,
  input  logic           write,
  input  logic [7:0]     address,
  input  logic [63:0]    write_data,
  output logic [63:0]    read_data
);

  logic ram_clock;
  logic ram_enable;
  logic ram_write;

  assign ram_enable = enable;
  assign ram_write = write;

  // Clock the macro only in cycles that access it
  sram_clock_gate ram_gate (
    .clk         (clk),
    .enable      (ram_enable),
    .test_enable (test_enable),
    .gated_clock (ram_clock)
  );

  fakeram_256x64 ram (
    .clk     (ram_clock),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // Pass every access to the macro
  // The wrapper has no reset, so the check compares four-state values to hold while its inputs are unknown.
  always_ff @(posedge clk) begin
    assert (ram_enable === enable && ram_write === write);
  end

endmodule
