// Reset synchronizer

module cr_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic synchronized_n;

  // Resynchronize the pin
  cr_sync u_sync (
    .clk(clk),
    .data_in(reset_in_n),
    .data_out(synchronized_n)
  );

  // Drive the distribution stage
  always_ff @(posedge clk) begin
    reset_out_n <= synchronized_n;
  end

endmodule
