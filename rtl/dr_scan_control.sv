// Test controls for scan mode
module dr_scan_control (
  input  logic scan_mode,
  output logic clock_gate_test_enable,
  output logic reset_bypass,
  output logic sram_bypass,
  output logic mbist_inhibit
);

  // Clock gates open so that every flop shifts and captures on the core root
  assign clock_gate_test_enable = scan_mode;

  // Core reset straight from the pin, so the tester controls it
  assign reset_bypass = scan_mode;

  // Macro outputs are not controllable, so the event buffer reads back its registered write data
  assign sram_bypass = scan_mode;

  // The MBIST start synchronizer has an asynchronous reset and is not on a chain, so its output is blocked
  assign mbist_inhibit = scan_mode;

endmodule
