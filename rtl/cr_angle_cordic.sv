// Lane angle CORDIC

module cr_angle_cordic
  import cr_pkg::*;
  import cr_tables_pkg::*;
(
  input  logic                       stage2_clock,
  input  logic                       stage3_clock,
  input  logic                       stage4_clock,
  input  logic signed [SYMBOL_W-1:0] symbol_i,
  input  logic signed [SYMBOL_W-1:0] symbol_q,
  output logic [THETA_W-1:0]         theta
);

  localparam int X_W = 14;
  localparam int Y_W = 14;
  localparam int Z_W = PHASE_W + 2;
  localparam int FOLD_W = SYMBOL_W + 2;
  localparam int STAGE2_LAST = 2;
  localparam int STAGE3_LAST = 5;

  // Bits of y after each step. The ranges were found over every input symbol, so
  // each step is computed modulo its own width and stays exact.
  function automatic int y_width(input int step);
    case (step)
      0, 1: y_width = 13;
      2: y_width = 12;
      3, 4: y_width = 11;
      5: y_width = 10;
      6: y_width = 9;
      7: y_width = 8;
      8: y_width = 7;
      9: y_width = 6;
      10, 11: y_width = 5;
      default: y_width = 4;
    endcase
  endfunction

  localparam int Y2_W = y_width(STAGE2_LAST);
  localparam int Y3_W = y_width(STAGE3_LAST);

  // One step on x and y, added or subtracted by the sign of y
  function automatic logic [X_W+Y_W-1:0] rotate(input logic [X_W-1:0] x, input logic signed [Y_W-1:0] y, input int step);
    logic negative;
    logic positive;
    logic signed [Y_W-1:0] negative_mask;
    logic [X_W-1:0] x_flipped;
    logic signed [Y_W-1:0] y_flipped;
    logic [X_W-1:0] x_next;
    logic signed [Y_W-1:0] y_next;
    negative = y[Y_W-1];
    positive = ~negative;
    negative_mask = {Y_W{negative}};
    x_flipped = (x >> step) ^ {X_W{positive}};
    y_flipped = (y >>> step) ^ negative_mask;
    x_next = x + X_W'(y_flipped) + X_W'(negative);
    y_next = y + Y_W'(x_flipped) + Y_W'(positive);

    // Keep the low bits of y only
    y_next = (y_next <<< (Y_W - y_width(step))) >>> (Y_W - y_width(step));
    rotate = {x_next, y_next};
  endfunction

  logic signed [FOLD_W-1:0] sum;
  logic signed [FOLD_W-1:0] difference;
  logic signed [FOLD_W-1:0] negative_sum;
  logic signed [FOLD_W-1:0] negative_difference;
  logic signed [FOLD_W-1:0] x_folded;
  logic signed [FOLD_W-1:0] y_folded;
  logic [X_W-1:0] x2;
  logic signed [Y_W-1:0] y2;
  logic [STAGE2_LAST:1] decision2;
  logic [X_W-1:0] x3;
  logic signed [Y_W-1:0] y3;
  logic [STAGE3_LAST:1] decision3;
  logic [X_W-1:0] x4;
  logic signed [Y_W-1:0] y4;
  logic [PHASE_W:1] decision4;
  logic [Z_W-1:0] angle;
  logic [Z_W-1:0] angle_reduced;
  logic [Z_W-5:0] angle_kept;
  logic [Z_W-5:0] angle_kept_less;
  logic borrow;
  logic [X_W-1:0] x_stage2;
  logic signed [Y2_W-1:0] y_stage2;
  logic [STAGE2_LAST:1] decision_stage2;
  logic [X_W-1:0] x_stage3;
  logic signed [Y3_W-1:0] y_stage3;
  logic [STAGE3_LAST:1] decision_stage3;

  // Fold to the first quadrant and take step 0 at once. The quarter-turn folds
  // leave x + y and y - x as one of I + Q, I - Q or their negatives.
  always_comb begin
    sum = FOLD_W'(symbol_i) + FOLD_W'(symbol_q);
    difference = FOLD_W'(symbol_i) - FOLD_W'(symbol_q);
    negative_sum = -FOLD_W'(symbol_i) - FOLD_W'(symbol_q);
    negative_difference = FOLD_W'(symbol_q) - FOLD_W'(symbol_i);
    if (symbol_i >= 0 && symbol_q >= 0) begin
      x_folded = sum;
      y_folded = negative_difference;
    end else if (symbol_i >= 0) begin
      x_folded = difference;
      y_folded = sum;
    end else if (symbol_q <= 0) begin
      x_folded = negative_sum;
      y_folded = difference;
    end else begin
      x_folded = negative_difference;
      y_folded = negative_sum;
    end
  end

  // Scale by 32, then steps 1 to 2. Decision bits are set where y was negative.
  always_comb begin
    x2 = X_W'(x_folded) << 5;
    y2 = Y_W'(y_folded) << 5;
    for (int step = 1; step <= STAGE2_LAST; step++) begin
      decision2[step] = y2[Y_W-1];
      {x2, y2} = rotate(x2, y2, step);
    end
  end

  always_ff @(posedge stage2_clock) begin
    x_stage2 <= x2;
    y_stage2 <= y2[Y2_W-1:0];
    decision_stage2 <= decision2;
  end

  // Steps 3 to 5
  always_comb begin
    x3 = x_stage2;
    y3 = Y_W'(y_stage2);
    decision3[STAGE2_LAST:1] = decision_stage2;
    for (int step = STAGE2_LAST + 1; step <= STAGE3_LAST; step++) begin
      decision3[step] = y3[Y_W-1];
      {x3, y3} = rotate(x3, y3, step);
    end
  end

  always_ff @(posedge stage3_clock) begin
    x_stage3 <= x3;
    y_stage3 <= y3[Y3_W-1:0];
    decision_stage3 <= decision3;
  end

  // Steps 6 to PHASE_W; the last one needs only the sign of y
  always_comb begin
    x4 = x_stage3;
    y4 = Y_W'(y_stage3);
    decision4[STAGE3_LAST:1] = decision_stage3;
    for (int step = STAGE3_LAST + 1; step <= PHASE_W; step++) begin
      decision4[step] = y4[Y_W-1];
      {x4, y4} = rotate(x4, y4, step);
    end
  end

  // Sum the angle from the decisions: each step adds A(i), or subtracts it
  // where y was negative. The early decisions come from registers and are
  // summed at once. Each late one selects between two sums computed ahead, so
  // the angle keeps pace with the steps; the select is written as gates so
  // that synthesis does not fold it back into the adder.
  always_comb begin
    angle = Z_W'(cordic_step(4'd0)) + Z_W'(8);
    for (int step = 1; step <= PHASE_W; step++) begin
      angle = angle + Z_W'(cordic_step(4'(step)));
    end
    for (int step = 1; step <= STAGE3_LAST; step++) begin
      angle = angle - (decision4[step] ? Z_W'(cordic_step(4'(step))) << 1 : Z_W'(0));
    end
    for (int step = STAGE3_LAST + 1; step < PHASE_W; step++) begin
      angle_reduced = angle - (Z_W'(cordic_step(4'(step))) << 1);
      angle = (angle_reduced & {Z_W{decision4[step]}}) | (angle & {Z_W{~decision4[step]}});
    end

    // The last step only borrows from the kept bits, by 2 A(PHASE_W) < 16
    angle_kept = angle[Z_W-1:4];
    angle_kept_less = angle_kept - 1'b1;
    borrow = decision4[PHASE_W] && angle[3:0] < 4'(cordic_step(4'(PHASE_W)) << 1);
    if (borrow) begin
      angle_kept = angle_kept_less;
    end
  end

  // Angle modulo 1/4 turn; the 8 added to the sum rounds off its four extra bits
  always_ff @(posedge stage4_clock) begin
    theta <= angle_kept;
  end

endmodule
