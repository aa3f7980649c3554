// Parallel-prefix adder

module cr_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Build the carries as a Kogge-Stone tree, so the adder is log deep
  always_comb begin
    logic [WIDTH-1:0] half_sum;
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0] next_generate;
    logic [WIDTH-1:0] next_propagate;
    half_sum = a ^ b;
    group_generate = a & b;
    group_propagate = half_sum;
    group_generate[0] = group_generate[0] | (half_sum[0] & carry_in);
    for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int i = distance; i < WIDTH; i++) begin
        next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - distance]);
        next_propagate[i] = group_propagate[i] & group_propagate[i - distance];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    sum = half_sum ^ {group_generate[WIDTH-2:0], carry_in};
  end

endmodule
