// ------------------------------------------------------------------
// clock_gate_monitor.sv: gated clock edges of watched gate cells
// ------------------------------------------------------------------

`timescale 1ns/1ps

module clock_gate_monitor (
  input logic gated_clock
);
  import whinchat_hdr_tb_pkg::*;

  bit encoder_unit = 0;
  bit slot_word    = 0;

  initial begin
    string path;
    path = $sformatf("%m");
    gate_cells++;
    encoder_unit = path_contains(path, encoder_gate_name);
    slot_word    = path_contains(path, "u_write_master.g_slot") && path_contains(path, "u_word_gate");
    if (encoder_unit)
      encoder_gate_cells++;
    if (slot_word)
      slot_word_cells++;
  end

  always @(posedge gated_clock) begin
    if (encoder_unit)
      encoder_gate_edges++;
    if (slot_word)
      slot_word_edges++;
  end

endmodule

// The monitor is bound to the gate cell, not to the clock_gate wrapper,
// because the cell keeps its instance name in the RTL and in the netlist
// that the mutants are simulated on. The flattened gate-level netlists
// keep no cell instance, so no monitor exists there.
bind sg13g2_slgcp_1 clock_gate_monitor u_gate_monitor (.gated_clock(GCLK));
