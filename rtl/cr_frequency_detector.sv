// Fourth-power frequency detector

module cr_frequency_detector
  import cr_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     stage5_enable,
  input  logic                     stage6_enable,
  input  logic [THETA_W-1:0]       west_theta,
  input  logic [LANES*THETA_W-1:0] theta,
  input  logic [PHASE_W-1:0]       center,
  output logic [FSUM_W-1:0]        est_fsum
);

  logic stage5_clock;
  logic stage6_clock;
  logic [THETA_W-1:0] west_theta_stage5;
  logic [LANES*THETA_W-1:0] theta_stage5;
  logic [THETA_W-1:0] previous;
  logic [THETA_W-1:0] wrapped;
  logic [FSUM_W-1:0] sum;

  cr_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage5_enable),
    .test_enable (scan_en),
    .gated_clk   (stage5_clock)
  );

  cr_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (stage6_enable),
    .test_enable (scan_en),
    .gated_clk   (stage6_clock)
  );

  // West link input, loaded in every cycle, and the lanes' own angles
  always_ff @(posedge clk) begin
    west_theta_stage5 <= west_theta;
  end

  always_ff @(posedge stage5_clock) begin
    theta_stage5 <= theta;
  end

  // Sum of the eight differences, each wrapped to within half a turn of the
  // center c = f >>> (16 - PHASE_W). With Δ = c + wrap(D - c), the sum is
  // 8c plus the wrapped terms.
  always_comb begin
    sum = FSUM_W'(signed'(center)) * FSUM_W'(LANES);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 0) begin
        previous = west_theta_stage5;
      end else begin
        previous = theta_stage5[(lane-1)*THETA_W +: THETA_W];
      end
      wrapped = theta_stage5[lane*THETA_W +: THETA_W] - previous - center[THETA_W-1:0];
      sum = sum + FSUM_W'(signed'(wrapped));
    end
  end

  always_ff @(posedge stage6_clock) begin
    est_fsum <= sum;
  end

endmodule
