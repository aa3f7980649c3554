// Carrier-recovery slice

module cr_slice
  import cr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [LANES*2*SYMBOL_W-1:0]   in_data,
  input  logic                          in_valid,
  output logic [LANES*2*SYMBOL_W-1:0]   out_data,
  input  logic [THETA_W-1:0]            west_theta,
  input  logic [BSUM_W-1:0]             west_s1_x,
  input  logic [BSUM_W-1:0]             west_s1_y,
  input  logic [BSUM_W-1:0]             west_s2_x,
  input  logic [BSUM_W-1:0]             west_s2_y,
  input  logic                          west_valid,
  output logic [THETA_W-1:0]            east_theta,
  output logic [BSUM_W-1:0]             east_s1_x,
  output logic [BSUM_W-1:0]             east_s1_y,
  output logic [BSUM_W-1:0]             east_s2_x,
  output logic [BSUM_W-1:0]             east_s2_y,
  output logic                          east_valid,
  output logic [FSUM_W-1:0]             est_fsum,
  output logic [PHASE_W-1:0]            est_phase,
  output logic                          est_valid,
  input  logic [NCO_W-1:0]              cor_nco_phase,
  input  logic [NCO_W-1:0]              cor_nco_freq,
  input  logic [BPHASE_W-1:0]           cor_block_phase,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  logic reset_n;
  logic [20:1] valid;
  logic [NCO_W-1:0] nco_phase;
  logic [NCO_W-1:0] nco_freq;
  logic [LANES*THETA_W-1:0] theta_stage4;
  logic [LANES*VECTOR_W-1:0] vector_x;
  logic [LANES*VECTOR_W-1:0] vector_y;
  logic [LANES*ROTATED_W-1:0] rotated_i;
  logic [LANES*ROTATED_W-1:0] rotated_q;
  logic [LANES*ROTATED_W-1:0] buffered_i;
  logic [LANES*ROTATED_W-1:0] buffered_q;

  // Reset distribution stage of the copy
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Valid pipeline, stage k holding the valid of the word at stage k
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[19:1], in_valid};
    end
  end

  assign east_valid = valid[6];

  // NCO base phase and frequency, loaded in every cycle
  always_ff @(posedge clk) begin
    nco_phase <= cor_nco_phase;
    nco_freq <= cor_nco_freq;
  end

  // Lane front ends, stages 1 to 7
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cr_lane #(
      .LANE (lane)
    ) u_lane (
      .clk          (clk),
      .scan_en      (scan_en),
      .stage_enable (valid[6:1]),
      .symbol       (in_data[lane*2*SYMBOL_W +: 2*SYMBOL_W]),
      .base_phase   (nco_phase),
      .frequency    (nco_freq),
      .theta_stage4 (theta_stage4[lane*THETA_W +: THETA_W]),
      .vector_x     (vector_x[lane*VECTOR_W +: VECTOR_W]),
      .vector_y     (vector_y[lane*VECTOR_W +: VECTOR_W]),
      .rotated_i    (rotated_i[lane*ROTATED_W +: ROTATED_W]),
      .rotated_q    (rotated_q[lane*ROTATED_W +: ROTATED_W])
    );
  end

  assign east_theta = theta_stage4[(LANES-1)*THETA_W +: THETA_W];

  // Partial frequency sum, stage 6
  cr_frequency_detector u_frequency_detector (
    .clk           (clk),
    .scan_en       (scan_en),
    .stage5_enable (valid[4]),
    .stage6_enable (valid[5]),
    .west_theta    (west_theta),
    .theta         (theta_stage4),
    .center        (nco_freq[NCO_W-1:NCO_W-PHASE_W]),
    .est_fsum      (est_fsum)
  );

  // Block sum, neighbor links, window and block angle, stages 6 to 13
  cr_block_estimator u_block_estimator (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .stage5_valid (valid[5]),
    .vector_x     (vector_x),
    .vector_y     (vector_y),
    .west_s1_x    (west_s1_x),
    .west_s1_y    (west_s1_y),
    .west_valid   (west_valid),
    .west_s2_x    (west_s2_x),
    .west_s2_y    (west_s2_y),
    .east_s1_x    (east_s1_x),
    .east_s1_y    (east_s1_y),
    .east_s2_x    (east_s2_x),
    .east_s2_y    (east_s2_y),
    .est_phase    (est_phase),
    .est_valid    (est_valid)
  );

  // Delay buffer, written at stage 8 and read at stage 18
  cr_delay_buffer u_delay_buffer (
    .clk          (clk),
    .rst_n        (reset_n),
    .write_enable (valid[7]),
    .read_enable  (valid[18]),
    .write_i      (rotated_i),
    .write_q      (rotated_q),
    .read_i       (buffered_i),
    .read_q       (buffered_q)
  );

  // Block derotation and slicing, stages 17 to 21
  // Drop the stage-20 word while in reset, since the valid pipeline and the
  // top's dm_valid clear on the same edge as the output register loads.
  cr_block_derotator u_block_derotator (
    .clk         (clk),
    .scan_en     (scan_en),
    .stage_valid ({valid[20] & reset_n, valid[19:16]}),
    .block_phase (cor_block_phase),
    .buffered_i  (buffered_i),
    .buffered_q  (buffered_q),
    .out_data    (out_data)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
