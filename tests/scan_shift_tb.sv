// ------------------------------------------------------------------
// scan_shift_tb.sv: shift a pattern through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  CHAINS       = 8;
  localparam int  PATTERN_BITS = 96;
  localparam int  MARKER_BITS  = 8;

  logic        core_clk       = 1'b0;
  logic        cfg_clk        = 1'b0;
  logic        core_rst_n     = 1'b1;
  logic        cfg_rst_n      = 1'b1;

  logic [23:0] s_axis_tdata   = '0;
  logic [12:0] s_axis_tuser   = '0;
  logic        s_axis_tlast   = 1'b0;
  logic        s_axis_tvalid  = 1'b0;

  logic [31:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic [2:0]  m_axi_awsize;
  logic [1:0]  m_axi_awburst;
  logic [3:0]  m_axi_awcache;
  logic [2:0]  m_axi_awprot;
  logic        m_axi_awvalid;
  logic        m_axi_awready  = 1'b0;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready   = 1'b0;
  logic [1:0]  m_axi_bresp    = 2'b00;
  logic        m_axi_bvalid   = 1'b0;
  logic        m_axi_bready;

  logic [11:0] s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready  = 1'b0;
  logic [11:0] s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b0;

  logic        irq;
  logic        scan_en        = 1'b1;
  logic        test_mode      = 1'b1;
  logic [7:0]  scan_in        = '0;
  logic [7:0]  scan_out;

  whinchat_hdr dut (.*);

  // ----------------------------------------------------------------
  // Chain lengths and polarities from the netlist trace
  // ----------------------------------------------------------------

  int length   [CHAINS];
  int inverted [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $display("FAIL scan_shift: no length for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]))
        inverted[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // a marker, then 0011 repeated with a phase of its own in each chain
  function automatic bit pattern(input int chain, input int index);
    bit [MARKER_BITS-1:0] marker = 8'b0001_0111;
    if (index < 0)
      return 1'b0;
    if (index < MARKER_BITS)
      return marker[index];
    return 1'((index + chain) >> 1);
  endfunction

  // ----------------------------------------------------------------
  // Shift, both clocks at the shift period and in phase
  // ----------------------------------------------------------------

  int errors  = 0;
  int checked = 0;
  string first_error = "";

  initial begin
    bit expected;
    #1;
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b1;
      cfg_clk  = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b0;
      cfg_clk  = 1'b0;

      // after edge number cycle, the last flop holds the bit shifted in length - 1 edges before
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1 && cycle - length[chain] + 1 < PATTERN_BITS) begin
          expected = pattern(chain, cycle - length[chain] + 1) ^ 1'(inverted[chain]);
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (first_error == "")
              first_error = $sformatf("chain %0d bit %0d: scan_out %b, expected %b", chain,
                                      cycle - length[chain] + 1, scan_out[chain], expected);
          end
        end
      end
    end

    if (checked != CHAINS * PATTERN_BITS)
      $display("FAIL scan_shift: %0d bits checked, expected %0d", checked, CHAINS * PATTERN_BITS);
    else if (errors != 0)
      $display("FAIL scan_shift: %0d of %0d bits wrong, first %s", errors, checked, first_error);
    else
      $display("PASS scan_shift: %0d chains of %0d to %0d flops, %0d bits each emerged after exactly the chain length",
               CHAINS, length.min()[0], longest, PATTERN_BITS);
    $finish;
  end

endmodule
