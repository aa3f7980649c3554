// Block phase estimator

module cr_block_estimator
  import cr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       stage5_valid,
  input  logic [LANES*VECTOR_W-1:0]  vector_x,
  input  logic [LANES*VECTOR_W-1:0]  vector_y,
  input  logic signed [BSUM_W-1:0]   west_s1_x,
  input  logic signed [BSUM_W-1:0]   west_s1_y,
  input  logic                       west_valid,
  input  logic signed [BSUM_W-1:0]   west_s2_x,
  input  logic signed [BSUM_W-1:0]   west_s2_y,
  output logic signed [BSUM_W-1:0]   east_s1_x,
  output logic signed [BSUM_W-1:0]   east_s1_y,
  output logic signed [BSUM_W-1:0]   east_s2_x,
  output logic signed [BSUM_W-1:0]   east_s2_y,
  output logic signed [PHASE_W-1:0]  est_phase,
  output logic                       est_valid
);

  logic signed [BSUM_W-1:0] sum_x;
  logic signed [BSUM_W-1:0] sum_y;
  logic signed [BSUM_W-1:0] own_x_stage7;
  logic signed [BSUM_W-1:0] own_y_stage7;
  logic signed [BSUM_W-1:0] own_x_stage8;
  logic signed [BSUM_W-1:0] own_y_stage8;
  logic signed [BSUM_W-1:0] west_x_stage8;
  logic signed [BSUM_W-1:0] west_y_stage8;
  logic signed [BSUM_W-1:0] far_west_x_stage8;
  logic signed [BSUM_W-1:0] far_west_y_stage8;
  logic west_valid_stage7;
  logic west_valid_stage8;
  logic [13:9] window_valid;
  logic [13:9] stage_clock;
  logic signed [WINDOW_W-1:0] window_x;
  logic signed [WINDOW_W-1:0] window_y;

  // Block sum of the eight vectors, zero for a bubble
  always_comb begin
    sum_x = '0;
    sum_y = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum_x = sum_x + BSUM_W'(signed'(vector_x[lane*VECTOR_W +: VECTOR_W]));
      sum_y = sum_y + BSUM_W'(signed'(vector_y[lane*VECTOR_W +: VECTOR_W]));
    end
  end

  always_ff @(posedge clk) begin
    if (stage5_valid) begin
      east_s1_x <= sum_x;
      east_s1_y <= sum_y;
    end else begin
      east_s1_x <= '0;
      east_s1_y <= '0;
    end
  end

  // Link registers and own sums, loaded in every cycle
  always_ff @(posedge clk) begin
    own_x_stage7 <= east_s1_x;
    own_y_stage7 <= east_s1_y;
    own_x_stage8 <= own_x_stage7;
    own_y_stage8 <= own_y_stage7;
    east_s2_x <= west_s1_x;
    east_s2_y <= west_s1_y;
    west_x_stage8 <= east_s2_x;
    west_y_stage8 <= east_s2_y;
    far_west_x_stage8 <= west_s2_x;
    far_west_y_stage8 <= west_s2_y;
  end

  // Valid of the window's center block and its pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid_stage7 <= 1'b0;
      west_valid_stage8 <= 1'b0;
      window_valid <= '0;
    end else begin
      west_valid_stage7 <= west_valid;
      west_valid_stage8 <= west_valid_stage7;
      window_valid <= {window_valid[12:9], west_valid_stage8};
    end
  end

  assign est_valid = window_valid[13];

  // Gate the window and each CORDIC stage by the valid of what it loads
  cr_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (west_valid_stage8),
    .test_enable (scan_en),
    .gated_clk   (stage_clock[9])
  );

  for (genvar stage = 10; stage <= 13; stage++) begin : g_gate
    cr_clock_gate u_gate (
      .clk         (clk),
      .enable      (window_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // Window of blocks p-2, p-1 and p, centered on p-1
  always_ff @(posedge stage_clock[9]) begin
    window_x <= WINDOW_W'(far_west_x_stage8) + WINDOW_W'(west_x_stage8) + WINDOW_W'(own_x_stage8);
    window_y <= WINDOW_W'(far_west_y_stage8) + WINDOW_W'(west_y_stage8) + WINDOW_W'(own_y_stage8);
  end

  cr_block_cordic u_cordic (
    .stage10_clock (stage_clock[10]),
    .stage11_clock (stage_clock[11]),
    .stage12_clock (stage_clock[12]),
    .stage13_clock (stage_clock[13]),
    .window_x      (window_x),
    .window_y      (window_y),
    .phase         (est_phase)
  );

endmodule
