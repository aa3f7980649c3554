// Slip counter

module cr_slip_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        slip,
  output logic [15:0] count
);

  // Count words with a slip, saturating at full scale
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (slip && count != '1) begin
      count <= count + 1'b1;
    end
  end

endmodule
