// Symbol delay buffer

module cr_delay_buffer
  import cr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         write_enable,
  input  logic                         read_enable,
  input  logic [LANES*ROTATED_W-1:0]   write_i,
  input  logic [LANES*ROTATED_W-1:0]   write_q,
  output logic [LANES*ROTATED_W-1:0]   read_i,
  output logic [LANES*ROTATED_W-1:0]   read_q
);

  localparam int ADDRESS_W = 7;
  localparam int ROW_W = 64;

  logic [ADDRESS_W-1:0] write_address;
  logic [ADDRESS_W-1:0] read_address;
  logic [2*ROW_W-1:0] write_row;
  logic [2*ROW_W-1:0] read_row;
  logic [2*LANES-1:0] ninth_bits [8:19];

  // Pointers advance in every cycle. The read pointer stays BUFFER_DELAY + 1
  // rows behind, so the row written at stage 8 is read at stage 18.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= ADDRESS_W'(-(BUFFER_DELAY + 1));
    end else begin
      write_address <= write_address + 1'b1;
      read_address <= read_address + 1'b1;
    end
  end

  // Low bytes of each lane, I above Q, lane 0 lowest
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_row[lane*2*SYMBOL_W +: 2*SYMBOL_W] = {write_i[lane*ROTATED_W +: SYMBOL_W], write_q[lane*ROTATED_W +: SYMBOL_W]};
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_memory
    cr_sram_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_row[half*ROW_W +: ROW_W]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_row[half*ROW_W +: ROW_W])
    );
  end

  // Ninth bits from stage 7 to stage 19, loaded in every cycle
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      ninth_bits[8][2*lane+1] <= write_i[lane*ROTATED_W+SYMBOL_W];
      ninth_bits[8][2*lane] <= write_q[lane*ROTATED_W+SYMBOL_W];
    end
    for (int stage = 9; stage <= 19; stage++) begin
      ninth_bits[stage] <= ninth_bits[stage-1];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_i[lane*ROTATED_W +: ROTATED_W] = {ninth_bits[19][2*lane+1], read_row[lane*2*SYMBOL_W+SYMBOL_W +: SYMBOL_W]};
      read_q[lane*ROTATED_W +: ROTATED_W] = {ninth_bits[19][2*lane], read_row[lane*2*SYMBOL_W +: SYMBOL_W]};
    end
  end

endmodule
