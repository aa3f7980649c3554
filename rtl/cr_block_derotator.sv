// Block derotator and slicer

module cr_block_derotator
  import cr_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [20:16]                  stage_valid,
  input  logic [BPHASE_W-1:0]           block_phase,
  input  logic [LANES*ROTATED_W-1:0]    buffered_i,
  input  logic [LANES*ROTATED_W-1:0]    buffered_q,
  output logic [LANES*2*SYMBOL_W-1:0]   out_data
);

  localparam int PRODUCT_W = ROTATED_W + TRIG_W - 1;
  localparam int SUM_W = PRODUCT_W + 1;
  localparam int SHIFTED_W = SUM_W - 8;
  localparam int HALF = LANES / 2;

  logic [19:17] stage_clock;
  logic [1:0] product_clock;
  logic [PHASE_W-1:0] phase_stage17;
  logic [PHASE_W-1:0] phase_stage18;
  logic signed [TRIG_W-1:0] cosine;
  logic signed [TRIG_W-1:0] sine;
  logic signed [TRIG_W-1:0] cosine_stage19;
  logic signed [TRIG_W-1:0] sine_stage19;
  logic [LANES*2*SYMBOL_W-1:0] sliced;

  // Drop eight bits and saturate
  function automatic logic [SYMBOL_W-1:0] slice(input logic signed [SUM_W-1:0] sum);
    logic signed [SHIFTED_W-1:0] shifted;
    shifted = SHIFTED_W'(sum >>> 8);
    if (shifted > SHIFTED_W'(127)) begin
      slice = 8'sd127;
    end else if (shifted < -SHIFTED_W'(128)) begin
      slice = -8'sd128;
    end else begin
      slice = SYMBOL_W'(shifted);
    end
  endfunction

  for (genvar stage = 17; stage <= 19; stage++) begin : g_gate
    cr_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // One gate for each SRAM's four lanes
  for (genvar half = 0; half < 2; half++) begin : g_product_gate
    cr_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[19]),
      .test_enable (scan_en),
      .gated_clk   (product_clock[half])
    );
  end

  // Block phase input, held a cycle while the buffer is read. Only the table
  // index b = Φ >> 2 is kept.
  always_ff @(posedge stage_clock[17]) begin
    phase_stage17 <= block_phase[BPHASE_W-1:2];
  end

  always_ff @(posedge stage_clock[18]) begin
    phase_stage18 <= phase_stage17;
  end

  cr_rotation_table u_rotation_table (
    .index  (phase_stage18),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge stage_clock[19]) begin
    cosine_stage19 <= cosine;
    sine_stage19 <= sine;
  end

  // Rotate by minus the block phase
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [ROTATED_W-1:0] symbol_i;
    logic signed [ROTATED_W-1:0] symbol_q;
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

    assign symbol_i = buffered_i[lane*ROTATED_W +: ROTATED_W];
    assign symbol_q = buffered_q[lane*ROTATED_W +: ROTATED_W];

    // The buffer data arrive late from the SRAM, so they take the multiplier's
    // select side and the registered cosine and sine are recoded
    cr_multiplier #(
      .A_W (ROTATED_W),
      .B_W (TRIG_W),
      .P_W (PRODUCT_W)
    ) u_i_cosine (
      .a       (symbol_i),
      .b       (cosine_stage19),
      .product (i_cosine_next)
    );

    cr_multiplier #(
      .A_W (ROTATED_W),
      .B_W (TRIG_W),
      .P_W (PRODUCT_W)
    ) u_q_sine (
      .a       (symbol_q),
      .b       (sine_stage19),
      .product (q_sine_next)
    );

    cr_multiplier #(
      .A_W (ROTATED_W),
      .B_W (TRIG_W),
      .P_W (PRODUCT_W)
    ) u_q_cosine (
      .a       (symbol_q),
      .b       (cosine_stage19),
      .product (q_cosine_next)
    );

    cr_multiplier #(
      .A_W (ROTATED_W),
      .B_W (TRIG_W),
      .P_W (PRODUCT_W)
    ) u_i_sine (
      .a       (symbol_i),
      .b       (sine_stage19),
      .product (i_sine_next)
    );

    always_ff @(posedge product_clock[lane / HALF]) begin
      i_cosine <= i_cosine_next;
      q_sine <= q_sine_next;
      q_cosine <= q_cosine_next;
      i_sine <= i_sine_next;
    end

    always_comb begin
      sum_i = SUM_W'(i_cosine) + SUM_W'(q_sine) + SUM_W'(128);
      sum_q = SUM_W'(q_cosine) - SUM_W'(i_sine) + SUM_W'(128);
    end

    assign sliced[lane*2*SYMBOL_W +: 2*SYMBOL_W] = {slice(sum_i), slice(sum_q)};
  end

  // Output register, loaded in every cycle and zero for a bubble
  always_ff @(posedge clk) begin
    if (stage_valid[20]) begin
      out_data <= sliced;
    end else begin
      out_data <= '0;
    end
  end

endmodule
