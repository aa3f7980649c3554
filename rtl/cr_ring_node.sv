// Register ring node

module cr_ring_node
  import cr_pkg::*;
#(
  parameter int FREQUENCY_W = NCO_W - 2
) (
  input  logic                   ring_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   ring_in_valid,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [7:0]             ring_out_data,
  input  logic [FREQUENCY_W-1:0] status_frequency,
  input  logic [15:0]            status_slip_count,
  output logic                   enable,
  output logic [3:0]             gain,
  output logic [15:0]            init_frequency,
  output logic [15:0]            slip_threshold,
  output logic                   write_done,
  output logic                   clear_written
);

  localparam logic [31:0] IDENTIFIER = 32'h4352_0001;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CTRL = 7'h01;
  localparam logic [6:0] ADDRESS_GAIN = 7'h02;
  localparam logic [6:0] ADDRESS_INIT_FREQ = 7'h03;
  localparam logic [6:0] ADDRESS_SLIP_THR = 7'h04;
  localparam logic [6:0] ADDRESS_FREQ = 7'h05;
  localparam logic [6:0] ADDRESS_SLIP_COUNT = 7'h06;

  localparam int LAST_BYTE = 5;

  logic        armed;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [2:0]  byte_index;
  logic        taken;
  logic        write_frame;
  logic [6:0]  address;
  logic [31:0] frame_data;
  logic [31:0] read_value;
  logic [15:0] write_value;
  logic        data_byte;
  logic        commit;
  logic        bank_clk;

  // Drop input until the line has been idle after reset
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      byte_valid <= 1'b0;
    end else begin
      armed <= armed || !ring_in_valid;
      byte_valid <= ring_in_valid && armed;
    end
  end

  always_ff @(posedge ring_clk) begin
    byte_data <= ring_in_data;
  end

  // Count the bytes of the frame, saturating past the last
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      byte_index <= '0;
    end else if (!byte_valid) begin
      byte_index <= '0;
    end else if (byte_index <= 3'(LAST_BYTE)) begin
      byte_index <= byte_index + 1'b1;
    end
  end

  assign data_byte = byte_valid && byte_index >= 3'd2 && byte_index <= 3'(LAST_BYTE);

  // Decode the hop count and the command
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else if (byte_valid && byte_index == 3'd0) begin
      taken <= byte_data == 8'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (byte_valid && byte_index == 3'd1) begin
      write_frame <= byte_data[7];
      address <= byte_data[6:0];
    end
  end

  // Select the register to read
  always_comb begin
    case (byte_data[6:0])
      ADDRESS_ID: read_value = IDENTIFIER;
      ADDRESS_CTRL: read_value = {31'd0, enable};
      ADDRESS_GAIN: read_value = {28'd0, gain};
      ADDRESS_INIT_FREQ: read_value = {16'd0, init_frequency};
      ADDRESS_SLIP_THR: read_value = {16'd0, slip_threshold};
      ADDRESS_FREQ: read_value = 32'($signed(status_frequency));
      ADDRESS_SLIP_COUNT: read_value = {16'd0, status_slip_count};
      default: read_value = '0;
    endcase
  end

  // Load the read value, then shift data bytes through
  always_ff @(posedge ring_clk) begin
    if (byte_valid && byte_index == 3'd1) begin
      frame_data <= read_value;
    end else if (data_byte) begin
      frame_data <= {frame_data[23:0], byte_data};
    end
  end

  // Pass every byte on, with the hop count decremented. Read data replaces the
  // data bytes as they pass, before the length of the frame is known.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= byte_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n || !byte_valid) begin
      ring_out_data <= '0;
    end else if (byte_index == 3'd0) begin
      ring_out_data <= byte_data - 1'b1;
    end else if (data_byte && taken && !write_frame) begin
      ring_out_data <= frame_data[31:24];
    end else begin
      ring_out_data <= byte_data;
    end
  end

  // Commit a write when the frame ends after exactly six bytes
  assign commit = byte_valid && byte_index == 3'(LAST_BYTE) && !ring_in_valid && taken && write_frame;
  assign write_value = {frame_data[7:0], byte_data};

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      write_done <= 1'b0;
      clear_written <= 1'b0;
    end else begin
      write_done <= commit;
      clear_written <= commit && address == ADDRESS_CTRL && write_value[1];
    end
  end

  // Clock the register bank only for writes and reset
  cr_clock_gate u_bank_gate (
    .clk(ring_clk),
    .enable(commit || !rst_n),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      gain <= 4'd4;
      init_frequency <= 16'h0000;
      slip_threshold <= 16'h0400;
    end else begin
      if (address == ADDRESS_CTRL) begin
        enable <= write_value[0];
      end
      if (address == ADDRESS_GAIN) begin
        gain <= write_value[3:0];
      end
      if (address == ADDRESS_INIT_FREQ) begin
        init_frequency <= write_value;
      end
      if (address == ADDRESS_SLIP_THR) begin
        slip_threshold <= write_value;
      end
    end
  end

endmodule
