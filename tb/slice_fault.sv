// Slice-boundary fault injection

module slice_fault (
  input logic clk
);

  localparam int FAULTS = 2;

  string test_name;
  int    frame;
  int    injected;

  // Corrupt one partial-metric word of slice 1 in two RB-symbols
  // The sign-off bench may not reach inside the design, so this module is
  // bound into the bench only by the own fault-injection check.
  initial begin
    if ($value$plusargs("test=%s", test_name) && test_name == "mismatch") begin
      forever begin
        @(negedge clk);
        if (pucch_rx_tb.dut.u_slice1.pm_valid && pucch_rx_tb.dut.u_slice1.pm_shift == 4'd0) begin
          frame++;
        end
        if (frame == 2 && pucch_rx_tb.dut.u_slice1.pm_valid && pucch_rx_tb.dut.u_slice1.pm_shift == 4'd4) begin
          $display("slice fault: shift 4 of RB-symbol 2 sent as shift 9 by slice 1");
          force pucch_rx_tb.dut.u_slice1.pm_shift = 4'd9;
          @(negedge clk);
          release pucch_rx_tb.dut.u_slice1.pm_shift;
          injected++;
        end else if (frame == 4 && pucch_rx_tb.dut.u_slice1.pm_valid
                     && pucch_rx_tb.dut.u_slice1.pm_shift == 4'd11) begin
          $display("slice fault: valid of shift 11 of RB-symbol 4 held low by slice 1");
          force pucch_rx_tb.dut.u_slice1.pm_valid = 1'b0;
          @(negedge clk);
          release pucch_rx_tb.dut.u_slice1.pm_valid;
          injected++;
        end
      end
    end
  end

  // Check that both faults went in
  final begin
    if (test_name == "mismatch" && injected != FAULTS) begin
      $display("BENCH FAIL");
      $error("slice fault: %0d of %0d faults injected", injected, FAULTS);
    end
  end

endmodule

bind pucch_rx_tb slice_fault u_slice_fault (.clk(clk));
