module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg latched;
  reg enable;
  reg scan;
  reg stuck = 1'b0;
  string path;
  integer gate_high = 0;
  integer gate_low = 0;
  integer scan_high = 0;

  // +list_gates prints every instance, +stuck_gate=PATH holds that one instance's GATE at 0
  initial begin
    if ($test$plusargs("list_gates")) begin
      $display("GATE %m");
    end
    if ($value$plusargs("stuck_gate=%s", path) && path == $sformatf("%m")) begin
      stuck = 1'b1;
      $display("STUCK %m");
    end
  end

  always @(CLK or GATE or SCE or stuck)
    if (!CLK) begin
      enable = GATE;
      scan = SCE;
      latched = (GATE & !stuck) | SCE;
    end
  assign GCLK = CLK & latched;

  // capture edges are told by the bench's scan_en, because SCE may be on test_mode
  always @(posedge CLK)
    if (!scan_capture_tb.scan_en) begin
      if (enable)
        gate_high = gate_high + 1;
      else
        gate_low = gate_low + 1;
      if (scan)
        scan_high = scan_high + 1;
    end

  final
    $display("ENABLE %m %0d %0d %0d", gate_high, gate_low, scan_high);
endmodule
