// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int PATTERN_BITS = 256;
  localparam int PROGRESS_CYCLES = 1000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .clk      (clk),
    .ring_clk (ring_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  string level;
  int expected_length [CHAINS];
  int cycles;
  logic [CHAINS-1:0] stream [];
  logic [CHAINS-1:0] captured [];

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Count the bits of one chain that differ from the stream delayed by a
  // given length, stopping once the count passes a limit
  function automatic int mismatches(int chain, int length, int limit);
    int count = 0;
    logic [CHAINS-1:0] sent;
    logic [CHAINS-1:0] received;
    for (int cycle = length; cycle < cycles && count <= limit; cycle++) begin
      sent = stream[cycle - length];
      received = captured[cycle];
      if (received[chain] !== (sent[chain] ^ length[0])) count++;
    end
    return count;
  endfunction

  initial begin
    string path;
    int file;
    int longest = 0;
    int passed = 0;
    int failed = 0;
    logic [31:0] state [CHAINS];
    logic [CHAINS-1:0] word;
    int length;
    int errors;
    int measured;
    string found;
    string polarity;
    string verdict;

    // Read the expected lengths
    if (!$value$plusargs("level=%s", level)) level = "level";
    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "scan_shift: no +lengths file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_shift: cannot open %s", path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", expected_length[chain]) != 1) $fatal(1, "scan_shift: %s ends before chain %0d", path, chain);
      if (expected_length[chain] > longest) longest = expected_length[chain];
    end
    $fclose(file);

    // Make one pseudo-random stream a chain, long enough to flush the longest
    // chain and then compare a full pattern, with a pattern's margin for a
    // chain that turns out longer than listed
    cycles = longest + 2 * PATTERN_BITS;
    stream = new[cycles];
    captured = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h01000193);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        word[chain] = state[chain][0];
      end
      stream[cycle] = word;
    end

    // Shift with scan_en held high, both clocks on a 10 ns period. Each
    // cycle samples scan_out and drives scan_in while the clocks are low.
    $display("scan_shift: %s shifting %0d cycles on %0d chains", level, cycles, CHAINS);
    #5;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      captured[cycle] = scan_out;
      scan_in = stream[cycle];
      #5;
      clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      clk = 1'b0;
      ring_clk = 1'b0;
      if ((cycle + 1) % PROGRESS_CYCLES == 0) $display("scan_shift: %s %0d cycles shifted", level, cycle + 1);
    end

    // Compare each chain at its listed length, then find its actual length
    // as the shortest delay at which the whole stream comes out
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = expected_length[chain];
      errors = mismatches(chain, length, cycles);
      measured = -1;
      for (int delay = 0; delay + PATTERN_BITS <= cycles && measured < 0; delay++) begin
        if (mismatches(chain, delay, 0) == 0) measured = delay;
      end
      polarity = "true";
      if (length % 2) polarity = "inverted";
      found = "none";
      if (measured >= 0) found = $sformatf("%0d", measured);
      verdict = "FAIL";
      if (errors == 0 && measured == length) verdict = "pass";
      $display("scan_shift: %s chain %0d length %0d measured %s polarity %s mismatches %0d of %0d: %s",
               level, chain, length, found, polarity, errors, cycles - length, verdict);
      if (verdict == "pass") passed++;
      else failed++;
    end
    $display("scan_shift: %s %0d chains passed, %0d failed", level, passed, failed);
    $finish;
  end

endmodule
