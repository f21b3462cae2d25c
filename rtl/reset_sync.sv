// Reset synchroniser
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic first_stage;

  // Release and assert through two flops, because the kit's scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    reset_n_out <= first_stage;
  end

endmodule
