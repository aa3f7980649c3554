// Frequency loop filter

module cr_freq_loop
  import cr_pkg::*;
#(
  parameter int FREQUENCY_W = NCO_W - 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [COPIES-1:0][FSUM_W-1:0] partial_sum,
  input  logic [8:6]                    stage_valid,
  input  logic                          enable,
  input  logic [3:0]                    gain,
  input  logic [NCO_W-1:0]              init_frequency,
  output logic [FREQUENCY_W-1:0]        frequency,
  output logic                          loop_updated
);

  localparam int MEASURED_W = NCO_W - 1;
  localparam int FRACTION_W = 15;
  localparam int ACCUMULATOR_W = FREQUENCY_W + FRACTION_W;
  localparam int ERROR_W = ACCUMULATOR_W + 2;
  localparam int HOLD_W = 9;

  logic                                partial_clk;
  logic                                total_clk;
  logic [COPIES-1:0][FSUM_W-1:0]       partial_q;
  logic [COPIES-1:0][TOTAL_FSUM_W-1:0] operand;
  logic [TOTAL_FSUM_W-1:0]             carry_save_sum;
  logic [TOTAL_FSUM_W-1:0]             carry_save_carry;
  logic [TOTAL_FSUM_W-1:0]             total_next;
  logic [TOTAL_FSUM_W-1:0]             total_sum;
  logic [MEASURED_W-1:0]               measured;
  logic [ERROR_W-1:0]                  target;
  logic [ERROR_W-1:0]                  accumulator_extended;
  logic signed [ERROR_W-1:0]           error;
  logic signed [ERROR_W-1:0]           correction;
  logic [ERROR_W-1:0]                  updated;
  logic [ACCUMULATOR_W-1:0]            updated_clamped;
  logic [FREQUENCY_W-1:0]              init_clamped;
  logic [ACCUMULATOR_W-1:0]            accumulator;
  logic [HOLD_W-1:0]                   hold_count;
  logic                                hold_done;
  logic                                held;
  logic                                word_seen;

  // Gate the sum registers by the valid of their word
  cr_clock_gate u_partial_gate (
    .clk(clk),
    .enable(stage_valid[6]),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  cr_clock_gate u_total_gate (
    .clk(clk),
    .enable(stage_valid[7]),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  // Register the partial sums
  always_ff @(posedge partial_clk) begin
    partial_q <= partial_sum;
  end

  // Reduce the eight partial sums to two with carry-save adders
  always_comb begin
    logic [TOTAL_FSUM_W-1:0] sum_a;
    logic [TOTAL_FSUM_W-1:0] carry_a;
    logic [TOTAL_FSUM_W-1:0] sum_b;
    logic [TOTAL_FSUM_W-1:0] carry_b;
    logic [TOTAL_FSUM_W-1:0] sum_c;
    logic [TOTAL_FSUM_W-1:0] carry_c;
    logic [TOTAL_FSUM_W-1:0] sum_d;
    logic [TOTAL_FSUM_W-1:0] carry_d;
    logic [TOTAL_FSUM_W-1:0] sum_e;
    logic [TOTAL_FSUM_W-1:0] carry_e;
    for (int p = 0; p < COPIES; p++) begin
      operand[p] = TOTAL_FSUM_W'($signed(partial_q[p]));
    end
    sum_a = operand[0] ^ operand[1] ^ operand[2];
    carry_a = ((operand[0] & operand[1]) | (operand[0] & operand[2]) | (operand[1] & operand[2])) << 1;
    sum_b = operand[3] ^ operand[4] ^ operand[5];
    carry_b = ((operand[3] & operand[4]) | (operand[3] & operand[5]) | (operand[4] & operand[5])) << 1;
    sum_c = sum_a ^ carry_a ^ sum_b;
    carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    sum_d = carry_b ^ operand[6] ^ operand[7];
    carry_d = ((carry_b & operand[6]) | (carry_b & operand[7]) | (operand[6] & operand[7])) << 1;
    sum_e = sum_c ^ carry_c ^ sum_d;
    carry_e = ((sum_c & carry_c) | (sum_c & sum_d) | (carry_c & sum_d)) << 1;
    carry_save_sum = sum_e ^ carry_e ^ carry_d;
    carry_save_carry = ((sum_e & carry_e) | (sum_e & carry_d) | (carry_e & carry_d)) << 1;
  end

  cr_adder #(.WIDTH(TOTAL_FSUM_W)) u_total_adder (
    .a(carry_save_sum),
    .b(carry_save_carry),
    .carry_in(1'b0),
    .sum(total_next)
  );

  always_ff @(posedge total_clk) begin
    total_sum <= total_next;
  end

  // Scale the sum to 2^-16 turn per symbol
  if (PHASE_W < 10) begin : g_scale_up
    assign measured = {total_sum, {(10 - PHASE_W){1'b0}}};
  end else if (PHASE_W > 10) begin : g_scale_down
    assign measured = total_sum[TOTAL_FSUM_W-1:PHASE_W-10];
  end else begin : g_scale_unit
    assign measured = total_sum;
  end

  // Step the accumulator toward the measured frequency. It keeps 15 bits
  // below f, so a step smaller than one unit of f is not lost, and it is
  // offset by half a unit so that f, its integer part, is rounded to nearest.
  assign target = {{(ERROR_W - MEASURED_W - FRACTION_W){measured[MEASURED_W-1]}}, measured, 1'b1, (FRACTION_W - 1)'(0)};
  assign accumulator_extended = ERROR_W'($signed(accumulator));

  cr_adder #(.WIDTH(ERROR_W)) u_error_adder (
    .a(target),
    .b(~accumulator_extended),
    .carry_in(1'b1),
    .sum(error)
  );

  assign correction = error >>> gain;

  cr_adder #(.WIDTH(ERROR_W)) u_update_adder (
    .a(accumulator_extended),
    .b(correction),
    .carry_in(1'b0),
    .sum(updated)
  );

  // Clamp to the pull-in range by the bits above it
  always_comb begin
    if (updated[ERROR_W-1:ACCUMULATOR_W-1] == '0 || updated[ERROR_W-1:ACCUMULATOR_W-1] == '1) begin
      updated_clamped = updated[ACCUMULATOR_W-1:0];
    end else if (updated[ERROR_W-1]) begin
      updated_clamped = {FREQUENCY_W'(FREQ_MIN), FRACTION_W'(0)};
    end else begin
      updated_clamped = {FREQUENCY_W'(FREQ_MAX), {FRACTION_W{1'b1}}};
    end
    if (init_frequency[NCO_W-1:FREQUENCY_W-1] == '0 || init_frequency[NCO_W-1:FREQUENCY_W-1] == '1) begin
      init_clamped = init_frequency[FREQUENCY_W-1:0];
    end else if (init_frequency[NCO_W-1]) begin
      init_clamped = FREQUENCY_W'(FREQ_MIN);
    end else begin
      init_clamped = FREQUENCY_W'(FREQ_MAX);
    end
  end

  // Count the cycles of the hold after reset
  assign hold_done = hold_count == HOLD_W'(LOOP_HOLD_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 1'b1;
    end
  end

  assign held = !hold_done || !enable;

  // Flag each update of the estimate that the loop made
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_updated <= 1'b0;
    end else begin
      loop_updated <= !held;
    end
  end

  // Skip the first valid word after reset, whose lane 0 difference has no
  // symbol before it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_seen <= 1'b0;
    end else if (stage_valid[8]) begin
      word_seen <= 1'b1;
    end
  end

  // Update the estimate on each later valid word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= {FREQUENCY_W'(0), 1'b1, (FRACTION_W - 1)'(0)};
    end else if (held) begin
      accumulator <= {init_clamped, 1'b1, (FRACTION_W - 1)'(0)};
    end else if (stage_valid[8] && word_seen) begin
      accumulator <= updated_clamped;
    end
  end

  assign frequency = accumulator[ACCUMULATOR_W-1:FRACTION_W];

endmodule
