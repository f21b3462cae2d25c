// Reset synchroniser with its first stage left undriven
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    reset_n_out <= first_stage;
  end

endmodule
