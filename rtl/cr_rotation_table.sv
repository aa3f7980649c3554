// Rotation table lookup

module cr_rotation_table
  import cr_pkg::*;
  import cr_tables_pkg::*;
(
  input  logic [PHASE_W-1:0]       index,
  output logic signed [TRIG_W-1:0] cosine,
  output logic signed [TRIG_W-1:0] sine
);

  localparam int OFFSET_W = PHASE_W - 2;
  localparam int EIGHTH = 2 ** (PHASE_W - 3);
  localparam int QUARTER = 2 ** (PHASE_W - 2);

  logic [1:0] quadrant;
  logic [OFFSET_W-1:0] offset;
  logic [OFFSET_W-1:0] mirror;
  logic signed [TRIG_W-1:0] cosine_quadrant;
  logic signed [TRIG_W-1:0] sine_quadrant;

  // Fold into the first octant; cosine and sine swap past 1/8 turn
  always_comb begin
    quadrant = index[PHASE_W-1:PHASE_W-2];
    offset = index[OFFSET_W-1:0];
    mirror = OFFSET_W'(QUARTER) - offset;
    if (offset <= OFFSET_W'(EIGHTH)) begin
      cosine_quadrant = TRIG_W'(rotation_cos(offset));
      sine_quadrant = TRIG_W'(rotation_sin(offset));
    end else begin
      cosine_quadrant = TRIG_W'(rotation_sin(mirror));
      sine_quadrant = TRIG_W'(rotation_cos(mirror));
    end
  end

  // Turn by whole quarters
  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine = cosine_quadrant;
        sine = sine_quadrant;
      end
      2'd1: begin
        cosine = -sine_quadrant;
        sine = cosine_quadrant;
      end
      2'd2: begin
        cosine = -cosine_quadrant;
        sine = -sine_quadrant;
      end
      default: begin
        cosine = sine_quadrant;
        sine = -cosine_quadrant;
      end
    endcase
  end

endmodule
