// Numerically controlled oscillator

module cr_nco
  import cr_pkg::*;
#(
  parameter int FREQUENCY_W = NCO_W - 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         word_valid,
  input  logic [FREQUENCY_W-1:0]       frequency,
  output logic [COPIES-1:0][NCO_W-1:0] base_phase,
  output logic [NCO_W-1:0]             base_frequency
);

  localparam int BLOCK_SHIFT = 3;
  localparam int WORD_SHIFT = 6;

  logic [NCO_W-1:0]       phase;
  logic [FREQUENCY_W-1:0] frequency_copy;
  logic [NCO_W-1:0]       frequency_extended;

  assign frequency_extended = NCO_W'($signed(frequency_copy));

  // Advance by one word after a valid word took its phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      frequency_copy <= '0;
    end else begin
      if (word_valid) begin
        phase <= phase + (frequency_extended << WORD_SHIFT);
      end
      frequency_copy <= frequency;
    end
  end

  // Form the base phase of each copy from its multiple of eight lanes
  always_ff @(posedge clk) begin
    for (int p = 0; p < COPIES; p++) begin
      base_phase[p] <= phase
        + (p[0] ? frequency_extended << BLOCK_SHIFT : '0)
        + (p[1] ? frequency_extended << (BLOCK_SHIFT + 1) : '0)
        + (p[2] ? frequency_extended << (BLOCK_SHIFT + 2) : '0);
    end
    base_frequency <= frequency_extended;
  end

endmodule
