// ------------------------------------------------------------------
// isolation_tb.sv: multiplier operands held while lanes are empty
// ------------------------------------------------------------------

`timescale 1ns/1ps

module isolation_tb;

  localparam real CORE_PERIOD = 8.34;
  localparam int  LINE_BEATS  = 64;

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
  logic        m_axi_awready  = 1'b1;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready   = 1'b1;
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

  // one response for each burst, a few cycles after its last beat
  int responses_owed = 0;

  always @(posedge core_clk) begin
    if (m_axi_wvalid && m_axi_wready && m_axi_wlast)
      responses_owed++;
    if (m_axi_bvalid && m_axi_bready)
      responses_owed--;
    m_axi_bvalid <= responses_owed > 0;
  end

  // ----------------------------------------------------------------
  // Operand registers
  // ----------------------------------------------------------------

  // Each group is the operand pair of one multiplier and the valid bit
  // of its stage. A group may change only at an edge that loads a valid
  // sample into it.
  localparam int GROUPS = 6;

  logic [63:0] operands  [GROUPS];
  logic        loaded    [GROUPS];
  logic [63:0] previous  [GROUPS];
  string       names     [GROUPS] = '{"u_merge_lane0 ramp", "u_merge_lane0 blend", "u_compander0 map",
                                      "u_merge_lane1 ramp", "u_merge_lane1 blend", "u_compander1 map"};

  assign operands[0] = {32'(dut.u_merge_lane0.ramp_span2), 32'(dut.u_merge_lane0.slope2)};
  assign operands[1] = {32'(dut.u_merge_lane0.delta8), 32'(dut.u_merge_lane0.smooth8)};
  assign operands[2] = {32'(dut.u_compander0.span4), 32'(dut.u_compander0.slope4)};
  assign operands[3] = {32'(dut.u_merge_lane1.ramp_span2), 32'(dut.u_merge_lane1.slope2)};
  assign operands[4] = {32'(dut.u_merge_lane1.delta8), 32'(dut.u_merge_lane1.smooth8)};
  assign operands[5] = {32'(dut.u_compander1.span4), 32'(dut.u_compander1.slope4)};

  assign loaded[0] = dut.u_merge_lane0.valid[2];
  assign loaded[1] = dut.u_merge_lane0.valid[8];
  assign loaded[2] = dut.u_compander0.valid[4];
  assign loaded[3] = dut.u_merge_lane1.valid[2];
  assign loaded[4] = dut.u_merge_lane1.valid[8];
  assign loaded[5] = dut.u_compander1.valid[4];

  bit     checking     = 0;
  longint empty_cycles = 0;
  longint full_cycles  = 0;
  int     toggles      = 0;
  string  first_toggle = "";

  always @(negedge core_clk) begin
    if (checking) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (loaded[g]) begin
          full_cycles++;
        end else begin
          empty_cycles++;
          if (operands[g] != previous[g]) begin
            toggles++;
            if (first_toggle == "")
              first_toggle = $sformatf("%s, %0d bits at cycle %0d", names[g],
                                       $countones(operands[g] ^ previous[g]), cycle);
          end
        end
      end
    end
    for (int g = 0; g < GROUPS; g++)
      previous[g] = operands[g];
  end

  // ----------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    #1;
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    do
      @(posedge cfg_clk);
    while (!(s_axil_awready && s_axil_wready));
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    do
      @(posedge cfg_clk);
    while (!s_axil_bvalid);
  endtask

  // merge settings and a four-knee curve, committed at the next frame start
  task automatic configure(input int variant);
    lite_write(12'h014, 32'(64 + variant) | (32'(80 - variant) << 16));
    lite_write(12'h018, 32'(72) | (32'(60 + variant) << 16));
    lite_write(12'h01C, 32'(3 + variant) | (32'(24 + 8 * variant) << 8));
    lite_write(12'h020, 32'(1500 - 300 * variant));
    lite_write(12'h024, LINE_BEATS);
    for (int k = 0; k < 4; k++) begin
      lite_write(12'h100 + 12'(8 * k), 32'(k * (9000 + 2000 * variant)));
      lite_write(12'h104 + 12'(8 * k), 32'(k * 700 + 100 * variant) | (32'(900 - 150 * k + 40 * variant) << 16));
    end
    lite_write(12'h004, 32'h3);
  endtask

  // ----------------------------------------------------------------
  // Pixel lines
  // ----------------------------------------------------------------

  int seed = 11;

  task automatic send_line(input bit short_exposure, input int row, input int gap);
    for (int beat = 0; beat < LINE_BEATS; beat++) begin
      @(negedge core_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = 24'($urandom(seed + row * 4096 + beat * 2 + short_exposure));
      s_axis_tdata  = short_exposure ? s_axis_tdata & 24'h3FF3FF : s_axis_tdata;
      s_axis_tuser  = (beat == 0) ? {11'(row), row == 0, short_exposure} : 13'($urandom);
      s_axis_tlast  = (beat == LINE_BEATS - 1);
    end
    // the pins keep toggling while no beat is valid
    repeat (gap) begin
      @(negedge core_clk);
      s_axis_tvalid = 1'b0;
      s_axis_tlast  = 1'b0;
      s_axis_tdata  = 24'($urandom);
      s_axis_tuser  = 13'($urandom);
    end
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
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
    repeat (4)
      @(posedge core_clk);

    // Two frames, each committing new settings at its frame start while
    // the lanes are empty. Long lines and gaps toggle the pixel inputs.
    for (int frame = 0; frame < 2; frame++) begin
      configure(frame);
      checking = 1;
      for (int row = 0; row < 4; row++) begin
        send_line(1'b0, row, 40 + 13 * row);
        send_line(1'b1, row, 90 + 7 * row);
      end
      repeat (400)
        @(posedge core_clk);
    end

    if (full_cycles == 0)
      $display("FAIL isolation: no operand register ever held a valid sample");
    else if (toggles != 0)
      $display("FAIL isolation: %0d operand changes while empty, first %s", toggles, first_toggle);
    else
      $display("PASS isolation: 0 operand changes in %0d empty and %0d loaded register cycles", empty_cycles,
               full_cycles);
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 50000);
    $display("FAIL isolation: watchdog after 50000 cycles");
    $finish;
  end

endmodule
