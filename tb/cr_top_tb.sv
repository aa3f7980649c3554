// Carrier-recovery top-level testbench

`timescale 1ns/1ps

module cr_top_tb;

  localparam int WORD_LANES = 64;
  localparam int LATENCY = 21;
  localparam int HISTORY = 64;
  localparam int MAX_MISMATCHES = 8;
  localparam real RING_PERIOD = 10.0;

  localparam logic [31:0] ID_VALUE = 32'h4352_0001;
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_GAIN = 7'h02;
  localparam logic [6:0] ADDR_INIT_FREQ = 7'h03;
  localparam logic [6:0] ADDR_SLIP_THR = 7'h04;
  localparam logic [6:0] ADDR_FREQ = 7'h05;
  localparam logic [6:0] ADDR_SLIP_COUNT = 7'h06;

  // DUT and its ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic eq_valid = 1'b0;
  logic [1023:0] eq_data = '0;
  logic dm_valid;
  logic dm_slip;
  logic [1023:0] dm_data;
  logic fexp_valid;
  logic [15:0] fexp_freq;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  cr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .eq_valid(eq_valid),
    .eq_data(eq_data),
    .dm_valid(dm_valid),
    .dm_slip(dm_slip),
    .dm_data(dm_data),
    .fexp_valid(fexp_valid),
    .fexp_freq(fexp_freq),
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

  // Run options and result
  string test_name = "";
  string case_path = "";
  int unsigned seed = 1;
  real period = 1.0;
  real ring_offset = 3.37;
  int mismatches = 0;

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= MAX_MISMATCHES)
      $display("%0.1f ns: MISMATCH %s", $realtime, text);
  endfunction

  // The first $error ends a Verilator run, so the mismatches are listed first and the
  // $error comes last
  logic finished = 1'b0;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d mismatches", test_name, mismatches);
      $error("%s failed with %0d mismatches", test_name, mismatches);
    end
    $finish;
  endtask

  // Stop after a few mismatches
  always @(posedge clk)
    if (mismatches >= MAX_MISMATCHES && !finished) begin
      $display("stopping after %0d mismatches", mismatches);
      finish_run();
    end

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    if (period <= 0.0) period = 1.0;
    #(period / 2.0);
    forever #(period / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    ring_offset = 3.0 + 0.15 + real'($urandom_range(700)) / 1000.0;
    #(ring_offset);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Symbol helpers
  function automatic int lane_i(logic [1023:0] word, int lane);
    return int'($signed(word[16 * lane + 8 +: 8]));
  endfunction

  function automatic int lane_q(logic [1023:0] word, int lane);
    return int'($signed(word[16 * lane +: 8]));
  endfunction

  function automatic logic [15:0] pack_symbol(int i, int q);
    logic [7:0] i_byte = i[7:0];
    logic [7:0] q_byte = q[7:0];
    return {i_byte, q_byte};
  endfunction

  function automatic string symbol_text(logic [15:0] symbol);
    return $sformatf("(%0d, %0d)", $signed(symbol[15:8]), $signed(symbol[7:0]));
  endfunction

  // Compare one output word, reporting the first lane that differs
  function automatic void compare_word(string where, logic [1023:0] expected, logic [1023:0] actual);
    if (actual === expected) return;
    for (int lane = 0; lane < WORD_LANES; lane++)
      if (actual[16 * lane +: 16] !== expected[16 * lane +: 16]) begin
        mismatch($sformatf("%s dm_data lane %0d expected %s got %s", where, lane,
                           symbol_text(expected[16 * lane +: 16]),
                           symbol_text(actual[16 * lane +: 16])));
        return;
      end
  endfunction

  // ---------------------------------------------------------------------------------------
  // Ring node model

  typedef struct packed {
    logic        in_valid;
    logic        in_pass;
    logic [7:0]  in_byte;
    logic        out_valid;
    logic [7:0]  out_data;
    logic        synced;
    logic [3:0]  count;
    logic        take;
    logic        write;
    logic [6:0]  address;
    logic [31:0] read_data;
    logic [31:0] write_data;
    logic [31:0] ctrl;
    logic [31:0] gain;
    logic [31:0] init_freq;
    logic [31:0] slip_thr;
  } node_t;

  function automatic node_t node_reset_state();
    node_t node = '0;
    node.ctrl = 32'h1;
    node.gain = 32'h4;
    node.init_freq = 32'h0;
    node.slip_thr = 32'h400;
    return node;
  endfunction

  function automatic logic [31:0] node_read(node_t node, logic [6:0] address,
                                            logic [31:0] freq_status, logic [31:0] count_status);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_CTRL: return node.ctrl;
      ADDR_GAIN: return node.gain;
      ADDR_INIT_FREQ: return node.init_freq;
      ADDR_SLIP_THR: return node.slip_thr;
      ADDR_FREQ: return freq_status;
      ADDR_SLIP_COUNT: return count_status;
      default: return 32'h0;
    endcase
  endfunction

  // One ring_clk edge of a node: the input register takes the byte sampled at this edge and
  // the output register the byte sampled at the edge before.
  function automatic node_t node_edge(node_t node, logic reset, logic in_valid, logic [7:0] in_data,
                                      logic [31:0] freq_status, logic [31:0] count_status,
                                      output logic committed, output logic [6:0] commit_address,
                                      output logic [31:0] commit_data);
    node_t next = node;
    committed = 1'b0;
    commit_address = '0;
    commit_data = '0;
    if (reset) return node_reset_state();

    next.out_valid = node.in_valid && node.in_pass;
    next.out_data = node.in_byte;

    next.in_valid = in_valid;
    next.in_pass = 1'b0;
    next.in_byte = in_data;
    if (in_valid) begin
      next.in_pass = node.synced;
      if (node.synced) begin
        case (node.count)
          4'd0: begin
            next.take = (in_data == 8'd0);
            next.in_byte = in_data - 8'd1;
          end
          4'd1: begin
            next.write = in_data[7];
            next.address = in_data[6:0];
            next.read_data = node_read(node, in_data[6:0], freq_status, count_status);
          end
          4'd2, 4'd3, 4'd4, 4'd5: begin
            next.write_data = {node.write_data[23:0], in_data};
            if (node.take && !node.write) next.in_byte = node.read_data[8 * (5 - node.count) +: 8];
          end
          default: ;
        endcase
        if (node.count != 4'd15) next.count = node.count + 4'd1;
      end
    end else begin
      if (node.synced && node.count == 4'd6 && node.take && node.write) begin
        committed = 1'b1;
        commit_address = node.address;
        commit_data = node.write_data;
        case (node.address)
          ADDR_CTRL: next.ctrl = {31'b0, node.write_data[0]};
          ADDR_GAIN: next.gain = {28'b0, node.write_data[3:0]};
          ADDR_INIT_FREQ: next.init_freq = {16'b0, node.write_data[15:0]};
          ADDR_SLIP_THR: next.slip_thr = {16'b0, node.write_data[15:0]};
          default: ;
        endcase
      end
      next.synced = 1'b1;
      next.count = '0;
      next.take = 1'b0;
      next.write = 1'b0;
    end
    return next;
  endfunction

  // ---------------------------------------------------------------------------------------
  // Ring agent: DUT prediction, second node and frame collector

  localparam logic [31:0] FAR_FREQ = 32'h0000_0055;
  localparam logic [31:0] FAR_COUNT = 32'h0000_0007;

  node_t dut_node;
  node_t dut_node_alt;
  node_t far_node;
  int ring_edge = 0;
  logic ring_sample [HISTORY];
  int ring_assert_edge = -100;
  int ring_free_edge = -100;
  logic ring_known = 1'b0;
  logic ring_in_reset = 1'b1;
  logic far_reset = 1'b1;
  logic ring_in_valid_q = 1'b0;
  logic dut_out_valid_q = 1'b0;
  logic [7:0] dut_out_data_q = '0;
  int ring_checked = 0;

  // Frame collector at the second node's output. A frame is expected exactly, or optionally
  // (it may not come back), or as a prefix (a cut frame, which may also not come back).
  typedef enum int {EXPECT_FULL, EXPECT_OPTIONAL, EXPECT_PREFIX} expect_kind_t;
  typedef struct {
    expect_kind_t kind;
    logic [7:0] bytes [$];
    string label;
  } expectation_t;
  expectation_t expected_frames [$];
  logic [7:0] far_frame [$];
  int frames_returned = 0;
  int optional_returned = 0;

  function automatic string frame_text(logic [7:0] bytes [$]);
    string text = "";
    foreach (bytes[k]) text = {text, $sformatf(" %02x", bytes[k])};
    return text;
  endfunction

  function automatic logic frame_fits(expectation_t entry, logic [7:0] bytes [$]);
    if (entry.kind == EXPECT_PREFIX) begin
      if (bytes.size() > entry.bytes.size()) return 1'b0;
    end else if (bytes.size() != entry.bytes.size()) return 1'b0;
    foreach (bytes[k]) if (bytes[k] !== entry.bytes[k]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void frame_returned(logic [7:0] bytes [$]);
    frames_returned++;
    while (expected_frames.size() > 0) begin
      expectation_t head = expected_frames.pop_front();
      if (frame_fits(head, bytes)) begin
        if (head.kind == EXPECT_OPTIONAL) optional_returned++;
        return;
      end
      if (head.kind != EXPECT_FULL) continue;
      mismatch($sformatf("ring frame for %s: expected%s got%s", head.label, frame_text(head.bytes),
                         frame_text(bytes)));
      return;
    end
    mismatch($sformatf("unexpected ring frame%s", frame_text(bytes)));
  endfunction

  // Status read by the DUT's node, set by the clk-side predictor
  logic [31:0] status_freq = '0;
  logic [31:0] status_count = '0;
  realtime status_changed = 0;

  function automatic logic [31:0] status_value(logic [31:0] value);
    if ($realtime - status_changed < 300.0)
      mismatch($sformatf("bench: status read %0.1f ns after it changed", $realtime - status_changed));
    return value;
  endfunction

  // Write commits passed to the clk-side predictor
  logic cfg_commit_pending = 1'b0;
  logic cfg_clear_pending = 1'b0;

  always begin
    @(posedge ring_clk);
    #1.0;
    ring_agent_step();
  end

  task automatic ring_agent_step();
    logic reset_now;
    logic in_valid_now = ring_in_valid;
    logic [7:0] in_data_now = ring_in_data;
    logic committed;
    logic [6:0] commit_address;
    logic [31:0] commit_data;
    logic alt_committed;
    logic [6:0] alt_address;
    logic [31:0] alt_data;
    logic [31:0] freq_now = status_freq;
    logic [31:0] count_now = status_count;

    ring_edge++;
    ring_sample[ring_edge % HISTORY] = ring_rst_n;
    reset_now = (ring_edge < 4) ? 1'b1 : !ring_sample[(ring_edge - 3) % HISTORY];

    // A new assertion of the pin opens a window in which the DUT may enter reset an edge
    // early or late, so the model without the reset is kept beside the one with it.
    if (ring_edge >= 2 && !ring_sample[ring_edge % HISTORY] && ring_sample[(ring_edge - 1) % HISTORY]) begin
      ring_assert_edge = ring_edge;
      dut_node_alt = dut_node;
    end
    if (reset_now) begin
      ring_in_reset = 1'b1;
      if (ring_edge >= 8) ring_known = 1'b1;
    end else if (ring_in_reset) begin
      ring_in_reset = 1'b0;
      ring_free_edge = ring_edge;
    end

    if (in_valid_now && dut_node.count == 4'd1 && dut_node.synced && dut_node.take &&
        (in_data_now[6:0] == ADDR_FREQ || in_data_now[6:0] == ADDR_SLIP_COUNT) && !in_data_now[7]) begin
      freq_now = status_value(status_freq);
      count_now = status_value(status_count);
    end
    dut_node = node_edge(dut_node, reset_now, in_valid_now, in_data_now, freq_now, count_now,
                         committed, commit_address, commit_data);

    // The frame rules leave open whether a node that saw ring_in_valid low while it was in
    // reset may take a frame whose first byte meets its first edge out of reset, so both
    // readings are accepted there.
    if (ring_edge == ring_free_edge) begin
      dut_node_alt = node_reset_state();
      dut_node_alt.synced = !ring_in_valid_q;
    end
    dut_node_alt = node_edge(dut_node_alt, 1'b0, in_valid_now, in_data_now, freq_now, count_now,
                             alt_committed, alt_address, alt_data);
    if (committed) begin
      cfg_commit_pending = 1'b1;
      if (commit_address == ADDR_CTRL && commit_data[1]) cfg_clear_pending = 1'b1;
    end

    // Check the DUT's ring output in this cycle
    if (ring_known) begin
      logic in_window = (ring_edge >= ring_assert_edge + 2) && (ring_edge <= ring_assert_edge + 4);
      logic in_release = (ring_edge > ring_free_edge) && (ring_edge <= ring_free_edge + 12);
      logic same = (ring_out_valid === dut_node.out_valid) &&
                   (ring_out_data === (dut_node.out_valid ? dut_node.out_data : 8'h00));
      logic same_as_alt = (ring_out_valid === dut_node_alt.out_valid) &&
                          (ring_out_data === (dut_node_alt.out_valid ? dut_node_alt.out_data : 8'h00));
      logic idle = (ring_out_valid === 1'b0) && (ring_out_data === 8'h00);
      ring_checked++;
      if (!same && !(in_window && (same_as_alt || idle)) && !(in_release && same_as_alt))
        mismatch($sformatf("ring cycle %0d: ring_out valid %b data %02x, expected valid %b data %02x",
                           ring_edge, ring_out_valid, ring_out_data, dut_node.out_valid,
                           dut_node.out_valid ? dut_node.out_data : 8'h00));
    end

    ring_in_valid_q = in_valid_now;

    // Run the second node on the DUT's output of the cycle before
    far_node = node_edge(far_node, far_reset, dut_out_valid_q, dut_out_data_q, FAR_FREQ, FAR_COUNT,
                         alt_committed, alt_address, alt_data);
    dut_out_valid_q = (ring_out_valid === 1'b1);
    dut_out_data_q = ring_out_data;
    if (far_node.out_valid) far_frame.push_back(far_node.out_data);
    else if (far_frame.size() > 0) begin
      frame_returned(far_frame);
      far_frame.delete();
    end
  endtask

  // Ring stimulus, driven 2 ns after each ring_clk edge
  task automatic ring_slot(logic valid, logic [7:0] data);
    @(posedge ring_clk);
    #2.0;
    ring_in_valid = valid;
    ring_in_data = valid ? data : 8'($urandom);
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) ring_slot(1'b0, 8'h00);
  endtask

  function automatic void expect_frame(expect_kind_t kind, logic [7:0] bytes [$], string label);
    expectation_t entry;
    entry.kind = kind;
    entry.bytes = bytes;
    entry.label = label;
    expected_frames.push_back(entry);
  endfunction

  // Send a frame of any length and expect it back from the second node as given
  task automatic ring_frame(logic [7:0] bytes [$], logic [7:0] returned [$], expect_kind_t kind,
                            string label);
    expect_frame(kind, returned, label);
    foreach (bytes[k]) ring_slot(1'b1, bytes[k]);
    ring_idle(1);
  endtask

  // One six-byte access followed by one idle cycle. A read taken by either node comes back
  // with the value given, anything else comes back with its own data.
  task automatic ring_access(logic [7:0] hop, logic write, logic [6:0] address, logic [31:0] data,
                             logic [31:0] expected = 32'h0, expect_kind_t kind = EXPECT_FULL);
    logic [31:0] back = (!write && (hop == 8'd0 || hop == 8'd1)) ? expected : data;
    ring_frame('{hop, {write, address}, data[31:24], data[23:16], data[15:8], data[7:0]},
               '{hop - 8'd2, {write, address}, back[31:24], back[23:16], back[15:8], back[7:0]}, kind,
               $sformatf("%s hop %0d address %0d", write ? "write" : "read", hop, address));
  endtask

  task automatic ring_write(logic [7:0] hop, logic [6:0] address, logic [31:0] data);
    ring_access(hop, 1'b1, address, data);
  endtask

  task automatic ring_read(logic [7:0] hop, logic [6:0] address, logic [31:0] expected);
    ring_access(hop, 1'b0, address, 32'h0, expected);
  endtask

  // Wait until every expected frame has come back. Frames that may be lost are dropped from
  // the list once the ring is quiet.
  task automatic ring_drain();
    int waited = 0;
    while (expected_frames.size() > 0 || far_frame.size() > 0) begin
      @(posedge ring_clk);
      if (++waited > 40) begin
        while (expected_frames.size() > 0 && expected_frames[0].kind != EXPECT_FULL)
          void'(expected_frames.pop_front());
        if (expected_frames.size() > 0)
          mismatch($sformatf("ring: %0d frames did not come back, first %s", expected_frames.size(),
                             expected_frames[0].label));
        expected_frames.delete();
        break;
      end
    end
    ring_idle(1);
  endtask

  // Reset the ring domain, then wait until the node is out of reset
  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    ring_idle(cycles);
    ring_rst_n = 1'b1;
    ring_idle(4);
  endtask

  // ---------------------------------------------------------------------------------------
  // Case files

  int case_lines = 0;
  int reset_words_seen = 0;
  int steady_first = 600;
  int steady_valid = 0;
  int steady_cycles = 0;

  // Loop delay measurement
  logic [1023:0] input_words [HISTORY];
  logic input_valid [HISTORY];
  int step_word = -1;
  int reflect_word = -1;

  function automatic real quarter_wrap(real angle);
    return angle - $floor(angle * 4.0 + 0.5) / 4.0;
  endfunction

  function automatic real symbol_angle(logic [1023:0] word, int lane);
    return $atan2(real'(lane_q(word, lane)), real'(lane_i(word, lane))) / (2.0 * 3.14159265358979);
  endfunction

  // Mean phase step from lane to lane inside the blocks, in turns, modulo a quarter turn
  function automatic real block_slope(logic [1023:0] word);
    real sum = 0.0;
    for (int block = 0; block < 8; block++)
      for (int i = 1; i < 8; i++)
        sum += quarter_wrap(symbol_angle(word, 8 * block + i) - symbol_angle(word, 8 * block + i - 1));
    return sum / 56.0;
  endfunction

  // dm_data is zero and dm_slip low whenever dm_valid is low, in every cycle
  function automatic void check_bubble_outputs(string where);
    if (dm_valid !== 1'b0 && dm_valid !== 1'b1)
      mismatch($sformatf("%s dm_valid is %b", where, dm_valid));
    if (dm_valid === 1'b1) return;
    if (dm_slip !== 1'b0)
      mismatch($sformatf("%s dm_slip %b with dm_valid low", where, dm_slip));
    compare_word({where, " with dm_valid low"}, '0, dm_data);
  endfunction

  // A line marked 2 may show the word given or the reset values, each output group on its own
  task automatic check_case_line(int line, logic [3:0] check, logic expect_valid, logic expect_slip,
                                 logic [1023:0] expect_data, logic expect_fexp_valid,
                                 logic [15:0] expect_fexp_freq);
    string where = $sformatf("line %0d", line);
    logic dm_reset = (dm_valid === 1'b0) && (dm_slip === 1'b0) && (dm_data === '0);
    logic fexp_reset = (fexp_valid === 1'b0) && (fexp_freq === '0);
    check_bubble_outputs(where);
    if (check == 4'd0) return;
    if (check == 4'd2) begin
      if (dm_reset || (dm_valid === expect_valid && dm_slip === expect_slip && dm_data === expect_data)) begin
        if (dm_valid === 1'b1) reset_words_seen++;
      end else
        mismatch($sformatf("%s in reset entry: dm_valid %b dm_slip %b, expected the reset values or dm_valid %b dm_slip %b",
                           where, dm_valid, dm_slip, expect_valid, expect_slip));
      if (!fexp_reset && !(fexp_valid === expect_fexp_valid && fexp_freq === expect_fexp_freq))
        mismatch($sformatf("%s in reset entry: fexp_valid %b fexp_freq %04x, expected 0 0000 or %b %04x",
                           where, fexp_valid, fexp_freq, expect_fexp_valid, expect_fexp_freq));
      return;
    end
    if (dm_valid !== expect_valid)
      mismatch($sformatf("%s dm_valid expected %b got %b", where, expect_valid, dm_valid));
    if (dm_slip !== expect_slip)
      mismatch($sformatf("%s dm_slip expected %b got %b", where, expect_slip, dm_slip));
    compare_word(where, expect_data, dm_data);
    if (fexp_valid !== expect_fexp_valid)
      mismatch($sformatf("%s fexp_valid expected %b got %b", where, expect_fexp_valid, fexp_valid));
    if (fexp_freq !== expect_fexp_freq)
      mismatch($sformatf("%s fexp_freq expected %04x got %04x", where, expect_fexp_freq, fexp_freq));
  endtask

  // Check the outputs held in reset
  task automatic check_reset_outputs(string where);
    if (dm_valid !== 1'b0 || dm_slip !== 1'b0 || dm_data !== '0 || fexp_valid !== 1'b0 || fexp_freq !== '0)
      mismatch($sformatf("%s: outputs not at reset values (dm_valid %b dm_slip %b fexp_valid %b fexp_freq %04x)",
                         where, dm_valid, dm_slip, fexp_valid, fexp_freq));
  endtask

  // Loop delay bookkeeping: the first input word whose slope moves, and the first output
  // word whose slope differs from its input's
  task automatic track_loop_delay(int line, logic in_valid, logic [1023:0] in_word);
    int word = line - LATENCY;
    input_words[line % HISTORY] = in_word;
    input_valid[line % HISTORY] = in_valid;
    if (step_word < 0 && in_valid && (block_slope(in_word) > 0.005 || block_slope(in_word) < -0.005))
      step_word = line;
    if (step_word >= 0 && reflect_word < 0 && word >= step_word && dm_valid === 1'b1 &&
        input_valid[word % HISTORY]) begin
      real deviation = block_slope(dm_data) - block_slope(input_words[word % HISTORY]);
      if (deviation > 0.0006 || deviation < -0.0006) reflect_word = word;
    end
  endtask

  // One line of a case file
  typedef struct {
    logic rst_n;
    logic valid;
    logic [1023:0] data;
    logic [3:0] check;
    logic expect_valid;
    logic expect_slip;
    logic [1023:0] expect_data;
    logic expect_fexp_valid;
    logic [15:0] expect_fexp_freq;
  } case_line_t;

  localparam int REPEAT_MAX = 64;

  case_line_t recent_lines [REPEAT_MAX];
  int case_line_number = 0;

  // Ring reads that a case asks for, made one after the other beside the lines
  typedef struct {
    logic [6:0] address;
    logic [31:0] value;
  } case_read_t;

  case_read_t case_reads [$];
  logic case_reader_busy = 1'b0;

  task automatic case_reader();
    forever begin
      case_read_t entry;
      wait (case_reads.size() > 0);
      case_reader_busy = 1'b1;
      entry = case_reads.pop_front();
      if (entry.address == ADDR_FREQ) status_freq = entry.value;
      if (entry.address == ADDR_SLIP_COUNT) status_count = entry.value;
      ring_read(8'd0, entry.address, entry.value);
      ring_drain();
      $display("%s: ring read of register %0d returned, expected %08x", test_name, entry.address,
               entry.value);
      case_reader_busy = 1'b0;
    end
  endtask

  // Compare the outputs shown after this edge, then drive the line
  task automatic play_line(string path, case_line_t entry);
    int line = case_line_number;
    @(posedge clk);
    #(period * 0.25);
    check_case_line(line, entry.check, entry.expect_valid, entry.expect_slip, entry.expect_data,
                    entry.expect_fexp_valid, entry.expect_fexp_freq);
    if (line >= steady_first) begin
      steady_cycles++;
      if (dm_valid === 1'b1) steady_valid++;
    end
    if (test_name == "freq_step") track_loop_delay(line, entry.valid && entry.rst_n, entry.data);
    rst_n = entry.rst_n;
    eq_valid = entry.valid;
    eq_data = entry.data;
    recent_lines[line % REPEAT_MAX] = entry;
    case_line_number++;
    if (case_line_number % 5000 == 0 || (case_line_number < 5000 && case_line_number % 250 == 0))
      $display("%s: line %0d, %0d mismatches", path, case_line_number, mismatches);
  endtask

  task automatic play_case(string path);
    int fd;
    int fields;
    int period_lines, count;
    string text;
    logic [31:0] config_words [4];
    logic has_config = 1'b0;
    case_line_t entry;
    case_read_t read_entry;

    fd = $fopen({path, ".cfg"}, "r");
    if (fd != 0) begin
      fields = $fscanf(fd, "%h %h %h %h", config_words[0], config_words[1], config_words[2], config_words[3]);
      $fclose(fd);
      if (fields != 4) begin
        mismatch($sformatf("%s.cfg: cannot read four registers", path));
        finish_run();
      end
      has_config = 1'b1;
    end
    fd = $fopen({path, ".vec"}, "r");
    if (fd == 0) begin
      mismatch($sformatf("cannot open %s.vec", path));
      finish_run();
    end
    $display("case %s%s", path, has_config ? $sformatf(" with CTRL %0h GAIN %0h INIT_FREQ %0h SLIP_THR %0h",
             config_words[0], config_words[1], config_words[2], config_words[3]) : "");

    // Reset both domains and load the configuration while rst_n is low
    @(posedge clk);
    #(period * 0.25);
    rst_n = 1'b0;
    eq_valid = 1'b0;
    ring_reset(5);
    if (has_config) begin
      ring_write(8'd0, ADDR_CTRL, config_words[0]);
      ring_write(8'd0, ADDR_GAIN, config_words[1]);
      ring_write(8'd0, ADDR_INIT_FREQ, config_words[2]);
      ring_write(8'd0, ADDR_SLIP_THR, config_words[3]);
      ring_read(8'd0, ADDR_CTRL, config_words[0] & 32'h1);
      ring_read(8'd0, ADDR_GAIN, config_words[1] & 32'hF);
      ring_read(8'd0, ADDR_INIT_FREQ, config_words[2] & 32'hFFFF);
      ring_read(8'd0, ADDR_SLIP_THR, config_words[3] & 32'hFFFF);
    end
    ring_drain();
    @(posedge clk);
    #(period * 0.25);
    check_reset_outputs("before the case");

    // A cycle line, a repeat of the lines before it, or a ring read to start
    case_line_number = 0;
    while ($fgets(text, fd) > 0) begin
      if (text.len() < 8 || text.getc(0) == "#") continue;
      if (text.substr(0, 5) == "repeat") begin
        if ($sscanf(text, "repeat %d %d", period_lines, count) != 2 || period_lines < 1 ||
            period_lines > REPEAT_MAX || period_lines > case_line_number) begin
          mismatch($sformatf("%s.vec after line %0d: bad directive %s", path, case_line_number, text));
          finish_run();
        end
        repeat (count)
          for (int k = period_lines; k > 0; k--)
            play_line(path, recent_lines[(case_line_number - period_lines) % REPEAT_MAX]);
        continue;
      end
      if (text.substr(0, 3) == "read") begin
        if ($sscanf(text, "read %h %h", read_entry.address, read_entry.value) != 2) begin
          mismatch($sformatf("%s.vec after line %0d: bad directive %s", path, case_line_number, text));
          finish_run();
        end
        case_reads.push_back(read_entry);
        continue;
      end
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h", entry.rst_n, entry.valid, entry.data, entry.check,
                       entry.expect_valid, entry.expect_slip, entry.expect_data, entry.expect_fexp_valid,
                       entry.expect_fexp_freq);
      if (fields != 9 || entry.check > 4'd2) begin
        mismatch($sformatf("%s.vec line %0d: %0d fields read, check %0d", path, case_line_number, fields,
                           entry.check));
        finish_run();
      end
      play_line(path, entry);
    end
    $fclose(fd);
    if (case_line_number == 0) begin
      mismatch($sformatf("%s.vec is empty", path));
      finish_run();
    end
    wait (case_reads.size() == 0 && !case_reader_busy);
    case_lines += case_line_number;
    $display("%s: %0d lines played, %0d mismatches, %0d pipeline words taken in reset entries", path,
             case_line_number, mismatches, reset_words_seen);
  endtask

  // ---------------------------------------------------------------------------------------
  // clk-side predictor for the ring and resets runs. The stimulus puts every symbol on the
  // axes or the diagonals and keeps f at 0 or -8192 (-1/8 turn per symbol), so every NCO and
  // block rotation is a multiple of 1/8 turn and every output is known exactly. Angles are
  // kept in the units of PHASE_W 10, which give the same outputs at any width for this
  // stimulus. Only the slip threshold depends on the width.

  localparam int FREQ_EIGHTH = -8192;
  localparam int FRACTION_BITS = 15;
  localparam int HOLD_CYCLES = 256;
  localparam int CONFIG_MASK = 40;
  localparam int RELOAD_DELAY = 16;
  localparam int RELOAD_MASK = 230;
  localparam int RESET_GAPS = 64;
  localparam int RING_GAPS = 10;
  localparam int LONG_RESET_READ_IDLE = 5;
  localparam int TRANSFER_SWEEP = 48;
  localparam int ENTRY_EDGES = 11;
  localparam int ENTRY_WORDS = 6;

  typedef struct packed {
    logic enable;
    int init_freq;
    int gain;
    int slip_thr;
  } copies_t;

  logic predict_on = 1'b0;
  int clk_edge = 0;
  logic rst_samples [HISTORY];
  logic [1023:0] word_data [HISTORY];
  logic word_alive [HISTORY];
  logic [63:0] word_axis [HISTORY];
  logic word_west_axis [HISTORY];
  int word_freq [HISTORY];
  int word_psi [HISTORY];
  logic word_slip [HISTORY];
  int word_phase [HISTORY][8];
  int freq_after [HISTORY];

  int pred_freq = 0;
  int pred_accumulator = 1 << (FRACTION_BITS - 1);
  logic pred_word_seen = 1'b0;
  logic pred_wrap_axis = 1'b1;
  int pred_nco_freq = 0;
  int pred_psi = 0;
  int pred_hold = 0;
  int carried_alpha = 0;
  int carried_quarter = 0;
  int slip_count = 0;
  copies_t copies;
  int check_from = 14;
  int entry_low_edge = -100;
  int entry_reset_edge = -100;
  logic entry_valid [ENTRY_WORDS];
  logic entry_slip [ENTRY_WORDS];
  logic [1023:0] entry_data [ENTRY_WORDS];
  logic entry_fexp_valid [2];
  int entry_fexp_freq [2];
  int freq_mask_until = 0;
  int valid_mask_until = 0;
  int reload_edge = -1;
  logic last_edge_reset = 1'b1;
  logic held_before = 1'b1;
  int words_checked = 0;
  int bench_faults = 0;

  initial
    for (int k = 0; k < HISTORY; k++) begin
      rst_samples[k] = 1'b0;
      word_alive[k] = 1'b0;
      word_axis[k] = '0;
      word_west_axis[k] = 1'b1;
      word_freq[k] = 0;
      word_psi[k] = 0;
      word_slip[k] = 1'b0;
      freq_after[k] = 0;
      ring_sample[k] = 1'b0;
    end

  // A stimulus that the predictor cannot follow is a fault of the bench, and fails the run
  function automatic void bench_fault(string text);
    bench_faults++;
    if (bench_faults <= 3) mismatch({"bench: ", text});
  endfunction

  function automatic int slot(int cycle);
    return int'(cycle % HISTORY);
  endfunction

  function automatic logic alive(int word);
    return word >= 0 && word_alive[slot(word)];
  endfunction

  function automatic copies_t reset_copies();
    copies_t values;
    values.enable = 1'b1;
    values.init_freq = 0;
    values.gain = 4;
    values.slip_thr = 'h400;
    return values;
  endfunction

  function automatic int saturate_freq(int value);
    if (value < -8192) return -8192;
    if (value > 8191) return 8191;
    return value;
  endfunction

  function automatic int saturate_accumulator(int value);
    if (value < -(1 << 28)) return -(1 << 28);
    if (value > (1 << 28) - 1) return (1 << 28) - 1;
    return value;
  endfunction

  // Loop filter accumulator for f, offset by half a unit
  function automatic int accumulator_of(int freq);
    return (freq << FRACTION_BITS) + (1 << (FRACTION_BITS - 1));
  endfunction

  function automatic copies_t ring_copies();
    copies_t values;
    values.enable = dut_node.ctrl[0];
    values.init_freq = saturate_freq(int'($signed(dut_node.init_freq[15:0])));
    values.gain = int'(dut_node.gain[3:0]);
    values.slip_thr = int'(dut_node.slip_thr[15:0]);
    return values;
  endfunction

  // θq of a stimulus symbol in units of 2^-10 turn: 0 on the axes, 128 on the diagonals
  function automatic int symbol_theta(int i, int q);
    if ((i == 0 && (q == 90 || q == -90)) || (q == 0 && (i == 90 || i == -90))) return 0;
    if ((i == 64 || i == -64) && (q == 64 || q == -64)) return 128;
    return -1;
  endfunction

  // Rotation table entries at multiples of 1/8 turn (index k in units of 2^-10 turn)
  function automatic int eighth_cos(int k);
    case ((k >> 7) & 7)
      0: return 256;
      1: return 181;
      2: return 0;
      3: return -181;
      4: return -256;
      5: return -181;
      6: return 0;
      default: return 181;
    endcase
  endfunction

  function automatic int eighth_sin(int k);
    case ((k >> 7) & 7)
      0: return 0;
      1: return 181;
      2: return 256;
      3: return 181;
      4: return 0;
      5: return -181;
      6: return -256;
      default: return -181;
    endcase
  endfunction

  function automatic int wrap_bits(int value, int width);
    int half = 1 << (width - 1);
    return ((value + half) & ((1 << width) - 1)) - half;
  endfunction

  function automatic int clamp8(int value);
    if (value < -128) return -128;
    if (value > 127) return 127;
    return value;
  endfunction

  // NCO table index of a lane of a word
  function automatic int nco_index(int word, int lane);
    int phase = (word_psi[slot(word)] + lane * word_freq[slot(word)]) & 'hFFFF;
    return phase >> 6;
  endfunction

  // x component of the block sum S (the y component is zero for this stimulus)
  function automatic int block_sum_x(int word, int block);
    int sum = 0;
    if (!alive(word)) return 0;
    for (int i = 0; i < 8; i++) begin
      int lane = 8 * block + i;
      int theta = word_axis[slot(word)][lane] ? 0 : 128;
      int m = (theta - nco_index(word, lane) + 128) & 255;
      if (m == 0) sum += 127;
      else if (m == 128) sum -= 127;
      else bench_fault($sformatf("word %0d lane %0d has residual index %0d", word, lane, m));
    end
    return sum;
  endfunction

  // Raw block phase α of a block from its window of three blocks
  function automatic int block_alpha(int word, int block);
    int x = block_sum_x(word, block);
    if (block == 0) x += block_sum_x(word - 1, 7);
    else x += block_sum_x(word, block - 1);
    if (block == 7) x += block_sum_x(word + 1, 0);
    else x += block_sum_x(word, block + 1);
    if (x == 0) bench_fault($sformatf("word %0d block %0d has an empty window", word, block));
    return (x > 0) ? 0 : -512;
  endfunction

  // Measured frequency of a word. Lane 0 follows lane 63 of the last valid word, or θq 0
  // after reset.
  function automatic int measured_freq(int word);
    int center = freq_after[slot(word + 2)] >>> 6;
    int previous = word_west_axis[slot(word)] ? 0 : 128;
    int sum = 0;
    for (int lane = 0; lane < WORD_LANES; lane++) begin
      int theta = word_axis[slot(word)][lane] ? 0 : 128;
      sum += center + wrap_bits(theta - previous - center, 8);
      previous = theta;
    end
    return sum;
  endfunction

  // Unwrap of the eight positions of one cycle: block 7 of the previous word, then blocks 0
  // to 6 of the current one
  function automatic void unwrap_edge(int edge_number);
    int alpha_p = carried_alpha;
    int quarter_p = carried_quarter;
    int threshold = (copies.slip_thr >> (14 - cr_pkg::PHASE_W)) << (10 - cr_pkg::PHASE_W);
    for (int position = 0; position < 8; position++) begin
      int word = (position == 0) ? edge_number - 16 : edge_number - 15;
      int block = (position == 0) ? 7 : position - 1;
      int alpha, difference, magnitude, quarter;
      if (word < 0) continue;
      if (!alive(word)) begin
        word_phase[slot(word)][block] = ((quarter_p << 10) + alpha_p) & 4095;
        continue;
      end
      alpha = block_alpha(word, block);
      difference = alpha - alpha_p;
      quarter = quarter_p;
      if (difference >= 512) quarter = quarter_p - 1;
      if (difference < -512) quarter = quarter_p + 1;
      quarter = quarter & 3;
      word_phase[slot(word)][block] = ((quarter << 10) + alpha) & 4095;
      magnitude = (difference < 0) ? -difference : difference;
      if (512 - threshold < magnitude && magnitude < 512 + threshold) word_slip[slot(word)] = 1'b1;
      alpha_p = alpha;
      quarter_p = quarter;
    end
    carried_alpha = alpha_p;
    carried_quarter = quarter_p;
  endfunction

  function automatic logic [1023:0] predicted_output(int word);
    logic [1023:0] result = '0;
    for (int lane = 0; lane < WORD_LANES; lane++) begin
      int i = lane_i(word_data[slot(word)], lane);
      int q = lane_q(word_data[slot(word)], lane);
      int k = nco_index(word, lane);
      int b = word_phase[slot(word)][lane / 8] >> 2;
      int i_r, q_r, i_o, q_o;
      if ((k & 127) != 0 || (b & 127) != 0)
        bench_fault($sformatf("word %0d lane %0d turned by index %0d and %0d (f %0d psi %0d)", word, lane, k, b, word_freq[slot(word)], word_psi[slot(word)]));
      i_r = wrap_bits((i * eighth_cos(k) + q * eighth_sin(k) + 128) >>> 8, 9);
      q_r = wrap_bits((q * eighth_cos(k) - i * eighth_sin(k) + 128) >>> 8, 9);
      i_o = clamp8((i_r * eighth_cos(b) + q_r * eighth_sin(b) + 128) >>> 8);
      q_o = clamp8((q_r * eighth_cos(b) - i_r * eighth_sin(b) + 128) >>> 8);
      result[16 * lane +: 16] = pack_symbol(i_o, q_o);
    end
    return result;
  endfunction

  function automatic void set_status(int freq, int count);
    logic [31:0] freq_word = 32'(freq);
    logic [31:0] count_word = 32'(count);
    if (freq_word != status_freq || count_word != status_count) status_changed = $realtime;
    status_freq = freq_word;
    status_count = count_word;
  endfunction

  // One clk edge: advance the model with the inputs sampled at it and check the outputs
  // shown after it
  task automatic clk_predict_step();
    int t;
    int word;
    logic reset;
    logic held;
    int next_accumulator, next_freq, next_psi, next_nco, next_hold;
    logic next_word_seen;
    int expect_fexp_freq;
    logic expect_valid, expect_slip, expect_fexp_valid;
    logic [1023:0] expect_data;
    logic in_entry;

    clk_edge++;
    t = clk_edge;
    rst_samples[slot(t)] = (rst_n === 1'b1);
    reset = (t < 5) || !rst_samples[slot(t - 4)];
    if (t >= 2 && !rst_samples[slot(t)] && rst_samples[slot(t - 1)]) entry_low_edge = t;

    // Configuration copies: ring writes, ring reset and the reload after rst_n
    if (cfg_commit_pending) begin
      copies = ring_copies();
      if (cfg_clear_pending) slip_count = 0;
      cfg_commit_pending = 1'b0;
      cfg_clear_pending = 1'b0;
      freq_mask_until = t + CONFIG_MASK;
      valid_mask_until = t + CONFIG_MASK;
    end
    if (ring_in_reset || ring_rst_n !== 1'b1) begin
      copies = reset_copies();
      freq_mask_until = t + CONFIG_MASK;
      valid_mask_until = t + CONFIG_MASK;
    end
    if (t == reload_edge) copies = ring_copies();

    // Loop filter on the word at stage 9, skipping the first valid word after reset
    held = (pred_hold < HOLD_CYCLES) || !copies.enable;
    next_accumulator = pred_accumulator;
    if (held) next_accumulator = accumulator_of(copies.init_freq);
    else if (alive(t - 9) && pred_word_seen)
      next_accumulator = saturate_accumulator(pred_accumulator +
          ((accumulator_of(measured_freq(t - 9)) - pred_accumulator) >>> copies.gain));
    next_word_seen = pred_word_seen || alive(t - 9);
    next_freq = next_accumulator >>> FRACTION_BITS;

    // NCO and hold counter
    next_psi = alive(t - 2) ? ((pred_psi + 64 * pred_nco_freq) & 'hFFFF) : pred_psi;
    next_nco = pred_freq;
    next_hold = (pred_hold < HOLD_CYCLES) ? pred_hold + 1 : pred_hold;
    expect_fexp_freq = pred_freq;
    expect_fexp_valid = !held_before;

    // Output word, then the unwrap of this edge
    expect_valid = alive(t - LATENCY);
    expect_slip = expect_valid && word_slip[slot(t - LATENCY)];
    expect_data = '0;
    if (expect_valid) expect_data = predicted_output(t - LATENCY);
    unwrap_edge(t);
    if (expect_slip && slip_count < 'hFFFF) slip_count++;

    // The words that the pipeline would still show had the reset come later, for the reset
    // entry. Their block phases are all known at this edge.
    if (reset && !last_edge_reset) begin
      entry_reset_edge = t;
      for (int k = 0; k < ENTRY_WORDS; k++) begin
        entry_valid[k] = alive(t + k - LATENCY);
        entry_slip[k] = entry_valid[k] && word_slip[slot(t + k - LATENCY)];
        entry_data[k] = entry_valid[k] ? predicted_output(t + k - LATENCY) : '0;
      end
      entry_fexp_valid[0] = expect_fexp_valid;
      entry_fexp_freq[0] = expect_fexp_freq;
      entry_fexp_valid[1] = !held;
      entry_fexp_freq[1] = next_freq;
    end

    if (reset) begin
      next_accumulator = accumulator_of(0);
      next_freq = 0;
      next_word_seen = 1'b0;
      pred_wrap_axis = 1'b1;
      next_psi = 0;
      next_nco = 0;
      next_hold = 0;
      expect_fexp_freq = 0;
      carried_alpha = 0;
      carried_quarter = 0;
      for (int c = t - LATENCY; c < t; c++) if (c >= 0) word_alive[slot(c)] = 1'b0;
      expect_valid = 1'b0;
      expect_slip = 1'b0;
      expect_data = '0;
      copies = reset_copies();
      slip_count = 0;
      reload_edge = -1;
    end else if (last_edge_reset) begin
      reload_edge = t + RELOAD_DELAY;
      if (freq_mask_until < t + RELOAD_MASK) freq_mask_until = t + RELOAD_MASK;
    end
    last_edge_reset = reset;

    // Word sampled at this edge. A word sampled with rst_n low is flushed before it leaves,
    // so it may carry any data.
    word = t - 1;
    word_alive[slot(word)] = (eq_valid === 1'b1) && !reset;
    word_data[slot(word)] = eq_data;
    word_freq[slot(word)] = next_nco;
    word_psi[slot(word)] = next_psi;
    word_slip[slot(word)] = 1'b0;
    for (int lane = 0; lane < WORD_LANES; lane++) begin
      int theta = symbol_theta(lane_i(eq_data, lane), lane_q(eq_data, lane));
      word_axis[slot(word)][lane] = (theta == 0);
      if (word_alive[slot(word)] && theta < 0 && rst_samples[slot(t)])
        bench_fault($sformatf("word %0d lane %0d is off the stimulus set", word, lane));
    end
    if (word_alive[slot(word)]) begin
      word_west_axis[slot(word)] = pred_wrap_axis;
      pred_wrap_axis = word_axis[slot(word)][63];
    end

    pred_accumulator = next_accumulator;
    pred_word_seen = next_word_seen;
    pred_freq = next_freq;
    pred_psi = next_psi;
    pred_nco_freq = next_nco;
    pred_hold = next_hold;
    freq_after[slot(t)] = pred_freq;
    set_status(pred_freq, slip_count);

    // fexp_valid goes with fexp_freq: it tells whether the update at the edge before ran
    held_before = held || reset;

    // Compare the outputs of this cycle. The entry into reset is not timed by the
    // specification, so from the first low sample of rst_n on each output group may show
    // the reset values instead of the word or frequency of the pipeline.
    if (t < check_from) return;
    check_bubble_outputs($sformatf("cycle %0d", t));
    in_entry = (t > entry_low_edge) && (t <= entry_low_edge + ENTRY_EDGES);
    if (in_entry) begin
      int k = t - entry_reset_edge;
      logic dm_reset = (dm_valid === 1'b0) && (dm_slip === 1'b0) && (dm_data === '0);
      logic fexp_reset = (fexp_valid === 1'b0) && (fexp_freq === '0);
      logic entry_word = (k >= 0) && (k < ENTRY_WORDS) && (dm_valid === entry_valid[k]) &&
                         (dm_slip === entry_slip[k]) && (dm_data === entry_data[k]);
      logic entry_fexp = (k >= 0) && (k < 2) && (fexp_valid === entry_fexp_valid[k]) &&
                         (fexp_freq === 16'(entry_fexp_freq[k]));
      if (dm_reset || entry_word) begin
        if (dm_valid === 1'b1) reset_words_seen++;
        if (dm_valid === 1'b1) words_checked++;
        expect_valid = dm_valid;
        expect_slip = dm_slip;
        expect_data = dm_data;
      end
      if (fexp_reset || entry_fexp) begin
        expect_fexp_valid = fexp_valid;
        expect_fexp_freq = int'($signed(fexp_freq));
      end
    end
    if (dm_valid !== expect_valid)
      mismatch($sformatf("cycle %0d dm_valid expected %b got %b", t, expect_valid, dm_valid));
    if (dm_slip !== expect_slip)
      mismatch($sformatf("cycle %0d dm_slip expected %b got %b", t, expect_slip, dm_slip));
    compare_word($sformatf("cycle %0d", t), expect_data, dm_data);
    if (expect_valid && !in_entry) words_checked++;
    if (t > valid_mask_until && fexp_valid !== expect_fexp_valid)
      mismatch($sformatf("cycle %0d fexp_valid expected %b got %b", t, expect_fexp_valid, fexp_valid));
    if (t > freq_mask_until && fexp_freq !== 16'(expect_fexp_freq))
      mismatch($sformatf("cycle %0d fexp_freq expected %04x got %04x", t, 16'(expect_fexp_freq), fexp_freq));
  endtask

  always begin
    @(posedge clk);
    #(period * 0.1);
    if (predict_on) clk_predict_step();
  end

  // ---------------------------------------------------------------------------------------
  // Stimulus for the predicted runs. A word is one class (axes or diagonals) after the NCO,
  // which turns odd lanes by 1/8 turn at f = -8192. At f = 0 the lane 0 difference of a class
  // change measures -128, bubble or not, so the class changes only at f = -8192, where the
  // measured frequency stays beyond the clamp, or while the update of the word is held.

  typedef enum int {GEN_IDLE, GEN_TRAFFIC} gen_mode_t;
  typedef enum int {SWITCH_NONE, SWITCH_AFTER_VALID, SWITCH_AFTER_BUBBLE} switch_t;

  gen_mode_t gen_mode = GEN_IDLE;
  logic gen_allow_switch = 1'b0;
  switch_t gen_switch = SWITCH_NONE;
  logic gen_idle_after_switch = 1'b0;
  int gen_force_valid = -1;
  int gen_idle_until = -1;
  int gen_flips = 0;
  logic gen_every_cycle = 1'b0;
  logic gen_class = 1'b0;
  logic gen_last_valid = 1'b0;

  function automatic logic [1023:0] random_word();
    logic [1023:0] word;
    for (int k = 0; k < 32; k++) word[32 * k +: 32] = $urandom;
    return word;
  endfunction

  function automatic logic [15:0] stimulus_symbol(logic axis);
    int pick = $urandom_range(3);
    if (axis) case (pick)
      0: return pack_symbol(90, 0);
      1: return pack_symbol(0, 90);
      2: return pack_symbol(-90, 0);
      default: return pack_symbol(0, -90);
    endcase
    case (pick)
      0: return pack_symbol(64, 64);
      1: return pack_symbol(-64, 64);
      2: return pack_symbol(-64, -64);
      default: return pack_symbol(64, -64);
    endcase
  endfunction

  // A class change leaves f alone at -8192, or while the update of this word (9 cycles on)
  // is held in the DUT as well as here
  function automatic logic change_keeps_freq(int freq);
    if (freq == FREQ_EIGHTH) return 1'b1;
    if (pred_hold + 16 < HOLD_CYCLES) return 1'b1;
    return !copies.enable && clk_edge > freq_mask_until && clk_edge > valid_mask_until;
  endfunction

  task automatic generate_word();
    int cycle = clk_edge;
    int freq = pred_freq;
    logic valid;
    logic change = 1'b0;
    logic flushed = 1'b0;
    logic [1023:0] word = random_word();

    valid = (gen_mode == GEN_TRAFFIC) && cycle > gen_idle_until && $urandom_range(9) != 0;
    if (gen_every_cycle) begin
      valid = (gen_mode == GEN_TRAFFIC);
      flushed = (rst_n === 1'b0);
    end
    if (gen_switch == SWITCH_AFTER_VALID) valid = (gen_mode == GEN_TRAFFIC);
    if (gen_switch == SWITCH_AFTER_BUBBLE) valid = !gen_last_valid && (gen_mode == GEN_TRAFFIC);
    if (cycle == gen_force_valid) valid = 1'b1;
    if (valid && !flushed && freq != 0 && freq != FREQ_EIGHTH) begin
      if (cycle == gen_force_valid) bench_fault($sformatf("forced word at cycle %0d with f = %0d", cycle, freq));
      valid = 1'b0;
    end

    if (valid && !flushed) begin
      if (gen_flips > 0) begin
        change = 1'b1;
        if (--gen_flips == 0) gen_mode = GEN_IDLE;
      end else if (gen_switch == SWITCH_AFTER_VALID && gen_last_valid) change = 1'b1;
      else if (gen_switch == SWITCH_AFTER_BUBBLE) change = 1'b1;
      else if (gen_allow_switch && change_keeps_freq(freq) && $urandom_range(3) == 0)
        change = 1'b1;
      if (change) begin
        if (gen_flips == 0 && gen_switch != SWITCH_NONE && !change_keeps_freq(freq))
          bench_fault($sformatf("class change at cycle %0d would move f from %0d", cycle, freq));
        gen_class = !gen_class;
        if (gen_switch != SWITCH_NONE && gen_idle_after_switch) gen_mode = GEN_IDLE;
        gen_switch = SWITCH_NONE;
      end else if (freq == 0 && !change_keeps_freq(freq)) begin
        // Continue the class of lane 63 of the last valid word, which may differ from the
        // class after traffic at f = -8192
        gen_class = pred_wrap_axis;
      end
      for (int lane = 0; lane < WORD_LANES; lane++)
        word[16 * lane +: 16] = stimulus_symbol(gen_class ^ (freq == FREQ_EIGHTH && lane[0]));
    end
    eq_valid = valid;
    eq_data = word;
    gen_last_valid = valid;
  endtask

  always begin
    @(posedge clk);
    #(period * 0.25);
    if (predict_on) generate_word();
  end

  // ---------------------------------------------------------------------------------------
  // Script helpers for the predicted runs

  task automatic clk_wait(int cycles);
    repeat (cycles) @(posedge clk);
    #(period * 0.3);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Release rst_n and put a word on the first cycle that the block accepts
  task automatic release_rst_n();
    @(posedge clk);
    #(period * 0.3);
    rst_n = 1'b1;
    gen_force_valid = clk_edge + 4;
  endtask

  task automatic rst_pulse(int cycles);
    @(posedge clk);
    #(period * 0.3);
    rst_n = 1'b0;
    repeat (cycles - 1) @(posedge clk);
    release_rst_n();
  endtask

  task automatic ring_pin(logic value);
    ring_rst_n = value;
  endtask

  // Read back every register against the values the script wrote
  task automatic read_registers(logic [31:0] ctrl, logic [31:0] gain, logic [31:0] init_freq,
                                logic [31:0] slip_thr, int freq);
    logic saved = gen_allow_switch;
    gen_allow_switch = 1'b0;
    ring_read(8'd0, ADDR_ID, ID_VALUE);
    ring_read(8'd0, ADDR_CTRL, ctrl);
    ring_read(8'd0, ADDR_GAIN, gain);
    ring_read(8'd0, ADDR_INIT_FREQ, init_freq);
    ring_read(8'd0, ADDR_SLIP_THR, slip_thr);
    ring_drain();
    while ($realtime - status_changed < 350.0) ring_wait(1);
    if (status_freq != 32'(freq)) bench_fault($sformatf("f is %0d where the script expects %0d", int'(status_freq), freq));
    ring_read(8'd0, ADDR_FREQ, 32'(freq));
    ring_read(8'd0, ADDR_SLIP_COUNT, status_count);
    ring_drain();
    gen_allow_switch = saved;
    $display("  registers read: CTRL %0h GAIN %0h INIT_FREQ %0h SLIP_THR %0h FREQ %0h SLIP_COUNT %0d",
             ctrl, gain, init_freq, slip_thr, 32'(freq), status_count);
  endtask

  // Start a predicted run: ring out of reset, then rst_n released at a random point
  task automatic start_predicted_run();
    predict_on = 1'b1;
    copies = reset_copies();
    gen_mode = GEN_IDLE;
    rst_n = 1'b0;
    ring_reset(4 + $urandom_range(3));
    clk_wait(20 + $urandom_range(40));
    release_rst_n();
  endtask

  // ---------------------------------------------------------------------------------------
  // Ring run: the DUT followed by a model of a second node

  // A write to GAIN that runs on past six bytes, which no node may take
  task automatic long_write(int length);
    logic [7:0] bytes [$];
    logic [7:0] returned [$];
    bytes = '{8'h00, 8'h82, 8'h00, 8'h00, 8'h00, 8'h0C};
    while (bytes.size() < length) bytes.push_back(bytes[bytes.size() % 6]);
    returned = bytes;
    returned[0] = 8'hFE;
    ring_frame(bytes, returned, EXPECT_FULL, $sformatf("write of %0d bytes", length));
  endtask

  // Ring reset of the minimum length, then a read whose first byte meets the first edge out
  // of reset and a read one idle cycle later, which must be taken
  task automatic ring_reset_then_access();
    ring_slot(1'b0, 8'h00);
    ring_pin(1'b0);
    ring_idle(3);
    ring_slot(1'b0, 8'h00);
    ring_pin(1'b1);
    ring_idle(2);
    ring_access(8'd0, 1'b0, ADDR_CTRL, 32'h0, 32'h1, EXPECT_OPTIONAL);
    ring_read(8'd0, ADDR_GAIN, 32'h4);
  endtask

  task automatic run_ring();
    start_predicted_run();

    $display("ring: identifiers and reset values of both nodes");
    ring_read(8'd0, ADDR_ID, ID_VALUE);
    ring_read(8'd1, ADDR_ID, ID_VALUE);
    ring_read(8'd0, ADDR_CTRL, 32'h1);
    ring_read(8'd1, ADDR_CTRL, 32'h1);
    ring_read(8'd0, ADDR_GAIN, 32'h4);
    ring_read(8'd1, ADDR_GAIN, 32'h4);
    ring_read(8'd0, ADDR_INIT_FREQ, 32'h0);
    ring_read(8'd1, ADDR_INIT_FREQ, 32'h0);
    ring_read(8'd0, ADDR_SLIP_THR, 32'h400);
    ring_read(8'd1, ADDR_SLIP_THR, 32'h400);
    ring_read(8'd0, ADDR_FREQ, 32'h0);
    ring_read(8'd1, ADDR_FREQ, FAR_FREQ);
    ring_read(8'd0, ADDR_SLIP_COUNT, 32'h0);
    ring_read(8'd1, ADDR_SLIP_COUNT, FAR_COUNT);
    ring_drain();

    // Each write is followed at once by a read of the same register in the next frame
    $display("ring: write and read back every register of both nodes");
    ring_write(8'd0, ADDR_CTRL, 32'hFFFF_FFFC);
    ring_read(8'd0, ADDR_CTRL, 32'h0);
    ring_write(8'd1, ADDR_CTRL, 32'hFFFF_FFFD);
    ring_read(8'd1, ADDR_CTRL, 32'h1);
    ring_write(8'd0, ADDR_GAIN, 32'h1234_5679);
    ring_read(8'd0, ADDR_GAIN, 32'h9);
    ring_write(8'd1, ADDR_GAIN, 32'hFFFF_FFF3);
    ring_read(8'd1, ADDR_GAIN, 32'h3);
    ring_write(8'd0, ADDR_INIT_FREQ, 32'hABCD_0123);
    ring_read(8'd0, ADDR_INIT_FREQ, 32'h0123);
    ring_write(8'd1, ADDR_INIT_FREQ, 32'h0000_8001);
    ring_read(8'd1, ADDR_INIT_FREQ, 32'h8001);
    ring_write(8'd0, ADDR_SLIP_THR, 32'h5A5A_0FF0);
    ring_read(8'd0, ADDR_SLIP_THR, 32'h0FF0);
    ring_write(8'd1, ADDR_SLIP_THR, 32'h0000_0010);
    ring_read(8'd1, ADDR_SLIP_THR, 32'h0010);
    ring_drain();

    // Every bit of the writable fields both ways, while the loop is held at INIT_FREQ
    $display("ring: bit patterns");
    ring_write(8'd0, ADDR_GAIN, 32'hFFFF_FFF5);
    ring_read(8'd0, ADDR_GAIN, 32'h5);
    ring_write(8'd0, ADDR_GAIN, 32'h0000_000A);
    ring_read(8'd0, ADDR_GAIN, 32'hA);
    ring_write(8'd0, ADDR_INIT_FREQ, 32'h5A5A_1A5A);
    ring_read(8'd0, ADDR_INIT_FREQ, 32'h1A5A);
    ring_write(8'd0, ADDR_INIT_FREQ, 32'hA5A5_E5A5);
    ring_read(8'd0, ADDR_INIT_FREQ, 32'hE5A5);
    ring_write(8'd0, ADDR_SLIP_THR, 32'h0000_5A5A);
    ring_read(8'd0, ADDR_SLIP_THR, 32'h5A5A);
    ring_write(8'd0, ADDR_SLIP_THR, 32'hFFFF_A5A5);
    ring_read(8'd0, ADDR_SLIP_THR, 32'hA5A5);
    ring_drain();
    ring_wait(40);
    ring_read(8'd0, ADDR_FREQ, 32'hFFFF_E5A5);
    ring_write(8'd0, ADDR_INIT_FREQ, 32'h0000_1A5A);
    ring_drain();
    ring_wait(40);
    ring_read(8'd0, ADDR_FREQ, 32'h0000_1A5A);

    // INIT_FREQ outside the pull-in range is clamped before it reaches f
    for (int k = 0; k < 4; k++) begin
      logic [15:0] init_values [4] = '{16'h7FFF, 16'h8000, 16'h2000, 16'hDFFF};
      ring_write(8'd0, ADDR_INIT_FREQ, {16'h0, init_values[k]});
      ring_drain();
      ring_wait(40);
      ring_read(8'd0, ADDR_FREQ, init_values[k][15] ? 32'hFFFF_E000 : 32'h0000_1FFF);
      ring_drain();
    end
    ring_write(8'd0, ADDR_GAIN, 32'h9);
    ring_write(8'd0, ADDR_INIT_FREQ, 32'h0000_0123);
    ring_write(8'd0, ADDR_SLIP_THR, 32'h0FF0);
    ring_drain();

    $display("ring: read-only and unused addresses");
    ring_write(8'd0, ADDR_ID, 32'hDEAD_BEEF);
    ring_read(8'd0, ADDR_ID, ID_VALUE);
    ring_write(8'd0, ADDR_FREQ, 32'h0000_1111);
    ring_write(8'd0, ADDR_SLIP_COUNT, 32'h0000_2222);
    ring_read(8'd0, 7'h07, 32'h0);
    ring_read(8'd0, 7'h7F, 32'h0);
    ring_write(8'd0, 7'h40, 32'hFFFF_FFFF);
    ring_read(8'd0, 7'h40, 32'h0);
    ring_read(8'd1, 7'h10, 32'h0);
    // Addresses that differ from a register in one of the upper bits are unused
    for (int bit_number = 3; bit_number < 7; bit_number++) begin
      for (int address = ADDR_ID; address <= ADDR_SLIP_COUNT; address++) begin
        ring_write(8'd0, 7'(address) | 7'(1 << bit_number), 32'h0000_0001);
        ring_read(8'd0, 7'(address) | 7'(1 << bit_number), 32'h0);
      end
      ring_drain();
    end
    ring_read(8'd0, ADDR_CTRL, 32'h0);
    ring_read(8'd0, ADDR_GAIN, 32'h9);
    ring_read(8'd0, ADDR_INIT_FREQ, 32'h0123);
    ring_read(8'd0, ADDR_SLIP_THR, 32'h0FF0);
    ring_drain();

    // ENABLE is 0 here, so f follows INIT_FREQ
    $display("ring: FREQ");
    ring_wait(40);
    ring_read(8'd0, ADDR_FREQ, 32'h0000_0123);
    ring_write(8'd0, ADDR_INIT_FREQ, 32'h0000_FF00);
    ring_drain();
    ring_wait(40);
    ring_read(8'd0, ADDR_FREQ, 32'hFFFF_FF00);
    ring_drain();

    $display("ring: frames that pass untaken, short and long frames");
    for (int bit_number = 1; bit_number < 8; bit_number++) begin
      ring_write(8'(1 << bit_number), ADDR_GAIN, 32'h0000_000E);
      ring_access(8'(1 << bit_number), 1'b0, ADDR_GAIN, 32'h1234_5678);
    end
    ring_drain();
    ring_write(8'd2, ADDR_GAIN, 32'h0000_000E);
    ring_access(8'h80, 1'b0, ADDR_GAIN, 32'h1234_5678);
    ring_access(8'hFF, 1'b1, ADDR_CTRL, 32'h0000_0001);
    ring_frame('{8'h00, 8'h82, 8'h00, 8'h00, 8'h0D}, '{8'hFE, 8'h82, 8'h00, 8'h00, 8'h0D}, EXPECT_FULL,
               "short write");
    ring_frame('{8'h00}, '{8'hFE}, EXPECT_FULL, "one-byte frame");
    ring_frame('{8'h00, 8'h82, 8'h00, 8'h00, 8'h00, 8'h0C, 8'h00}, '{8'hFE, 8'h82, 8'h00, 8'h00, 8'h00,
               8'h0C, 8'h00}, EXPECT_FULL, "long write");
    ring_frame('{8'h01, 8'h82, 8'h00, 8'h00, 8'h0B}, '{8'hFF, 8'h82, 8'h00, 8'h00, 8'h0B}, EXPECT_FULL,
               "short write to the second node");
    long_write(14);
    long_write(22);
    ring_read(8'd0, ADDR_GAIN, 32'h9);
    ring_read(8'd1, ADDR_GAIN, 32'h3);
    ring_read(8'd0, ADDR_CTRL, 32'h0);
    ring_drain();

    // Reset asserted with the third byte of a write to this node: a prefix may leave before
    // the node enters reset, and the registers return to their reset values
    $display("ring: ring_rst_n in mid-frame");
    expect_frame(EXPECT_PREFIX, '{8'hFE, 8'h82, 8'h00, 8'h00, 8'h00, 8'h0B}, "write cut by reset");
    ring_slot(1'b1, 8'h00);
    ring_slot(1'b1, 8'h82);
    ring_slot(1'b1, 8'h00);
    ring_pin(1'b0);
    ring_slot(1'b1, 8'h00);
    ring_slot(1'b1, 8'h00);
    ring_slot(1'b1, 8'h0B);
    ring_slot(1'b0, 8'h00);
    ring_pin(1'b1);
    ring_idle(4);
    ring_read(8'd0, ADDR_GAIN, 32'h4);
    ring_read(8'd0, ADDR_CTRL, 32'h1);
    ring_read(8'd0, ADDR_INIT_FREQ, 32'h0);
    ring_read(8'd0, ADDR_SLIP_THR, 32'h400);
    ring_read(8'd1, ADDR_GAIN, 32'h3);
    ring_drain();

    // Reset for 4 ring cycles from the third byte of a write that passes the node on its way
    // to the second node. Its data bytes are not zero, so ring_out_data shows any byte left
    // in the output register once ring_out_valid has fallen.
    $display("ring: ring_rst_n in a frame that passes the node");
    expect_frame(EXPECT_PREFIX, '{8'hFF, 8'h82, 8'hA5, 8'h5A, 8'hC3, 8'h3C}, "passing write cut by reset");
    ring_slot(1'b1, 8'h01);
    ring_slot(1'b1, 8'h82);
    ring_slot(1'b1, 8'hA5);
    ring_pin(1'b0);
    ring_slot(1'b1, 8'h5A);
    ring_slot(1'b1, 8'hC3);
    ring_slot(1'b1, 8'h3C);
    ring_slot(1'b0, 8'h00);
    ring_pin(1'b1);
    ring_idle(4);
    ring_read(8'd1, ADDR_GAIN, 32'h3);
    ring_read(8'd0, ADDR_GAIN, 32'h4);
    ring_drain();

    // A frame that starts in the cycle the pin is released reaches the node while it is
    // still in reset, so all of it is dropped
    $display("ring: frame cut by the end of a ring reset");
    ring_slot(1'b0, 8'h00);
    ring_pin(1'b0);
    ring_idle(3);
    ring_slot(1'b1, 8'h00);
    ring_pin(1'b1);
    ring_slot(1'b1, 8'h82);
    ring_slot(1'b1, 8'h00);
    ring_slot(1'b1, 8'h00);
    ring_slot(1'b1, 8'h00);
    ring_slot(1'b1, 8'h07);
    ring_idle(1);
    ring_read(8'd0, ADDR_GAIN, 32'h4);
    ring_drain();

    $display("ring: access in the first ring cycles after a reset");
    ring_reset_then_access();
    ring_write(8'd0, ADDR_GAIN, 32'h6);
    ring_read(8'd0, ADDR_GAIN, 32'h6);
    ring_drain();

    $display("ring: final read of both nodes");
    ring_read(8'd0, ADDR_ID, ID_VALUE);
    ring_read(8'd1, ADDR_ID, ID_VALUE);
    ring_read(8'd0, ADDR_CTRL, 32'h1);
    ring_read(8'd1, ADDR_CTRL, 32'h1);
    ring_read(8'd0, ADDR_INIT_FREQ, 32'h0);
    ring_read(8'd1, ADDR_INIT_FREQ, 32'h8001);
    ring_read(8'd0, ADDR_SLIP_THR, 32'h400);
    ring_read(8'd1, ADDR_SLIP_THR, 32'h10);
    ring_read(8'd0, ADDR_FREQ, 32'hFFFF_FF00);
    ring_drain();
    clk_wait(30);
    $display("ring: %0d frames returned, %0d of them optional, %0d ring cycles checked", frames_returned,
             optional_returned, ring_checked);
  endtask

  // ---------------------------------------------------------------------------------------
  // Resets run

  // Configuration transfer with ring_rst_n asserted a given number of ring cycles after the
  // frame starts, at a random point inside that cycle
  task automatic swept_transfer(int offset);
    fork
      ring_access(8'd0, 1'b1, ADDR_CTRL, 32'h0, 32'h0, EXPECT_PREFIX);
      begin
        ring_wait(offset + 1);
        #(2.5 + real'($urandom_range(60)) / 10.0);
        ring_rst_n = 1'b0;
        ring_wait(4);
        #(2.5 + real'($urandom_range(60)) / 10.0);
        ring_rst_n = 1'b1;
      end
    join
    ring_idle(4);
    ring_drain();
  endtask

  // Ring reset of the minimum length, with the pin released after the given idle cycles
  task automatic ring_reset_short(int idle_after);
    ring_slot(1'b0, 8'h00);
    ring_pin(1'b0);
    ring_idle(3);
    ring_slot(1'b0, 8'h00);
    ring_pin(1'b1);
    ring_idle(idle_after);
  endtask

  // Class changes on consecutive valid words from f = 0 until f leaves 0, and the f they leave
  function automatic void gain_flips(int gain, output int flips, output int freq);
    int accumulator = accumulator_of(0);
    flips = 0;
    while ((accumulator >>> FRACTION_BITS) == 0) begin
      accumulator += (accumulator_of(-128) - accumulator) >>> gain;
      flips++;
    end
    freq = accumulator >>> FRACTION_BITS;
  endfunction

  // rst_n for 16 cycles with a valid word in every cycle, driven at a given point of the clk
  // period. The words sampled with rst_n low carry random data.
  task automatic rst_pulse_at(real phase, int cycles);
    @(posedge clk);
    #(period * phase);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period * phase);
    rst_n = 1'b1;
    gen_force_valid = clk_edge + 4;
  endtask

  // rst_n twice, the second time a given number of cycles after the first ends, while the
  // status handshake restarts and the reload that it asks for crosses to the clk side
  task automatic reset_in_reload(int gap);
    rst_pulse(16);
    repeat (gap) @(posedge clk);
    rst_pulse(16);
    clk_wait(RELOAD_MASK + 20);
  endtask

  task automatic run_resets();
    int gains [3] = '{2, 9, 0};
    real phases [4] = '{0.15, 0.4, 0.65, 0.9};
    start_predicted_run();
    gen_mode = GEN_TRAFFIC;
    gen_allow_switch = 1'b1;
    clk_wait(300 + $urandom_range(50));
    $display("resets: after the first release");
    read_registers(32'h1, 32'h4, 32'h0, 32'h400, 0);

    // rst_n in mid-traffic with a valid word in every cycle, at several points of the period
    gen_every_cycle = 1'b1;
    foreach (phases[k]) begin
      $display("resets: rst_n for 16 cycles with a word in every cycle, driven at %0.2f of the period",
               phases[k]);
      clk_wait($urandom_range(9));
      rst_pulse_at(phases[k], 16);
      clk_wait(280);
    end
    gen_every_cycle = 1'b0;
    read_registers(32'h1, 32'h4, 32'h0, 32'h400, 0);

    // rst_n alone after one configuration write: ENABLE 0 must come back after the reset
    $display("resets: rst_n alone after an odd number of writes");
    ring_write(8'd0, ADDR_CTRL, 32'h0);
    ring_drain();
    clk_wait(CONFIG_MASK + $urandom_range(60));
    rst_pulse(16);
    clk_wait(300 + $urandom_range(30));
    read_registers(32'h0, 32'h4, 32'h0, 32'h400, 0);

    // rst_n alone after two more writes: INIT_FREQ -8192 with ENABLE 0 appears on fexp_freq
    // once the copies are reloaded. f changes, so the traffic pauses while it may.
    $display("resets: rst_n alone after an even number of writes");
    gen_mode = GEN_IDLE;
    ring_write(8'd0, ADDR_INIT_FREQ, 32'h0000_E000);
    ring_write(8'd0, ADDR_GAIN, 32'h5);
    ring_drain();
    clk_wait(CONFIG_MASK + 5);
    gen_mode = GEN_TRAFFIC;
    clk_wait(100 + $urandom_range(60));
    rst_pulse(16);
    gen_idle_until = clk_edge + RELOAD_MASK;
    clk_wait(300 + $urandom_range(30));
    read_registers(32'h0, 32'h5, 32'hE000, 32'h400, FREQ_EIGHTH);

    // ENABLE back to 1 keeps f at -8192, where the measured frequency is -8192 too
    $display("resets: loop running at -1/8 turn per symbol, slips counted and cleared");
    ring_write(8'd0, ADDR_CTRL, 32'h1);
    ring_drain();
    clk_wait(CONFIG_MASK + 10);
    gen_switch = SWITCH_AFTER_VALID;
    clk_wait(200);
    read_registers(32'h1, 32'h5, 32'hE000, 32'h400, FREQ_EIGHTH);
    if (status_count == 0) bench_fault("no slip counted before SLIP_CLEAR");
    gen_allow_switch = 1'b0;
    ring_write(8'd0, ADDR_CTRL, 32'h3);
    ring_drain();
    clk_wait(CONFIG_MASK);
    read_registers(32'h1, 32'h5, 32'hE000, 32'h400, FREQ_EIGHTH);
    gen_allow_switch = 1'b1;

    // A long ring reset while slips are counted. A SLIP_COUNT read soon after it must return
    // the count, not a snapshot taken before the reset.
    $display("resets: long ring_rst_n while slips are counted, SLIP_COUNT read soon after it");
    ring_slot(1'b0, 8'h00);
    ring_pin(1'b0);
    begin
      logic [31:0] count_before = status_count;
      ring_idle(30);
      gen_allow_switch = 1'b0;
      ring_idle(40);
      if (status_count == count_before) bench_fault("no slip counted during the long ring reset");
    end
    ring_slot(1'b0, 8'h00);
    ring_pin(1'b1);
    ring_idle(LONG_RESET_READ_IDLE);
    ring_read(8'd0, ADDR_SLIP_COUNT, status_count);
    ring_drain();
    read_registers(32'h1, 32'h4, 32'h0, 32'h400, FREQ_EIGHTH);
    gen_allow_switch = 1'b1;

    // ring_rst_n alone in mid-traffic: the ring registers and the clk copies return to their
    // reset values, and f stays at -8192 because the loop runs
    $display("resets: ring_rst_n alone");
    clk_wait($urandom_range(40));
    ring_reset_then_access();
    ring_drain();
    clk_wait(CONFIG_MASK);
    read_registers(32'h1, 32'h4, 32'h0, 32'h400, FREQ_EIGHTH);

    // A ring reset ends, the status handshake starts afresh and the toggle flips, and a
    // second ring reset falls on each ring cycle of that. FREQ must come back each time.
    gen_allow_switch = 1'b0;
    clk_wait(350);
    for (int gap = 0; gap < RING_GAPS; gap++) begin
      $display("resets: ring_rst_n again %0d ring cycles after a ring reset", gap);
      ring_reset_short(gap);
      ring_reset_short(LONG_RESET_READ_IDLE);
      ring_read(8'd0, ADDR_FREQ, 32'(FREQ_EIGHTH));
      ring_drain();
    end
    read_registers(32'h1, 32'h4, 32'h0, 32'h400, FREQ_EIGHTH);
    gen_allow_switch = 1'b1;

    // Back to f = 0 through the hold, then each GAIN seen through class changes on
    // consecutive valid words, each of which measures -128, until f leaves 0
    $display("resets: GAIN copy");
    foreach (gains[k]) begin
      int flips;
      int freq;
      gain_flips(gains[k], flips, freq);
      gen_mode = GEN_IDLE;
      ring_write(8'd0, ADDR_CTRL, 32'h0);
      ring_write(8'd0, ADDR_GAIN, 32'(gains[k]));
      ring_drain();
      clk_wait(CONFIG_MASK);
      ring_write(8'd0, ADDR_CTRL, 32'h1);
      ring_drain();
      clk_wait(CONFIG_MASK);
      gen_allow_switch = 1'b0;
      gen_mode = GEN_TRAFFIC;
      clk_wait(30);
      gen_flips = flips;
      clk_wait(60);
      $display("  GAIN %0d: %0d class changes take f to %0d", gains[k], flips, freq);
      read_registers(32'h1, 32'(gains[k]), 32'h0, 32'h400, freq);
    end
    ring_write(8'd0, ADDR_CTRL, 32'h0);
    ring_drain();
    clk_wait(CONFIG_MASK);
    ring_write(8'd0, ADDR_CTRL, 32'h1);
    ring_write(8'd0, ADDR_GAIN, 32'h4);
    ring_drain();
    clk_wait(CONFIG_MASK);
    gen_mode = GEN_TRAFFIC;
    gen_allow_switch = 1'b1;
    clk_wait(100);

    // Both resets together at their minimum lengths
    $display("resets: rst_n and ring_rst_n together");
    @(posedge ring_clk);
    #(2.0 + real'($urandom_range(70)) / 10.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk_wait(15);
    release_rst_n();
    ring_wait(4);
    #2.0;
    ring_rst_n = 1'b1;
    ring_idle(2);
    ring_access(8'd0, 1'b0, ADDR_CTRL, 32'h0, 32'h1, EXPECT_OPTIONAL);
    ring_read(8'd0, ADDR_GAIN, 32'h4);
    ring_drain();
    clk_wait(300);
    read_registers(32'h1, 32'h4, 32'h0, 32'h400, 0);

    // Hold rst_n while the ring reads FREQ and SLIP_COUNT and writes SLIP_THR 0. After the
    // reload a class change must not slip.
    $display("resets: status and writes while the clk domain is in reset");
    gen_mode = GEN_IDLE;
    ring_write(8'd0, ADDR_CTRL, 32'h0);
    ring_write(8'd0, ADDR_INIT_FREQ, 32'h0000_E000);
    ring_drain();
    clk_wait(CONFIG_MASK);
    gen_mode = GEN_TRAFFIC;
    gen_switch = SWITCH_AFTER_VALID;
    clk_wait(200);
    read_registers(32'h0, 32'h4, 32'hE000, 32'h400, FREQ_EIGHTH);
    @(posedge clk);
    #(period * 0.3);
    rst_n = 1'b0;
    ring_wait(40);
    ring_read(8'd0, ADDR_FREQ, 32'h0);
    ring_read(8'd0, ADDR_SLIP_COUNT, 32'h0);
    ring_write(8'd0, ADDR_SLIP_THR, 32'h0);
    ring_read(8'd0, ADDR_SLIP_THR, 32'h0);
    ring_drain();
    gen_class = 1'b0;
    gen_allow_switch = 1'b0;
    release_rst_n();
    gen_idle_until = clk_edge + RELOAD_MASK;
    clk_wait(RELOAD_MASK + 10);
    gen_switch = SWITCH_AFTER_VALID;
    clk_wait(100);
    read_registers(32'h0, 32'h4, 32'hE000, 32'h0, FREQ_EIGHTH);
    if (status_count != 0) bench_fault("a slip was predicted with SLIP_THR 0");

    // A second rst_n falls on each clk cycle of the restart after a first one. INIT_FREQ
    // -8192 with ENABLE 0 shows on fexp_freq only once the reload has reached the copies.
    // The sweep is long, so only the runs with an even seed play it.
    if (seed % 2 == 0) begin
      gen_mode = GEN_IDLE;
      gen_class = 1'b0;
      for (int gap = 0; gap < RESET_GAPS; gap++) begin
        if (gap % 16 == 0) $display("resets: rst_n again %0d to %0d cycles after a reset", gap, gap + 15);
        reset_in_reload(gap);
      end
      read_registers(32'h0, 32'h4, 32'hE000, 32'h0, FREQ_EIGHTH);
    end

    // Sweep rst_n across each clk cycle of a configuration transfer. The write alternates
    // SLIP_THR between 0 and 0x400, and two class changes after a bubble show which one the
    // copies hold once the reload has run. The class is back on the axes before each reset,
    // because the copies may be loaded before the reload when the toggle flipped during the
    // reset, and the first word after it must not depend on that.
    if (seed % 2 == 1) begin
      gen_mode = GEN_IDLE;
      ring_write(8'd0, ADDR_INIT_FREQ, 32'h0);
      ring_drain();
      clk_wait(CONFIG_MASK);
      gen_class = 1'b0;
      gen_allow_switch = 1'b0;
      gen_mode = GEN_TRAFFIC;
      for (int delay = 0; delay < TRANSFER_SWEEP; delay++) begin
        logic [31:0] threshold;
        threshold = (delay % 2 == 0) ? 32'h400 : 32'h0;
        if (delay % 16 == 0)
          $display("resets: rst_n %0d to %0d clk cycles after the last byte of a configuration write",
                   delay, delay + 15);
        fork
          ring_write(8'd0, ADDR_SLIP_THR, threshold);
          begin
            ring_wait(6);
            #2.0;
            clk_wait(delay);
            rst_pulse(16);
            gen_idle_until = clk_edge + RELOAD_MASK;
          end
        join
        ring_drain();
        clk_wait(RELOAD_MASK + 20);
        gen_switch = SWITCH_AFTER_BUBBLE;
        clk_wait(40);
        gen_switch = SWITCH_AFTER_BUBBLE;
        clk_wait(40);
        if ((status_count != 0) != (threshold != 0))
          bench_fault($sformatf("%0d slips predicted with SLIP_THR %0h", status_count, threshold));
        ring_read(8'd0, ADDR_SLIP_THR, threshold);
        ring_drain();
      end
      read_registers(32'h0, 32'h4, 32'h0, 32'h0, 0);
    end

    // The loop running at -1/8 turn per symbol, where class changes keep f, then the sweep.
    // INIT_FREQ is -8192 before each transfer, because the CTRL write that the ring reset cuts
    // may commit and hold the loop.
    gen_mode = GEN_IDLE;
    ring_write(8'd0, ADDR_INIT_FREQ, 32'h0000_E000);
    ring_drain();
    clk_wait(CONFIG_MASK);
    ring_write(8'd0, ADDR_CTRL, 32'h1);
    ring_drain();
    clk_wait(CONFIG_MASK);
    gen_mode = GEN_TRAFFIC;
    for (int offset = 0; offset < 10; offset++) begin
      $display("resets: ring_rst_n %0d ring cycles into a configuration transfer", offset);
      gen_allow_switch = 1'b0;
      ring_write(8'd0, ADDR_SLIP_THR, 32'h0);
      ring_write(8'd0, ADDR_INIT_FREQ, 32'h0000_E000);
      ring_drain();
      clk_wait(CONFIG_MASK);
      swept_transfer(offset);
      clk_wait(CONFIG_MASK);
      gen_switch = SWITCH_AFTER_BUBBLE;
      clk_wait(40);
      ring_read(8'd0, ADDR_CTRL, 32'h1);
      ring_read(8'd0, ADDR_SLIP_THR, 32'h400);
      ring_drain();
    end
    read_registers(32'h1, 32'h4, 32'h0, 32'h400, FREQ_EIGHTH);
    if (status_count < 10) bench_fault($sformatf("%0d slips after the sweep, 10 expected", status_count));
    clk_wait(30);
    $display("resets: %0d words checked, %0d pipeline words taken in reset entries", words_checked, reset_words_seen);
  endtask

  // ---------------------------------------------------------------------------------------
  // Runs
  //
  // Design-review cases by run:
  //   clean       R1
  //   offsets     R2, S1
  //   block_step  R3, A1
  //   freq_step   R4 (loop delay measured from dm_data)
  //   ring        R5, S3
  //   bubbles     R6, R8 (slip in block 7 before a bubble), S4 (INIT_FREQ held)
  //   reset_mid   R7, R8 (first word after a reset)
  //   resets      R7, R9, S3 (ring reset swept across a transfer), S4
  //   full_scale  S2
  //   slip, workload: slip flags and throughput
  // R10 and R11 are covered by the flow runs.

  initial begin
    int watchdog_ns;
    string cases [$];

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("period_ns=%f", period));
    if (period <= 0.0) period = 1.0;

    case (test_name)
      "workload", "clean", "block_step", "full_scale", "reset_mid", "freq_step":
        cases.push_back({"tests/cases/", test_name});
      "offsets": begin
        cases.push_back("tests/cases/offsets");
        cases.push_back("tests/cases/freq_clamp");
        cases.push_back("tests/cases/fast_loop");
        cases.push_back("tests/cases/pull_in_below");
        cases.push_back("tests/cases/pull_in_above");
      end
      "slip": begin
        cases.push_back("tests/cases/slip");
        cases.push_back("tests/cases/slip_count");
      end
      "bubbles": begin
        cases.push_back("tests/cases/bubbles_0100");
        cases.push_back("tests/cases/bubbles_0200");
        cases.push_back("tests/cases/every_other");
      end
      default: ;
    endcase
    if ($value$plusargs("case=%s", case_path)) begin
      cases.delete();
      cases.push_back(case_path.substr(case_path.len() - 4, case_path.len() - 1) == ".vec" ?
                      case_path.substr(0, case_path.len() - 5) : case_path);
    end

    // Watchdog in simulated time, a few times the length of each run
    case (test_name)
      "ring": watchdog_ns = 30000;
      "offsets": watchdog_ns = 40000;
      "resets": watchdog_ns = 120000;
      "slip": watchdog_ns = 150000;
      default: watchdog_ns = 20000;
    endcase
    if (period > 1.0) watchdog_ns = int'(real'(watchdog_ns) * period);
    fork
      begin
        #(watchdog_ns * 1.0);
        mismatch($sformatf("watchdog: %s still running after %0d ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    // Release the second node once, early
    repeat (6) @(posedge ring_clk);
    far_reset = 1'b0;
    $display("test %s, clk period %0.3f ns, ring_clk offset %0.3f ns", test_name, period, ring_offset);

    if (cases.size() > 0) begin
      fork
        case_reader();
      join_none
      foreach (cases[k]) play_case(cases[k]);
      repeat (30) @(posedge clk);
      if (test_name == "workload") begin
        $display("FIGURE cycles %0d", case_lines);
        if (steady_cycles == 0) mismatch("workload: no steady-state window");
        else if ((steady_valid * 64) % steady_cycles == 0)
          $display("FIGURE symbols_per_cycle %0d", steady_valid * 64 / steady_cycles);
        else
          $display("FIGURE symbols_per_cycle %0.3f", real'(steady_valid * 64) / real'(steady_cycles));
      end
      if (test_name == "freq_step") begin
        if (step_word < 0 || reflect_word < 0)
          mismatch($sformatf("freq_step: step at word %0d, first reflecting word %0d", step_word, reflect_word));
        else begin
          $display("freq_step: step arrives with word %0d, first word rotated by the new frequency %0d",
                   step_word, reflect_word);
          $display("FIGURE loop_delay_cycles %0d", reflect_word + 4 - step_word);
          if (reflect_word + 4 - step_word != 13)
            mismatch($sformatf("loop delay %0d cycles, 13 expected", reflect_word + 4 - step_word));
        end
      end
    end else if (test_name == "ring") begin
      run_ring();
    end else if (test_name == "resets") begin
      run_resets();
    end else begin
      mismatch($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

endmodule
