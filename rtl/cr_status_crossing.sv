// Status crossing to the ring domain

module cr_status_crossing
  import cr_pkg::*;
#(
  parameter int FREQUENCY_W = NCO_W - 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [FREQUENCY_W-1:0] frequency,
  input  logic [15:0]            slip_count,
  input  logic                   reload_pending,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  output logic [FREQUENCY_W-1:0] snapshot_frequency,
  output logic [15:0]            snapshot_slip_count,
  output logic                   reload_request
);

  logic                   request;
  logic [1:0]             request_age;
  logic                   request_synchronized;
  logic                   acknowledge;
  logic                   armed;
  logic                   acknowledge_synchronized;
  logic                   clk_running;
  logic                   capture_clk;
  logic [FREQUENCY_W-1:0] captured_frequency;
  logic [15:0]            captured_slip_count;
  logic                   captured_reload;
  logic                   take;
  logic                   snapshot_reload;
  logic                   snapshot_taken;

  // Capture and acknowledge on a new request in the clk domain
  cr_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_synchronized)
  );

  // Answer no request until one has been seen low since reset. A request
  // from before the reset may still be taken on the old acknowledge, so the
  // captured values must not change before the ring side drops it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_synchronized) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synchronized && armed;
    end
  end

  cr_clock_gate u_capture_gate (
    .clk(clk),
    .enable(request_synchronized && !acknowledge && armed && rst_n),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_frequency <= frequency;
    captured_slip_count <= slip_count;
    captured_reload <= reload_pending;
  end

  // See the acknowledge and the clk domain's reset in the ring domain
  cr_sync u_acknowledge_sync (
    .clk(ring_clk),
    .data_in(acknowledge),
    .data_out(acknowledge_synchronized)
  );

  cr_sync u_clk_reset_sync (
    .clk(ring_clk),
    .data_in(rst_n),
    .data_out(clk_running)
  );

  // Request, take the snapshot and start again. Take only once the request
  // has been high for three edges, so that the synchronized acknowledge was
  // sampled after the request rose and is not the previous transfer's.
  assign take = request && request_age == 2'b11 && acknowledge_synchronized;

  always_ff @(posedge ring_clk) begin
    request_age <= {request_age[0], request};
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !clk_running) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b0;
    end else if (!acknowledge_synchronized) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !clk_running) begin
      snapshot_frequency <= '0;
      snapshot_slip_count <= '0;
      snapshot_reload <= 1'b0;
    end else if (take) begin
      snapshot_frequency <= captured_frequency;
      snapshot_slip_count <= captured_slip_count;
      snapshot_reload <= captured_reload;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_taken <= 1'b0;
    end else begin
      snapshot_taken <= take && clk_running;
    end
  end

  // Ask for a reload when a snapshot shows a reset of the clk domain
  assign reload_request = snapshot_taken && snapshot_reload;

endmodule
