// Residual vector table lookup

module cr_vector_table
  import cr_pkg::*;
  import cr_tables_pkg::*;
(
  input  logic [THETA_W-1:0]         index,
  output logic signed [VECTOR_W-1:0] vector_x,
  output logic signed [VECTOR_W-1:0] vector_y
);

  localparam int OFFSET_W = THETA_W - 2;
  localparam int EIGHTH = 2 ** (THETA_W - 3);
  localparam int QUARTER = 2 ** (THETA_W - 2);

  logic [1:0] quadrant;
  logic [OFFSET_W-1:0] offset;
  logic [OFFSET_W-1:0] mirror;
  logic signed [VECTOR_W-1:0] x_quadrant;
  logic signed [VECTOR_W-1:0] y_quadrant;

  // Fold into the first octant; x and y swap past 1/8 turn
  always_comb begin
    quadrant = index[THETA_W-1:THETA_W-2];
    offset = index[OFFSET_W-1:0];
    mirror = OFFSET_W'(QUARTER) - offset;
    if (offset <= OFFSET_W'(EIGHTH)) begin
      x_quadrant = VECTOR_W'(vector_cos(offset));
      y_quadrant = VECTOR_W'(vector_sin(offset));
    end else begin
      x_quadrant = VECTOR_W'(vector_sin(mirror));
      y_quadrant = VECTOR_W'(vector_cos(mirror));
    end
  end

  // Turn by whole quarters
  always_comb begin
    case (quadrant)
      2'd0: begin
        vector_x = x_quadrant;
        vector_y = y_quadrant;
      end
      2'd1: begin
        vector_x = -y_quadrant;
        vector_y = x_quadrant;
      end
      2'd2: begin
        vector_x = -x_quadrant;
        vector_y = -y_quadrant;
      end
      default: begin
        vector_x = y_quadrant;
        vector_y = -x_quadrant;
      end
    endcase
  end

endmodule
