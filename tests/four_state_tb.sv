// ------------------------------------------------------------------
// four_state_tb.sv: unknown control outputs after reset, Icarus
// ------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 8.34;
  localparam int  LINE_BEATS  = 16;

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
  logic        s_axil_bready  = 1'b1;
  logic [11:0] s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b1;

  logic        irq;
  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;
  logic [7:0]  scan_in        = '0;
  logic [7:0]  scan_out;

  whinchat_hdr dut (.*);

  // ----------------------------------------------------------------
  // Clocks, cfg_clk rising on every second core_clk edge
  // ----------------------------------------------------------------

  longint cycle = 0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b1;
      cfg_clk  = !cfg_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ----------------------------------------------------------------
  // Control output check
  // ----------------------------------------------------------------

  bit     checking  = 0;
  longint checked   = 0;
  int     unknowns  = 0;
  string  first_bad = "";

  // Each signal is reduced on its own, because $isunknown on a
  // concatenation misreports in Icarus 13.
  task automatic check_known(input string name, input logic [7:0] value);
    if ((^value) === 1'bx) begin
      unknowns++;
      if (first_bad == "")
        first_bad = $sformatf("%s = %b at %0t ps, cycle %0d", name, value, $time, cycle);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      check_known("m_axi_awvalid", m_axi_awvalid);
      check_known("m_axi_wvalid", m_axi_wvalid);
      check_known("m_axi_bready", m_axi_bready);
      check_known("s_axil_awready", s_axil_awready);
      check_known("s_axil_wready", s_axil_wready);
      check_known("s_axil_bvalid", s_axil_bvalid);
      check_known("s_axil_arready", s_axil_arready);
      check_known("s_axil_rvalid", s_axil_rvalid);
      check_known("irq", irq);
      check_known("scan_out", scan_out);
      if (m_axi_awvalid === 1'b1) begin
        check_known("m_axi_awlen", m_axi_awlen);
        check_known("m_axi_awsize", m_axi_awsize);
        check_known("m_axi_awburst", m_axi_awburst);
        check_known("m_axi_awcache", m_axi_awcache);
        check_known("m_axi_awprot", m_axi_awprot);
      end
      if (m_axi_wvalid === 1'b1) begin
        check_known("m_axi_wlast", m_axi_wlast);
        check_known("m_axi_wstrb", m_axi_wstrb);
      end
      if (s_axil_bvalid === 1'b1)
        check_known("s_axil_bresp", s_axil_bresp);
      if (s_axil_rvalid === 1'b1)
        check_known("s_axil_rresp", s_axil_rresp);
    end
  end

  // ----------------------------------------------------------------
  // Frame buffer port
  // ----------------------------------------------------------------

  // Ready patterns vary with the cycle so that both channels see waits.
  int bursts_open    = 0;
  int responses_owed = 0;
  int bursts_written = 0;

  always @(posedge core_clk) begin
    if (m_axi_awvalid === 1'b1 && m_axi_awready)
      bursts_open = bursts_open + 1;
    if (m_axi_wvalid === 1'b1 && m_axi_wready && m_axi_wlast === 1'b1) begin
      responses_owed = responses_owed + 1;
      bursts_written = bursts_written + 1;
    end
    if (m_axi_bvalid && m_axi_bready === 1'b1) begin
      responses_owed = responses_owed - 1;
      bursts_open    = bursts_open - 1;
    end
    #1;
    m_axi_awready <= (cycle % 3) != 1;
    m_axi_wready  <= (cycle % 5) != 2;
    m_axi_bvalid  <= responses_owed > 0 && bursts_open > 0;
  end

  // ----------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    @(posedge cfg_clk);
    #1;
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    address_taken  = 0;
    data_taken     = 0;
    while (!(address_taken && data_taken)) begin
      @(posedge cfg_clk);
      if (s_axil_awready === 1'b1)
        address_taken = 1;
      if (s_axil_wready === 1'b1)
        data_taken = 1;
      #1;
      if (address_taken)
        s_axil_awvalid = 1'b0;
      if (data_taken)
        s_axil_wvalid = 1'b0;
    end
    while (s_axil_bvalid !== 1'b1)
      @(posedge cfg_clk);
    @(posedge cfg_clk);
  endtask

  task automatic lite_read(input logic [11:0] address);
    @(posedge cfg_clk);
    #1;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    @(posedge cfg_clk);
    while (s_axil_arready !== 1'b1)
      @(posedge cfg_clk);
    #1;
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1)
      @(posedge cfg_clk);
    @(posedge cfg_clk);
  endtask

  // ----------------------------------------------------------------
  // Pixel lines
  // ----------------------------------------------------------------

  task automatic send_line(input bit short_exposure, input int row);
    for (int beat = 0; beat < LINE_BEATS; beat++) begin
      @(negedge core_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = {12'(row * 311 + beat * 97 + 900), 12'(row * 173 + beat * 131 + 200)};
      s_axis_tdata  = short_exposure ? s_axis_tdata >> 2 : s_axis_tdata;
      s_axis_tuser  = (beat == 0) ? {11'(row), row == 0, short_exposure} : 13'(beat * 29);
      s_axis_tlast  = (beat == LINE_BEATS - 1);
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    repeat (6)
      @(negedge core_clk);
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    // clocks run before the resets fall, so every asynchronous reset sees an edge
    repeat (8)
      @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (10)
      @(posedge core_clk);
    #2;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    checking   = 1;

    // narrow lines, every error enabled
    lite_write(12'h024, LINE_BEATS);
    lite_write(12'h010, 32'h1F);
    lite_write(12'h004, 32'h3);

    // long then short exposure of four rows, two row pairs
    for (int row = 0; row < 4; row++) begin
      send_line(1'b0, row);
      send_line(1'b1, row);
    end
    lite_read(12'h008);

    // a short line with no long line raises an error and irq
    send_line(1'b1, 9);
    repeat (200)
      @(posedge core_clk);
    lite_read(12'h00C);
    lite_write(12'h00C, 32'h1F);

    // each reset alone, with the check running through it
    #3;
    cfg_rst_n = 1'b0;
    repeat (6)
      @(posedge core_clk);
    #3;
    cfg_rst_n = 1'b1;
    lite_read(12'h000);
    #3;
    core_rst_n = 1'b0;
    repeat (6)
      @(posedge core_clk);
    #3;
    core_rst_n = 1'b1;
    lite_read(12'h004);
    repeat (40)
      @(posedge core_clk);

    if (bursts_written == 0)
      $display("FAIL four_state: no AXI4 burst was written, so the traffic did not run");
    else if (unknowns != 0)
      $display("FAIL four_state: %0d unknown control outputs in %0d cycles, first %s", unknowns, checked, first_bad);
    else
      $display("PASS four_state: 0 unknown control outputs in %0d cycles, %0d bursts written", checked, bursts_written);
    $finish;
  end

  // watchdog
  initial begin
    #(CORE_PERIOD * 20000);
    $display("FAIL four_state: watchdog after 20000 cycles, %0d unknown control outputs, first %s", unknowns, first_bad);
    $finish;
  end

endmodule
