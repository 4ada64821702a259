// ------------------------------------------------------------------
// line_cut_tb.sv: cut and refused short lines leave others intact
// ------------------------------------------------------------------

`timescale 1ns/1ps

module line_cut_tb;
  import whinchat_hdr_tb_pkg::*;

  localparam int LINE_BEATS  = 64;
  localparam int GAP_CYCLES  = 6;
  localparam int CUT_BEAT    = 20;
  localparam int QUIET_AFTER = LINE_BEATS + 64;
  localparam int QUIET_UNTIL = 400;

  localparam logic [31:0] FB_BASE  = 32'h0000_0000;
  localparam logic [31:0] REC_BASE = 32'h0010_0000;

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
  logic        m_axi_awready;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready;
  logic [1:0]  m_axi_bresp;
  logic        m_axi_bvalid;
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

  axi_write_memory u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready)
  );

  // ----------------------------------------------------------------
  // Clocks and run control
  // ----------------------------------------------------------------

  real    period_ns   = 8.34;
  longint cycle       = 0;
  int     error_count = 0;

  // cfg_clk rises on every second core_clk rising edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk  = !cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    error_count++;
    $display("ERROR: %0d: %s", cycle, text);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    #(period_ns * 100000);
    $display("watchdog after 100000 cycles");
    $display("BENCH FAIL");
    $finish;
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

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge cfg_clk);
    #1;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    do
      @(posedge cfg_clk);
    while (!s_axil_arready);
    #1;
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid)
      @(posedge cfg_clk);
    data = s_axil_rdata;
  endtask

  // ----------------------------------------------------------------
  // Pixel lines
  // ----------------------------------------------------------------

  longint last_beat_cycle = 0;

  // Beats from CUT_BEAT on follow a gap, which cuts the line. The
  // block drops them up to the tlast beat.
  task automatic send_line(input bit short_exposure, input int row, input bit cut);
    for (int beat = 0; beat < LINE_BEATS; beat++) begin
      if (cut && beat == CUT_BEAT) begin
        repeat (GAP_CYCLES) begin
          @(negedge core_clk);
          s_axis_tvalid = 1'b0;
        end
      end
      @(negedge core_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = 24'(mix(row, beat, short_exposure));
      s_axis_tdata  = short_exposure ? s_axis_tdata & 24'h3FF3FF : s_axis_tdata;
      s_axis_tuser  = {11'(row), row == 0, short_exposure};
      s_axis_tlast  = (beat == LINE_BEATS - 1);
    end
    @(negedge core_clk);
    s_axis_tvalid   = 1'b0;
    s_axis_tlast    = 1'b0;
    last_beat_cycle = cycle;
  endtask

  // ----------------------------------------------------------------
  // Tile encoder unit gate
  // ----------------------------------------------------------------

  // The gate passes no edge from 64 cycles after the encoder's work has
  // ended until the next short line or flush. A short line counts as
  // work for LINE_BEATS cycles from its first beat, even when cut.
  task automatic check_gate_quiet(input longint first_beat, input string event_name);
    longint edges;
    wait_cycles(int'(first_beat + QUIET_AFTER - cycle));
    edges = encoder_gate_edges;
    wait_cycles(int'(first_beat + QUIET_UNTIL - cycle));
    if (encoder_gate_edges != edges)
      fail($sformatf("tile encoder unit gate passed %0d edges between %0d and %0d cycles after %s",
                     encoder_gate_edges - edges, QUIET_AFTER, QUIET_UNTIL, event_name));
  endtask

  // ----------------------------------------------------------------
  // One frame
  // ----------------------------------------------------------------

  typedef logic [63:0] memory_t [longint unsigned];

  task automatic start_block();
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    wait_cycles(10);
    #2;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    wait_cycles(4);
    u_memory.words.delete();
    u_memory.done_queue.delete();

    lite_write(REG_LINE_BEATS, LINE_BEATS);
    lite_write(REG_FB_BASE, FB_BASE);
    lite_write(REG_REC_BASE, REC_BASE);
    lite_write(REG_CTRL, 32'h3);
  endtask

  // Rows 0 to 5 of one frame. The disturbed frame adds a short row 0 cut
  // by a gap, with no pass and no pending row, and a short row 3 that
  // starts while the idle flush of row 2 runs. Neither may change any
  // word that the block writes.
  task automatic run_frame(input bit disturbed, output memory_t written, output logic [31:0] errors);
    longint first_beat;

    start_block();

    send_line(1'b0, 0, 1'b0);
    wait_cycles(20);
    first_beat = cycle + 1;
    if (disturbed)
      send_line(1'b1, 0, 1'b1);
    check_gate_quiet(first_beat, "a cut even row");

    send_line(1'b0, 1, 1'b0);
    send_line(1'b1, 1, 1'b0);
    wait_cycles(20);

    // row 2 pending, then flushed after the idle time
    send_line(1'b0, 2, 1'b0);
    send_line(1'b0, 3, 1'b0);
    send_line(1'b1, 2, 1'b0);
    wait_cycles(int'(last_beat_cycle + FLUSH_IDLE_CYCLES + 4 - cycle));
    first_beat = cycle + 1;
    if (disturbed)
      send_line(1'b1, 3, 1'b0);
    check_gate_quiet(first_beat, "a short line during a flush");

    send_line(1'b0, 4, 1'b0);
    send_line(1'b1, 4, 1'b0);
    send_line(1'b0, 5, 1'b0);
    send_line(1'b1, 5, 1'b0);
    wait_cycles(600);

    lite_read(REG_ERR, errors);
    written = u_memory.words;
  endtask

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  // record of pair p: even and odd present, pair index and tiles
  task automatic check_record(input memory_t written, input int pair, input bit even, input bit odd);
    longint unsigned key;
    logic [63:0]     record;
    key = longint'(REC_BASE >> 3) + pair;
    if (!written.exists(key)) begin
      fail($sformatf("no record for pair %0d", pair));
      return;
    end
    record = written[key];
    if (record[25:16] != 10'(pair) || record[32] != even || record[33] != odd || record[34]
        || record[45:40] != 6'(LINE_BEATS / 16))
      fail($sformatf("record of pair %0d is %016h, expected even %0d odd %0d", pair, record, even, odd));
  endtask

  task automatic compare_frames(input memory_t reference, input memory_t disturbed);
    int differences;
    differences = 0;
    foreach (reference[key]) begin
      if (!disturbed.exists(key) || disturbed[key] !== reference[key]) begin
        differences++;
        if (differences <= 5)
          fail($sformatf("word %0h differs after the cut and refused lines", key * 8));
      end
    end
    foreach (disturbed[key]) begin
      if (!reference.exists(key)) begin
        differences++;
        if (differences <= 5)
          fail($sformatf("word %0h written only after the cut and refused lines", key * 8));
      end
    end
    $display("%0d words written in each frame, %0d differ", reference.num(), differences);
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    memory_t     reference;
    memory_t     disturbed;
    logic [31:0] reference_errors;
    logic [31:0] disturbed_errors;

    wait_cycles(8);

    run_frame(1'b0, reference, reference_errors);
    run_frame(1'b1, disturbed, disturbed_errors);

    if (gate_cells == 0 || encoder_gate_cells != 1)
      fail($sformatf("%0d gate monitors on %s among %0d", encoder_gate_cells, encoder_gate_name, gate_cells));

    if (reference_errors[4:0] != 5'b0)
      fail($sformatf("ERR is %02h without the cut and refused lines", reference_errors[4:0]));
    if (disturbed_errors[4:0] != ERR_PROTOCOL)
      fail($sformatf("ERR is %02h after the cut and refused lines, expected PROTOCOL alone",
                     disturbed_errors[4:0]));

    // pair 0 has row 1 alone, pair 1 row 2 alone, pair 2 both rows
    check_record(reference, 0, 1'b0, 1'b1);
    check_record(reference, 1, 1'b1, 1'b0);
    check_record(reference, 2, 1'b1, 1'b1);
    compare_frames(reference, disturbed);

    if (error_count == 0 && u_memory.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d bench errors, %0d memory model errors", error_count, u_memory.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
