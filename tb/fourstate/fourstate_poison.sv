// Forced unknown in the lane's landing count, to show that the bench catches a control register at X.
module fourstate_poison;
  timeunit 1ns;
  timeprecision 1ps;

  // The count feeds pop and so rb_credit, and it holds the X because it is loaded from itself.
  initial begin
    int unsigned cycle;
    if ($value$plusargs("poison_cycle=%d", cycle)) begin
      wait (fourstate_lane.checking);
      repeat (cycle) @(posedge fourstate_lane.clk);
      #0.2;
      force fourstate_lane.dut.u_stage.count = 'x;
      @(posedge fourstate_lane.clk);
      #0.2;
      release fourstate_lane.dut.u_stage.count;
      $display("FOURSTATE poison: u_stage.count forced to X at %.3f ns", $realtime);
    end
  end

endmodule
