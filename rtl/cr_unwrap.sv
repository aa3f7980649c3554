// Block phase unwrap

module cr_unwrap
  import cr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [COPIES-1:0][PHASE_W-1:0]  estimate_phase,
  input  logic [COPIES-1:0]               estimate_valid,
  input  logic [BPHASE_W-1:0]             slip_threshold,
  output logic [COPIES-1:0][BPHASE_W-1:0] block_phase,
  output logic                            word_slip
);

  localparam int DIFFERENCE_W = PHASE_W + 1;
  localparam int HALF_RANGE = 1 << (PHASE_W - 1);
  localparam int SLIP_BOUND_W = BPHASE_W + 1;

  logic                                input_clk;
  logic                                held_clk;
  logic                                output_clk;
  logic [COPIES-1:0][PHASE_W-1:0]      phase_q;
  logic [COPIES-1:0]                   valid_q;
  logic [PHASE_W-1:0]                  carried_phase;
  logic [1:0]                          carried_count;
  logic [COPIES-1:0][PHASE_W-1:0]      last_phase;
  logic [COPIES-1:0][PHASE_W-1:0]      previous_phase;
  logic [COPIES-1:0][DIFFERENCE_W-1:0] difference;
  logic [SLIP_BOUND_W-1:0]             lower_bound;
  logic [COPIES-1:0][1:0]              step;
  logic [COPIES-1:0][1:0]              count;
  logic [COPIES-1:0][BPHASE_W-1:0]     unwrapped;
  logic [COPIES-1:0]                   slip;
  logic [COPIES-2:0][BPHASE_W-1:0]     held_phase;
  logic                                held_slip;

  // Gate each stage by the valid of its word
  cr_clock_gate u_input_gate (
    .clk(clk),
    .enable(|estimate_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  cr_clock_gate u_held_gate (
    .clk(clk),
    .enable(|valid_q[COPIES-1:1]),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  cr_clock_gate u_output_gate (
    .clk(clk),
    .enable(valid_q[0]),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  // Register the estimates
  always_ff @(posedge input_clk) begin
    phase_q <= estimate_phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= estimate_valid;
    end
  end

  // Find the last valid raw phase up to each position
  always_comb begin
    logic [COPIES-1:0]              found;
    logic [COPIES-1:0]              next_found;
    logic [COPIES-1:0][PHASE_W-1:0] next_phase;
    found = valid_q;
    last_phase = phase_q;
    for (int distance = 1; distance < COPIES; distance = distance * 2) begin
      next_found = found;
      next_phase = last_phase;
      for (int j = distance; j < COPIES; j++) begin
        if (!found[j]) begin
          next_found[j] = found[j - distance];
          next_phase[j] = last_phase[j - distance];
        end
      end
      found = next_found;
      last_phase = next_phase;
    end
    for (int j = 0; j < COPIES; j++) begin
      if (!found[j]) begin
        last_phase[j] = carried_phase;
      end
    end
  end

  // Take each difference from the previous valid position
  assign previous_phase = {last_phase[COPIES-2:0], carried_phase};

  for (genvar j = 0; j < COPIES; j++) begin : g_difference
    cr_adder #(.WIDTH(DIFFERENCE_W)) u_adder (
      .a({phase_q[j][PHASE_W-1], phase_q[j]}),
      .b(~{previous_phase[j][PHASE_W-1], previous_phase[j]}),
      .carry_in(1'b1),
      .sum(difference[j])
    );
  end

  // Place the lower edge of the slip window
  assign lower_bound = SLIP_BOUND_W'(HALF_RANGE) - SLIP_BOUND_W'(slip_threshold);

  // Find each quarter-turn step and slip
  for (genvar j = 0; j < COPIES; j++) begin : g_step
    logic               wrap_down;
    logic               wrap_up;
    logic [PHASE_W-2:0] remainder;

    assign wrap_down = !difference[j][DIFFERENCE_W-1] && difference[j][DIFFERENCE_W-2];
    assign wrap_up = difference[j][DIFFERENCE_W-1] && !difference[j][DIFFERENCE_W-2];
    assign remainder = difference[j][PHASE_W-2:0];

    always_comb begin
      step[j] = 2'd0;
      if (valid_q[j] && wrap_down) begin
        step[j] = 2'd3;
      end
      if (valid_q[j] && wrap_up) begin
        step[j] = 2'd1;
      end
    end

    // Measure |d| from a half range without negating d: the distance is the
    // low bits of d when bit W-1 is set, else a half range less them.
    always_comb begin
      if (difference[j][PHASE_W-1]) begin
        slip[j] = valid_q[j] && BPHASE_W'(remainder) < slip_threshold;
      end else begin
        slip[j] = valid_q[j] && $signed(SLIP_BOUND_W'(remainder)) > $signed(lower_bound);
      end
    end
  end

  // Add the steps to the carried count as a prefix sum
  always_comb begin
    logic [COPIES-1:0][1:0] next_count;
    count = step;
    count[0] = step[0] + carried_count;
    for (int distance = 1; distance < COPIES; distance = distance * 2) begin
      next_count = count;
      for (int j = distance; j < COPIES; j++) begin
        next_count[j] = count[j] + count[j - distance];
      end
      count = next_count;
    end
  end

  // Form each unwrapped phase, the sign of the raw phase taken from the count
  for (genvar j = 0; j < COPIES; j++) begin : g_unwrapped
    assign unwrapped[j][PHASE_W-1:0] = last_phase[j];
    assign unwrapped[j][BPHASE_W-1:PHASE_W] = count[j] - {1'b0, last_phase[j][PHASE_W-1]};
  end

  // Carry the last valid position into the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carried_phase <= '0;
      carried_count <= '0;
    end else begin
      carried_phase <= last_phase[COPIES-1];
      carried_count <= count[COPIES-1];
    end
  end

  // Hold blocks 0 to 6 until block 7 arrives
  always_ff @(posedge held_clk) begin
    held_phase <= unwrapped[COPIES-1:1];
  end

  always_ff @(posedge output_clk) begin
    block_phase <= {unwrapped[0], held_phase};
  end

  // Collect the slip flags of the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_slip <= 1'b0;
      word_slip <= 1'b0;
    end else begin
      held_slip <= |slip[COPIES-1:1];
      word_slip <= held_slip | slip[0];
    end
  end

endmodule
