// Block-valid check of the top

// The unwrap takes est_valid of copy 4 for copies 1 to 7 and a one-cycle delayed copy of it
// for copy 0. That holds only while copies 1 to 7 agree in every cycle and copy 0 follows
// copy 1 one cycle later. This reaches inside the DUT, which the sign-off bench may not, so
// it is bound into the bench for runs by hand (tb/valid_check.sh).
module cr_top_valid_check;

  logic [7:0] est_valid_before = '0;
  logic reset_seen = 1'b0;
  logic copies_running = 1'b0;
  int cycles = 0;

  // Compare after each edge at which the copies were out of reset
  always @(negedge cr_top_tb.clk) begin
    logic [7:0] est_valid_now = cr_top_tb.dut.est_valid;
    if (reset_seen && copies_running) begin
      cycles++;
      if (est_valid_now[7:1] !== {7{est_valid_now[1]}} ||
          est_valid_now[0] !== est_valid_before[1]) begin
        $display("%0.1f ns: VALID CHECK FAIL est_valid %b after %b", $realtime, est_valid_now,
                 est_valid_before);
        $display("BENCH FAIL: copies 1 to 7 differ or copy 0 does not follow copy 1");
        $error("est_valid check failed");
      end
    end
    est_valid_before = est_valid_now;
    copies_running = (cr_top_tb.dut.u_slice0.reset_n === 1'b1);
    if (cr_top_tb.dut.u_slice0.reset_n === 1'b0) reset_seen = 1'b1;
  end

  // A run that never checked a cycle fails
  final begin
    if (cycles == 0) begin
      $display("BENCH FAIL: est_valid never checked");
      $error("est_valid never checked");
    end else begin
      $display("valid check: est_valid held in %0d cycles", cycles);
    end
  end

endmodule

bind cr_top_tb cr_top_valid_check u_valid_check ();
