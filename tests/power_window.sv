// ------------------------------------------------------------------
// power_window.sv: activity of one bench run over its window
// ------------------------------------------------------------------

`timescale 1ns/1ps

module power_window;

    whinchat_hdr_tb bench ();

    // The bench expects scan_out tied low as in the RTL. The stitched
    // netlist drives it from the last flop of each chain, so the bench
    // is shown zero there. The chains' own nets keep their activity.
    initial begin
        force bench.scan_out = 8'd0;
    end

    real   start_ns = 0.0;
    real   end_ns   = 0.0;
    string saif     = "activity.saif";

    // Without a window the run goes to its end and prints its FIGURE
    // lines. With one, activity is traced over that window alone.
    initial begin
        void'($value$plusargs("saif=%s", saif));
        if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns)) begin
            #(start_ns);
            $dumpfile(saif);
            $dumpvars(0, bench.dut);
            #(end_ns - start_ns);
            $display("WINDOW %0.1f %0.1f", start_ns, end_ns);
            $finish;
        end
    end

endmodule
