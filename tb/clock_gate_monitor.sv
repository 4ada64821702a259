// ------------------------------------------------------------------
// clock_gate_monitor.sv: gated clock edges of the encoder unit gate
// ------------------------------------------------------------------

`timescale 1ns/1ps

module clock_gate_monitor (
  input logic gated_clock
);
  import whinchat_hdr_tb_pkg::*;

  bit watched = 0;

  initial begin
    gate_cells++;
    watched = path_contains($sformatf("%m"), encoder_gate_name);
    if (watched)
      encoder_gate_cells++;
  end

  always @(posedge gated_clock)
    if (watched)
      encoder_gate_edges++;

endmodule

// The monitor is bound to the gate cell, not to the clock_gate wrapper,
// because the cell keeps its instance name in the RTL and in the netlist
// that the mutants are simulated on. The flattened gate-level netlists
// keep no cell instance, so no monitor exists there.
bind sg13g2_slgcp_1 clock_gate_monitor u_gate_monitor (.gated_clock(GCLK));
