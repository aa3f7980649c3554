// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 3.37;
  localparam int OUTPUTS = 7;
  localparam int WORDS = 8;
  localparam int LOOP_START = 270;
  localparam int DRAIN = 40;
  localparam real TIME_LIMIT = 10000.0;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_GAIN = 7'h02;
  localparam logic [6:0] ADDRESS_FREQ = 7'h05;
  localparam logic [6:0] ADDRESS_SLIP_COUNT = 7'h06;

  // Ports, data and scan inputs unknown while unused. scan_out is not checked,
  // because the chains are stitched after placement and the RTL only ties it low.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic eq_valid = 1'b0;
  logic [1023:0] eq_data = 'x;
  logic [1023:0] dm_data;
  logic dm_valid;
  logic dm_slip;
  logic [15:0] fexp_freq;
  logic fexp_valid;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 'x;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [cr_pkg::SCAN_CHAINS:0] scan_in = 'x;
  logic [cr_pkg::SCAN_CHAINS:0] scan_out;

  cr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .eq_data(eq_data),
    .eq_valid(eq_valid),
    .dm_data(dm_data),
    .dm_valid(dm_valid),
    .dm_slip(dm_slip),
    .fexp_freq(fexp_freq),
    .fexp_valid(fexp_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    #(CLK_PERIOD / 2.0);
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Reset lengths, shortened only by a bad case
  int rst_cycles = 16;
  int ring_rst_cycles = 4;
  int powerup_rst_cycles;

  // Hold rst_n at power-up until ring_rst_n is released, as the power-up
  // order requires; +rst_first releases it after its own minimum instead
  initial begin
    void'($value$plusargs("rst_cycles=%d", rst_cycles));
    void'($value$plusargs("ring_rst_cycles=%d", ring_rst_cycles));
    powerup_rst_cycles = rst_cycles;
    if (!$test$plusargs("rst_first") && ring_rst_cycles * RING_PERIOD > rst_cycles * CLK_PERIOD) begin
      powerup_rst_cycles = int'(ring_rst_cycles * RING_PERIOD / CLK_PERIOD) + 1;
    end
  end

  // Sampled outputs and their counts in the current phase
  string output_name [OUTPUTS] = '{"dm_valid", "dm_slip", "dm_data", "fexp_valid", "fexp_freq",
                                   "ring_out_valid", "ring_out_data"};
  int sampled_edges [OUTPUTS];
  int unknown_edges [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  logic clk_watch = 1'b0;
  logic ring_watch = 1'b0;
  int words_sent = 0;
  int words_out = 0;
  int bytes_sent = 0;
  int bytes_out = 0;
  int loop_edges = 0;
  int checks = 0;

  function automatic void sample(int index, logic known);
    sampled_edges[index]++;
    if (!known) begin
      if (unknown_edges[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_edges[index]++;
    end
  endfunction

  // Check each output as the next flop would capture it. The data outputs
  // must read zero, not just known, while their valid is low.
  always @(posedge clk) begin
    if (clk_watch) begin
      sample(0, !$isunknown(dm_valid));
      sample(1, !$isunknown(dm_slip));
      sample(2, dm_valid === 1'b1 ? !$isunknown(dm_data) : dm_data === '0);
      sample(3, !$isunknown(fexp_valid));
      sample(4, !$isunknown(fexp_freq));
      words_out += dm_valid === 1'b1;
      loop_edges += fexp_valid === 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_watch) begin
      sample(5, !$isunknown(ring_out_valid));
      sample(6, ring_out_valid === 1'b1 ? !$isunknown(ring_out_data) : ring_out_data === '0);
      bytes_out += ring_out_valid === 1'b1;
    end
  end

  // Record one result
  function automatic void verdict(string name, logic pass, string detail);
    checks++;
    if (pass) begin
      $display("four_state: pass %s (%s)", name, detail);
    end else begin
      $display("four_state: FAIL %s (%s)", name, detail);
    end
  endfunction

  // Close a phase with one check per output and three on its traffic
  task automatic close_phase(string phase);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (sampled_edges[index] == 0) begin
        verdict({phase, " ", output_name[index]}, 1'b0, "never sampled");
      end else if (unknown_edges[index] > 0) begin
        verdict({phase, " ", output_name[index]}, 1'b0,
                $sformatf("unknown at %0d of %0d edges, first at %0.2f ns", unknown_edges[index],
                          sampled_edges[index], first_unknown[index]));
      end else begin
        verdict({phase, " ", output_name[index]}, 1'b1,
                $sformatf("known at %0d edges", sampled_edges[index]));
      end
      sampled_edges[index] = 0;
      unknown_edges[index] = 0;
    end
    verdict({phase, " words"}, words_out == words_sent,
            $sformatf("%0d sent, %0d out", words_sent, words_out));
    verdict({phase, " ring bytes"}, bytes_out == bytes_sent,
            $sformatf("%0d sent, %0d out", bytes_sent, bytes_out));
    verdict({phase, " loop"}, loop_edges > 0,
            $sformatf("fexp_valid high at %0d edges", loop_edges));
    words_sent = 0;
    words_out = 0;
    bytes_sent = 0;
    bytes_out = 0;
    loop_edges = 0;
  endtask

  // Resets, each entered and left just after a falling edge of its clock
  task automatic pulse_rst_n(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    clk_watch = 1'b1;
    $display("%0.2f ns: rst_n released after %0d cycles", $realtime, cycles);
  endtask

  task automatic pulse_ring_rst_n(int cycles);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_watch = 1'b1;
    $display("%0.2f ns: ring_rst_n released after %0d cycles", $realtime, cycles);
  endtask

  // QPSK words, each component at plus or minus 90
  function automatic logic [1023:0] qpsk_word(int word);
    logic [1023:0] data;
    for (int lane = 0; lane < 64; lane++) begin
      data[16 * lane + 8 +: 8] = ((lane + word) % 2) ? -8'sd90 : 8'sd90;
      data[16 * lane +: 8] = ((lane / 2 + word) % 2) ? -8'sd90 : 8'sd90;
    end
    return data;
  endfunction

  task automatic send_words(int count);
    for (int word = 0; word < count; word++) begin
      eq_valid = 1'b1;
      eq_data = qpsk_word(word);
      @(negedge clk);
    end
    eq_valid = 1'b0;
    eq_data = 'x;
    words_sent += count;
  endtask

  // Send words from the first edge that the block accepts after reset, and
  // again once the loop runs
  task automatic clk_traffic();
    repeat (4) @(negedge clk);
    send_words(WORDS);
    repeat (LOOP_START) @(negedge clk);
    send_words(WORDS);
    repeat (DRAIN) @(negedge clk);
  endtask

  // Ring frames of six bytes, the line unknown between them
  task automatic send_frame(logic [7:0] hop, logic write, logic [6:0] address, logic [31:0] data);
    logic [47:0] frame;
    frame = {hop, write, address, data};
    for (int index = 0; index < 6; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[47:40];
      frame = frame << 8;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    bytes_sent += 6;
    repeat (2) @(negedge ring_clk);
  endtask

  // Start at the first edge on which the node takes a frame after its reset
  task automatic ring_traffic(int gain);
    repeat (4) @(negedge ring_clk);
    send_frame(8'd0, 1'b1, ADDRESS_GAIN, 32'(gain));
    send_frame(8'd0, 1'b0, ADDRESS_ID, '0);
    send_frame(8'd2, 1'b0, ADDRESS_ID, '0);
    send_frame(8'd0, 1'b0, ADDRESS_FREQ, '0);
    send_frame(8'd0, 1'b0, ADDRESS_SLIP_COUNT, '0);
  endtask

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    $display("four_state: FAIL bench still running at %0.0f ns", $realtime);
    $fatal(1, "time limit");
  end

  // Phases
  initial begin
    $display("four_state: power-up with every register unknown");
    fork
      begin
        pulse_rst_n(powerup_rst_cycles);
        clk_traffic();
      end
      begin
        pulse_ring_rst_n(ring_rst_cycles);
        ring_traffic(5);
      end
    join
    close_phase("both from power-up");

    $display("four_state: rst_n alone");
    @(negedge clk);
    fork
      begin
        pulse_rst_n(rst_cycles);
        clk_traffic();
      end
      ring_traffic(3);
    join
    close_phase("rst_n alone");

    $display("four_state: ring_rst_n alone");
    @(negedge ring_clk);
    fork
      begin
        pulse_ring_rst_n(ring_rst_cycles);
        ring_traffic(6);
      end
      clk_traffic();
    join
    close_phase("ring_rst_n alone");

    // Start rst_n late enough that both pins rise together
    $display("four_state: both released together");
    @(negedge ring_clk);
    fork
      begin
        pulse_ring_rst_n(ring_rst_cycles);
        ring_traffic(4);
      end
      begin
        if (ring_rst_cycles * RING_PERIOD > rst_cycles * CLK_PERIOD) begin
          #(ring_rst_cycles * RING_PERIOD - rst_cycles * CLK_PERIOD);
        end
        @(negedge clk);
        pulse_rst_n(rst_cycles);
        clk_traffic();
      end
    join
    close_phase("both together");

    $display("four_state: bench finished with %0d checks", checks);
    $finish;
  end

endmodule
