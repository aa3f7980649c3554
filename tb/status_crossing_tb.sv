// Status crossing testbench

`timescale 1ns/1ps

module status_crossing_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 3.37;
  localparam int FREQUENCY_W = cr_pkg::NCO_W - 2;
  localparam int DELAYS = 80;
  localparam int TAKES_AFTER = 2;
  localparam int WAIT_LIMIT = 400;
  localparam int MAX_FAILURES = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [FREQUENCY_W-1:0] frequency = '0;
  logic [15:0] slip_count = '0;
  logic reload_pending = 1'b0;
  logic [FREQUENCY_W-1:0] snapshot_frequency;
  logic [15:0] snapshot_slip_count;
  logic reload_request;

  cr_status_crossing dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frequency(frequency),
    .slip_count(slip_count),
    .reload_pending(reload_pending),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .snapshot_frequency(snapshot_frequency),
    .snapshot_slip_count(snapshot_slip_count),
    .reload_request(reload_request)
  );

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  int failures = 0;
  int captures = 0;
  int takes = 0;
  int drops = 0;
  int stale_takes = 0;
  int changed_in_reset = 0;
  int changed_after_reset = 0;
  int changed_running = 0;
  realtime shortest_age = 1.0e9;

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_FAILURES) $display("status_crossing: %0.1f ns: FAIL %s", $realtime, text);
  endfunction

  // New status values after every clk edge, so a second capture always shows
  always @(posedge clk) begin
    #(CLK_PERIOD * 0.5);
    frequency = FREQUENCY_W'($urandom);
    slip_count = 16'($urandom);
    reload_pending = 1'($urandom);
  end

  // A capture is the clk edge at which the acknowledge rises. The captured values must stay
  // as they were sampled there until the ring side takes them or drops its request.
  logic armed = 1'b0;
  logic [FREQUENCY_W-1:0] held_frequency;
  logic [15:0] held_slip_count;
  logic held_reload;
  realtime captured_at;
  logic acknowledge_before = 1'b0;
  logic reset_since_capture = 1'b0;

  always @(posedge clk) begin
    logic [FREQUENCY_W-1:0] sampled_frequency;
    logic [15:0] sampled_slip_count;
    logic sampled_reload;
    logic in_reset;
    sampled_frequency = frequency;
    sampled_slip_count = slip_count;
    sampled_reload = reload_pending;
    in_reset = !rst_n;
    #(CLK_PERIOD * 0.1);
    if (in_reset) reset_since_capture = 1'b1;
    if (armed && (dut.captured_frequency !== held_frequency || dut.captured_slip_count !== held_slip_count ||
                  dut.captured_reload !== held_reload)) begin
      string text;
      text = $sformatf("captured values changed from %h %h %b to %h %h %b before the ring side took them",
                       held_frequency, held_slip_count, held_reload, dut.captured_frequency,
                       dut.captured_slip_count, dut.captured_reload);
      if (in_reset) begin
        changed_in_reset++;
        fail({text, ", clk domain in reset"});
      end else if (reset_since_capture) begin
        changed_after_reset++;
        fail({text, ", first capture after a reset of the clk domain"});
      end else begin
        changed_running++;
        fail(text);
      end
      held_frequency = dut.captured_frequency;
      held_slip_count = dut.captured_slip_count;
      held_reload = dut.captured_reload;
    end
    if (!acknowledge_before && dut.acknowledge === 1'b1) begin
      if (dut.captured_frequency !== sampled_frequency || dut.captured_slip_count !== sampled_slip_count ||
          dut.captured_reload !== sampled_reload)
        fail($sformatf("capture took %h %h %b, the inputs were %h %h %b", dut.captured_frequency,
                       dut.captured_slip_count, dut.captured_reload, sampled_frequency, sampled_slip_count,
                       sampled_reload));
      held_frequency = sampled_frequency;
      held_slip_count = sampled_slip_count;
      held_reload = sampled_reload;
      captured_at = $realtime;
      armed = 1'b1;
      reset_since_capture = 1'b0;
      captures++;
    end
    acknowledge_before = (dut.acknowledge === 1'b1);
  end

  // The ring side takes at an edge where its take strobe is high, and reads 0 instead once it
  // has seen the clk domain's reset
  always @(posedge ring_clk) begin
    logic take;
    logic request_before;
    logic clk_seen_running;
    take = (dut.take === 1'b1);
    request_before = (dut.request === 1'b1);
    clk_seen_running = (dut.clk_running === 1'b1);
    #(CLK_PERIOD * 0.1);
    if (take && ring_rst_n) begin
      if (!clk_seen_running && (snapshot_frequency !== '0 || snapshot_slip_count !== '0))
        fail($sformatf("snapshot %h %h while the clk domain is seen in reset", snapshot_frequency,
                       snapshot_slip_count));
      else if (clk_seen_running && (snapshot_frequency !== dut.captured_frequency ||
                                    snapshot_slip_count !== dut.captured_slip_count))
        fail($sformatf("snapshot %h %h, captured %h %h", snapshot_frequency, snapshot_slip_count,
                       dut.captured_frequency, dut.captured_slip_count));
      if (armed && $realtime - captured_at < shortest_age) shortest_age = $realtime - captured_at;
      if (!armed) stale_takes++;
      armed = 1'b0;
      takes++;
    end else if (dut.request !== 1'b1) begin
      if (armed && request_before) drops++;
      armed = 1'b0;
    end
  end

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #(CLK_PERIOD * 0.5);
  endtask

  // Wait for a number of takes, failing if the handshake stalls
  task automatic wait_takes(int count, string where);
    int target = takes + count;
    int waited = 0;
    while (takes < target) begin
      clk_cycles(1);
      if (++waited > WAIT_LIMIT * count) begin
        fail($sformatf("no snapshot taken %0d clk cycles %s", waited, where));
        return;
      end
    end
  endtask

  task automatic wait_capture();
    int target = captures + 1;
    int waited = 0;
    while (captures < target) begin
      @(posedge clk);
      if (++waited > WAIT_LIMIT) begin
        fail("no capture");
        return;
      end
    end
    #(CLK_PERIOD * 0.5);
  endtask

  // The clk domain's reset falls a given number of clk cycles after a capture
  task automatic reset_after_capture(int delay, int length);
    wait_capture();
    clk_cycles(delay);
    rst_n = 1'b0;
    clk_cycles(length);
    rst_n = 1'b1;
    wait_takes(TAKES_AFTER, $sformatf("after a reset %0d cycles after a capture", delay));
  endtask

  initial begin
    int lengths [2] = '{16, 37};
    clk_cycles(8);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    clk_cycles(2);
    rst_n = 1'b1;
    $display("status_crossing: both domains out of reset");
    wait_takes(4, "after the first reset");

    foreach (lengths[k])
      for (int delay = 0; delay < DELAYS; delay++) begin
        if (delay % 20 == 0)
          $display("status_crossing: rst_n low for %0d clk cycles, %0d to %0d cycles after a capture",
                   lengths[k], delay, delay + 19);
        reset_after_capture(delay, lengths[k]);
      end

    clk_cycles(10);
    if (captures == 0 || takes == 0) fail("no handshake seen");
    $display("status_crossing: %0d resets, %0d captures, %0d snapshots taken (%0d of them taken before), %0d requests dropped",
             2 * DELAYS, captures, takes, stale_takes, drops);
    $display("status_crossing: shortest time from capture to take %0.1f ns", shortest_age);
    $display("status_crossing: captured values changed before they were taken: %0d in reset, %0d at the first capture after a reset, %0d otherwise",
             changed_in_reset, changed_after_reset, changed_running);
    if (failures == 0) $display("status_crossing: PASS");
    else $display("status_crossing: FAIL, %0d failures", failures);
    $finish;
  end

  initial begin
    #(200000.0);
    fail("time limit");
    $display("status_crossing: FAIL, %0d failures", failures);
    $finish;
  end

endmodule
