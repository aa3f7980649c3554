// Carrier-recovery block

module cr_top
  import cr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [COPIES*LANES*2*SYMBOL_W-1:0]  eq_data,
  input  logic                                eq_valid,
  output logic [COPIES*LANES*2*SYMBOL_W-1:0]  dm_data,
  output logic                                dm_valid,
  output logic                                dm_slip,
  output logic [NCO_W-1:0]                    fexp_freq,
  output logic                                fexp_valid,
  input  logic                                ring_clk,
  input  logic                                ring_rst_n,
  input  logic                                ring_in_valid,
  input  logic [7:0]                          ring_in_data,
  output logic                                ring_out_valid,
  output logic [7:0]                          ring_out_data,
  input  logic                                scan_en,
  input  logic [SCAN_CHAINS:0]                scan_in,
  output logic [SCAN_CHAINS:0]                scan_out
);

  localparam int FREQUENCY_W = NCO_W - 2;
  localparam int SLICE_DATA_W = LANES * 2 * SYMBOL_W;
  localparam int SLIP_STAGE = 16;

  // resets
  logic slice_reset_n;
  logic top_reset_n;
  logic ring_reset_n;

  // pipelines
  logic [LATENCY:1]            word_valid;
  logic                        word_slip;
  logic [LATENCY:SLIP_STAGE+1] slip_delayed;

  // row links
  logic [COPIES-1:0][THETA_W-1:0] east_theta;
  logic [COPIES-1:0][BSUM_W-1:0]  east_s1_x;
  logic [COPIES-1:0][BSUM_W-1:0]  east_s1_y;
  logic [COPIES-1:0]              east_valid;
  logic [COPIES-1:0][BSUM_W-1:0]  east_s2_x;
  logic [COPIES-1:0][BSUM_W-1:0]  east_s2_y;
  logic [COPIES-1:0][THETA_W-1:0] west_theta;
  logic [COPIES-1:0][BSUM_W-1:0]  west_s1_x;
  logic [COPIES-1:0][BSUM_W-1:0]  west_s1_y;
  logic [COPIES-1:0]              west_valid;
  logic [COPIES-1:0][BSUM_W-1:0]  west_s2_x;
  logic [COPIES-1:0][BSUM_W-1:0]  west_s2_y;
  logic [THETA_W-1:0]             wrap_theta;
  logic [BSUM_W-1:0]              wrap_s1_x;
  logic [BSUM_W-1:0]              wrap_s1_y;
  logic                           wrap_valid;
  logic [BSUM_W-1:0]              wrap_s2_x;
  logic [BSUM_W-1:0]              wrap_s2_y;

  // estimates and corrections
  logic [COPIES-1:0][FSUM_W-1:0]    est_fsum;
  logic [COPIES-1:0][PHASE_W-1:0]   est_phase;
  logic [COPIES-1:0]                est_valid;
  logic                             block_valid_previous;
  logic [COPIES-1:0]                block_valid;
  logic [COPIES-1:0][NCO_W-1:0]     cor_nco_phase;
  logic [NCO_W-1:0]                 cor_nco_freq;
  logic [COPIES-1:0][BPHASE_W-1:0]  cor_block_phase;
  logic [COPIES:0][SCAN_CHAINS-1:0] scan_chain;

  // loop, configuration and status
  logic [FREQUENCY_W-1:0] frequency;
  logic                   loop_updated;
  logic                   ring_enable;
  logic [3:0]             ring_gain;
  logic [15:0]            ring_init_frequency;
  logic [15:0]            ring_slip_threshold;
  logic                   clear_written;
  logic                   write_done;
  logic                   reload_request;
  logic                   enable;
  logic [3:0]             gain;
  logic [15:0]            init_frequency;
  logic [BPHASE_W-1:0]    slip_threshold;
  logic                   slip_clear;
  logic                   reload_pending;
  logic [15:0]            slip_count;
  logic [FREQUENCY_W-1:0] snapshot_frequency;
  logic [15:0]            snapshot_slip_count;

  // Synchronize and distribute the resets
  cr_reset_sync u_clk_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(slice_reset_n)
  );

  always_ff @(posedge clk) begin
    top_reset_n <= slice_reset_n;
  end

  cr_reset_sync u_ring_reset (
    .clk(ring_clk),
    .reset_in_n(ring_rst_n),
    .reset_out_n(ring_reset_n)
  );

  // Carry the word valid and slip flags to the output stage
  always_ff @(posedge clk) begin
    if (!top_reset_n) begin
      word_valid <= '0;
      slip_delayed <= '0;
    end else begin
      word_valid <= {word_valid[LATENCY-1:1], eq_valid};
      slip_delayed <= {slip_delayed[LATENCY-1:SLIP_STAGE+1], word_slip};
    end
  end

  assign dm_valid = word_valid[LATENCY];
  assign dm_slip = slip_delayed[LATENCY];

  // Close the row with the wrap registers from copy 7 to copy 0. The block
  // sum registers have no reset, like the copies' link registers, and are
  // flushed while rst_n is low.
  always_ff @(posedge clk) begin
    wrap_s1_x <= east_s1_x[COPIES-1];
    wrap_s1_y <= east_s1_y[COPIES-1];
    wrap_valid <= east_valid[COPIES-1];
    wrap_s2_x <= east_s2_x[COPIES-1];
    wrap_s2_y <= east_s2_y[COPIES-1];
  end

  // Keep lane 63's angle of the last valid word, so that the lane 0
  // difference of the word after a bubble spans one symbol
  always_ff @(posedge clk) begin
    if (!top_reset_n) begin
      wrap_theta <= '0;
    end else if (word_valid[4]) begin
      wrap_theta <= east_theta[COPIES-1];
    end
  end

  assign west_theta = {east_theta[COPIES-2:0], wrap_theta};
  assign west_s1_x = {east_s1_x[COPIES-2:0], wrap_s1_x};
  assign west_s1_y = {east_s1_y[COPIES-2:0], wrap_s1_y};
  assign west_valid = {east_valid[COPIES-2:0], wrap_valid};
  assign west_s2_x = {east_s2_x[COPIES-2:0], wrap_s2_x};
  assign west_s2_y = {east_s2_y[COPIES-2:0], wrap_s2_y};

  // Link the copies' scan chains west to east
  assign scan_chain[0] = scan_in[SCAN_CHAINS-1:0];
  assign scan_out[SCAN_CHAINS-1:0] = scan_chain[COPIES];

  // The last chain holds the ring_clk flops, which the flow stitches in
  // after placement. Until then its output is tied low.
  assign scan_out[SCAN_CHAINS] = 1'b0;

  // Eight copies, west to east in lane order
  cr_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .in_data(eq_data[0*SLICE_DATA_W +: SLICE_DATA_W]),
    .in_valid(eq_valid),
    .out_data(dm_data[0*SLICE_DATA_W +: SLICE_DATA_W]),
    .west_theta(west_theta[0]),
    .east_theta(east_theta[0]),
    .west_s1_x(west_s1_x[0]),
    .west_s1_y(west_s1_y[0]),
    .west_valid(west_valid[0]),
    .west_s2_x(west_s2_x[0]),
    .west_s2_y(west_s2_y[0]),
    .east_s1_x(east_s1_x[0]),
    .east_s1_y(east_s1_y[0]),
    .east_valid(east_valid[0]),
    .east_s2_x(east_s2_x[0]),
    .east_s2_y(east_s2_y[0]),
    .est_fsum(est_fsum[0]),
    .est_phase(est_phase[0]),
    .est_valid(est_valid[0]),
    .cor_nco_phase(cor_nco_phase[0]),
    .cor_nco_freq(cor_nco_freq),
    .cor_block_phase(cor_block_phase[0]),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1])
  );

  cr_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .in_data(eq_data[1*SLICE_DATA_W +: SLICE_DATA_W]),
    .in_valid(eq_valid),
    .out_data(dm_data[1*SLICE_DATA_W +: SLICE_DATA_W]),
    .west_theta(west_theta[1]),
    .east_theta(east_theta[1]),
    .west_s1_x(west_s1_x[1]),
    .west_s1_y(west_s1_y[1]),
    .west_valid(west_valid[1]),
    .west_s2_x(west_s2_x[1]),
    .west_s2_y(west_s2_y[1]),
    .east_s1_x(east_s1_x[1]),
    .east_s1_y(east_s1_y[1]),
    .east_valid(east_valid[1]),
    .east_s2_x(east_s2_x[1]),
    .east_s2_y(east_s2_y[1]),
    .est_fsum(est_fsum[1]),
    .est_phase(est_phase[1]),
    .est_valid(est_valid[1]),
    .cor_nco_phase(cor_nco_phase[1]),
    .cor_nco_freq(cor_nco_freq),
    .cor_block_phase(cor_block_phase[1]),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2])
  );

  cr_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .in_data(eq_data[2*SLICE_DATA_W +: SLICE_DATA_W]),
    .in_valid(eq_valid),
    .out_data(dm_data[2*SLICE_DATA_W +: SLICE_DATA_W]),
    .west_theta(west_theta[2]),
    .east_theta(east_theta[2]),
    .west_s1_x(west_s1_x[2]),
    .west_s1_y(west_s1_y[2]),
    .west_valid(west_valid[2]),
    .west_s2_x(west_s2_x[2]),
    .west_s2_y(west_s2_y[2]),
    .east_s1_x(east_s1_x[2]),
    .east_s1_y(east_s1_y[2]),
    .east_valid(east_valid[2]),
    .east_s2_x(east_s2_x[2]),
    .east_s2_y(east_s2_y[2]),
    .est_fsum(est_fsum[2]),
    .est_phase(est_phase[2]),
    .est_valid(est_valid[2]),
    .cor_nco_phase(cor_nco_phase[2]),
    .cor_nco_freq(cor_nco_freq),
    .cor_block_phase(cor_block_phase[2]),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3])
  );

  cr_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .in_data(eq_data[3*SLICE_DATA_W +: SLICE_DATA_W]),
    .in_valid(eq_valid),
    .out_data(dm_data[3*SLICE_DATA_W +: SLICE_DATA_W]),
    .west_theta(west_theta[3]),
    .east_theta(east_theta[3]),
    .west_s1_x(west_s1_x[3]),
    .west_s1_y(west_s1_y[3]),
    .west_valid(west_valid[3]),
    .west_s2_x(west_s2_x[3]),
    .west_s2_y(west_s2_y[3]),
    .east_s1_x(east_s1_x[3]),
    .east_s1_y(east_s1_y[3]),
    .east_valid(east_valid[3]),
    .east_s2_x(east_s2_x[3]),
    .east_s2_y(east_s2_y[3]),
    .est_fsum(est_fsum[3]),
    .est_phase(est_phase[3]),
    .est_valid(est_valid[3]),
    .cor_nco_phase(cor_nco_phase[3]),
    .cor_nco_freq(cor_nco_freq),
    .cor_block_phase(cor_block_phase[3]),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4])
  );

  cr_slice u_slice4 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .in_data(eq_data[4*SLICE_DATA_W +: SLICE_DATA_W]),
    .in_valid(eq_valid),
    .out_data(dm_data[4*SLICE_DATA_W +: SLICE_DATA_W]),
    .west_theta(west_theta[4]),
    .east_theta(east_theta[4]),
    .west_s1_x(west_s1_x[4]),
    .west_s1_y(west_s1_y[4]),
    .west_valid(west_valid[4]),
    .west_s2_x(west_s2_x[4]),
    .west_s2_y(west_s2_y[4]),
    .east_s1_x(east_s1_x[4]),
    .east_s1_y(east_s1_y[4]),
    .east_valid(east_valid[4]),
    .east_s2_x(east_s2_x[4]),
    .east_s2_y(east_s2_y[4]),
    .est_fsum(est_fsum[4]),
    .est_phase(est_phase[4]),
    .est_valid(est_valid[4]),
    .cor_nco_phase(cor_nco_phase[4]),
    .cor_nco_freq(cor_nco_freq),
    .cor_block_phase(cor_block_phase[4]),
    .scan_en(scan_en),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5])
  );

  cr_slice u_slice5 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .in_data(eq_data[5*SLICE_DATA_W +: SLICE_DATA_W]),
    .in_valid(eq_valid),
    .out_data(dm_data[5*SLICE_DATA_W +: SLICE_DATA_W]),
    .west_theta(west_theta[5]),
    .east_theta(east_theta[5]),
    .west_s1_x(west_s1_x[5]),
    .west_s1_y(west_s1_y[5]),
    .west_valid(west_valid[5]),
    .west_s2_x(west_s2_x[5]),
    .west_s2_y(west_s2_y[5]),
    .east_s1_x(east_s1_x[5]),
    .east_s1_y(east_s1_y[5]),
    .east_valid(east_valid[5]),
    .east_s2_x(east_s2_x[5]),
    .east_s2_y(east_s2_y[5]),
    .est_fsum(est_fsum[5]),
    .est_phase(est_phase[5]),
    .est_valid(est_valid[5]),
    .cor_nco_phase(cor_nco_phase[5]),
    .cor_nco_freq(cor_nco_freq),
    .cor_block_phase(cor_block_phase[5]),
    .scan_en(scan_en),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6])
  );

  cr_slice u_slice6 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .in_data(eq_data[6*SLICE_DATA_W +: SLICE_DATA_W]),
    .in_valid(eq_valid),
    .out_data(dm_data[6*SLICE_DATA_W +: SLICE_DATA_W]),
    .west_theta(west_theta[6]),
    .east_theta(east_theta[6]),
    .west_s1_x(west_s1_x[6]),
    .west_s1_y(west_s1_y[6]),
    .west_valid(west_valid[6]),
    .west_s2_x(west_s2_x[6]),
    .west_s2_y(west_s2_y[6]),
    .east_s1_x(east_s1_x[6]),
    .east_s1_y(east_s1_y[6]),
    .east_valid(east_valid[6]),
    .east_s2_x(east_s2_x[6]),
    .east_s2_y(east_s2_y[6]),
    .est_fsum(est_fsum[6]),
    .est_phase(est_phase[6]),
    .est_valid(est_valid[6]),
    .cor_nco_phase(cor_nco_phase[6]),
    .cor_nco_freq(cor_nco_freq),
    .cor_block_phase(cor_block_phase[6]),
    .scan_en(scan_en),
    .scan_in(scan_chain[6]),
    .scan_out(scan_chain[7])
  );

  cr_slice u_slice7 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .in_data(eq_data[7*SLICE_DATA_W +: SLICE_DATA_W]),
    .in_valid(eq_valid),
    .out_data(dm_data[7*SLICE_DATA_W +: SLICE_DATA_W]),
    .west_theta(west_theta[7]),
    .east_theta(east_theta[7]),
    .west_s1_x(west_s1_x[7]),
    .west_s1_y(west_s1_y[7]),
    .west_valid(west_valid[7]),
    .west_s2_x(west_s2_x[7]),
    .west_s2_y(west_s2_y[7]),
    .east_s1_x(east_s1_x[7]),
    .east_s1_y(east_s1_y[7]),
    .east_valid(east_valid[7]),
    .east_s2_x(east_s2_x[7]),
    .east_s2_y(east_s2_y[7]),
    .est_fsum(est_fsum[7]),
    .est_phase(est_phase[7]),
    .est_valid(est_valid[7]),
    .cor_nco_phase(cor_nco_phase[7]),
    .cor_nco_freq(cor_nco_freq),
    .cor_block_phase(cor_block_phase[7]),
    .scan_en(scan_en),
    .scan_in(scan_chain[7]),
    .scan_out(scan_chain[8])
  );

  // Frequency loop
  cr_freq_loop u_freq_loop (
    .clk(clk),
    .rst_n(top_reset_n),
    .scan_en(scan_en),
    .partial_sum(est_fsum),
    .stage_valid(word_valid[8:6]),
    .enable(enable),
    .gain(gain),
    .init_frequency(init_frequency),
    .frequency(frequency),
    .loop_updated(loop_updated)
  );

  // Oscillator and the copies' base phases
  cr_nco u_nco (
    .clk(clk),
    .rst_n(top_reset_n),
    .word_valid(word_valid[1]),
    .frequency(frequency),
    .base_phase(cor_nco_phase),
    .base_frequency(cor_nco_freq)
  );

  // Copies 1 to 7 judge the same word, and copy 0 the word before, since its
  // window closes the previous row. Take the valid of the copy beside the
  // column and delay it for copy 0, rather than gathering all eight across
  // the row into the unwrap's clock gate.
  always_ff @(posedge clk) begin
    if (!top_reset_n) begin
      block_valid_previous <= 1'b0;
    end else begin
      block_valid_previous <= est_valid[4];
    end
  end

  assign block_valid = {{(COPIES-1){est_valid[4]}}, block_valid_previous};

  // Block phase unwrap
  cr_unwrap u_unwrap (
    .clk(clk),
    .rst_n(top_reset_n),
    .scan_en(scan_en),
    .estimate_phase(est_phase),
    .estimate_valid(block_valid),
    .slip_threshold(slip_threshold),
    .block_phase(cor_block_phase),
    .word_slip(word_slip)
  );

  // Export the frequency with the flag of the update that made it
  always_ff @(posedge clk) begin
    fexp_freq <= NCO_W'($signed(frequency));
    fexp_valid <= loop_updated;
  end

  // Slip count
  cr_slip_counter u_slip_counter (
    .clk(clk),
    .rst_n(top_reset_n),
    .clear(slip_clear),
    .slip(dm_slip),
    .count(slip_count)
  );

  // Register ring node
  cr_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .rst_n(ring_reset_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .status_frequency(snapshot_frequency),
    .status_slip_count(snapshot_slip_count),
    .enable(ring_enable),
    .gain(ring_gain),
    .init_frequency(ring_init_frequency),
    .slip_threshold(ring_slip_threshold),
    .write_done(write_done),
    .clear_written(clear_written)
  );

  // Configuration into the clk domain
  cr_config_crossing u_config_crossing (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .write_done(write_done),
    .reload_request(reload_request),
    .ring_enable(ring_enable),
    .ring_gain(ring_gain),
    .ring_init_frequency(ring_init_frequency),
    .ring_slip_threshold(ring_slip_threshold[15:14-PHASE_W]),
    .clear_written(clear_written),
    .clk(clk),
    .rst_n(top_reset_n),
    .scan_en(scan_en),
    .enable(enable),
    .gain(gain),
    .init_frequency(init_frequency),
    .slip_threshold(slip_threshold),
    .slip_clear(slip_clear),
    .reload_pending(reload_pending)
  );

  // Status into the ring domain
  cr_status_crossing u_status_crossing (
    .clk(clk),
    .rst_n(top_reset_n),
    .scan_en(scan_en),
    .frequency(frequency),
    .slip_count(slip_count),
    .reload_pending(reload_pending),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .snapshot_frequency(snapshot_frequency),
    .snapshot_slip_count(snapshot_slip_count),
    .reload_request(reload_request)
  );

endmodule
