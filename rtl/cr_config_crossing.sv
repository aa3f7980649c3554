// Configuration crossing to the clk domain

module cr_config_crossing
  import cr_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  write_done,
  input  logic                  reload_request,
  input  logic                  ring_enable,
  input  logic [3:0]            ring_gain,
  input  logic [15:0]           ring_init_frequency,
  input  logic [15:14-PHASE_W]  ring_slip_threshold,
  input  logic                  clear_written,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  output logic                  enable,
  output logic [3:0]            gain,
  output logic [15:0]           init_frequency,
  output logic [BPHASE_W-1:0]   slip_threshold,
  output logic                  slip_clear,
  output logic                  reload_pending
);

  localparam int THRESHOLD_SHIFT = 14 - PHASE_W;
  localparam logic [15:0] THRESHOLD_RESET = 16'h0400;

  logic started;
  logic update_toggle;
  logic update_synchronized;
  logic update_seen;
  logic load;
  logic copy_clk;
  logic clear_request;
  logic clear_copy;
  logic loaded;

  // Flip the update toggle after a write, a reload request and the first cycle
  // out of reset. A write is seen one ring cycle after it commits, so the held
  // registers have settled before the clk side can load them. A SLIP_CLEAR write
  // sets a clear request that goes with its own flip only; a toggle would be
  // put back by a reset of either domain alone and clear the count.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      started <= 1'b0;
      update_toggle <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      started <= 1'b1;
      if (!started || write_done || reload_request) begin
        update_toggle <= !update_toggle;
        clear_request <= clear_written;
      end
    end
  end

  // Detect a change of the toggle in the clk domain
  cr_sync u_update_sync (
    .clk(clk),
    .data_in(update_toggle),
    .data_out(update_synchronized)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_seen <= 1'b0;
    end else begin
      update_seen <= update_synchronized;
    end
  end

  assign load = update_synchronized != update_seen;

  // Load the copies from the held ring registers
  cr_clock_gate u_copy_gate (
    .clk(clk),
    .enable(load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      gain <= 4'd4;
      init_frequency <= 16'h0000;
      slip_threshold <= THRESHOLD_RESET[15:THRESHOLD_SHIFT];
      clear_copy <= 1'b0;
      reload_pending <= 1'b1;
    end else begin
      enable <= ring_enable;
      gain <= ring_gain;
      init_frequency <= ring_init_frequency;
      slip_threshold <= ring_slip_threshold;
      clear_copy <= clear_request;
      reload_pending <= 1'b0;
    end
  end

  // Clear the slip count after a load that carries a clear request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= load;
    end
  end

  assign slip_clear = loaded && clear_copy;

endmodule
