// ------------------------------------------------------------------
// fifo_ram_monitor.sv: accesses of each backlog SRAM word
// ------------------------------------------------------------------

`timescale 1ns/1ps

module fifo_ram_monitor (
  input logic       clock,
  input logic       enable,
  input logic       write_enable,
  input logic       read_enable,
  input logic [7:0] address
);
  import whinchat_hdr_tb_pkg::*;

  bit held [256];

  initial
    fifo_ram_cells++;

  // write once, read once
  always @(posedge clock) begin
    if (!fifo_ram_watched) begin
      foreach (held[i])
        held[i] = 0;
      fifo_ram_held = 0;
    end else if (enable && write_enable) begin
      fifo_ram_writes++;
      if (held[address]) begin
        fifo_ram_rewrites++;
        if (fifo_ram_rewrites <= 3)
          $display("ERROR: %0.2f ns: backlog SRAM word %0d written again before it was read", $realtime, address);
      end else begin
        held[address] = 1;
        fifo_ram_held++;
      end
    end else if (enable && read_enable) begin
      fifo_ram_reads++;
      if (!held[address]) begin
        fifo_ram_unwritten_reads++;
        if (fifo_ram_unwritten_reads <= 3)
          $display("ERROR: %0.2f ns: backlog SRAM word %0d read with no write since its last read", $realtime, address);
      end else begin
        held[address] = 0;
        fifo_ram_held--;
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist fifo_ram_monitor u_ram_monitor (
  .clock        (A_CLK),
  .enable       (A_MEN),
  .write_enable (A_WEN),
  .read_enable  (A_REN),
  .address      (A_ADDR)
);
