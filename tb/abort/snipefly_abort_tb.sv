// ==========================================================================
//  snipefly_abort_tb.sv : aborted and held register accesses
// ==========================================================================

`timescale 1ns/1ps

module snipefly_abort_tb;

  // ------------------------------------------------------------------------
  //  Addresses and fields
  // ------------------------------------------------------------------------

  localparam logic [9:0] A_ID        = 10'h000;
  localparam logic [9:0] A_CTRL      = 10'h001;
  localparam logic [9:0] A_THRESH    = 10'h002;
  localparam logic [9:0] A_STATUS    = 10'h003;
  localparam logic [9:0] A_SET_SHIFT = 10'h010;
  localparam logic [9:0] A_COEF_ADDR = 10'h020;
  localparam logic [9:0] A_COEF_LO   = 10'h021;
  localparam logic [9:0] A_COEF_HI   = 10'h022;

  localparam int S_BAD_HEADER = 1;
  localparam int S_TRUNCATED  = 2;
  localparam int S_REJECTED   = 4;
  localparam int S_PORT_ABORT = 5;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] ABORT_BIT   = 32'h1 << S_PORT_ABORT;
  localparam logic [31:0] STICKY_ALL  = 32'h0000_00FF;
  localparam logic [31:0] SET_UP_BITS = (32'h1 << S_BAD_HEADER) | (32'h1 << S_TRUNCATED) |
                                        (32'h1 << S_REJECTED);

  // Reset pulses, and their least distance from any clock edge
  localparam real PULSE_MIN = 80.0;
  localparam real PULSE_MAX = 100.0;
  localparam real EDGE_GAP  = 0.5;
  localparam int  GAP_MIN   = 2;
  localparam int  GAP_MAX   = 20;
  localparam int  SETTLE    = 6;

  // Requests held high after their acknowledge
  localparam int  HOLD_MIN    = 1;
  localparam int  HOLD_MAX    = 20;
  localparam int  HOLD_LISTED = 8;

  // ------------------------------------------------------------------------
  //  Ports
  // ------------------------------------------------------------------------

  logic        clk          = 1'b0;
  logic        reg_clk      = 1'b0;
  logic        rst_n        = 1'b0;
  logic        reg_rst_n    = 1'b0;
  logic        afe_valid    = 1'b0;
  logic        afe_sop      = 1'b0;
  logic [63:0] afe_data     = 64'h0;
  wire         afe_ready;
  logic        ft_in_valid  = 1'b0;
  logic [95:0] ft_in_data   = 96'h0;
  wire         ft_out_valid;
  wire  [95:0] ft_out_data;
  wire         dlt_valid;
  wire         dlt_last;
  wire  [63:0] dlt_data;
  logic        dlt_ready    = 1'b1;
  logic        rp_req       = 1'b0;
  logic        rp_we        = 1'b0;
  logic [9:0]  rp_addr      = 10'h0;
  logic [31:0] rp_wdata     = 32'h0;
  wire         rp_ack;
  wire  [31:0] rp_rdata;
  wire         rp_irq;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [7:0]  scan_in      = 8'h0;
  wire  [7:0]  scan_out;

  snipefly dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .afe_valid    (afe_valid),
    .afe_sop      (afe_sop),
    .afe_data     (afe_data),
    .afe_ready    (afe_ready),
    .ft_in_valid  (ft_in_valid),
    .ft_in_data   (ft_in_data),
    .ft_out_valid (ft_out_valid),
    .ft_out_data  (ft_out_data),
    .dlt_valid    (dlt_valid),
    .dlt_last     (dlt_last),
    .dlt_data     (dlt_data),
    .dlt_ready    (dlt_ready),
    .rp_req       (rp_req),
    .rp_we        (rp_we),
    .rp_addr      (rp_addr),
    .rp_wdata     (rp_wdata),
    .rp_ack       (rp_ack),
    .rp_rdata     (rp_rdata),
    .rp_irq       (rp_irq),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ------------------------------------------------------------------------
  //  Port assertions
  // ------------------------------------------------------------------------

  logic live  = 1'b0;
  logic armed = 1'b0;
  int   check_errors;

  snipefly_tb_checks u_checks (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .live         (live),
    .armed        (armed),
    .afe_ready    (afe_ready),
    .dlt_valid    (dlt_valid),
    .dlt_last     (dlt_last),
    .dlt_data     (dlt_data),
    .dlt_ready    (dlt_ready),
    .rp_req       (rp_req),
    .rp_ack       (rp_ack),
    .rp_rdata     (rp_rdata),
    .rp_irq       (rp_irq),
    .ft_out_valid (ft_out_valid),
    .errors       (check_errors)
  );

  // ------------------------------------------------------------------------
  //  Clocks
  // ------------------------------------------------------------------------

  // Inputs are driven and outputs sampled at falling edges. Both clocks start
  // at fixed times and every half period is a whole number of picoseconds,
  // so the bench can place a reset edge ahead of time away from every edge.
  localparam real CLK_START = 1.0;
  localparam real REG_START = 3.3;

  real    clk_period = 7.692;
  real    reg_period = 20.0;
  longint cycle      = 0;
  longint clk_falls  = 0;
  longint reg_falls  = 0;
  real    clk_fall   = -1.0;
  real    reg_fall   = -1.0;
  real    clk_toggle = -1.0;
  real    reg_toggle = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #(CLK_START);
    forever begin
      cycle = cycle + 1;
      clk_toggle = $realtime;
      clk = 1'b1;
      #(clk_period / 2.0);
      clk_falls = clk_falls + 1;
      clk_fall = $realtime;
      clk_toggle = $realtime;
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #(REG_START);
    forever begin
      reg_toggle = $realtime;
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_falls = reg_falls + 1;
      reg_fall = $realtime;
      reg_toggle = $realtime;
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  task automatic clk_next();
    longint seen;
    seen = clk_falls;
    do @(negedge clk); while (clk_falls == seen);
  endtask

  task automatic reg_next();
    longint seen;
    seen = reg_falls;
    do @(negedge reg_clk); while (reg_falls == seen);
  endtask

  task automatic clk_wait(input int count);
    repeat (count) clk_next();
  endtask

  task automatic clk_align();
    if ($realtime != clk_fall)
      clk_next();
  endtask

  // Distance from time t to the nearest edge of one clock, and of either
  function automatic real clock_gap(input real t, input real start, input real half);
    real phase;
    if (t < start) return start - t;
    phase = t - start;
    phase = phase - half * $floor(phase / half);
    return (phase < half - phase) ? phase : half - phase;
  endfunction

  function automatic real edge_gap(input real t);
    real core_gap;
    real port_gap;
    core_gap = clock_gap(t, CLK_START, clk_period / 2.0);
    port_gap = clock_gap(t, REG_START, reg_period / 2.0);
    return (core_gap < port_gap) ? core_gap : port_gap;
  endfunction

  // ------------------------------------------------------------------------
  //  Run control and reporting
  // ------------------------------------------------------------------------

  string       test_name  = "";
  int          seed       = 1;
  int          trials     = 32;
  int          groups_arg = 0;
  int          errors     = 0;
  int          max_errors = 40;
  logic [31:0] rng        = 32'h2545_F491;
  real         watchdog   = 2000.0;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL: %0.3f ns: %s", $realtime, text);
    if (errors >= max_errors) begin
      $display("RUN %s cycles %0d", test_name, cycle);
      $display("BENCH FAIL: run stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("NOTE: %s", text);
  endfunction

  function automatic logic [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int rand_below(input int limit);
    return int'(rand32() % limit);
  endfunction

  function automatic real rand_unit();
    return real'(rand32() % 32'd1000000) / 1000000.0;
  endfunction

  task automatic finish_bench();
    int total;
    total = errors + check_errors;
    $display("RUN %s cycles %0d", test_name, cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  // ------------------------------------------------------------------------
  //  Register image
  // ------------------------------------------------------------------------

  logic [31:0] id_value = 32'h0;
  logic [31:0] sticky   = 32'h0;
  bit          enabled  = 1'b0;

  function automatic void clear_registers();
    sticky = 32'h0;
    enabled = 1'b0;
  endfunction

  // A core reset clears every register of the clk domain
  always @(negedge rst_n)
    if (live) clear_registers();

  // ------------------------------------------------------------------------
  //  Register port
  // ------------------------------------------------------------------------

  int  ack_limit    = 40;
  real request_time = 0.0;
  real ack_time     = 0.0;
  int  held         = 0;
  int  held_faults  = 0;
  int  holds_seen [HOLD_MIN:HOLD_MAX];

  // Four-phase transfer, raised at a reg_clk falling edge. With `hold` above
  // 0 the request stays high for that many reg_clk cycles after rp_ack is
  // seen, and rp_ack must then fall at the first edge with rp_req low.
  task automatic reg_xfer(input bit write, input logic [9:0] addr, input logic [31:0] wdata, input int hold,
                          output logic [31:0] rdata);
    int    waited;
    bit    strict;
    string what;
    string fault;
    if ($realtime != reg_fall)
      reg_next();
    rp_req   = 1'b1;
    rp_we    = write;
    rp_addr  = addr;
    rp_wdata = wdata;
    request_time = $realtime;
    waited = 0;
    do begin
      reg_next();
      waited++;
      if (waited > ack_limit) begin
        fail($sformatf("no rp_ack within %0d reg_clk cycles (address %h)", ack_limit, addr));
        finish_bench();
      end
    end while (rp_ack !== 1'b1);
    ack_time = $realtime;
    rdata = rp_rdata;

    // hold after the acknowledge
    fault = "";
    if (hold > 0) begin
      what = $sformatf("%s of %h held %0d reg_clk cycles", write ? "write" : "read", addr, hold);
      held++;
      holds_seen[hold]++;
      for (int edge_count = 1; edge_count <= hold; edge_count++) begin
        reg_next();
        if (fault == "" && rp_ack !== 1'b1)
          fault = $sformatf("rp_ack fell at reg_clk edge %0d of the hold with rp_req high", edge_count);
        else if (fault == "" && rp_rdata !== rdata)
          fault = $sformatf("rp_rdata changed from %h to %h at reg_clk edge %0d of the hold", rdata, rp_rdata,
                            edge_count);
      end

      // A faulty hold still runs to its end, so that a second acknowledge
      // of the same request shows in PORT_ABORT. Only the first faults are
      // listed, and the run counts them all.
      if (fault != "") begin
        held_faults++;
        if (held_faults <= HOLD_LISTED) fail({what, ": ", fault});
      end
    end
    strict = (hold > 0) && (fault == "");

    rp_req = 1'b0;
    waited = 0;
    do begin
      reg_next();
      waited++;
      if (strict && waited == 1 && rp_ack !== 1'b0)
        fail($sformatf("%s: rp_ack still high at the first reg_clk edge with rp_req low", what));
      if (waited > ack_limit) begin
        fail($sformatf("rp_ack stayed high after rp_req fell (address %h)", addr));
        finish_bench();
      end
    end while (rp_ack !== 1'b0);
    rp_we    = rand32() % 2;
    rp_addr  = 10'(rand32());
    rp_wdata = rand32();
  endtask

  // One serving process makes every transfer, so that the simulator builds
  // the transfer once and not at each call site.
  bit          port_write  = 1'b0;
  logic [9:0]  port_addr   = 10'h0;
  logic [31:0] port_data   = 32'h0;
  int          port_hold   = 0;
  logic [31:0] port_result = 32'h0;
  int          port_posted = 0;
  int          port_served = 0;

  initial forever begin
    logic [31:0] data;
    wait (port_served != port_posted);
    reg_xfer(port_write, port_addr, port_data, port_hold, data);
    port_result = data;
    port_served = port_posted;
  end

  task automatic port_call(input bit write, input logic [9:0] addr, input logic [31:0] data, input int hold);
    port_write = write;
    port_addr = addr;
    port_data = data;
    port_hold = hold;
    port_posted++;
    wait (port_served == port_posted);
  endtask

  task automatic wr(input logic [9:0] addr, input logic [31:0] data);
    port_call(1'b1, addr, data, 0);
  endtask

  task automatic rd(input logic [9:0] addr, output logic [31:0] data);
    port_call(1'b0, addr, 32'h0, 0);
    data = port_result;
  endtask

  function automatic int draw_hold();
    return HOLD_MIN + rand_below(HOLD_MAX - HOLD_MIN + 1);
  endfunction

  task automatic held_wr(input logic [9:0] addr, input logic [31:0] data);
    port_call(1'b1, addr, data, draw_hold());
  endtask

  task automatic held_rd(input logic [9:0] addr, output logic [31:0] data);
    port_call(1'b0, addr, 32'h0, draw_hold());
    data = port_result;
  endtask

  task automatic held_rd_expect(input logic [9:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    held_rd(addr, data);
    if (data !== want)
      fail($sformatf("%s: held read %h at %h, expected %h", what, data, addr, want));
  endtask

  task automatic rd_expect(input logic [9:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    rd(addr, data);
    if (data !== want)
      fail($sformatf("%s: read %h at %h, expected %h", what, data, addr, want));
  endtask

  // ------------------------------------------------------------------------
  //  AFE stream
  // ------------------------------------------------------------------------

  task automatic afe_idle();
    afe_valid = 1'b0;
    afe_sop   = rand32() % 2;
    afe_data  = {rand32(), rand32()};
  endtask

  // One beat, held until transferred
  task automatic afe_beat(input logic sop, input logic [63:0] data);
    logic ready;
    afe_valid = 1'b1;
    afe_sop   = sop;
    afe_data  = data;
    do begin
      ready = afe_ready;
      clk_next();
    end while (ready !== 1'b1);
    afe_idle();
  endtask

  // Header with junk in every bit that the block ignores
  function automatic logic [63:0] header(input int set, input int order);
    logic [63:0] word;
    word = {rand32(), rand32()};
    word[3:0] = 4'(set);
    word[11:8] = 4'(order);
    return word;
  endfunction

  // A refused SET_SHIFT write and a scan of set 0 cut short by a header with
  // set index 15 set REJECTED, TRUNCATED and BAD_HEADER without a decode.
  task automatic set_sticky_bits(input string what);
    if (!enabled) begin
      wr(A_CTRL, CTRL_ENABLE);
      enabled = 1'b1;
    end
    clk_align();
    afe_beat(1'b1, header(0, 0));
    for (int n = 0; n < 4; n++) afe_beat(1'b0, {rand32(), rand32()});
    wr(A_SET_SHIFT, rand32() & 32'h1F);
    clk_align();
    afe_beat(1'b1, header(15, 0));
    afe_beat(1'b0, {rand32(), rand32()});
    clk_wait(4);
    sticky = sticky | SET_UP_BITS;
    rd_expect(A_STATUS, sticky, {what, ": STATUS before the request"});
  endtask

  // ------------------------------------------------------------------------
  //  Resets
  // ------------------------------------------------------------------------

  // A time in the window [low, high) ns after `base`, at least EDGE_GAP from
  // every clock edge. Slot `slot` of `slots` equal parts is tried first, so
  // that the trials of a case spread over the window.
  function automatic real draw_time(input real base, input real low, input real high, input int slot,
                                    input int slots);
    real width;
    real t;
    width = (high - low) / real'(slots);
    for (int attempt = 0; attempt < 400; attempt++) begin
      if (attempt < 200) t = base + low + width * (real'(slot % slots) + rand_unit());
      else t = base + low + (high - low) * rand_unit();
      if (edge_gap(t) >= EDGE_GAP + 0.01) return t;
    end
    fail($sformatf("no reset time %0.1f to %0.1f ns after %0.3f ns clear of the clock edges", low, high, base));
    return base + low;
  endfunction

  // The clock processes record their last edge, which checks the placement.
  function automatic void check_off_edge(input string what);
    if ($realtime - clk_toggle < EDGE_GAP || $realtime - reg_toggle < EDGE_GAP || edge_gap($realtime) < EDGE_GAP)
      fail($sformatf("%s edge within %0.1f ns of a clock edge", what, EDGE_GAP));
  endfunction

  task automatic pulse_at(input bit core, input bit port, input real start, input real stop);
    #(start - $realtime);
    check_off_edge("reset");
    if (core) rst_n = 1'b0;
    if (port) reg_rst_n = 1'b0;
    #(stop - $realtime);
    check_off_edge("release");
    if (core) rst_n = 1'b1;
    if (port) reg_rst_n = 1'b1;
  endtask

  function automatic string reset_name(input bit core, input bit port);
    if (core && port) return "both resets";
    return core ? "rst_n alone" : "reg_rst_n alone";
  endfunction

  // ------------------------------------------------------------------------
  //  Power-up and identity
  // ------------------------------------------------------------------------

  task automatic power_up();
    real stop;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(20.0);
    live = 1'b1;
    stop = draw_time($realtime, 140.0, 160.0, 0, 1);
    #(stop - $realtime);
    check_off_edge("release");
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    clear_registers();
    repeat (8) reg_next();
    armed = 1'b1;
  endtask

  task automatic read_id();
    int groups;
    int sets;
    rd(A_ID, id_value);
    groups = int'(id_value[3:0]);
    sets = (groups == 4) ? 7 : ((groups == 3) ? 5 : 3);
    if (id_value[31:16] !== 16'h5F1D)
      fail($sformatf("ID reads %h, expected 5F1D in bits 31:16", id_value));
    if (groups < 2 || groups > 4) begin
      fail($sformatf("ID reports %0d groups", groups));
      finish_bench();
    end
    if (groups_arg != 0 && groups != groups_arg)
      fail($sformatf("ID reports %0d groups, the run was built for %0d", groups, groups_arg));
    if (int'(id_value[11:8]) != sets)
      fail($sformatf("ID reports MAX_SETS %0d at G = %0d, expected %0d", id_value[11:8], groups, sets));
    $display("FIGURE groups %0d", groups);
    rd_expect(A_STATUS, 32'h0, "STATUS after power-up");
  endtask

  // ------------------------------------------------------------------------
  //  Aborted read and its figures
  // ------------------------------------------------------------------------

  int  lost        = 0;
  real offset_low  = 1.0e9;
  real offset_high = -1.0;
  real pulse_low   = 1.0e9;
  real pulse_high  = -1.0;
  int  ack_low     = 1000;
  int  ack_high    = -1;
  int  gaps_seen [GAP_MIN:GAP_MAX];

  function automatic void figures_clear();
    lost = 0;
    offset_low = 1.0e9;
    offset_high = -1.0;
    pulse_low = 1.0e9;
    pulse_high = -1.0;
    ack_low = 1000;
    ack_high = -1;
    for (int g = GAP_MIN; g <= GAP_MAX; g++) gaps_seen[g] = 0;
  endfunction

  function automatic void figures_note(input string what);
    string line;
    note($sformatf("%s: %0d trials, resets %0.2f to %0.2f ns after the request, %0.2f to %0.2f ns long, aborted reads acknowledged %0d to %0d reg_clk cycles after the reset fell",
                   what, trials, offset_low, offset_high, pulse_low, pulse_high, ack_low, ack_high));
    line = "";
    for (int g = GAP_MIN; g <= GAP_MAX; g++)
      if (gaps_seen[g] > 0) line = {line, $sformatf(" %0d", g)};
    if (line != "") note($sformatf("%s: second reset after gaps of%s reg_clk cycles", what, line));
    if (lost > 0) fail($sformatf("%s: PORT_ABORT lost in %0d of %0d trials", what, lost, trials));
  endfunction

  // A read of ID whose request is cut by the chosen resets, asserted between
  // `low` and `high` ns after the request rises. The read must be answered
  // after the reset, with 0.
  task automatic aborted_read(input bit core, input bit port, input real low, input real high, input int slot,
                              output string what);
    logic [31:0] data;
    real start;
    real stop;
    real offset;
    int  cycles;
    start = 0.0;
    stop = 0.0;
    reg_next();
    fork
      rd(A_ID, data);
      begin
        wait (rp_req === 1'b1);
        start = draw_time($realtime, low, high, slot, trials);
        stop = draw_time(start, PULSE_MIN, PULSE_MAX, (7 * slot + 3) % trials, trials);
        pulse_at(core, port, start, stop);
      end
    join
    offset = start - request_time;
    what = $sformatf("trial %0d, %s %0.2f ns after the request for %0.2f ns", slot, reset_name(core, port), offset,
                     stop - start);
    if (offset < offset_low) offset_low = offset;
    if (offset > offset_high) offset_high = offset;
    if (stop - start < pulse_low) pulse_low = stop - start;
    if (stop - start > pulse_high) pulse_high = stop - start;
    cycles = int'((ack_time - start) / reg_period + 0.5);
    if (cycles < ack_low) ack_low = cycles;
    if (cycles > ack_high) ack_high = cycles;
    if (ack_time < start)
      fail($sformatf("%s: read acknowledged at %0.3f ns, before the reset", what, ack_time));
    if (data !== 32'h0)
      fail($sformatf("%s: aborted read of ID returned %h, expected 0", what, data));
  endtask

  // Writing 1 to PORT_ABORT clears it
  task automatic clear_abort(input string what);
    wr(A_STATUS, ABORT_BIT);
    rd_expect(A_STATUS, 32'h0, {what, ": STATUS after a write of 1 to PORT_ABORT"});
  endtask

  // ========================================================================
  //  Run: STATUS written by the access after the abort
  // ========================================================================

  // The access after an abort sets PORT_ABORT before it is performed, so a
  // write of 0xFF to STATUS as that access clears every other sticky bit and
  // leaves PORT_ABORT set. The port reset keeps the bits set before it, and
  // the core reset clears them.
  task automatic write_trial(input bit core, input int slot);
    logic [31:0] value;
    string what;
    set_sticky_bits($sformatf("trial %0d", slot));
    aborted_read(core, !core, reg_period, 2.0 * reg_period, slot, what);
    repeat (rand_below(3)) reg_next();
    wr(A_STATUS, STICKY_ALL);
    rd(A_STATUS, value);
    if (value[S_PORT_ABORT] !== 1'b1) begin
      fail($sformatf("%s: PORT_ABORT reads 0 after the access after the abort wrote 0xFF to STATUS", what));
      lost++;
    end
    if ((value & ~ABORT_BIT) !== 32'h0)
      fail($sformatf("%s: STATUS reads %h after the access after the abort wrote 0xFF to it, expected %h", what,
                     value, ABORT_BIT));
    sticky = 32'h0;
    clear_abort(what);
  endtask

  task automatic run_status_write();
    for (int kind = 0; kind < 2; kind++) begin
      figures_clear();
      for (int n = 0; n < trials; n++) write_trial(kind == 1, n);
      figures_note($sformatf("STATUS write after %s", reset_name(kind == 1, kind == 0)));
    end
  endtask

  // ========================================================================
  //  Run: STATUS read by the access after the abort
  // ========================================================================

  task automatic read_trial(input bit core, input int slot);
    logic [31:0] value;
    string what;
    set_sticky_bits($sformatf("trial %0d", slot));
    aborted_read(core, !core, reg_period, 2.0 * reg_period, slot, what);
    repeat (rand_below(3)) reg_next();
    rd(A_STATUS, value);
    if (value[S_PORT_ABORT] !== 1'b1) lost++;
    if (value !== (sticky | ABORT_BIT))
      fail($sformatf("%s: STATUS read as the access after the abort returned %h, expected %h", what, value,
                     sticky | ABORT_BIT));
    wr(A_STATUS, STICKY_ALL);
    sticky = 32'h0;
    rd_expect(A_STATUS, 32'h0, {what, ": STATUS after a write of 0xFF"});
  endtask

  task automatic run_status_read();
    for (int kind = 0; kind < 2; kind++) begin
      figures_clear();
      for (int n = 0; n < trials; n++) read_trial(kind == 1, n);
      figures_note($sformatf("STATUS read after %s", reset_name(kind == 1, kind == 0)));
    end
  endtask

  // ========================================================================
  //  Runs: a reset of the other domain before the access after the abort
  // ========================================================================

  // The read is aborted by one reset within a reg_clk cycle of its request.
  // The other domain's reset alone follows 2 to 20 reg_clk cycles after the
  // transfer ends, and the next access must still report the abort. With
  // both resets in the second pulse, the report is cleared.
  task automatic later_trial(input bit core_first, input bit both_later, input int slot, input string name);
    logic [31:0] value;
    string what;
    int gap;
    real start;
    real stop;
    rd_expect(A_STATUS, 32'h0, $sformatf("trial %0d: STATUS before the request", slot));
    aborted_read(core_first, !core_first, 0.0, reg_period, slot, what);
    gap = GAP_MIN + (11 * slot + seed) % (GAP_MAX - GAP_MIN + 1);
    gaps_seen[gap]++;
    repeat (gap) reg_next();
    start = draw_time($realtime, 0.0, reg_period, rand_below(trials), trials);
    stop = draw_time(start, PULSE_MIN, PULSE_MAX, rand_below(trials), trials);
    pulse_at(!core_first || both_later, core_first || both_later, start, stop);
    what = $sformatf("%s, then %s %0d reg_clk cycles later for %0.2f ns", what,
                     reset_name(!core_first || both_later, core_first || both_later), gap, stop - start);
    repeat (SETTLE) reg_next();
    rd_expect(A_ID, id_value, {what, ": ID read as the access after the abort"});
    rd(A_STATUS, value);
    if (both_later) begin
      if (value !== 32'h0)
        fail($sformatf("%s: STATUS reads %h, expected 0 because both resets clear a pending abort", what, value));
      if (value[S_PORT_ABORT] === 1'b1) wr(A_STATUS, ABORT_BIT);
    end else begin
      if (value[S_PORT_ABORT] !== 1'b1) begin
        fail($sformatf("%s: PORT_ABORT reads 0, the abort was lost across the %s", what, name));
        lost++;
      end
      if ((value & ~ABORT_BIT) !== 32'h0)
        fail($sformatf("%s: STATUS reads %h, expected %h", what, value, ABORT_BIT));
      clear_abort(what);
    end
  endtask

  task automatic run_later(input bit core_first, input bit both_later, input string name);
    figures_clear();
    for (int n = 0; n < trials; n++) later_trial(core_first, both_later, n, name);
    figures_note($sformatf("%s abort, then %s", reset_name(core_first, !core_first),
                           reset_name(!core_first || both_later, core_first || both_later)));
  endtask

  // ========================================================================
  //  Run: requests held high after their acknowledge
  // ========================================================================

  // Every held access must be performed exactly once. A second access of
  // COEF_DATA_HI would step COEF_ADDR twice, and a second acknowledge of the
  // same request would come without an access and set PORT_ABORT.
  task automatic held_trial(input int slot);
    int          banks;
    logic [31:0] level;
    logic [11:0] start;
    logic [11:0] next;
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [31:0] value;
    string       what;
    what = $sformatf("trial %0d", slot);
    banks = 2 * int'(id_value[3:0]);

    // identity and threshold
    held_rd_expect(A_ID, id_value, {what, ": ID"});
    level = rand32() & 32'h0007_FFFF;
    held_wr(A_THRESH, level);
    held_rd_expect(A_THRESH, level, {what, ": THRESH after a held write"});

    // coefficient window
    start = {3'(rand_below(banks)), 9'(rand32())};
    next = {start[11:9], start[8:0] + 9'd1};
    low_word = rand32();
    high_word = rand32();
    wr(A_COEF_ADDR, 32'(start));
    held_wr(A_COEF_LO, low_word);
    held_wr(A_COEF_HI, high_word);
    held_rd_expect(A_COEF_ADDR, 32'(next), {what, ": COEF_ADDR after a held write of COEF_DATA_HI"});
    wr(A_COEF_ADDR, 32'(start));
    held_rd_expect(A_COEF_LO, low_word, {what, ": COEF_DATA_LO"});
    held_rd_expect(A_COEF_HI, high_word, {what, ": COEF_DATA_HI"});
    rd_expect(A_COEF_ADDR, 32'(next), {what, ": COEF_ADDR after a held read of COEF_DATA_HI"});

    // a second acknowledge of a held request comes without an access
    rd(A_STATUS, value);
    if (value[S_PORT_ABORT] === 1'b1) begin
      fail($sformatf("%s: PORT_ABORT set after the held accesses, a held request was acknowledged twice", what));
      clear_abort(what);
    end else if (value !== 32'h0)
      fail($sformatf("%s: STATUS reads %h after the held accesses, expected 0", what, value));
  endtask

  task automatic run_held();
    int low;
    int high;
    int lengths;
    held = 0;
    held_faults = 0;
    for (int h = HOLD_MIN; h <= HOLD_MAX; h++) holds_seen[h] = 0;
    for (int n = 0; n < trials; n++) held_trial(n);
    low = HOLD_MAX + 1;
    high = 0;
    lengths = 0;
    for (int h = HOLD_MIN; h <= HOLD_MAX; h++)
      if (holds_seen[h] > 0) begin
        if (h < low) low = h;
        high = h;
        lengths++;
      end
    note($sformatf("held_request: %0d trials, %0d held accesses, holds of %0d to %0d reg_clk cycles, %0d of %0d lengths met",
                   trials, held, low, high, lengths, HOLD_MAX - HOLD_MIN + 1));
    if (held_faults > 0)
      fail($sformatf("held_request: acknowledge not held in %0d of %0d held accesses", held_faults, held));
  endtask

  // ------------------------------------------------------------------------
  //  Main
  // ------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "status_write";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("groups=%d", groups_arg));
    void'($value$plusargs("max_errors=%d", max_errors));
    rng = rng ^ (32'(seed) * 32'h9E37_79B9);
    if (rng == 0) rng = 32'h1;
    void'($value$plusargs("watchdog_us=%f", watchdog));
    watchdog = watchdog * 1000.0;
    if (trials < 1) trials = 1;
  end

  initial begin
    #(10.0);
    #(watchdog);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog));
    finish_bench();
  end

  initial begin
    #(5.0);
    power_up();
    read_id();
    if (test_name == "status_write") run_status_write();
    else if (test_name == "status_read") run_status_read();
    else if (test_name == "core_then_port") run_later(1'b1, 1'b0, "later port reset");
    else if (test_name == "port_then_core") run_later(1'b0, 1'b0, "later core reset");
    else if (test_name == "both_clear") begin
      run_later(1'b1, 1'b1, "");
      run_later(1'b0, 1'b1, "");
    end else if (test_name == "held_request") run_held();
    else fail($sformatf("unknown test %s", test_name));
    rd_expect(A_ID, id_value, "ID at the end");
    finish_bench();
  end

endmodule
