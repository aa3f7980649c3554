// Block angle CORDIC

module cr_block_cordic
  import cr_pkg::*;
  import cr_tables_pkg::*;
(
  input  logic                       stage10_clock,
  input  logic                       stage11_clock,
  input  logic                       stage12_clock,
  input  logic                       stage13_clock,
  input  logic signed [WINDOW_W-1:0] window_x,
  input  logic signed [WINDOW_W-1:0] window_y,
  output logic signed [PHASE_W-1:0]  phase
);

  localparam int X_W = 14;
  localparam int Y_W = 14;
  localparam int Z_W = PHASE_W + 4;
  localparam int STAGE10_LAST = 1;
  localparam int STAGE11_LAST = 4;
  localparam int STAGE12_LAST = 7;

  // Bits of y after each step, from the ranges over every sum of three block sums
  function automatic int y_width(input int step);
    case (step)
      0, 1: y_width = 14;
      2: y_width = 13;
      3: y_width = 12;
      4: y_width = 11;
      5: y_width = 10;
      6: y_width = 9;
      7: y_width = 8;
      8: y_width = 7;
      9, 10: y_width = 6;
      default: y_width = 5;
    endcase
  endfunction

  localparam int Y10_W = y_width(STAGE10_LAST);
  localparam int Y11_W = y_width(STAGE11_LAST);
  localparam int Y12_W = y_width(STAGE12_LAST);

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

  logic folded;
  logic [X_W-1:0] x10;
  logic signed [Y_W-1:0] y10;
  logic [STAGE10_LAST:0] decision10;
  logic [X_W-1:0] x11;
  logic signed [Y_W-1:0] y11;
  logic [STAGE11_LAST:0] decision11;
  logic [X_W-1:0] x12;
  logic signed [Y_W-1:0] y12;
  logic [STAGE12_LAST:0] decision12;
  logic [X_W-1:0] x13;
  logic signed [Y_W-1:0] y13;
  logic [PHASE_W:0] decision13;
  logic [Z_W-1:0] angle;
  logic [Z_W-1:0] angle_reduced;
  logic [Z_W-5:0] angle_kept;
  logic [Z_W-5:0] angle_kept_less;
  logic borrow;
  logic folded_stage10;
  logic [X_W-1:0] x_stage10;
  logic signed [Y10_W-1:0] y_stage10;
  logic [STAGE10_LAST:0] decision_stage10;
  logic folded_stage11;
  logic [X_W-1:0] x_stage11;
  logic signed [Y11_W-1:0] y_stage11;
  logic [STAGE11_LAST:0] decision_stage11;
  logic folded_stage12;
  logic [X_W-1:0] x_stage12;
  logic signed [Y12_W-1:0] y_stage12;
  logic [STAGE12_LAST:0] decision_stage12;

  // Turn a left-half window by half a turn and scale by 2, then steps 0 to 1.
  // Decision bits are set where y was negative.
  always_comb begin
    folded = window_x[WINDOW_W-1];
    if (folded) begin
      x10 = X_W'(-window_x) << 1;
      y10 = -(Y_W'(window_y) << 1);
    end else begin
      x10 = X_W'(window_x) << 1;
      y10 = Y_W'(window_y) << 1;
    end
    for (int step = 0; step <= STAGE10_LAST; step++) begin
      decision10[step] = y10[Y_W-1];
      {x10, y10} = rotate(x10, y10, step);
    end
  end

  always_ff @(posedge stage10_clock) begin
    folded_stage10 <= folded;
    x_stage10 <= x10;
    y_stage10 <= y10[Y10_W-1:0];
    decision_stage10 <= decision10;
  end

  // Steps 2 to 4
  always_comb begin
    x11 = x_stage10;
    y11 = Y_W'(y_stage10);
    decision11[STAGE10_LAST:0] = decision_stage10;
    for (int step = STAGE10_LAST + 1; step <= STAGE11_LAST; step++) begin
      decision11[step] = y11[Y_W-1];
      {x11, y11} = rotate(x11, y11, step);
    end
  end

  always_ff @(posedge stage11_clock) begin
    folded_stage11 <= folded_stage10;
    x_stage11 <= x11;
    y_stage11 <= y11[Y11_W-1:0];
    decision_stage11 <= decision11;
  end

  // Steps 5 to 7
  always_comb begin
    x12 = x_stage11;
    y12 = Y_W'(y_stage11);
    decision12[STAGE11_LAST:0] = decision_stage11;
    for (int step = STAGE11_LAST + 1; step <= STAGE12_LAST; step++) begin
      decision12[step] = y12[Y_W-1];
      {x12, y12} = rotate(x12, y12, step);
    end
  end

  always_ff @(posedge stage12_clock) begin
    folded_stage12 <= folded_stage11;
    x_stage12 <= x12;
    y_stage12 <= y12[Y12_W-1:0];
    decision_stage12 <= decision12;
  end

  // Steps 8 to PHASE_W; the last one needs only the sign of y
  always_comb begin
    x13 = x_stage12;
    y13 = Y_W'(y_stage12);
    decision13[STAGE12_LAST:0] = decision_stage12;
    for (int step = STAGE12_LAST + 1; step <= PHASE_W; step++) begin
      decision13[step] = y13[Y_W-1];
      {x13, y13} = rotate(x13, y13, step);
    end
  end

  // Sum the angle from the fold and the decisions as in the lane CORDIC, the
  // late selects written as gates so that each stays behind its adder
  always_comb begin
    angle = Z_W'(8);
    if (folded_stage12) begin
      angle = angle + Z_W'(2 ** (PHASE_W + 3));
    end
    for (int step = 0; step <= PHASE_W; step++) begin
      angle = angle + Z_W'(cordic_step(4'(step)));
    end
    for (int step = 0; step <= STAGE12_LAST; step++) begin
      angle = angle - (decision13[step] ? Z_W'(cordic_step(4'(step))) << 1 : Z_W'(0));
    end
    for (int step = STAGE12_LAST + 1; step < PHASE_W; step++) begin
      angle_reduced = angle - (Z_W'(cordic_step(4'(step))) << 1);
      angle = (angle_reduced & {Z_W{decision13[step]}}) | (angle & {Z_W{~decision13[step]}});
    end

    // The last step only borrows from the kept bits, by 2 A(PHASE_W) < 16
    angle_kept = angle[Z_W-1:4];
    angle_kept_less = angle_kept - 1'b1;
    borrow = decision13[PHASE_W] && angle[3:0] < 4'(cordic_step(4'(PHASE_W)) << 1);
    if (borrow) begin
      angle_kept = angle_kept_less;
    end
  end

  // Raw block phase; the 8 added to the sum rounds off its four extra bits
  always_ff @(posedge stage13_clock) begin
    phase <= angle_kept;
  end

endmodule
