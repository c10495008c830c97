// ==========================================================================
//  snipefly_collide_tb.sv : register writes that meet decode events
// ==========================================================================

`timescale 1ns/1ps

module snipefly_collide_tb;

  // ------------------------------------------------------------------------
  //  Sizes, addresses and fields
  // ------------------------------------------------------------------------

  localparam int STEPS      = 48;
  localparam int LINES      = 40;
  localparam int BEATS      = 480;
  localparam int SLOTS      = 2;
  localparam int GAIN       = 2;
  localparam int POSITIONS  = 4;
  localparam int MAX_POINTS = 40;

  // Decode latency allowed beyond the array time (Snipefly-TDEC block
  // interface, section 3.4), used as the reach of a word's update from its
  // delta word
  localparam int REACH = 220;

  localparam logic [9:0] A_ID         = 10'h000;
  localparam logic [9:0] A_CTRL       = 10'h001;
  localparam logic [9:0] A_THRESH     = 10'h002;
  localparam logic [9:0] A_CLIP_COUNT = 10'h00B;
  localparam logic [9:0] A_SET_SHIFT  = 10'h010;
  localparam logic [9:0] A_COEF_ADDR  = 10'h020;
  localparam logic [9:0] A_COEF_LO    = 10'h021;
  localparam logic [9:0] A_COEF_HI    = 10'h022;
  localparam logic [9:0] A_BASE_ADDR  = 10'h024;
  localparam logic [9:0] A_BASE_LO    = 10'h025;
  localparam logic [9:0] A_BASE_HI    = 10'h026;
  localparam logic [9:0] A_ORDER      = 10'h200;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_UPDATE = 32'h2;

  // LEVEL 0xFFFF and SHIFT 2 update every word while UPDATE is set
  localparam logic [31:0] THRESH_ALL   = 32'h0002_FFFF;
  localparam int          UPDATE_LEVEL = 16'hFFFF;
  localparam int          UPDATE_SHIFT = 2;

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
  logic        dlt_ready    = 1'b0;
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

  // Inputs are driven and outputs sampled at falling edges. At the falling
  // edge after rising edge k, cycle reads k. reg_clk runs at exactly three
  // clk periods, so both clocks meet at the same phase at every reg_clk edge
  // and a scan started from idle at such an edge repeats to the cycle.
  real    clk_period = 7.692;
  real    reg_period = 23.076;
  longint cycle      = 0;
  longint clk_falls  = 0;
  longint reg_falls  = 0;
  real    reg_edge   = -1.0;
  real    clk_fall   = -1.0;
  real    reg_fall   = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    reg_period = 3.0 * clk_period;
    #(1.0);
    forever begin
      cycle = cycle + 1;
      clk = 1'b1;
      #(clk_period / 2.0);
      clk_falls = clk_falls + 1;
      clk_fall = $realtime;
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #(3.3);
    forever begin
      reg_edge = $realtime;
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_falls = reg_falls + 1;
      reg_fall = $realtime;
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

  function automatic bit near_edge(input real rise, input real period);
    real phase;
    phase = $realtime - rise;
    while (phase >= period / 2.0) phase = phase - period / 2.0;
    return (phase < 0.05) || (period / 2.0 - phase < 0.05);
  endfunction

  // ------------------------------------------------------------------------
  //  Run control and reporting
  // ------------------------------------------------------------------------

  string       test_name  = "";
  int          seed       = 1;
  int          errors     = 0;
  int          max_errors = 40;
  logic [31:0] rng        = 32'h2545_F491;
  real         watchdog   = 5000.0;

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
  //  Configuration read from the block
  // ------------------------------------------------------------------------

  int groups        = 4;
  int banks         = 8;
  int set_words     = 72;
  int decode_cycles = 2880;

  // ------------------------------------------------------------------------
  //  Register port
  // ------------------------------------------------------------------------

  int     ack_limit     = 40;
  longint request_cycle = 0;
  longint ack_cycle     = 0;

  // Four-phase transfer. request_cycle and ack_cycle bracket the clk cycle
  // in which the block performs the access.
  task automatic reg_xfer(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int waited;
    if ($realtime != reg_fall && near_edge(reg_edge, reg_period))
      reg_next();
    rp_req   = 1'b1;
    rp_we    = write;
    rp_addr  = addr;
    rp_wdata = wdata;
    request_cycle = cycle;
    waited = 0;
    do begin
      reg_next();
      waited++;
      if (waited > ack_limit) begin
        fail($sformatf("no rp_ack within %0d reg_clk cycles (address %h)", ack_limit, addr));
        finish_bench();
      end
    end while (rp_ack !== 1'b1);
    ack_cycle = cycle;
    rdata = rp_rdata;
    rp_req = 1'b0;
    waited = 0;
    do begin
      reg_next();
      waited++;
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
  logic [31:0] port_result = 32'h0;
  int          port_posted = 0;
  int          port_served = 0;

  initial forever begin
    logic [31:0] data;
    wait (port_served != port_posted);
    reg_xfer(port_write, port_addr, port_data, data);
    port_result = data;
    port_served = port_posted;
  end

  task automatic port_call(input bit write, input logic [9:0] addr, input logic [31:0] data);
    port_write = write;
    port_addr = addr;
    port_data = data;
    port_posted++;
    wait (port_served == port_posted);
  endtask

  task automatic wr(input logic [9:0] addr, input logic [31:0] data);
    port_call(1'b1, addr, data);
  endtask

  task automatic rd(input logic [9:0] addr, output logic [31:0] data);
    port_call(1'b0, addr, 32'h0);
    data = port_result;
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

  logic [63:0] raw [0:SLOTS*BEATS-1];

  task automatic clk_align();
    if ($realtime != clk_fall)
      clk_next();
  endtask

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

  // Set 0 and order table 0, with junk in every bit that the header ignores
  function automatic logic [63:0] header();
    logic [63:0] word;
    word = {rand32(), rand32()};
    word[3:0] = 4'h0;
    word[11:8] = 4'h0;
    return word;
  endfunction

  int     afe_slot   = 0;
  longint afe_start  = 0;
  bit     afe_busy   = 1'b0;
  int     afe_posted = 0;
  int     afe_served = 0;

  // One scan from raw slot afe_slot, its header at cycle afe_start and the
  // samples back to back
  initial forever begin
    wait (afe_served != afe_posted);
    clk_align();
    while (cycle < afe_start) clk_next();
    afe_beat(1'b1, header());
    for (int n = 0; n < BEATS; n++)
      afe_beat(1'b0, raw[afe_slot*BEATS + n]);
    afe_busy = 1'b0;
    afe_served = afe_posted;
  end

  task automatic afe_background(input int slot, input longint start);
    afe_slot = slot;
    afe_start = start;
    afe_busy = 1'b1;
    afe_posted++;
  endtask

  // ------------------------------------------------------------------------
  //  Delta stream
  // ------------------------------------------------------------------------

  // Words and the edges that transferred them
  logic [63:0] got_word  [0:BEATS-1];
  longint      got_cycle [0:BEATS-1];
  int          taken    = 0;
  bit          ready_on = 1'b0;

  always @(negedge clk) begin
    dlt_ready = ready_on;
    if (rst_n === 1'b1 && dlt_valid === 1'b1 && ready_on) begin
      if (taken >= BEATS)
        fail("delta word beyond the 480 words of the scan sent");
      else begin
        got_word[taken] = dlt_data;
        got_cycle[taken] = cycle + 1;
        if (dlt_last !== (taken == BEATS - 1))
          fail($sformatf("dlt_last is %b on word %0d", dlt_last, taken));
        taken++;
      end
    end
  end

  task automatic scan_wait(input string what);
    longint deadline;
    wait (!afe_busy);
    deadline = cycle + decode_cycles + 2000;
    while (taken < BEATS && cycle < deadline) clk_next();
    if (taken < BEATS)
      fail($sformatf("%s: %0d of 480 delta words within %0d cycles of the last sample", what, taken,
                     decode_cycles + 2000));
    clk_wait(20);
  endtask

  // ------------------------------------------------------------------------
  //  Reference arithmetic
  // ------------------------------------------------------------------------

  // Set 0 holds GAIN on its diagonal and order table 0 is the identity, so
  // output i of line r is GAIN times the sample of line r at step i.
  function automatic int sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int lane(input logic [63:0] word, input int k);
    logic signed [15:0] value;
    value = word[16*k +: 16];
    return int'(value);
  endfunction

  function automatic int sample(input int slot, input int step, input int line);
    return lane(raw[slot*BEATS + step*10 + line/4], line % 4);
  endfunction

  function automatic longint product(input int slot, input int word, input int k);
    return longint'(GAIN) * longint'(sample(slot, 4 * (word % 12) + k, word / 12));
  endfunction

  function automatic logic [63:0] delta_word(input int slot, input int word, input logic [63:0] base);
    logic [63:0] value;
    for (int k = 0; k < 4; k++)
      value[16*k +: 16] = 16'(sat16(longint'(sat16(product(slot, word, k))) - longint'(lane(base, k))));
    return value;
  endfunction

  function automatic logic [63:0] updated_word(input int slot, input int word, input logic [63:0] base,
                                               input bit update);
    logic [63:0] value;
    int d;
    int magnitude;
    value = base;
    for (int k = 0; k < 4; k++) begin
      d = sat16(product(slot, word, k)) - lane(base, k);
      magnitude = (d < 0) ? -d : d;
      if (update && magnitude < UPDATE_LEVEL)
        value[16*k +: 16] = 16'(lane(base, k) + (d >>> UPDATE_SHIFT));
    end
    return value;
  endfunction

  function automatic int clipped_outputs(input int slot);
    longint value;
    int count;
    count = 0;
    for (int word = 0; word < BEATS; word++)
      for (int k = 0; k < 4; k++) begin
        value = product(slot, word, k);
        if (value > 32767 || value < -32768) count++;
      end
    return count;
  endfunction

  function automatic void fill_slot(input int slot, input int amplitude);
    for (int n = 0; n < BEATS; n++)
      for (int k = 0; k < 4; k++)
        raw[slot*BEATS + n][16*k +: 16] = 16'(rand_below(2 * amplitude + 1) - amplitude);
  endfunction

  function automatic void set_sample(input int slot, input int step, input int line, input int value);
    raw[slot*BEATS + step*10 + line/4][16*(line % 4) +: 16] = 16'(value);
  endfunction

  // ------------------------------------------------------------------------
  //  Loading the block
  // ------------------------------------------------------------------------

  logic [63:0] base_mem [0:BEATS-1];

  // Bank word a of bank q holds row i = p G + g, columns 8c + 4(q mod 2) + k
  function automatic logic [63:0] coef_word(input int bank, input int offset);
    logic [63:0] word;
    int i;
    int j;
    i = (offset / 6) * groups + bank / 2;
    j = 8 * (offset % 6) + 4 * (bank % 2);
    word = 64'h0;
    for (int k = 0; k < 4; k++)
      if (j + k == i) word[16*k +: 16] = 16'(GAIN);
    return word;
  endfunction

  task automatic load_block();
    logic [63:0] word;
    for (int bank = 0; bank < banks; bank++) begin
      wr(A_COEF_ADDR, bank << 9);
      for (int offset = 0; offset < set_words; offset++) begin
        word = coef_word(bank, offset);
        wr(A_COEF_LO, word[31:0]);
        wr(A_COEF_HI, word[63:32]);
      end
    end
    wr(A_SET_SHIFT, 32'h0);
    for (int j = 0; j < STEPS; j++)
      wr(A_ORDER + j, j);
  endtask

  task automatic write_baseline();
    wr(A_BASE_ADDR, 32'h0);
    for (int w = 0; w < BEATS; w++) begin
      wr(A_BASE_LO, base_mem[w][31:0]);
      wr(A_BASE_HI, base_mem[w][63:32]);
    end
  endtask

  task automatic check_deltas(input int slot, input string what);
    int wrong;
    logic [63:0] want;
    wrong = 0;
    for (int w = 0; w < taken; w++) begin
      want = delta_word(slot, w, base_mem[w]);
      if (got_word[w] !== want) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: delta word %0d (line %0d) %h, expected %h", what, w, w / 12, got_word[w], want));
      end
    end
    if (wrong > 4) fail($sformatf("%s: %0d delta words wrong", what, wrong));
  endtask

  // ------------------------------------------------------------------------
  //  Power-up and identity
  // ------------------------------------------------------------------------

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(20.0);
    live = 1'b1;
    #(140.0);
    @(negedge reg_clk);
    #(1.3);
    reg_rst_n = 1'b1;
    @(negedge clk);
    #(0.7);
    rst_n = 1'b1;
    ready_on = 1'b1;
    repeat (8) reg_next();
    armed = 1'b1;
  endtask

  task automatic read_id();
    logic [31:0] data;
    rd(A_ID, data);
    groups = int'(data[3:0]);
    if (data[31:16] !== 16'h5F1D || data[7:4] !== 4'h2)
      fail($sformatf("ID reads %h, expected 5F1D in bits 31:16 and REVISION 2", data));
    if (groups < 2 || groups > 4) begin
      fail($sformatf("ID reports %0d groups", groups));
      finish_bench();
    end
    banks = 2 * groups;
    set_words = 288 / groups;
    decode_cycles = 11520 / groups;
    $display("FIGURE groups %0d", groups);
  endtask

  // ========================================================================
  //  Run: CTRL.UPDATE written during a scan's baseline updates
  // ========================================================================

  // Each word takes the UPDATE value of its own update cycle, and the write
  // is performed somewhere between its request and its acknowledge. The
  // ports time a word's update only through its delta word, so a word whose
  // delta word left within REACH cycles of the open request is judged by
  // order alone: whole under one setting, with old words before new ones.
  // Every other word is pinned to the setting on its side of the request.

  logic [63:0] word_old [0:BEATS-1];
  logic [63:0] word_new [0:BEATS-1];

  task automatic update_point(input bit old_update, input int offset, input int delay, input bit verbose,
                              output int split, output int pinned);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] word;
    logic [63:0] other;
    longint      request;
    longint      acknowledge;
    int          first;
    int          last;
    int          from;
    int          to;
    int          same;
    int          wrong;
    bit          is_old;
    bit          is_new;
    string       what;
    what = $sformatf("UPDATE %0d to %0d at reg_clk offset %0d, header delay %0d", old_update, !old_update, offset,
                     delay);
    split = -1;
    pinned = 0;

    // Scan with the write placed in its decode
    wr(A_CTRL, CTRL_ENABLE | (old_update ? CTRL_UPDATE : 32'h0));
    fill_slot(0, 3000);
    same = 0;
    for (int w = 0; w < BEATS; w++) begin
      word_old[w] = updated_word(0, w, base_mem[w], old_update);
      word_new[w] = updated_word(0, w, base_mem[w], !old_update);
      if (word_old[w] === word_new[w]) same++;
    end
    taken = 0;
    reg_next();
    afe_background(0, cycle + 2 + delay);
    repeat (offset) reg_next();
    wr(A_CTRL, CTRL_ENABLE | (old_update ? 32'h0 : CTRL_UPDATE));
    request = request_cycle;
    acknowledge = ack_cycle;
    scan_wait(what);
    if (taken < BEATS) return;

    // Deltas come from the baseline before the scan, whatever UPDATE is
    check_deltas(0, what);
    if (acknowledge >= got_cycle[BEATS - 1] || request <= got_cycle[0]) begin
      fail($sformatf("%s: the write (clk %0d to %0d) fell outside the delta words (clk %0d to %0d)", what,
                     request, acknowledge, got_cycle[0], got_cycle[BEATS - 1]));
      return;
    end

    rd_expect(A_CTRL, CTRL_ENABLE | (old_update ? 32'h0 : CTRL_UPDATE), {what, ": CTRL"});

    // Words within reach of the open request
    first = BEATS;
    last = -1;
    for (int w = 0; w < BEATS; w++)
      if (got_cycle[w] >= request - REACH && got_cycle[w] <= acknowledge + REACH) begin
        if (w < first) first = w;
        last = w;
      end
    if (last < 0) begin
      fail($sformatf("%s: no delta word within %0d cycles of the write", what, REACH));
      return;
    end

    // Window reads from one word before that band to one after it
    from = (first > 0) ? first - 1 : 0;
    to = (last < BEATS - 1) ? last + 1 : BEATS - 1;
    wrong = 0;
    wr(A_BASE_ADDR, from);
    for (int w = from; w <= to; w++) begin
      rd(A_BASE_LO, low);
      rd(A_BASE_HI, high);
      word = {high, low};
      is_old = (word === word_old[w]);
      is_new = (word === word_new[w]);
      if (!is_old && !is_new) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: baseline word %0d reads %h, %h with UPDATE %0d or %h with UPDATE %0d", what, w,
                         word, word_old[w], old_update, word_new[w], !old_update));
      end else if (is_new && !is_old && split < 0) begin
        split = w;
      end else if (is_old && !is_new && split >= 0) begin
        fail($sformatf("%s: baseline word %0d took the old setting after word %0d had taken the new one", what,
                       w, split));
      end
      if (w < first && !is_old)
        fail($sformatf("%s: baseline word %0d took the new setting, but its delta word left at clk %0d, more than %0d cycles before the request at clk %0d",
                       what, w, got_cycle[w], REACH, request));
      if (w > last && !is_new)
        fail($sformatf("%s: baseline word %0d kept the old setting, but its delta word left at clk %0d, more than %0d cycles after the acknowledge at clk %0d",
                       what, w, got_cycle[w], REACH, acknowledge));
    end
    if (split < 0) split = to + 1;
    if (split <= 0 || split >= BEATS)
      fail($sformatf("%s: new setting first used at word %0d, not inside the scan", what, split));
    for (int w = 0; w < BEATS; w++)
      base_mem[w] = (w < split) ? word_old[w] : word_new[w];

    // A scan without update reads every baseline word through its delta
    wr(A_CTRL, CTRL_ENABLE);
    fill_slot(1, 3000);
    taken = 0;
    clk_next();
    afe_background(1, cycle);
    scan_wait({what, ", next scan"});
    wrong = 0;
    for (int w = 0; w < taken; w++) begin
      if (got_word[w] !== delta_word(1, w, base_mem[w])) begin
        wrong++;
        other = (w < split) ? word_new[w] : word_old[w];
        if (wrong > 4) continue;
        if (got_word[w] === delta_word(1, w, other))
          fail($sformatf("%s: next scan shows baseline word %0d under UPDATE %0d, expected %0d (new setting from word %0d, delta word left at clk %0d, write open from clk %0d to %0d)",
                         what, w, (w < split) ? !old_update : old_update, (w < split) ? old_update : !old_update,
                         split, got_cycle[w], request, acknowledge));
        else
          fail($sformatf("%s: next scan, delta word %0d %h, expected %h", what, w, got_word[w],
                         delta_word(1, w, base_mem[w])));
      end
    end
    if (wrong > 4) fail($sformatf("%s: next scan, %0d delta words wrong", what, wrong));

    pinned = BEATS - (last - first + 1);
    if (verbose)
      note($sformatf("%s: write open from clk %0d to %0d, new setting from word %0d; %0d words judged, %0d pinned to one setting and %0d within reach of the write judged by order alone (%0d give one word under both)",
                     what, request, acknowledge, split, BEATS, pinned, BEATS - pinned, same));
  endtask

  // Positions lie a fifth of the decode apart, each seven reg_clk cycles
  // further into its line than the one before, so that the writes fall at
  // different words of a line. A fine sweep then delays the header by one
  // clk cycle at a time over one word's time (24 / G cycles), so that the
  // write meets every cycle between two word updates and a word split
  // between the settings would show, and alternates the direction.
  task automatic run_update();
    int offset [0:POSITIONS-1];
    int split_off [0:POSITIONS-1];
    int split_on [0:POSITIONS-1];
    int split [0:12];
    int pinned;
    int fewest;
    int middle;
    int points;
    string line;
    load_block();
    for (int w = 0; w < BEATS; w++)
      for (int k = 0; k < 4; k++)
        base_mem[w][16*k +: 16] = 16'(rand_below(4001) - 2000);
    write_baseline();
    wr(A_THRESH, THRESH_ALL);

    // Positions across the scan
    for (int p = 0; p < POSITIONS; p++) begin
      offset[p] = (BEATS + (p + 1) * decode_cycles / 5) / 3 + 7 * p;
      update_point(1'b1, offset[p], 0, 1'b1, split_off[p], pinned);
      update_point(1'b0, offset[p], 0, 1'b1, split_on[p], pinned);
      if (split_on[p] != split_off[p])
        fail($sformatf("writes at reg_clk offset %0d: UPDATE 1 to 0 took effect from word %0d, 0 to 1 from word %0d",
                       offset[p], split_off[p], split_on[p]));
    end
    for (int p = 1; p < POSITIONS; p++)
      if (split_off[p] <= split_off[p - 1] || split_on[p] <= split_on[p - 1])
        fail($sformatf("new setting from word %0d and %0d at reg_clk offset %0d, not later than %0d and %0d at %0d",
                       split_off[p], split_on[p], offset[p], split_off[p - 1], split_on[p - 1], offset[p - 1]));

    // Fine sweep in mid-scan
    middle = (BEATS + decode_cycles / 2) / 3;
    points = 24 / groups + 1;
    fewest = BEATS;
    line = "";
    for (int d = 0; d < points; d++) begin
      update_point(d % 2 == 0, middle, d, 1'b0, split[d], pinned);
      if (pinned < fewest) fewest = pinned;
      line = {line, $sformatf(" %0d", split[d])};
    end
    note($sformatf("UPDATE written at reg_clk offset %0d, header delays 0 to %0d: new setting from word%s; at least %0d of 480 words pinned to one setting at each delay",
                   middle, points - 1, line, fewest));
    for (int d = 1; d < points; d++)
      if (split[d] > split[d - 1])
        fail($sformatf("UPDATE: new setting from word %0d at header delay %0d, then %0d with the write one clk cycle earlier",
                       split[d - 1], d - 1, split[d]));
    if (split[0] == split[points - 1])
      fail($sformatf("UPDATE: the fine sweep stayed at word %0d over %0d clk cycles and met no word update",
                     split[0], points - 1));
  endtask

  // ========================================================================
  //  Run: CLIP_COUNT written in a cycle with several clips
  // ========================================================================

  // The last line of the scan clips all G outputs of one batch, so G groups
  // saturate in one cycle, and the first output of the next batch. A read
  // returns the count one cycle before the cycle in which a write at the
  // same point is performed, so with R(p) the count read at point p and W(p)
  // the count left after the scan by a write at point p, W(p) + R(p + 1)
  // is the scan's total at every point, and R(p + 2) - R(p + 1) is the
  // increment of the write's cycle at point p.

  int clip_batch = 0;
  int clip_total = 0;

  function automatic void make_clip_slot(input int slot);
    int first;
    fill_slot(slot, 1000);
    first = clip_batch * groups;
    for (int g = 0; g < groups; g++)
      set_sample(slot, first + g, LINES - 1, (g % 2 == 0) ? 20000 : -20000);
    set_sample(slot, first + groups, LINES - 1, 20000);
  endfunction

  // One scan from idle, its header `delay` clk cycles after a reg_clk edge
  // and one CLIP_COUNT access rising `offset` reg_clk cycles after it
  task automatic clip_point(input bit write, input int offset, input int delay, output logic [31:0] value);
    string what;
    what = $sformatf("CLIP_COUNT %s at offset %0d, delay %0d", write ? "write" : "read", offset, delay);
    wr(A_CLIP_COUNT, 32'h0);
    taken = 0;
    reg_next();
    afe_background(0, cycle + 2 + delay);
    repeat (offset) reg_next();
    if (write) wr(A_CLIP_COUNT, rand32());
    else rd(A_CLIP_COUNT, value);
    scan_wait(what);
    check_deltas(0, what);
    if (write) rd(A_CLIP_COUNT, value);
  endtask

  function automatic string count_list(input logic [31:0] values [0:MAX_POINTS], input int count);
    string line;
    line = "";
    for (int p = 0; p < count; p++) line = {line, $sformatf(" %0d", values[p])};
    return line;
  endfunction

  task automatic run_clips();
    logic [31:0] value;
    logic [31:0] reads [0:MAX_POINTS];
    logic [31:0] writes [0:MAX_POINTS];
    longint base;
    int first;
    int last;
    int offset;
    int turn;
    int points;
    int increment;
    int multiple;
    int single;
    int largest;

    load_block();
    for (int w = 0; w < BEATS; w++) base_mem[w] = 64'h0;
    write_baseline();
    wr(A_THRESH, 32'h0);
    wr(A_CTRL, CTRL_ENABLE);
    clip_batch = STEPS / groups / 2;
    make_clip_slot(0);
    clip_total = clipped_outputs(0);
    if (clip_total != groups + 1)
      fail($sformatf("the clip scan clips %0d outputs, expected G + 1 = %0d", clip_total, groups + 1));

    // Whole scan with a cleared count
    wr(A_CLIP_COUNT, 32'h0);
    taken = 0;
    clk_next();
    afe_background(0, cycle);
    scan_wait("clip scan");
    check_deltas(0, "clip scan");
    rd_expect(A_CLIP_COUNT, clip_total, "CLIP_COUNT after the clip scan");

    // Rough time of the clips from back-to-back reads
    wr(A_CLIP_COUNT, 32'h0);
    taken = 0;
    reg_next();
    base = reg_falls;
    afe_background(0, cycle + 2);
    repeat ((decode_cycles + BEATS) / 3 - 60) reg_next();
    first = -1;
    last = -1;
    while (last < 0 && reg_falls - base < (decode_cycles + BEATS) / 3 + 200) begin
      offset = int'(reg_falls - base);
      rd(A_CLIP_COUNT, value);
      if (value != 0) last = offset;
      else first = offset;
    end
    scan_wait("back-to-back reads");
    if (first < 0 || last < 0) begin
      fail("CLIP_COUNT did not turn between back-to-back reads");
      return;
    end

    // First reg_clk offset at which a read counts a clip
    turn = -1;
    for (int k = first + 1; k <= last && turn < 0; k++) begin
      clip_point(1'b0, k, 0, value);
      if (value != 0) turn = k;
    end
    if (turn < 0) begin
      fail($sformatf("no CLIP_COUNT read between offsets %0d and %0d counted a clip", first + 1, last));
      return;
    end

    // Point p lies 3 (turn - 1) - 2 + p clk cycles after the header. Points
    // go on until a write leaves 0 and a read finds the whole scan.
    points = -1;
    for (int p = 0; p < MAX_POINTS && points < 0; p++) begin
      clip_point(1'b0, turn - 1 + p / 3, 2 - p % 3, reads[p]);
      clip_point(1'b1, turn - 1 + p / 3, 2 - p % 3, writes[p]);
      if (writes[p] == 0 && reads[p] == clip_total) points = p + 1;
    end
    if (points < 0) begin
      fail($sformatf("%0d points did not pass the clips", MAX_POINTS));
      return;
    end
    clip_point(1'b0, turn - 1 + points / 3, 2 - points % 3, reads[points]);
    note($sformatf("CLIP_COUNT read at points 0 to %0d:%s", points, count_list(reads, points + 1)));
    note($sformatf("CLIP_COUNT after a write at points 0 to %0d:%s", points - 1, count_list(writes, points)));

    // Judgement
    if (reads[0] != 0 || writes[0] != clip_total)
      fail($sformatf("point 0 is not before the clips: read %0d, write left %0d", reads[0], writes[0]));
    for (int p = 0; p < points; p++) begin
      if (reads[p + 1] < reads[p])
        fail($sformatf("CLIP_COUNT read %0d at point %0d and %0d at point %0d", reads[p], p, reads[p + 1], p + 1));
      if (p > 0 && writes[p] > writes[p - 1])
        fail($sformatf("a write at point %0d left %0d and one at point %0d left %0d", p - 1, writes[p - 1], p,
                       writes[p]));
      if (writes[p] + reads[p + 1] != clip_total)
        fail($sformatf("a write at point %0d left %0d and a read at point %0d found %0d, together %0d where the scan clips %0d: the write lost %0d clips of its own cycle",
                       p, writes[p], p + 1, reads[p + 1], writes[p] + reads[p + 1], clip_total,
                       clip_total - writes[p] - reads[p + 1]));
    end
    multiple = 0;
    single = 0;
    largest = 0;
    for (int p = 0; p + 1 < points; p++) begin
      increment = int'(reads[p + 2] - reads[p + 1]);
      if (increment > 1) multiple++;
      if (increment == 1) single++;
      if (increment > largest) largest = increment;
      if (increment > 0)
        note($sformatf("CLIP_COUNT write at point %0d met a cycle with a clip increment of %0d and kept %0d", p,
                       increment, int'(writes[p] - writes[p + 1])));
    end
    note($sformatf("CLIP_COUNT: writes met a cycle with more than one clip at %0d of %0d points (largest increment %0d), a cycle with one clip at %0d",
                   multiple, points, largest, single));
    if (multiple == 0) fail("no CLIP_COUNT write met a cycle with more than one clip");
  endtask

  // ------------------------------------------------------------------------
  //  Main
  // ------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "update";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    rng = rng ^ (32'(seed) * 32'h9E37_79B9);
    if (rng == 0) rng = 32'h1;
    void'($value$plusargs("watchdog_us=%f", watchdog));
    watchdog = watchdog * 1000.0;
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
    if (test_name == "update") run_update();
    else if (test_name == "clips") run_clips();
    else fail($sformatf("unknown test %s", test_name));
    clk_wait(50);
    if (taken != 0 && taken != BEATS) fail($sformatf("%0d delta words of an unfinished scan", taken));
    finish_bench();
  end

endmodule
