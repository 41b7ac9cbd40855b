// Reset four-state check

module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;

  // A netlist's scan chains end in flops that may hold unreset data, so scan_out is checked on
  // the RTL only, where it is tied low
`ifdef NETLIST
  localparam bit GATE_LEVEL = 1'b1;
`else
  localparam bit GATE_LEVEL = 1'b0;
`endif

  logic        core_clk = 1'b0;
  logic        core_rst_n;

  logic [39:0] in_tdata;
  logic [4:0]  in_tuser;
  logic        in_tlast;
  logic        in_tvalid;
  logic        in_tready;

  logic [63:0] ref_tdata;
  logic [4:0]  ref_tuser;
  logic        ref_tlast;
  logic        ref_tvalid;
  logic        ref_tready;

  logic [39:0] pyr_tdata;
  logic [5:0]  pyr_tuser;
  logic [3:0]  pyr_tkeep;
  logic        pyr_tlast;
  logic        pyr_tvalid;

  logic [19:0] ren0_tdata;
  logic [3:0]  ren0_tuser;
  logic [1:0]  ren0_tkeep;
  logic        ren0_tlast;
  logic        ren0_tvalid;

  logic [19:0] ren1_tdata;
  logic [3:0]  ren1_tuser;
  logic [1:0]  ren1_tkeep;
  logic        ren1_tlast;
  logic        ren1_tvalid;

  logic [63:0] stat_tdata;
  logic [1:0]  stat_tuser;
  logic        stat_tlast;
  logic        stat_tvalid;

  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  pyramid_scaler u_dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .in_tdata    (in_tdata),
    .in_tuser    (in_tuser),
    .in_tlast    (in_tlast),
    .in_tvalid   (in_tvalid),
    .in_tready   (in_tready),
    .ref_tdata   (ref_tdata),
    .ref_tuser   (ref_tuser),
    .ref_tlast   (ref_tlast),
    .ref_tvalid  (ref_tvalid),
    .ref_tready  (ref_tready),
    .pyr_tdata   (pyr_tdata),
    .pyr_tuser   (pyr_tuser),
    .pyr_tkeep   (pyr_tkeep),
    .pyr_tlast   (pyr_tlast),
    .pyr_tvalid  (pyr_tvalid),
    .ren0_tdata  (ren0_tdata),
    .ren0_tuser  (ren0_tuser),
    .ren0_tkeep  (ren0_tkeep),
    .ren0_tlast  (ren0_tlast),
    .ren0_tvalid (ren0_tvalid),
    .ren1_tdata  (ren1_tdata),
    .ren1_tuser  (ren1_tuser),
    .ren1_tkeep  (ren1_tkeep),
    .ren1_tlast  (ren1_tlast),
    .ren1_tvalid (ren1_tvalid),
    .stat_tdata  (stat_tdata),
    .stat_tuser  (stat_tuser),
    .stat_tlast  (stat_tlast),
    .stat_tvalid (stat_tvalid),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #0.5 core_clk = ~core_clk;

  // Gather the control outputs
  logic [33:0] controls;

  assign controls = {in_tready, ref_tready,
                     pyr_tvalid, pyr_tlast, pyr_tkeep, pyr_tuser,
                     ren0_tvalid, ren0_tlast, ren0_tkeep, ren0_tuser,
                     ren1_tvalid, ren1_tlast, ren1_tkeep, ren1_tuser,
                     stat_tvalid, stat_tlast, stat_tuser};

  // Name the unknown outputs
  task automatic report_unknown(int cycle);
    if ($isunknown(in_tready)) $display("XCHECK cycle %0d: in_tready is %b", cycle, in_tready);
    if ($isunknown(ref_tready)) $display("XCHECK cycle %0d: ref_tready is %b", cycle, ref_tready);
    if ($isunknown(pyr_tvalid)) $display("XCHECK cycle %0d: pyr_tvalid is %b", cycle, pyr_tvalid);
    if ($isunknown(pyr_tlast)) $display("XCHECK cycle %0d: pyr_tlast is %b", cycle, pyr_tlast);
    if ($isunknown(pyr_tkeep)) $display("XCHECK cycle %0d: pyr_tkeep is %b", cycle, pyr_tkeep);
    if ($isunknown(pyr_tuser)) $display("XCHECK cycle %0d: pyr_tuser is %b", cycle, pyr_tuser);
    if ($isunknown(ren0_tvalid)) $display("XCHECK cycle %0d: ren0_tvalid is %b", cycle, ren0_tvalid);
    if ($isunknown(ren0_tlast)) $display("XCHECK cycle %0d: ren0_tlast is %b", cycle, ren0_tlast);
    if ($isunknown(ren0_tkeep)) $display("XCHECK cycle %0d: ren0_tkeep is %b", cycle, ren0_tkeep);
    if ($isunknown(ren0_tuser)) $display("XCHECK cycle %0d: ren0_tuser is %b", cycle, ren0_tuser);
    if ($isunknown(ren1_tvalid)) $display("XCHECK cycle %0d: ren1_tvalid is %b", cycle, ren1_tvalid);
    if ($isunknown(ren1_tlast)) $display("XCHECK cycle %0d: ren1_tlast is %b", cycle, ren1_tlast);
    if ($isunknown(ren1_tkeep)) $display("XCHECK cycle %0d: ren1_tkeep is %b", cycle, ren1_tkeep);
    if ($isunknown(ren1_tuser)) $display("XCHECK cycle %0d: ren1_tuser is %b", cycle, ren1_tuser);
    if ($isunknown(stat_tvalid)) $display("XCHECK cycle %0d: stat_tvalid is %b", cycle, stat_tvalid);
    if ($isunknown(stat_tlast)) $display("XCHECK cycle %0d: stat_tlast is %b", cycle, stat_tlast);
    if ($isunknown(stat_tuser)) $display("XCHECK cycle %0d: stat_tuser is %b", cycle, stat_tuser);
    if (!GATE_LEVEL && $isunknown(scan_out)) $display("XCHECK cycle %0d: scan_out is %b", cycle, scan_out);
  endtask

  // Start from all X, reset, then watch the idle ports
  initial begin
    int unknown_cycles;

    unknown_cycles = 0;
    core_rst_n = 1'b0;
    in_tvalid = 1'b0;
    ref_tvalid = 1'b0;
    scan_en = 1'b0;
    in_tdata = 'x;
    in_tuser = 'x;
    in_tlast = 1'bx;
    ref_tdata = 'x;
    ref_tuser = 'x;
    ref_tlast = 1'bx;
    if (GATE_LEVEL) scan_in = '0;
    else scan_in = 'x;

    if (GATE_LEVEL) $display("XCHECK netlist: scan_en and scan_in held low, scan_out not checked");
    $display("XCHECK holding core_rst_n low for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;

    // Skip the edges that release the reset pipeline
    repeat (4) @(negedge core_clk);

    $display("XCHECK checking the control outputs for %0d cycles", CHECK_CYCLES);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      if ($isunknown(controls) || (!GATE_LEVEL && $isunknown(scan_out))) begin
        unknown_cycles++;
        if (unknown_cycles <= 4) report_unknown(cycle);
      end
      @(negedge core_clk);
    end

    if (unknown_cycles == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: control outputs unknown in %0d of %0d cycles", unknown_cycles, CHECK_CYCLES);
    $finish;
  end

endmodule
