// Lane front end

module cr_lane
  import cr_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic [7:2]                  stage_enable,
  input  logic [2*SYMBOL_W-1:0]       symbol,
  input  logic [NCO_W-1:0]            base_phase,
  input  logic [NCO_W-1:0]            frequency,
  output logic [THETA_W-1:0]          theta_stage4,
  output logic signed [VECTOR_W-1:0]  vector_x,
  output logic signed [VECTOR_W-1:0]  vector_y,
  output logic signed [ROTATED_W-1:0] rotated_i,
  output logic signed [ROTATED_W-1:0] rotated_q
);

  localparam int PRODUCT_W = SYMBOL_W + TRIG_W - 1;
  localparam int SUM_W = PRODUCT_W + 1;

  logic [7:2] stage_clock;
  logic [2*SYMBOL_W-1:0] symbol_stage1;
  logic [2*SYMBOL_W-1:0] symbol_stage2;
  logic [2*SYMBOL_W-1:0] symbol_stage3;
  logic [2*SYMBOL_W-1:0] symbol_stage4;
  logic [2*SYMBOL_W-1:0] symbol_stage5;
  logic signed [SYMBOL_W-1:0] symbol_i;
  logic signed [SYMBOL_W-1:0] symbol_q;
  logic [NCO_W-1:0] lane_phase;
  logic [PHASE_W-1:0] phase_index;
  logic [THETA_W-1:0] residual_index;
  logic signed [VECTOR_W-1:0] residual_x;
  logic signed [VECTOR_W-1:0] residual_y;
  logic signed [TRIG_W-1:0] cosine;
  logic signed [TRIG_W-1:0] sine;
  logic signed [TRIG_W-1:0] cosine_stage5;
  logic signed [TRIG_W-1:0] sine_stage5;
  logic signed [PRODUCT_W-1:0] i_cosine;
  logic signed [PRODUCT_W-1:0] q_sine;
  logic signed [PRODUCT_W-1:0] q_cosine;
  logic signed [PRODUCT_W-1:0] i_sine;
  logic signed [PRODUCT_W-1:0] i_cosine_next;
  logic signed [PRODUCT_W-1:0] q_sine_next;
  logic signed [PRODUCT_W-1:0] q_cosine_next;
  logic signed [PRODUCT_W-1:0] i_sine_next;
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;

  // Gate each later stage by the valid of the word it loads
  for (genvar stage = 2; stage <= 7; stage++) begin : g_gate
    cr_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // Load the input register in every cycle. The valid then reaches only a
  // register's D pin in the copy, not a clock gate's enable, which leaves the
  // top's wire from the north edge most of the cycle.
  always_ff @(posedge clk) begin
    symbol_stage1 <= symbol;
  end

  // Angle in stages 2 to 4, the symbol beside it
  cr_angle_cordic u_cordic (
    .stage2_clock (stage_clock[2]),
    .stage3_clock (stage_clock[3]),
    .stage4_clock (stage_clock[4]),
    .symbol_i     (symbol_stage1[2*SYMBOL_W-1:SYMBOL_W]),
    .symbol_q     (symbol_stage1[SYMBOL_W-1:0]),
    .theta        (theta_stage4)
  );

  always_ff @(posedge stage_clock[2]) begin
    symbol_stage2 <= symbol_stage1;
  end

  always_ff @(posedge stage_clock[3]) begin
    symbol_stage3 <= symbol_stage2;
  end

  always_ff @(posedge stage_clock[4]) begin
    symbol_stage4 <= symbol_stage3;
  end

  always_ff @(posedge stage_clock[5]) begin
    symbol_stage5 <= symbol_stage4;
  end

  // Lane phase, base + LANE times the frequency, loaded in every cycle. Only the
  // table index is kept.
  always_comb begin
    lane_phase = base_phase;
    for (int bit_index = 0; bit_index < NCO_W; bit_index++) begin
      if (LANE[bit_index]) begin
        lane_phase = lane_phase + (frequency << bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    phase_index <= lane_phase[NCO_W-1:NCO_W-PHASE_W];
  end

  // Residual index, angle less the lane phase plus 1/8 turn, modulo 1/4 turn
  always_comb begin
    residual_index = theta_stage4 - phase_index[THETA_W-1:0] + THETA_W'(2 ** (PHASE_W - 3));
  end

  cr_vector_table u_vector_table (
    .index    (residual_index),
    .vector_x (residual_x),
    .vector_y (residual_y)
  );

  cr_rotation_table u_rotation_table (
    .index  (phase_index),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge stage_clock[5]) begin
    vector_x <= residual_x;
    vector_y <= residual_y;
    cosine_stage5 <= cosine;
    sine_stage5 <= sine;
  end

  // Rotate by minus the lane phase
  always_comb begin
    symbol_i = symbol_stage5[2*SYMBOL_W-1:SYMBOL_W];
    symbol_q = symbol_stage5[SYMBOL_W-1:0];
  end

  cr_multiplier #(
    .A_W (SYMBOL_W),
    .B_W (TRIG_W),
    .P_W (PRODUCT_W)
  ) u_i_cosine (
    .a       (symbol_i),
    .b       (cosine_stage5),
    .product (i_cosine_next)
  );

  cr_multiplier #(
    .A_W (SYMBOL_W),
    .B_W (TRIG_W),
    .P_W (PRODUCT_W)
  ) u_q_sine (
    .a       (symbol_q),
    .b       (sine_stage5),
    .product (q_sine_next)
  );

  cr_multiplier #(
    .A_W (SYMBOL_W),
    .B_W (TRIG_W),
    .P_W (PRODUCT_W)
  ) u_q_cosine (
    .a       (symbol_q),
    .b       (cosine_stage5),
    .product (q_cosine_next)
  );

  cr_multiplier #(
    .A_W (SYMBOL_W),
    .B_W (TRIG_W),
    .P_W (PRODUCT_W)
  ) u_i_sine (
    .a       (symbol_i),
    .b       (sine_stage5),
    .product (i_sine_next)
  );

  always_ff @(posedge stage_clock[6]) begin
    i_cosine <= i_cosine_next;
    q_sine <= q_sine_next;
    q_cosine <= q_cosine_next;
    i_sine <= i_sine_next;
  end

  // Round and drop eight bits
  always_comb begin
    sum_i = SUM_W'(i_cosine) + SUM_W'(q_sine) + SUM_W'(128);
    sum_q = SUM_W'(q_cosine) - SUM_W'(i_sine) + SUM_W'(128);
  end

  always_ff @(posedge stage_clock[7]) begin
    rotated_i <= ROTATED_W'(sum_i >>> 8);
    rotated_q <= ROTATED_W'(sum_q >>> 8);
  end

endmodule
