// ==========================================================================
//  snipefly_tb.sv : self-checking top-level testbench of snipefly
// ==========================================================================

`timescale 1ns/1ps

module snipefly_tb;

  // ------------------------------------------------------------------------
  //  Sizes, addresses and fields
  // ------------------------------------------------------------------------

  localparam int STEPS      = 48;
  localparam int LINES      = 40;
  localparam int BEATS      = 480;
  localparam int FILE_SCANS = 32;
  localparam int GEN_SLOTS  = 4;
  localparam int RAW_SLOTS  = FILE_SCANS + GEN_SLOTS;
  localparam int FILE_SETS  = 7;
  localparam int SET_SIZE   = STEPS * STEPS;
  localparam int QUEUE      = 64;

  localparam logic [9:0] A_ID         = 10'h000;
  localparam logic [9:0] A_CTRL       = 10'h001;
  localparam logic [9:0] A_THRESH     = 10'h002;
  localparam logic [9:0] A_STATUS     = 10'h003;
  localparam logic [9:0] A_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] A_SCAN_COUNT = 10'h005;
  localparam logic [9:0] A_OVERRUNS   = 10'h006;
  localparam logic [9:0] A_BAD_COUNT  = 10'h007;
  localparam logic [9:0] A_TRUNC      = 10'h008;
  localparam logic [9:0] A_COEF_BUSY  = 10'h009;
  localparam logic [9:0] A_COEF_SPAN  = 10'h00A;
  localparam logic [9:0] A_SET_SHIFT  = 10'h010;
  localparam logic [9:0] A_COEF_ADDR  = 10'h020;
  localparam logic [9:0] A_COEF_LO    = 10'h021;
  localparam logic [9:0] A_COEF_HI    = 10'h022;
  localparam logic [9:0] A_BASE_ADDR  = 10'h024;
  localparam logic [9:0] A_BASE_LO    = 10'h025;
  localparam logic [9:0] A_BASE_HI    = 10'h026;
  localparam logic [9:0] A_ORDER      = 10'h200;

  localparam int S_OVERRUN    = 0;
  localparam int S_BAD_HEADER = 1;
  localparam int S_TRUNCATED  = 2;
  localparam int S_STRAY      = 3;
  localparam int S_REJECTED   = 4;
  localparam int S_PORT_ABORT = 5;
  localparam int S_DECODING   = 8;
  localparam int S_RAW0_BUSY  = 9;
  localparam int S_RAW1_BUSY  = 10;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_UPDATE = 32'h2;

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
  //  Run control and reporting
  // ------------------------------------------------------------------------

  string       test_name  = "";
  int          seed       = 1;
  int          errors     = 0;
  int          max_errors = 40;
  logic [31:0] rng        = 32'h2545_F491;
  real         watchdog   = 6000.0;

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

  // ------------------------------------------------------------------------
  //  Clocks
  // ------------------------------------------------------------------------

  // The bench drives every input and samples every output at falling edges,
  // half a period away from the rising edges on which the block works. The
  // simulators then agree however they order processes within a time step.
  // At the falling edge after rising edge k, cycle reads k, and a value
  // driven there is sampled by the block at rising edge k + 1.

  real    clk_period = 7.692;
  real    reg_period = 20.0;
  longint cycle      = 0;
  longint reg_cycle  = 0;
  longint clk_falls  = 0;
  longint reg_falls  = 0;
  real    clk_edge   = -1.0;
  real    reg_edge   = -1.0;
  real    clk_fall   = -1.0;
  real    reg_fall   = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #(1.0);
    forever begin
      cycle = cycle + 1;
      clk_edge = $realtime;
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
      reg_cycle = reg_cycle + 1;
      reg_edge = $realtime;
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_falls = reg_falls + 1;
      reg_fall = $realtime;
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  // Waits that count edges, so that a process woken within the time step of
  // an edge by something else never takes that edge for a new one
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

  function automatic bit near_edge(input real rise, input real period);
    real phase;
    phase = $realtime - rise;
    while (phase >= period / 2.0) phase = phase - period / 2.0;
    return (phase < 0.05) || (period / 2.0 - phase < 0.05);
  endfunction

  // Moves a reset edge off every clock edge, so that no check or register
  // meets the reset and a clock edge in one time step.
  task automatic off_edge();
    while (near_edge(clk_edge, clk_period) || near_edge(reg_edge, reg_period)) #(0.1);
  endtask

  // ------------------------------------------------------------------------
  //  Configuration read from the block
  // ------------------------------------------------------------------------

  // Loop bounds kept in variables, so that the simulator compiles the
  // arithmetic loops as loops instead of unrolling them.
  int steps         = 0;
  int lines         = 0;
  int table_size    = 0;

  int groups        = 4;
  int max_sets      = 7;
  int banks         = 8;
  int set_words     = 72;
  int decode_cycles = 2880;
  logic [31:0] id_value;

  // ------------------------------------------------------------------------
  //  Test data
  // ------------------------------------------------------------------------

  // The top bit of each entry marks a line that the file did not provide.
  logic [16:0] coef_file  [0:FILE_SETS*SET_SIZE-1];
  logic [16:0] shift_file [0:7];
  logic [16:0] order_file [0:8*STEPS-1];
  logic [16:0] panel_file [0:LINES*STEPS-1];
  logic [16:0] hdr_file   [0:FILE_SCANS-1];
  logic [24:0] cfg_file   [0:FILE_SCANS-1];
  logic [64:0] raw_mem    [0:RAW_SLOTS*BEATS-1];
  logic [64:0] base_file  [0:BEATS-1];
  logic [64:0] exp_file   [0:FILE_SCANS*BEATS-1];

  string scenario        = "";
  int    scan_count      = 0;
  int    cfg_count       = 0;
  int    sets_in_file    = 0;
  bit    scenario_static = 1'b1;

  // ------------------------------------------------------------------------
  //  Block state as the bench expects it
  // ------------------------------------------------------------------------

  logic [31:0] ctrl_reg      = 32'h0;
  logic [31:0] thresh_reg    = 32'h0;
  logic [31:0] irq_reg       = 32'h0;
  int          shift_reg [0:7];
  int          order_reg [0:8*64-1];
  int          coef_bank     = 0;
  int          coef_word     = 0;
  logic [31:0] coef_stage_lo = 32'h0;
  logic [31:0] coef_stage_hi = 32'h0;
  int          base_word     = 0;
  logic [31:0] base_stage_lo = 32'h0;
  logic [31:0] base_stage_hi = 32'h0;
  logic [63:0] coef_mem  [0:8*512-1];
  logic [63:0] base_mem  [0:511];

  function automatic void clear_registers();
    ctrl_reg = 0;
    thresh_reg = 0;
    irq_reg = 0;
    for (int s = 0; s < 8; s++) shift_reg[s] = 0;
    for (int e = 0; e < 8 * 64; e++) order_reg[e] = 0;
    coef_bank = 0;
    coef_word = 0;
    coef_stage_lo = 0;
    coef_stage_hi = 0;
    base_word = 0;
    base_stage_lo = 0;
    base_stage_hi = 0;
  endfunction

  // ------------------------------------------------------------------------
  //  Reference arithmetic
  // ------------------------------------------------------------------------

  int          y_buf   [0:LINES*STEPS-1];
  logic [63:0] exp_buf [0:BEATS-1];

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
    return lane(raw_mem[slot*BEATS + step*10 + line/4][63:0], line % 4);
  endfunction

  function automatic int file_coef(input int set, input int i, input int j);
    logic signed [15:0] value;
    value = coef_file[set*SET_SIZE + i*STEPS + j][15:0];
    return int'(value);
  endfunction

  // Bank word a of bank q holds row i = p G + g, columns 8c + 4(q mod 2) + k.
  function automatic logic [63:0] file_word(input int set, input int bank, input int offset);
    logic [63:0] word;
    int g;
    int i;
    int j;
    g = bank / 2;
    i = (offset / 6) * groups + g;
    j = 8 * (offset % 6) + 4 * (bank % 2);
    for (int k = 0; k < 4; k++)
      word[16*k +: 16] = coef_file[set*SET_SIZE + i*STEPS + j + k][15:0];
    return word;
  endfunction

  function automatic int image_coef(input int slot, input int i, input int j);
    int bank;
    int offset;
    bank = 2 * (i % groups) + (j % 8) / 4;
    offset = slot * set_words + (i / groups) * 6 + j / 8;
    return lane(coef_mem[bank*512 + offset], j % 4);
  endfunction

  // y for every node of a raw scan, through the bench's image of the banks,
  // the set shift and the step-order table
  function automatic void compute_y(input int slot, input int set, input int order);
    int     matrix [0:SET_SIZE-1];
    int     measured [0:STEPS-1];
    int     shift;
    int     step;
    longint half;
    longint acc;
    for (int i = 0; i < steps; i++)
      for (int j = 0; j < steps; j++)
        matrix[i*STEPS + j] = image_coef(set, i, j);
    shift = shift_reg[set];
    half = (shift > 0) ? (64'sd1 <<< (shift - 1)) : 64'sd0;
    for (int r = 0; r < lines; r++) begin
      for (int j = 0; j < steps; j++) begin
        step = order_reg[order*64 + j];
        measured[j] = (step < STEPS) ? sample(slot, step, r) : 0;
      end
      for (int i = 0; i < steps; i++) begin
        acc = 0;
        for (int j = 0; j < steps; j++)
          acc = acc + longint'(matrix[i*STEPS + j]) * longint'(measured[j]);
        y_buf[r*STEPS + i] = sat16((acc + half) >>> shift);
      end
    end
  endfunction

  // Delta words of the scan in y_buf against the baseline image, and the
  // baseline update when commit is set
  function automatic void delta_step(input bit commit);
    int level;
    int k;
    int y;
    int b;
    int d;
    int magnitude;
    int updated;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] out_word;
    level = int'(thresh_reg[15:0]);
    k = int'(thresh_reg[18:16]);
    if (k < 2) k = 2;
    if (k > 6) k = 6;
    for (int w = 0; w < BEATS; w++) begin
      old_word = base_mem[w];
      new_word = old_word;
      for (int n = 0; n < 4; n++) begin
        y = y_buf[(w / 12) * STEPS + (w % 12) * 4 + n];
        b = lane(old_word, n);
        d = y - b;
        magnitude = (d < 0) ? -d : d;
        out_word[16*n +: 16] = 16'(sat16(longint'(d)));
        updated = b;
        if (ctrl_reg[1] && magnitude < level)
          updated = b + (d >>> k);
        new_word[16*n +: 16] = 16'(updated);
      end
      exp_buf[w] = out_word;
      if (commit)
        base_mem[w] = new_word;
    end
  endfunction

  // ------------------------------------------------------------------------
  //  Expected scans, in the order they complete
  // ------------------------------------------------------------------------

  int     q_slot  [0:QUEUE-1];
  int     q_set   [0:QUEUE-1];
  int     q_order [0:QUEUE-1];
  int     q_file  [0:QUEUE-1];
  bit     q_maybe [0:QUEUE-1];
  longint q_done  [0:QUEUE-1];
  int     q_head = 0;
  int     q_tail = 0;

  int     word_index       = 0;
  bit     use_file         = 1'b0;
  bit     file_chain       = 1'b1;
  int     file_next        = 0;
  int     scan_errors      = 0;
  int     delivered        = 0;
  int     dropped          = 0;
  longint drain_max        = 0;
  bit     panel_measure    = 1'b0;
  int     panel_err_max    = 0;
  bit     model_agrees     = 1'b1;

  function automatic void queue_scan(input int slot, input int set, input int order,
                                     input int file_scan, input bit maybe);
    int index;
    index = q_tail % QUEUE;
    q_slot[index]  = slot;
    q_set[index]   = set;
    q_order[index] = order;
    q_file[index]  = file_scan;
    q_maybe[index] = maybe;
    q_done[index]  = cycle;
    q_tail++;
  endfunction

  function automatic bit queue_empty();
    return (q_head == q_tail) && (word_index == 0);
  endfunction

  function automatic void flush_queue();
    q_head = q_tail;
    word_index = 0;
  endfunction

  function automatic bit scan_updates();
    return ctrl_reg[1] && (thresh_reg[15:0] != 0);
  endfunction

  // Chooses the scan that a first delta word belongs to. Where overruns are
  // possible the queue holds candidates, and those passed over were dropped.
  function automatic bit start_scan(input logic [63:0] first);
    int pick;
    int index;
    int computed;
    if (q_head == q_tail) begin
      fail("delta word while no scan is queued");
      return 1'b0;
    end
    pick = q_head;
    computed = -1;
    for (int n = q_head; n < q_tail; n++) begin
      index = n % QUEUE;
      if (!q_maybe[index] && n > q_head) break;
      compute_y(q_slot[index], q_set[index], q_order[index]);
      computed = n;
      delta_step(1'b0);
      if (exp_buf[0] === first) begin
        pick = n;
        break;
      end
      if (!q_maybe[index]) break;
    end
    while (q_head < pick) begin
      dropped++;
      if (scan_updates()) file_chain = 1'b0;
      q_head++;
    end
    index = q_head % QUEUE;
    if (computed != q_head) compute_y(q_slot[index], q_set[index], q_order[index]);
    delta_step(1'b1);
    use_file = (q_file[index] >= 0)
               && (scenario_static || (file_chain && q_file[index] == file_next));
    if (use_file) begin
      for (int w = 0; w < BEATS; w++) begin
        if (model_agrees && exp_buf[w] !== exp_file[q_file[index]*BEATS + w][63:0]) begin
          model_agrees = 1'b0;
          fail($sformatf("bench arithmetic and %s_exp.hex disagree: scan %0d word %0d %h against %h",
                         scenario, q_file[index], w, exp_buf[w],
                         exp_file[q_file[index]*BEATS + w][63:0]));
        end
      end
    end
    if (!use_file && q_file[index] >= 0 && scan_updates()) file_chain = 1'b0;
    scan_errors = 0;
    return 1'b1;
  endfunction

  function automatic void take_delta(input logic [63:0] data, input logic last);
    int index;
    int node;
    int error;
    logic [63:0] want;
    if (word_index == 0)
      if (!start_scan(data)) return;
    index = q_head % QUEUE;
    want = use_file ? exp_file[q_file[index]*BEATS + word_index][63:0] : exp_buf[word_index];
    if (data !== want) begin
      scan_errors++;
      if (scan_errors <= 4)
        fail($sformatf("delta word %0d (line %0d) of scan %0d: got %h, expected %h",
                       word_index, word_index / 12, delivered, data, want));
    end
    if (last !== (word_index == BEATS - 1))
      fail($sformatf("dlt_last is %b on word %0d", last, word_index));
    if (panel_measure) begin
      for (int n = 0; n < 4; n++) begin
        node = (word_index / 12) * STEPS + (word_index % 12) * 4 + n;
        error = lane(data, n) - lane({48'h0, panel_file[node][15:0]}, 0);
        if (error < 0) error = -error;
        if (error > panel_err_max) panel_err_max = error;
      end
    end
    word_index++;
    if (word_index == BEATS) begin
      if (cycle + 1 - q_done[index] > drain_max) drain_max = cycle + 1 - q_done[index];
      if (scan_errors > 4)
        fail($sformatf("scan %0d had %0d wrong delta words", delivered, scan_errors));
      if (q_file[index] >= 0 && use_file) file_next = q_file[index] + 1;
      delivered++;
      q_head++;
      word_index = 0;
    end
  endfunction

  // The ready line is drawn here at each falling edge, and a word that is
  // valid with ready set transfers at the next rising edge.
  int ready_duty = 0;

  always @(negedge clk) begin
    logic ready;
    ready = (ready_duty >= 100) || (ready_duty > 0 && rand_below(100) < ready_duty);
    dlt_ready = ready;
    if (rst_n === 1'b1 && dlt_valid === 1'b1 && ready)
      take_delta(dlt_data, dlt_last);
  end

  // A core reset loses every queued and decoding scan and clears the registers.
  always @(negedge rst_n)
    if (live) begin
      flush_queue();
      clear_registers();
    end

  // ------------------------------------------------------------------------
  //  Feed-through check, in every run
  // ------------------------------------------------------------------------

  logic [96:0] ft_one    = 97'h0;
  logic [96:0] ft_two    = 97'h0;
  int          ft_up     = 0;
  int          ft_mode   = 0;
  int          ft_walk   = 0;
  int          ft_checks = 0;

  // The output at a falling edge holds the word driven two falling edges
  // before. Background traffic sends one word in 16; the feed-through run
  // walks ones and zeros through all 97 bits, then sends random words.
  always @(negedge clk) begin
    logic [96:0] word;
    if (rst_n === 1'b1 && ft_up >= 6) begin
      ft_checks++;
      if ({ft_out_valid, ft_out_data} !== ft_two)
        fail($sformatf("feed-through output %h, expected %h", {ft_out_valid, ft_out_data}, ft_two));
    end
    ft_up = (rst_n === 1'b1) ? ft_up + 1 : 0;
    if (ft_mode == 0) begin
      word = {1'b0, ft_in_data};
      if (cycle % 16 == 0) word = {1'b1, rand32(), rand32(), rand32()};
    end else if (ft_mode == 1) begin
      word = 97'h1 << (ft_walk % 97);
      if ((ft_walk / 97) % 2 == 1) word = ~word;
      ft_walk++;
    end else begin
      word = {rand32(), rand32(), rand32(), rand32()};
    end
    ft_in_valid = word[96];
    ft_in_data  = word[95:0];
    ft_two = ft_one;
    ft_one = word;
  end

  // ------------------------------------------------------------------------
  //  Register port
  // ------------------------------------------------------------------------

  int  port_count  = 0;
  int  ack_limit   = 40;
  bit     xfer_acked  = 1'b0;
  longint xfer_start  = 0;
  longint xfer_ack_at = 0;
  int  xfer_clks   = 0;

  int   xfer_serial = 0;

  always @(negedge rst_n or negedge reg_rst_n)
    if (!rst_n && !reg_rst_n) port_count = 0;

  // Four-phase transfer. The wait counts only edges with both domains out of
  // reset, against the interface's bound of 40 reg_clk cycles.
  task automatic reg_xfer(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int waited;
    longint begun;
    if ($realtime != reg_fall && near_edge(reg_edge, reg_period))
      reg_next();
    rp_req   = 1'b1;
    rp_we    = write;
    rp_addr  = addr;
    rp_wdata = wdata;
    xfer_acked = 1'b0;
    xfer_start = reg_cycle;
    begun = cycle;
    xfer_serial++;
    waited = 0;
    do begin
      reg_next();
      if (rst_n === 1'b1 && reg_rst_n === 1'b1) waited++;
      if (waited > ack_limit) begin
        fail($sformatf("no rp_ack within %0d reg_clk cycles (address %h)", ack_limit, addr));
        finish_bench();
      end
    end while (rp_ack !== 1'b1);
    xfer_acked = 1'b1;
    xfer_ack_at = reg_cycle;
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
    xfer_clks = int'(cycle - begun);
    rp_we    = rand32() % 2;
    rp_addr  = 10'(rand32());
    rp_wdata = rand32();
    port_count++;
  endtask

  function automatic void shadow_write(input logic [9:0] addr, input logic [31:0] data);
    int index;
    if (addr == A_CTRL) ctrl_reg = data & 32'h3;
    if (addr == A_THRESH) thresh_reg = data & 32'h7FFFF;
    if (addr == A_IRQ_ENABLE) irq_reg = data & 32'h3F;
    if (addr >= A_SET_SHIFT && addr < A_SET_SHIFT + 8) shift_reg[addr - A_SET_SHIFT] = int'(data & 32'h1F);
    if (addr == A_COEF_ADDR) begin
      coef_bank = int'(data[11:9]);
      coef_word = int'(data[8:0]);
    end
    if (addr == A_COEF_LO) coef_stage_lo = data;
    if (addr == A_COEF_HI) begin
      if (coef_bank < banks) coef_mem[coef_bank*512 + coef_word] = {data, coef_stage_lo};
      coef_word = (coef_word + 1) % 512;
    end
    if (addr == A_BASE_ADDR) base_word = int'(data[8:0]);
    if (addr == A_BASE_LO) base_stage_lo = data;
    if (addr == A_BASE_HI) begin
      base_mem[base_word] = {data, base_stage_lo};
      base_word = (base_word + 1) % 512;
    end
    if (addr >= A_ORDER) begin
      index = int'(addr - A_ORDER);
      if (index % 64 < STEPS) order_reg[index] = int'(data & 32'h3F);
    end
  endfunction

  // Value that a read should return, for the registers the bench follows
  function automatic logic [31:0] shadow_read(input logic [9:0] addr);
    logic [31:0] value;
    int index;
    value = 32'h0;
    if (addr == A_ID) value = id_value;
    if (addr == A_CTRL) value = ctrl_reg;
    if (addr == A_THRESH) value = thresh_reg;
    if (addr == A_IRQ_ENABLE) value = irq_reg;
    if (addr >= A_SET_SHIFT && addr < A_SET_SHIFT + 8) value = shift_reg[addr - A_SET_SHIFT];
    if (addr == A_COEF_ADDR) value = (coef_bank << 9) | coef_word;
    if (addr == A_COEF_LO) begin
      value = (coef_bank < banks) ? coef_mem[coef_bank*512 + coef_word][31:0] : 32'h0;
      coef_stage_hi = (coef_bank < banks) ? coef_mem[coef_bank*512 + coef_word][63:32] : 32'h0;
    end
    if (addr == A_COEF_HI) begin
      value = coef_stage_hi;
      coef_word = (coef_word + 1) % 512;
    end
    if (addr == A_BASE_ADDR) value = base_word;
    if (addr == A_BASE_LO) begin
      value = base_mem[base_word][31:0];
      base_stage_hi = base_mem[base_word][63:32];
    end
    if (addr == A_BASE_HI) begin
      value = base_stage_hi;
      base_word = (base_word + 1) % 512;
    end
    if (addr >= A_ORDER) begin
      index = int'(addr - A_ORDER);
      if (index % 64 < STEPS) value = order_reg[index];
    end
    return value;
  endfunction

  // ------------------------------------------------------------------------
  //  Register requests
  // ------------------------------------------------------------------------

  // Every access goes through one serving process. The simulator would
  // otherwise copy the whole transfer into each of several hundred call sites.
  localparam int OP_WRITE  = 0;
  localparam int OP_PLAIN  = 1;
  localparam int OP_READ   = 2;
  localparam int OP_CHECK  = 3;
  localparam int OP_EXPECT = 4;

  int          port_op     = 0;
  logic [9:0]  port_addr   = 10'h0;
  logic [31:0] port_data   = 32'h0;
  logic [31:0] port_mask   = 32'h0;
  string       port_what   = "";
  logic [31:0] port_result = 32'h0;
  int          port_posted = 0;
  int          port_served = 0;

  initial forever begin
    logic [31:0] data;
    logic [31:0] want;
    wait (port_served != port_posted);
    reg_xfer(port_op <= OP_PLAIN, port_addr, port_data, data);
    port_result = data;
    if (port_op == OP_WRITE) shadow_write(port_addr, port_data);
    if (port_op == OP_CHECK || port_op == OP_EXPECT) begin
      want = (port_op == OP_CHECK) ? shadow_read(port_addr) : port_data;
      if ((data & port_mask) !== (want & port_mask))
        fail($sformatf("%s: read %h at %h, expected %h under mask %h", port_what, data, port_addr,
                       want, port_mask));
    end
    port_served = port_posted;
  end

  task automatic port_call(input int op, input logic [9:0] addr, input logic [31:0] data,
                           input logic [31:0] mask, input string what);
    port_op = op;
    port_addr = addr;
    port_data = data;
    port_mask = mask;
    port_what = what;
    port_posted++;
    wait (port_served == port_posted);
  endtask

  task automatic wr(input logic [9:0] addr, input logic [31:0] data);
    port_call(OP_WRITE, addr, data, 32'h0, "");
  endtask

  // Write that leaves the bench's register image as it is
  task automatic wr_plain(input logic [9:0] addr, input logic [31:0] data);
    port_call(OP_PLAIN, addr, data, 32'h0, "");
  endtask

  task automatic rd(input logic [9:0] addr, output logic [31:0] data);
    port_call(OP_READ, addr, 32'h0, 32'h0, "");
    data = port_result;
  endtask

  // Read a register that the bench follows and compare it
  task automatic rd_check(input logic [9:0] addr, input string what);
    port_call(OP_CHECK, addr, 32'h0, 32'hFFFF_FFFF, what);
  endtask

  task automatic rd_expect(input logic [9:0] addr, input logic [31:0] want, input string what);
    port_call(OP_EXPECT, addr, want, 32'hFFFF_FFFF, what);
  endtask

  task automatic status_expect(input logic [31:0] want, input logic [31:0] mask, input string what);
    port_call(OP_EXPECT, A_STATUS, want, mask, what);
  endtask

  task automatic irq_expect(input logic want, input string what);
    repeat (8) reg_next();
    if (rp_irq !== want)
      fail($sformatf("%s: rp_irq is %b, expected %b", what, rp_irq, want));
  endtask

  task automatic parity(input int odd);
    logic [31:0] unused;
    if ((port_count % 2) != odd) rd(A_ID, unused);
  endtask

  // ------------------------------------------------------------------------
  //  Loading the block
  // ------------------------------------------------------------------------

  task automatic coef_set_addr(input int bank, input int word);
    wr(A_COEF_ADDR, (bank << 9) | word);
  endtask

  task automatic coef_write(input logic [63:0] word);
    wr(A_COEF_LO, word[31:0]);
    wr(A_COEF_HI, word[63:32]);
  endtask

  task automatic coef_check(input int bank, input int word, input string what);
    coef_set_addr(bank, word);
    rd_check(A_COEF_LO, what);
    rd_check(A_COEF_HI, what);
  endtask

  task automatic load_set(input int slot, input int set);
    for (int q = 0; q < banks; q++) begin
      coef_set_addr(q, slot * set_words);
      for (int a = 0; a < set_words; a++)
        coef_write(file_word(set, q, a));
    end
    wr(A_SET_SHIFT + slot, shift_file[set][15:0]);
  endtask

  task automatic load_order(input int table_index, input int order);
    for (int j = 0; j < steps; j++)
      wr(A_ORDER + table_index * 64 + j, order_file[order*STEPS + j][15:0]);
  endtask

  task automatic write_baseline();
    wr(A_BASE_ADDR, 0);
    for (int w = 0; w < BEATS; w++) begin
      wr(A_BASE_LO, base_mem[w][31:0]);
      wr(A_BASE_HI, base_mem[w][63:32]);
    end
  endtask

  task automatic read_baseline(input string what);
    int wrong;
    logic [31:0] low;
    logic [31:0] high;
    wrong = 0;
    wr(A_BASE_ADDR, 0);
    for (int w = 0; w < BEATS; w++) begin
      rd(A_BASE_LO, low);
      rd(A_BASE_HI, high);
      if ({high, low} !== base_mem[w]) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: baseline word %0d reads %h, expected %h", what, w, {high, low}, base_mem[w]));
      end
    end
    base_word = BEATS;
    if (wrong > 4) fail($sformatf("%s: %0d baseline words wrong", what, wrong));
  endtask

  // ------------------------------------------------------------------------
  //  Files
  // ------------------------------------------------------------------------

  task automatic load_tables();
    for (int n = 0; n < FILE_SETS * SET_SIZE; n++) coef_file[n] = 17'h10000;
    for (int n = 0; n < 8; n++) shift_file[n] = 17'h10000;
    for (int n = 0; n < 8 * STEPS; n++) order_file[n] = 17'h10000;
    for (int n = 0; n < LINES * STEPS; n++) panel_file[n] = 17'h10000;
    $readmemh("tests/cases/coef.hex", coef_file);
    $readmemh("tests/cases/shift.hex", shift_file);
    $readmemh("tests/cases/order.hex", order_file);
    $readmemh("tests/cases/panel.hex", panel_file);
    sets_in_file = 0;
    while (sets_in_file < FILE_SETS && coef_file[sets_in_file*SET_SIZE + SET_SIZE - 1][16] == 1'b0)
      sets_in_file++;
    if (sets_in_file == 0) fail("tests/cases/coef.hex is missing or short");
    if (shift_file[sets_in_file - 1][16]) fail("tests/cases/shift.hex is missing or short");
    if (order_file[8*STEPS - 1][16]) fail("tests/cases/order.hex is missing or short");
    if (panel_file[LINES*STEPS - 1][16]) fail("tests/cases/panel.hex is missing or short");
    if (errors != 0) finish_bench();
  endtask

  task automatic load_scenario(input string name);
    scenario = name;
    for (int n = 0; n < FILE_SCANS; n++) hdr_file[n] = 17'h10000;
    for (int n = 0; n < FILE_SCANS; n++) cfg_file[n] = 25'h1000000;
    for (int n = 0; n < FILE_SCANS * BEATS; n++) raw_mem[n] = {1'b1, 64'h0};
    for (int n = 0; n < FILE_SCANS * BEATS; n++) exp_file[n] = {1'b1, 64'h0};
    for (int n = 0; n < BEATS; n++) base_file[n] = {1'b1, 64'h0};
    $readmemh({"tests/cases/", name, "_hdr.hex"}, hdr_file);
    $readmemh({"tests/cases/", name, "_cfg.hex"}, cfg_file);
    $readmemh({"tests/cases/", name, "_raw.hex"}, raw_mem);
    $readmemh({"tests/cases/", name, "_exp.hex"}, exp_file);
    $readmemh({"tests/cases/", name, "_base.hex"}, base_file);
    scan_count = 0;
    while (scan_count < FILE_SCANS && !hdr_file[scan_count][16]) scan_count++;
    cfg_count = 0;
    while (cfg_count < FILE_SCANS && !cfg_file[cfg_count][24]) cfg_count++;
    if (scan_count == 0) fail($sformatf("tests/cases/%s_hdr.hex is missing or empty", name));
    else begin
      if (raw_mem[scan_count*BEATS - 1][64])
        fail($sformatf("tests/cases/%s_raw.hex is missing or short", name));
      if (exp_file[scan_count*BEATS - 1][64])
        fail($sformatf("tests/cases/%s_exp.hex is missing or short", name));
    end
    if (base_file[BEATS - 1][64]) fail($sformatf("tests/cases/%s_base.hex is missing or short", name));
    if (cfg_count != 1 && cfg_count != scan_count)
      fail($sformatf("tests/cases/%s_cfg.hex has %0d lines for %0d scans", name, cfg_count, scan_count));
    if (errors != 0) finish_bench();
    scenario_static = 1'b1;
    for (int n = 0; n < cfg_count; n++)
      if (cfg_file[n][0] && cfg_file[n][23:8] != 0) scenario_static = 1'b0;
    for (int w = 0; w < BEATS; w++) base_mem[w] = base_file[w][63:0];
    file_chain = 1'b1;
    file_next = 0;
    note($sformatf("%s: %0d scans", name, scan_count));
  endtask

  // The bench's baseline image after a scenario, against the generator's
  task automatic compare_base_end();
    int wrong;
    for (int n = 0; n < BEATS; n++) base_file[n] = {1'b1, 64'h0};
    $readmemh({"tests/cases/", scenario, "_base_end.hex"}, base_file);
    if (base_file[BEATS - 1][64]) begin
      fail($sformatf("tests/cases/%s_base_end.hex is missing or short", scenario));
      return;
    end
    wrong = 0;
    for (int w = 0; w < BEATS; w++)
      if (base_mem[w] !== base_file[w][63:0]) wrong++;
    if (wrong != 0)
      fail($sformatf("bench arithmetic and %s_base_end.hex disagree on %0d baseline words", scenario, wrong));
  endtask

  function automatic int hdr_set(input int n);
    return int'(hdr_file[n][15:8]);
  endfunction

  function automatic int hdr_order(input int n);
    return int'(hdr_file[n][7:0]);
  endfunction

  function automatic logic [31:0] cfg_thresh(input int n);
    logic [24:0] line;
    line = cfg_file[(cfg_count == 1) ? 0 : n];
    return {13'h0, line[6:4], line[23:8]};
  endfunction

  function automatic logic [31:0] cfg_ctrl(input int n);
    logic [24:0] line;
    line = cfg_file[(cfg_count == 1) ? 0 : n];
    return CTRL_ENABLE | (line[0] ? CTRL_UPDATE : 32'h0);
  endfunction

  // Header beat with junk in every bit that the header ignores
  function automatic logic [63:0] header(input int set, input int order);
    logic [63:0] word;
    word = {rand32(), rand32()};
    word[3:0] = 4'(set);
    word[11:8] = 4'(order);
    return word;
  endfunction

  // ------------------------------------------------------------------------
  //  AFE stream
  // ------------------------------------------------------------------------

  bit afe_abort = 1'b0;
  int afe_sent  = 0;
  bit afe_busy  = 1'b0;

  task automatic clk_align();
    if ($realtime != clk_fall)
      clk_next();
  endtask

  task automatic afe_idle();
    afe_valid = 1'b0;
    afe_sop   = rand32() % 2;
    afe_data  = {rand32(), rand32()};
  endtask

  // Presents one beat at the current falling edge and returns at the falling
  // edge after the rising edge that transfers it, or on a core reset.
  task automatic afe_beat(input logic sop, input logic [63:0] data);
    logic ready;
    afe_valid = 1'b1;
    afe_sop   = sop;
    afe_data  = data;
    do begin
      ready = afe_ready;
      clk_next();
    end while (ready !== 1'b1 && !afe_abort);
    afe_idle();
  endtask

  // One process drives the stream, for the same reason as the register port.
  logic [63:0] afe_head    = 64'h0;
  int          afe_slot    = 0;
  int          afe_samples = 0;
  longint      afe_start   = 0;
  int          afe_spread  = 0;
  bit          afe_accept  = 1'b0;
  int          afe_file    = -1;
  bit          afe_maybe   = 1'b0;
  int          afe_strays  = 0;
  int          afe_posted  = 0;
  int          afe_served  = 0;

  initial forever begin
    longint due;
    wait (afe_served != afe_posted);
    afe_abort = 1'b0;
    clk_align();
    if (afe_strays > 0) begin
      for (int n = 0; n < afe_strays; n++)
        afe_beat(1'b0, {rand32(), rand32()});
    end else begin
      for (int n = 0; n <= afe_samples; n++) begin
        due = (afe_spread > 0) ? afe_start + (longint'(n) * afe_spread) / 481 : afe_start;
        while (cycle < due) clk_next();
        if (n == 0)
          afe_beat(1'b1, afe_head);
        else
          afe_beat(1'b0, raw_mem[afe_slot*BEATS + n - 1][63:0]);
        if (afe_abort) break;
        afe_sent = n;
      end
      if (!afe_abort && afe_accept && afe_samples == BEATS)
        queue_scan(afe_slot, int'(afe_head[3:0]), int'(afe_head[11:8]), afe_file, afe_maybe);
    end
    afe_busy = 1'b0;
    afe_served = afe_posted;
  end

  // Starts a scan in the background. The busy flag is raised here, before
  // the serving process runs, so that a wait on it cannot pass early.
  task automatic afe_background(input logic [63:0] head, input int slot, input int samples,
                                input longint start, input int spread, input bit accept,
                                input int file_scan, input bit maybe);
    afe_head = head;
    afe_slot = slot;
    afe_samples = samples;
    afe_start = start;
    afe_spread = spread;
    afe_accept = accept;
    afe_file = file_scan;
    afe_maybe = maybe;
    afe_strays = 0;
    afe_busy = 1'b1;
    afe_sent = 0;
    afe_posted++;
  endtask

  // One scan: the header and the first `samples` sample beats of raw slot
  // `slot`. With spread > 0 beat n is presented at start + n * spread / 481,
  // otherwise the beats follow back to back from start. A complete scan that
  // the block should accept is queued for the delta check.
  task automatic afe_scan(input logic [63:0] head, input int slot, input int samples,
                          input longint start, input int spread, input bit accept,
                          input int file_scan, input bit maybe);
    afe_background(head, slot, samples, start, spread, accept, file_scan, maybe);
    wait (afe_served == afe_posted);
  endtask

  task automatic afe_stray(input int count);
    afe_strays = count;
    afe_busy = 1'b1;
    afe_posted++;
    wait (afe_served == afe_posted);
  endtask

  task automatic clk_wait(input int count);
    repeat (count) clk_next();
  endtask

  task automatic wait_delivered(input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (!queue_empty()) begin
      clk_next();
      if (cycle > deadline) begin
        fail($sformatf("%0d queued scans not delivered within %0d cycles", q_tail - q_head, limit));
        flush_queue();
      end
    end
  endtask

  // Sends a whole scan that the block must accept, back to back, and waits
  // for its delta words.
  task automatic scan_and_check(input int slot, input int set, input int order);
    clk_next();
    afe_scan(header(set, order), slot, BEATS, cycle, 0, 1'b1, -1, 1'b0);
    wait_delivered(decode_cycles + 2000);
  endtask

  // ------------------------------------------------------------------------
  //  Resets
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
    ready_duty = 100;
    repeat (8) reg_next();
    armed = 1'b1;
  endtask

  // Asserts the chosen resets now for `length` ns. A core reset ends any scan
  // that the AFE is sending.
  task automatic pulse_reset(input bit core, input bit port, input real length);
    off_edge();
    if (core) begin
      afe_abort = 1'b1;
      rst_n = 1'b0;
    end
    if (port) reg_rst_n = 1'b0;
    #(length);
    off_edge();
    if (core) rst_n = 1'b1;
    if (port) reg_rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------------
  //  Common start
  // ------------------------------------------------------------------------

  task automatic read_id();
    logic [31:0] data;
    int sets_expected;
    rd(A_ID, data);
    id_value = data;
    groups = int'(data[3:0]);
    max_sets = int'(data[11:8]);
    if (data[31:16] !== 16'h5F1D)
      fail($sformatf("ID reads %h, expected 5F1D in bits 31:16", data));
    if (data[15:12] !== 4'h0 || data[7:4] !== 4'h0)
      fail($sformatf("ID reads %h, with unlisted bits set", data));
    if (groups < 2 || groups > 4) begin
      fail($sformatf("ID reports %0d groups", groups));
      finish_bench();
    end
    sets_expected = (groups == 4) ? 7 : ((groups == 3) ? 5 : 3);
    if (max_sets != sets_expected)
      fail($sformatf("ID reports MAX_SETS %0d at G = %0d, expected %0d", max_sets, groups, sets_expected));
    max_sets = sets_expected;
    banks = 2 * groups;
    set_words = 288 / groups;
    decode_cycles = 11520 / groups;
    $display("FIGURE groups %0d", groups);
  endtask

  // A panel scan decoded from one set placed in the highest slot, through
  // order table 7, for the runs that need a few known scans
  int  pick_slot  = 0;
  int  pick_set   = 0;
  int  pick_order = 0;

  task automatic setup_single(input bit random_baseline);
    load_scenario("panel");
    pick_slot = max_sets - 1;
    pick_set = hdr_set(0);
    pick_order = hdr_order(0);
    if (pick_set >= sets_in_file) pick_set = 0;
    load_set(pick_slot, pick_set);
    load_order(7, pick_order);
    if (random_baseline)
      for (int w = 0; w < BEATS; w++)
        for (int n = 0; n < 4; n++)
          base_mem[w][16*n +: 16] = 16'(rand_below(1001) - 500);
    write_baseline();
    wr(A_THRESH, 32'h0);
    wr(A_CTRL, CTRL_ENABLE);
  endtask

  task automatic single_scan(input int slot);
    scan_and_check(slot, pick_slot, 7);
  endtask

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
  //  Scenario playback
  // ------------------------------------------------------------------------

  int sent_ok = 0;

  task automatic load_scenario_tables();
    bit set_done [0:15];
    bit order_done [0:15];
    int s;
    int o;
    for (int n = 0; n < 16; n++) begin
      set_done[n] = 1'b0;
      order_done[n] = 1'b0;
    end
    for (int n = 0; n < scan_count; n++) begin
      s = hdr_set(n);
      o = hdr_order(n);
      if (s < max_sets && !set_done[s]) begin
        if (s >= sets_in_file) fail($sformatf("scan %0d names set %0d beyond coef.hex", n, s));
        else load_set(s, s);
        set_done[s] = 1'b1;
      end
      if (o < 8 && !order_done[o]) begin
        load_order(o, o);
        order_done[o] = 1'b1;
      end
    end
  endtask

  // Plays the scenario's scans with headers `period` cycles apart. Scans
  // whose set does not fit at this G are skipped. Where the threshold or the
  // update bit changes from one scan to the next, the previous scans are
  // drained first so that the change falls between decodes.
  task automatic play_scenario(input int period, input int spread, input bit maybe, input int rounds);
    longint start;
    int s;
    int o;
    int n;
    clk_next();
    start = cycle + 2;
    sent_ok = 0;
    for (int round = 0; round < rounds * scan_count; round++) begin
      n = round % scan_count;
      s = hdr_set(n);
      o = hdr_order(n);
      if (s >= max_sets) begin
        if (round < scan_count)
          note($sformatf("%s scan %0d names set %0d, which G = %0d cannot hold; skipped", scenario, n, s,
                         groups));
        if (!scenario_static) file_chain = 1'b0;
        continue;
      end
      if (cfg_thresh(n) != thresh_reg || cfg_ctrl(n) != ctrl_reg) begin
        wait_delivered(3 * decode_cycles + 2000);
        wr(A_THRESH, cfg_thresh(n));
        wr(A_CTRL, cfg_ctrl(n));
        clk_next();
        if (start < cycle + 2) start = cycle + 2;
      end
      afe_scan(header(s, o), n, BEATS, start, spread, 1'b1, n, maybe);
      sent_ok++;
      start = start + period;
    end
  endtask

  task automatic counters_expect(input int scans, input int overruns, input int bad, input int trunc,
                                 input string what);
    rd_expect(A_SCAN_COUNT, scans, {what, " SCAN_COUNT"});
    rd_expect(A_OVERRUNS, overruns, {what, " OVERRUN_COUNT"});
    rd_expect(A_BAD_COUNT, bad, {what, " BAD_HEADER_COUNT"});
    rd_expect(A_TRUNC, trunc, {what, " TRUNC_COUNT"});
  endtask

  // ------------------------------------------------------------------------
  //  Run: workload
  // ------------------------------------------------------------------------

  task automatic run_workload();
    int gap;
    real scans_begin;
    real scans_end;
    logic [31:0] busy;
    logic [31:0] span;
    real percent;
    load_tables();
    load_scenario("workload");
    load_scenario_tables();
    write_baseline();
    wr(A_THRESH, cfg_thresh(0));
    wr(A_CTRL, cfg_ctrl(0));
    wr(A_COEF_BUSY, 0);
    wr(A_IRQ_ENABLE, 32'h3F);
    // One beat every 6 cycles keeps up with the decode at G = 4. Below that
    // the beats are spaced so that a scan takes at least the decode time.
    gap = 6;
    while (481 * gap < decode_cycles) gap++;
    if (gap != 6) note($sformatf("workload beats every %0d cycles at G = %0d", gap, groups));
    scans_begin = $realtime;
    play_scenario(481 * gap, 481 * gap, 1'b0, 1);
    wait_delivered(3 * decode_cycles + 2000);
    scans_end = $realtime;
    rd(A_COEF_BUSY, busy);
    rd(A_COEF_SPAN, span);
    counters_expect(sent_ok, 0, 0, 0, "workload");
    status_expect(32'h0, 32'h73F, "workload end");
    if (rp_irq !== 1'b0) fail("rp_irq high after the workload");
    if (busy != sent_ok * decode_cycles)
      fail($sformatf("COEF_BUSY %0d after %0d scans, expected %0d", busy, sent_ok, sent_ok * decode_cycles));
    if (span < busy)
      fail($sformatf("COEF_SPAN %0d is below COEF_BUSY %0d", span, busy));
    if (delivered != sent_ok)
      fail($sformatf("%0d scans delivered of %0d sent", delivered, sent_ok));
    percent = (span == 0) ? 0.0 : 100.0 * real'(busy) / real'(span);
    if (sent_ok == scan_count) compare_base_end();
    $display("FIGURE coef_busy_pct %0.2f", percent);
    $display("FIGURE drain_cycles %0d", drain_max);
    $display("FIGURE workload_from_ns %0.0f", scans_begin);
    $display("FIGURE workload_to_ns %0.0f", scans_end);
  endtask

  // ------------------------------------------------------------------------
  //  Run: panel
  // ------------------------------------------------------------------------

  task automatic run_panel();
    logic [31:0] value;
    load_tables();
    load_scenario("panel");
    load_scenario_tables();
    write_baseline();
    wr(A_THRESH, cfg_thresh(0));
    wr(A_CTRL, cfg_ctrl(0));
    value = cfg_ctrl(0);
    if (cfg_thresh(0) != 0 && value[1]) fail("panel_cfg.hex turns the baseline update on");
    panel_measure = 1'b1;
    play_scenario(decode_cycles + 40, 0, 1'b0, 1);
    wait_delivered(3 * decode_cycles + 2000);
    if (delivered != sent_ok) fail($sformatf("%0d panel scans delivered of %0d sent", delivered, sent_ok));
    if (sent_ok < scan_count)
      note($sformatf("%0d of %0d panel scans need sets that G = %0d cannot hold", scan_count - sent_ok,
                     scan_count, groups));
    counters_expect(sent_ok, 0, 0, 0, "panel");
    $display("FIGURE panel_err_lsb %0d", panel_err_max);
  endtask

  // ------------------------------------------------------------------------
  //  Run: datapath
  // ------------------------------------------------------------------------

  // Coefficients of 1 to 3 in magnitude, so that at shift 0 every output is
  // the exact sum and one wrong bit of one tap shows in it
  task automatic load_small_set(input int slot);
    logic [63:0] word;
    int value;
    for (int q = 0; q < banks; q++) begin
      coef_set_addr(q, slot * set_words);
      for (int a = 0; a < set_words; a++) begin
        for (int k = 0; k < 4; k++) begin
          value = rand_below(3) + 1;
          if (rand32() % 2 == 1) value = -value;
          word[16*k +: 16] = 16'(value);
        end
        coef_write(word);
      end
    end
  endtask

  // Table o sends entry 8 ((c + o) mod 6) + (k + o) mod 8 to tap k of cycle
  // c. Each table is a permutation, and over the eight tables every buffer
  // entry reaches every tap position.
  task automatic load_cover_orders();
    for (int o = 0; o < 8; o++)
      for (int j = 0; j < steps; j++)
        wr(A_ORDER + o * 64 + j, 8 * ((j / 8 + o) % 6) + (j % 8 + o) % 8);
  endtask

  // Samples uniform in +-amplitude, or over all 16-bit values at 0
  function automatic void make_samples(input int slot, input int amplitude);
    logic [63:0] word;
    for (int n = 0; n < BEATS; n++) begin
      for (int k = 0; k < 4; k++)
        if (amplitude == 0) word[16*k +: 16] = 16'(rand32());
        else word[16*k +: 16] = 16'(rand_below(2 * amplitude + 1) - amplitude);
      raw_mem[slot*BEATS + n] = {1'b0, word};
    end
  endfunction

  // Coefficient write into a set in use: refused, acknowledged, window stepped
  task automatic refuse_coef(input int slot, input string what, output int bank, output int word);
    bank = rand_below(banks);
    word = slot * set_words + rand_below(set_words);
    coef_set_addr(bank, word);
    wr(A_COEF_LO, rand32());
    wr_plain(A_COEF_HI, rand32());
    coef_word = (coef_word + 1) % 512;
    status_expect(32'h1 << S_REJECTED, 32'h3F, what);
    rd_check(A_COEF_ADDR, {what, ": COEF_ADDR"});
    wr(A_STATUS, 32'h1 << S_REJECTED);
  endtask

  // Two scans back to back. The second is queued while the first decodes,
  // so the last line of the one and the first line of the other are in the
  // two buffer halves together, each with its own set and order.
  task automatic scan_pair(input int raw_a, input int set_a, input int order_a,
                           input int raw_b, input int set_b, input int order_b);
    int bank_a;
    int word_a;
    int bank_b;
    int word_b;
    string what;
    what = $sformatf("sets %0d and %0d, orders %0d and %0d", set_a, set_b, order_a, order_b);
    clk_next();
    afe_scan(header(set_a, order_a), raw_a, BEATS, cycle, 0, 1'b1, -1, 1'b0);
    afe_background(header(set_b, order_b), raw_b, BEATS, cycle + 1, 0, 1'b1, -1, 1'b0);
    wait (afe_sent >= 4);
    refuse_coef(set_a, $sformatf("write to decoding set %0d (%s)", set_a, what), bank_a, word_a);
    refuse_coef(set_b, $sformatf("write to accepted set %0d (%s)", set_b, what), bank_b, word_b);
    wait (!afe_busy);
    wait_delivered(2 * decode_cycles + 2000);
    coef_check(bank_a, word_a, $sformatf("refused word of set %0d", set_a));
    coef_check(bank_b, word_b, $sformatf("refused word of set %0d", set_b));
  endtask

  task automatic run_datapath();
    int shifts [0:5];
    int slot [0:5];
    int order [0:5];
    int amplitude;
    int scans;
    for (int s = 0; s < max_sets; s++) begin
      load_small_set(s);
      wr(A_SET_SHIFT + s, 0);
    end
    load_cover_orders();
    for (int w = 0; w < BEATS; w++) base_mem[w] = 64'h0;
    write_baseline();
    wr(A_THRESH, 32'h0);
    wr(A_CTRL, CTRL_ENABLE);
    wr(A_IRQ_ENABLE, 32'h0);
    scans = 0;

    // Every tap position from every buffer entry, at shift 0, in pairs that
    // change set and order from scan to scan
    for (int n = 0; n < 8; n++) make_samples(n, 180);
    for (int p = 0; p < 4; p++) begin
      scan_pair(2 * p, (2 * p) % max_sets, 2 * p, 2 * p + 1, (2 * p + 1) % max_sets, 2 * p + 1);
      scans += 2;
    end

    // Small shifts: ties, the arithmetic shift and saturation on every group
    shifts[0] = 1;
    shifts[1] = 4;
    shifts[2] = 8;
    shifts[3] = 12;
    shifts[4] = 15;
    shifts[5] = 0;
    for (int n = 0; n < 6; n++) begin
      slot[n] = (n + 1) % max_sets;
      order[n] = (3 * n + 5) % 8;
      amplitude = (shifts[n] <= 3) ? (1900 << shifts[n]) : 0;
      make_samples(8 + n, amplitude);
    end
    for (int p = 0; p < 3; p++) begin
      wr(A_SET_SHIFT + slot[2 * p], shifts[2 * p]);
      wr(A_SET_SHIFT + slot[2 * p + 1], shifts[2 * p + 1]);
      scan_pair(8 + 2 * p, slot[2 * p], order[2 * p], 9 + 2 * p, slot[2 * p + 1], order[2 * p + 1]);
      scans += 2;
    end
    counters_expect(scans, 0, 0, 0, "datapath end");
    status_expect(32'h0, 32'h73F, "datapath end");
  endtask

  // ------------------------------------------------------------------------
  //  Run: baseline
  // ------------------------------------------------------------------------

  // Sample of step t, line r that drives output `target` of line r to
  // full scale with the given sign, through the set and order in use
  task automatic make_full_scale(input int slot, input int set, input int order);
    int target;
    int step;
    int c;
    int value;
    logic [63:0] word;
    for (int n = 0; n < BEATS; n++) raw_mem[slot*BEATS + n] = {1'b0, rand32(), rand32()};
    for (int r = 0; r < lines; r++) begin
      target = (r * 7) % STEPS;
      for (int j = 0; j < steps; j++) begin
        step = order_reg[order*64 + j];
        if (step >= STEPS) continue;
        c = image_coef(set, target, j);
        if (r % 2 == 0) value = (c >= 0) ? 32767 : -32768;
        else value = (c >= 0) ? -32768 : 32767;
        word = raw_mem[slot*BEATS + step*10 + r/4][63:0];
        word[16*(r%4) +: 16] = 16'(value);
        raw_mem[slot*BEATS + step*10 + r/4] = {1'b0, word};
      end
    end
  endtask

  // Baselines around the scan's y: full-scale y against the opposite-sign
  // baseline one step away and at the far end, and |d| at and next to the
  // level on the other nodes
  task automatic make_edge_baseline(input int level, output int positive, output int negative);
    int y;
    int b;
    int choice;
    positive = 0;
    negative = 0;
    for (int w = 0; w < BEATS; w++) begin
      for (int n = 0; n < 4; n++) begin
        y = y_buf[(w / 12) * STEPS + (w % 12) * 4 + n];
        choice = rand_below(6);
        if (y == 32767) begin
          positive++;
          b = (choice < 3) ? -1 : ((choice < 5) ? -32768 : 32767);
        end else if (y == -32768) begin
          negative++;
          b = (choice < 3) ? 1 : ((choice < 5) ? 32767 : -32768);
        end else begin
          case (choice)
            0: b = y - level;
            1: b = y - level + 1;
            2: b = y + level;
            3: b = y + level - 1;
            default: b = y + rand_below(2 * level + 1) - level;
          endcase
          if (b > 32767) b = 32767;
          if (b < -32768) b = -32768;
        end
        base_mem[w][16*n +: 16] = 16'(b);
      end
    end
  endtask

  // Baseline window traffic while a scan decodes with every word updated.
  // Each access names a word of a line that the scan has passed, or one
  // beyond the scan area (written before it is read), so that no access meets
  // the update of its own word and every outcome is fixed.
  task automatic base_traffic(input string what);
    int start;
    int limit;
    int word;
    int accesses;
    start = delivered;
    accesses = 0;
    wait (delivered != start || word_index >= 24);
    forever begin
      limit = word_index - 12;
      if (delivered != start || limit < 2) break;
      word = (rand_below(8) == 0) ? BEATS + rand_below(512 - BEATS - 1) : rand_below(limit - 1);
      wr(A_BASE_ADDR, word);
      if (word >= BEATS || rand32() % 2 == 1) begin
        for (int n = 0; n < 2; n++) begin
          wr(A_BASE_LO, rand32());
          wr(A_BASE_HI, rand32());
        end
        wr(A_BASE_ADDR, word);
      end
      for (int n = 0; n < 2; n++) begin
        rd_check(A_BASE_LO, what);
        rd_check(A_BASE_HI, what);
      end
      accesses++;
    end
    note($sformatf("%s: %0d window accesses", what, accesses));
    if (accesses < 10) fail($sformatf("%s: only %0d window accesses during the scan", what, accesses));
  endtask

  task automatic run_baseline();
    int slot;
    int set;
    int order;
    int positive;
    int negative;
    int levels [0:3];
    int shifts [0:3];
    bit update [0:3];
    load_tables();
    load_scenario("baseline");
    load_scenario_tables();
    write_baseline();
    wr(A_THRESH, cfg_thresh(0));
    wr(A_CTRL, cfg_ctrl(0));
    play_scenario(decode_cycles + 40, 0, 1'b0, 1);
    wait_delivered(3 * decode_cycles + 2000);
    if (delivered != sent_ok) fail($sformatf("%0d baseline scans delivered of %0d sent", delivered, sent_ok));
    read_baseline("after the baseline scans");
    if (sent_ok == scan_count) compare_base_end();

    // Full-scale outputs against baselines of the opposite sign, the
    // threshold at full scale and at the sign boundary, and the shift field
    // below, at and above its limits
    slot = FILE_SCANS;
    set = -1;
    for (int n = 0; n < scan_count; n++)
      if (set < 0 && hdr_set(n) < max_sets) begin
        set = hdr_set(n);
        order = hdr_order(n);
      end
    if (set < 0) begin
      fail("no baseline scan fits at this G");
      return;
    end
    make_full_scale(slot, set, order);
    compute_y(slot, set, order);
    levels[0] = 16'hFFFF;
    shifts[0] = 0;
    update[0] = 1'b1;
    levels[1] = 16'h8000;
    shifts[1] = 7;
    update[1] = 1'b1;
    levels[2] = 300;
    shifts[2] = 1;
    update[2] = 1'b1;
    levels[3] = 16'hFFFF;
    shifts[3] = 4;
    update[3] = 1'b0;
    for (int n = 0; n < 4; n++) begin
      make_edge_baseline(levels[n] == 16'hFFFF ? 300 : levels[n], positive, negative);
      if (positive == 0 || negative == 0)
        fail($sformatf("full-scale scan gave %0d positive and %0d negative full-scale nodes", positive, negative));
      write_baseline();
      wr(A_THRESH, (shifts[n] << 16) | levels[n]);
      wr(A_CTRL, CTRL_ENABLE | (update[n] ? CTRL_UPDATE : 32'h0));
      scan_and_check(slot, set, order);
      read_baseline($sformatf("after full-scale scan %0d", n));
    end

    // Window writes and reads between the delta unit's updates
    wr(A_THRESH, (32'h3 << 16) | 32'hFFFF);
    wr(A_CTRL, CTRL_ENABLE | CTRL_UPDATE);
    for (int n = 0; n < 2; n++) begin
      clk_next();
      afe_background(header(set, order), slot, BEATS, cycle, 0, 1'b1, -1, 1'b0);
      base_traffic($sformatf("baseline window during updating scan %0d", n));
      wait (!afe_busy);
      wait_delivered(decode_cycles + 2000);
      read_baseline($sformatf("after window traffic in updating scan %0d", n));
    end
    counters_expect(sent_ok + 6, 0, 0, 0, "baseline");
  endtask

  // ------------------------------------------------------------------------
  //  Run: backpressure
  // ------------------------------------------------------------------------

  bit ready_script_done = 1'b0;

  // Random stretches at several duty cycles and long stalls of about a scan
  // each, twice over, after which the ready line stays high
  task automatic ready_script();
    int lengths [0:7];
    int duty [0:7];
    lengths[0] = 1500; duty[0] = 50;
    lengths[1] = 3000; duty[1] = 0;
    lengths[2] = 700;  duty[2] = 100;
    lengths[3] = 2200; duty[3] = 80;
    lengths[4] = 3100; duty[4] = 0;
    lengths[5] = 1500; duty[5] = 30;
    lengths[6] = 2900; duty[6] = 0;
    lengths[7] = 1800; duty[7] = 60;
    for (int part = 0; part < 16; part++) begin
      ready_duty = duty[part % 8];
      repeat (lengths[part % 8]) clk_next();
    end
    ready_duty = 100;
    ready_script_done = 1'b1;
  endtask

  task automatic run_backpressure();
    longint deadline;
    logic [31:0] status;
    load_tables();
    load_scenario("backpressure");
    load_scenario_tables();
    write_baseline();
    wr(A_THRESH, cfg_thresh(0));
    wr(A_CTRL, cfg_ctrl(0));
    wr(A_IRQ_ENABLE, 32'h1 << S_OVERRUN);
    irq_expect(1'b0, "before the backpressure scans");
    for (int n = 1; n < cfg_count; n++)
      if (cfg_file[n] != cfg_file[0]) fail("backpressure_cfg.hex changes between scans");
    fork
      ready_script();
    join_none
    play_scenario(2950, 2950, 1'b1, 2);
    wait (ready_script_done);

    // Trailing scans that never appear were dropped too, once the block
    // reports no decode and no raw bank busy.
    deadline = cycle + 6 * decode_cycles + 4000;
    while (!queue_empty() && cycle < deadline) begin
      clk_wait(200);
      if (word_index == 0) begin
        rd(A_STATUS, status);
        if (status[10:8] == 3'b000 && word_index == 0) break;
      end
    end
    while (q_head < q_tail && word_index == 0) begin
      if (!q_maybe[q_head % QUEUE]) fail("a scan that had to be decoded is missing");
      dropped++;
      q_head++;
    end
    if (!queue_empty()) fail("backpressure scans still in flight at the end");
    note($sformatf("backpressure: %0d scans delivered, %0d dropped", delivered, dropped));
    if (dropped == 0) fail("no scan was dropped, so the overrun path was not exercised");
    if (delivered + dropped != sent_ok)
      fail($sformatf("%0d delivered and %0d dropped of %0d sent", delivered, dropped, sent_ok));
    counters_expect(delivered, dropped, 0, 0, "backpressure");
    status_expect(32'(dropped > 0) << S_OVERRUN, 32'h73F, "backpressure end");
    irq_expect(dropped > 0, "after the overruns");
    wr(A_STATUS, 32'h1 << S_OVERRUN);
    status_expect(32'h0, 32'h3F, "after clearing OVERRUN");
    irq_expect(1'b0, "after clearing OVERRUN");
  endtask

  // ------------------------------------------------------------------------
  //  Run: lossless
  // ------------------------------------------------------------------------

  bit irq_seen = 1'b0;

  always @(negedge reg_clk)
    if (armed && rp_irq === 1'b1) irq_seen = 1'b1;

  task automatic run_lossless();
    longint start;
    int half;
    int s;
    int o;
    load_tables();
    load_scenario("lossless");
    load_scenario_tables();
    write_baseline();
    wr(A_THRESH, cfg_thresh(0));
    wr(A_CTRL, cfg_ctrl(0));
    wr(A_IRQ_ENABLE, 32'h3F);
    for (int n = 1; n < cfg_count; n++)
      if (cfg_file[n] != cfg_file[0]) fail("lossless_cfg.hex changes between scans");
    irq_seen = 1'b0;

    // First half exactly at the lossless period with the beats spread over
    // it, second half a few cycles above it with the beats back to back
    half = (scan_count + 1) / 2;
    sent_ok = 0;
    clk_next();
    start = cycle + 2;
    for (int n = 0; n < scan_count; n++) begin
      s = hdr_set(n);
      o = hdr_order(n);
      if (s >= max_sets) begin
        note($sformatf("lossless scan %0d names set %0d, which G = %0d cannot hold; skipped", n, s, groups));
        if (!scenario_static) file_chain = 1'b0;
        continue;
      end
      if (n < half) begin
        afe_scan(header(s, o), n, BEATS, start, decode_cycles, 1'b1, n, 1'b0);
        start = start + decode_cycles;
      end else begin
        afe_scan(header(s, o), n, BEATS, start, 0, 1'b1, n, 1'b0);
        start = start + decode_cycles + 7;
      end
      sent_ok++;
    end
    wait_delivered(3 * decode_cycles + 2000);
    if (delivered != sent_ok) fail($sformatf("%0d lossless scans delivered of %0d sent", delivered, sent_ok));
    counters_expect(sent_ok, 0, 0, 0, "lossless");
    status_expect(32'h0, 32'h73F, "lossless end");
    if (irq_seen) fail("rp_irq rose during the lossless scans");
  endtask

  // ------------------------------------------------------------------------
  //  Run: malformed
  // ------------------------------------------------------------------------

  task automatic run_malformed();
    int scans;
    int bad;
    int trunc;
    load_tables();
    setup_single(1'b0);
    scans = 0;
    bad = 0;
    trunc = 0;

    // Stray beats before the first header
    wr(A_IRQ_ENABLE, 32'h1 << S_STRAY);
    irq_expect(1'b0, "STRAY enabled, nothing set");
    afe_stray(2);
    status_expect(32'h1 << S_STRAY, 32'h3F, "stray beats checked any header");
    irq_expect(1'b1, "STRAY enabled");
    wr(A_STATUS, 32'h1 << S_STRAY);
    status_expect(32'h0, 32'h3F, "after clearing STRAY");
    irq_expect(1'b0, "STRAY cleared");

    // Disabled: stray beats and a whole scan leave no trace
    wr(A_CTRL, 32'h0);
    afe_stray(3);
    afe_scan(header(pick_slot, 7), 1, BEATS, cycle, 0, 1'b0, -1, 1'b0);
    afe_stray(3);
    clk_wait(decode_cycles + 400);
    counters_expect(0, 0, 0, 0, "while disabled");
    status_expect(32'h0, 32'h73F, "while disabled");
    wr(A_CTRL, CTRL_ENABLE);

    // Bad set and order indices, each followed by its samples
    wr(A_IRQ_ENABLE, 32'h1 << S_BAD_HEADER);
    clk_next();
    afe_scan(header(max_sets, 7), 2, BEATS, cycle, 0, 1'b0, -1, 1'b0);
    bad++;
    status_expect(32'h1 << S_BAD_HEADER, 32'h3F, "set index MAX_SETS");
    irq_expect(1'b1, "BAD_HEADER enabled");
    clk_next();
    afe_scan(header(15, 0), 2, BEATS, cycle, 0, 1'b0, -1, 1'b0);
    bad++;
    clk_next();
    afe_scan(header(pick_slot, 8), 2, BEATS, cycle, 0, 1'b0, -1, 1'b0);
    bad++;
    clk_next();
    afe_scan(header(pick_slot, 15), 2, BEATS, cycle, 0, 1'b0, -1, 1'b0);
    bad++;
    clk_wait(decode_cycles + 400);
    counters_expect(0, 0, bad, 0, "after bad headers");
    status_expect(32'h1 << S_BAD_HEADER, 32'h73F, "after bad headers");
    wr(A_STATUS, 32'h1 << S_BAD_HEADER);
    irq_expect(1'b0, "BAD_HEADER cleared");

    // The highest set and order index decode
    single_scan(3);
    scans++;

    // Scans cut short by a good header, at 0, 200 and 479 samples, and by a
    // bad one
    wr(A_IRQ_ENABLE, 32'h1 << S_TRUNCATED);
    clk_next();
    afe_scan(header(pick_slot, 7), 4, 0, cycle, 0, 1'b0, -1, 1'b0);
    afe_scan(header(pick_slot, 7), 5, 200, cycle, 0, 1'b0, -1, 1'b0);
    afe_scan(header(pick_slot, 7), 6, 479, cycle, 0, 1'b0, -1, 1'b0);
    afe_scan(header(pick_slot, 7), 0, BEATS, cycle, 0, 1'b1, -1, 1'b0);
    trunc += 3;
    scans++;
    wait_delivered(decode_cycles + 2000);
    status_expect(32'h1 << S_TRUNCATED, 32'h3F, "after truncated scans");
    irq_expect(1'b1, "TRUNCATED enabled");
    clk_next();
    afe_scan(header(pick_slot, 7), 7, 100, cycle, 0, 1'b0, -1, 1'b0);
    afe_scan(header(max_sets, 7), 2, BEATS, cycle, 0, 1'b0, -1, 1'b0);
    trunc++;
    bad++;
    single_scan(1);
    scans++;
    counters_expect(scans, 0, bad, trunc, "after truncated scans");
    wr(A_STATUS, 32'h3F);
    status_expect(32'h0, 32'h3F, "after clearing every sticky bit");
    irq_expect(1'b0, "sticky bits cleared");

    // Beats after the 480th sample are stray and leave the scan intact
    wr(A_IRQ_ENABLE, 32'h3F);
    clk_next();
    afe_scan(header(pick_slot, 7), 2, BEATS, cycle, 0, 1'b1, -1, 1'b0);
    afe_stray(3);
    scans++;
    wait_delivered(decode_cycles + 2000);
    status_expect(32'h1 << S_STRAY, 32'h3F, "beats after a full scan");
    wr(A_STATUS, 32'h1 << S_STRAY);

    // ENABLE is read at the header only
    afe_background(header(pick_slot, 7), 4, BEATS, cycle + 2, 481 * 3, 1'b1, -1, 1'b0);
    clk_wait(300);
    wr(A_CTRL, 32'h0);
    wait (!afe_busy);
    scans++;
    wait_delivered(decode_cycles + 2000);
    clk_next();
    afe_scan(header(pick_slot, 7), 5, BEATS, cycle, 0, 1'b0, -1, 1'b0);
    afe_stray(2);
    clk_wait(decode_cycles + 400);
    wr(A_CTRL, CTRL_ENABLE);
    single_scan(6);
    scans++;
    counters_expect(scans, 0, bad, trunc, "malformed end");
    status_expect(32'h0, 32'h73F, "malformed end");
    irq_expect(1'b0, "malformed end");
  endtask

  // ------------------------------------------------------------------------
  //  Run: regs
  // ------------------------------------------------------------------------

  task automatic rw_check(input logic [9:0] addr, input logic [31:0] mask, input string what);
    logic [31:0] value;
    value = rand32();
    wr(addr, 32'hFFFF_FFFF);
    rd_expect(addr, mask, what);
    wr(addr, value);
    rd_expect(addr, value & mask, what);
    wr(addr, 32'h0);
    rd_expect(addr, 32'h0, what);
    wr(addr, value);
  endtask

  task automatic follow_check(input string what);
    rd_check(A_CTRL, what);
    rd_check(A_THRESH, what);
    rd_check(A_IRQ_ENABLE, what);
    for (int s = 0; s < 8; s++) rd_check(A_SET_SHIFT + s, what);
    rd_check(A_COEF_ADDR, what);
    rd_check(A_BASE_ADDR, what);
  endtask

  task automatic window_checks();
    int words [0:5];
    words[0] = 0;
    words[1] = 1;
    words[2] = set_words - 1;
    words[3] = set_words;
    words[4] = 300;
    words[5] = 505;

    // Each bank: single words, then 510, 511 and the wrap to 0 in one burst
    for (int q = 0; q < banks; q++) begin
      for (int n = 0; n < 6; n++) begin
        coef_set_addr(q, words[n]);
        coef_write({rand32(), rand32()});
      end
      coef_set_addr(q, 510);
      for (int n = 0; n < 3; n++) coef_write({rand32(), rand32()});
      rd_check(A_COEF_ADDR, "COEF_ADDR after wrapping");
    end
    for (int q = 0; q < banks; q++) begin
      for (int n = 0; n < 6; n++) coef_check(q, words[n], $sformatf("coefficient bank %0d", q));
      coef_set_addr(q, 510);
      for (int n = 0; n < 3; n++) begin
        rd_check(A_COEF_LO, "coefficient read across the wrap");
        rd_check(A_COEF_ADDR, "COEF_ADDR after a low-half read");
        rd_check(A_COEF_HI, "coefficient read across the wrap");
      end
      rd_check(A_COEF_ADDR, "COEF_ADDR after reading across the wrap");
    end

    // A low-half write alone changes no word
    coef_set_addr(1, 300);
    wr(A_COEF_LO, rand32());
    coef_check(1, 300, "word after a lone low-half write");

    // Bank numbers from 2G up drop writes, read 0 and alias no real bank
    if (banks == 8) note("G = 4 fills every bank number, so no bank number from 2G up exists");
    for (int q = banks; q < 8; q++) begin
      wr(A_COEF_ADDR, (q << 9) | 300);
      wr(A_COEF_LO, 32'hFFFF_FFFF);
      wr(A_COEF_HI, 32'hFFFF_FFFF);
      wr(A_COEF_ADDR, (q << 9) | 300);
      rd_expect(A_COEF_LO, 32'h0, $sformatf("bank %0d beyond 2G", q));
      rd_expect(A_COEF_HI, 32'h0, $sformatf("bank %0d beyond 2G", q));
    end
    for (int q = 0; q < banks; q++) coef_check(q, 300, "real bank after writes beyond 2G");

    // Baseline window, across the end of the scan area and the wrap
    wr(A_BASE_ADDR, 0);
    for (int n = 0; n < 2; n++) begin
      wr(A_BASE_LO, rand32());
      wr(A_BASE_HI, rand32());
    end
    wr(A_BASE_ADDR, 478);
    for (int n = 0; n < 4; n++) begin
      wr(A_BASE_LO, rand32());
      wr(A_BASE_HI, rand32());
    end
    wr(A_BASE_ADDR, 510);
    for (int n = 0; n < 3; n++) begin
      wr(A_BASE_LO, rand32());
      wr(A_BASE_HI, rand32());
    end
    rd_check(A_BASE_ADDR, "BASE_ADDR after wrapping");
    wr(A_BASE_ADDR, 510);
    for (int n = 0; n < 4; n++) begin
      rd_check(A_BASE_LO, "baseline read across the wrap");
      rd_check(A_BASE_HI, "baseline read across the wrap");
    end
    wr(A_BASE_ADDR, 478);
    for (int n = 0; n < 4; n++) begin
      rd_check(A_BASE_LO, "baseline read at the end of the scan area");
      rd_check(A_BASE_HI, "baseline read at the end of the scan area");
    end
    rd_check(A_BASE_ADDR, "BASE_ADDR after reads");
    wr(A_BASE_ADDR, 1);
    wr(A_BASE_LO, rand32());
    wr(A_BASE_ADDR, 0);
    for (int n = 0; n < 2; n++) begin
      rd_check(A_BASE_LO, "baseline after a lone low-half write");
      rd_check(A_BASE_HI, "baseline after a lone low-half write");
    end
  endtask

  task automatic run_regs();
    logic [31:0] value;
    int unmapped [0:19];
    int reject_word;

    // Reset values and the read-only ID
    for (int a = 1; a <= 10; a++) rd_expect(a, 32'h0, "reset value");
    for (int s = 0; s < 8; s++) rd_expect(A_SET_SHIFT + s, 32'h0, "SET_SHIFT reset value");
    rd_expect(A_COEF_ADDR, 32'h0, "COEF_ADDR reset value");
    rd_expect(A_BASE_ADDR, 32'h0, "BASE_ADDR reset value");
    for (int e = 0; e < 8 * 64; e += 5) rd_expect(A_ORDER + e, 32'h0, "ORDER reset value");
    wr(A_ID, 32'hFFFF_FFFF);
    rd_expect(A_ID, id_value, "ID after a write");

    // Read-write fields
    rw_check(A_CTRL, 32'h3, "CTRL");
    rw_check(A_THRESH, 32'h7FFFF, "THRESH");
    rw_check(A_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE");
    for (int s = 0; s < 8; s++) rw_check(A_SET_SHIFT + s, 32'h1F, "SET_SHIFT");
    rw_check(A_COEF_ADDR, 32'hFFF, "COEF_ADDR");
    rw_check(A_BASE_ADDR, 32'h1FF, "BASE_ADDR");
    wr(A_IRQ_ENABLE, 32'h0);

    // Every order entry, and the unused entries 48 to 63
    for (int o = 0; o < 8; o++)
      for (int j = 0; j < table_size; j++) wr(A_ORDER + o * 64 + j, rand32());
    for (int o = 0; o < 8; o++)
      for (int j = 0; j < table_size; j++) rd_check(A_ORDER + o * 64 + j, $sformatf("ORDER[%0d][%0d]", o, j));

    // Unmapped addresses read 0 and change nothing
    unmapped[0] = 10'h00B;  unmapped[1] = 10'h00F;  unmapped[2] = 10'h018;  unmapped[3] = 10'h01F;
    unmapped[4] = 10'h023;  unmapped[5] = 10'h027;  unmapped[6] = 10'h030;  unmapped[7] = 10'h041;
    unmapped[8] = 10'h0FF;  unmapped[9] = 10'h100;  unmapped[10] = 10'h101; unmapped[11] = 10'h102;
    unmapped[12] = 10'h110; unmapped[13] = 10'h120; unmapped[14] = 10'h121; unmapped[15] = 10'h124;
    unmapped[16] = 10'h180; unmapped[17] = 10'h1FF; unmapped[18] = 10'h02F; unmapped[19] = 10'h00C;
    for (int n = 0; n < 20; n++) begin
      wr(unmapped[n], 32'hFFFF_FFFF);
      rd_expect(unmapped[n], 32'h0, "unmapped address");
    end
    follow_check("after writes to unmapped addresses");
    for (int a = 5; a <= 10; a++) rd_expect(a, 32'h0, "counter after writes to unmapped addresses");
    status_expect(32'h0, 32'hFFFF_FFFF, "after writes to unmapped addresses");

    // Windows
    window_checks();

    // Conflicts during a scan
    load_tables();
    setup_single(1'b0);
    for (int s = 0; s < 8; s++) if (s != pick_slot) wr(A_SET_SHIFT + s, 5 + s);
    wr(A_IRQ_ENABLE, 32'h1 << S_REJECTED);
    wr(A_STATUS, 32'h3F);
    coef_set_addr(2, 5);
    coef_write({rand32(), rand32()});
    afe_background(header(pick_slot, 7), 0, BEATS, cycle + 2, 481 * 6, 1'b1, -1, 1'b0);
    wait (afe_sent >= 20);
    status_expect(32'h1 << S_RAW0_BUSY, 32'h73F, "while the first scan is written");

    // Writes into what the scan uses are refused, and reads return the value in use
    reject_word = pick_slot * set_words + 3;
    coef_set_addr(1, reject_word);
    wr(A_COEF_LO, 32'h1234_5678);
    wr_plain(A_COEF_HI, 32'h9ABC_DEF0);
    status_expect(32'h1 << S_REJECTED, 32'h3F, "coefficient write to the set in use");
    irq_expect(1'b1, "REJECTED enabled");
    wr(A_STATUS, 32'h1 << S_REJECTED);
    status_expect(32'h0, 32'h3F, "after clearing REJECTED");
    irq_expect(1'b0, "REJECTED cleared");
    wr_plain(A_SET_SHIFT + pick_slot, shift_reg[pick_slot] ^ 5);
    status_expect(32'h1 << S_REJECTED, 32'h3F, "SET_SHIFT write to the set in use");
    rd_check(A_SET_SHIFT + pick_slot, "SET_SHIFT of the set in use");
    wr(A_STATUS, 32'h1 << S_REJECTED);
    wr_plain(A_ORDER + 7 * 64 + 5, order_reg[7 * 64 + 5] ^ 3);
    status_expect(32'h1 << S_REJECTED, 32'h3F, "ORDER write to the table in use");
    rd_check(A_ORDER + 7 * 64 + 5, "ORDER entry of the table in use");
    wr(A_STATUS, 32'h1 << S_REJECTED);

    // Other sets and tables stay writable
    wr(A_SET_SHIFT, 17);
    rd_check(A_SET_SHIFT, "SET_SHIFT of a set not in use");
    wr(A_ORDER + 3, 33);
    rd_check(A_ORDER + 3, "ORDER entry of a table not in use");
    status_expect(32'h0, 32'h3F, "after writes outside the scan's set");
    wait (!afe_busy);

    // During the decode: writes elsewhere in the banks, reads of the set
    // in use, and a baseline read
    clk_wait(80);
    status_expect(32'h1 << S_DECODING, 32'h13F, "while decoding");
    coef_set_addr(2, 5);
    coef_write({rand32(), rand32()});
    coef_check(1, reject_word, "coefficient word of the set in use");
    coef_set_addr(0, reject_word + 1);
    wr_plain(A_COEF_LO, 32'h0);
    wr_plain(A_COEF_HI, 32'h0);
    status_expect(32'h1 << S_REJECTED, 32'h3F, "coefficient write to the set in use while decoding");
    wr(A_STATUS, 32'h1 << S_REJECTED);
    coef_check(2, 5, "coefficient word written during the decode");
    coef_check(0, reject_word + 1, "coefficient word refused during the decode");
    wr(A_BASE_ADDR, 100);
    rd_check(A_BASE_LO, "baseline read during the decode");
    rd_check(A_BASE_HI, "baseline read during the decode");
    wait_delivered(decode_cycles + 2000);
    status_expect(32'h0, 32'h73F, "after the scan");

    // The set and table are free again once the scan is out
    wr(A_SET_SHIFT + pick_slot, shift_reg[pick_slot] ^ 1);
    rd_check(A_SET_SHIFT + pick_slot, "SET_SHIFT once the set is free");
    wr(A_SET_SHIFT + pick_slot, shift_reg[pick_slot] ^ 1);
    value = order_reg[7 * 64 + 5];
    wr(A_ORDER + 7 * 64 + 5, value ^ 3);
    rd_check(A_ORDER + 7 * 64 + 5, "ORDER entry once the table is free");
    wr(A_ORDER + 7 * 64 + 5, value);
    coef_set_addr(1, reject_word);
    coef_write({rand32(), rand32()});
    coef_check(1, reject_word, "coefficient word once the set is free");
    coef_set_addr(1, reject_word);
    coef_write(file_word(pick_set, 1, 3));
    status_expect(32'h0, 32'h3F, "after writes to the freed set");

    // Counters clear on a write, and COEF_BUSY and COEF_SPAN clear together
    rd_expect(A_SCAN_COUNT, 1, "SCAN_COUNT after one scan");
    rd_expect(A_COEF_BUSY, decode_cycles, "COEF_BUSY after one scan");
    rd(A_COEF_SPAN, value);
    if (value < decode_cycles || value > decode_cycles + 200)
      fail($sformatf("COEF_SPAN %0d after one scan with a few coefficient accesses", value));
    wr(A_SCAN_COUNT, 32'h55);
    rd_expect(A_SCAN_COUNT, 0, "SCAN_COUNT after a write");
    wr(A_COEF_SPAN, 32'h1);
    rd_expect(A_COEF_BUSY, 0, "COEF_BUSY after a write to COEF_SPAN");
    rd_expect(A_COEF_SPAN, 0, "COEF_SPAN after a write to it");
    single_scan(1);
    rd_expect(A_COEF_BUSY, decode_cycles, "COEF_BUSY after a clean scan");
    wr(A_COEF_BUSY, 32'h0);
    rd_expect(A_COEF_SPAN, 0, "COEF_SPAN after a write to COEF_BUSY");

    // STATUS: write-one-to-clear on sticky bits only, and the interrupt mask
    clk_next();
    afe_stray(2);
    afe_scan(header(max_sets, 0), 2, BEATS, cycle, 0, 1'b0, -1, 1'b0);
    status_expect((32'h1 << S_STRAY) | (32'h1 << S_BAD_HEADER), 32'h73F, "stray beats and a bad header");
    wr(A_STATUS, 32'h0);
    wr(A_STATUS, 32'hFFFF_FFC0);
    status_expect((32'h1 << S_STRAY) | (32'h1 << S_BAD_HEADER), 32'h73F, "after writing 0 and state bits");
    wr(A_IRQ_ENABLE, 32'h3F & ~((32'h1 << S_STRAY) | (32'h1 << S_BAD_HEADER)));
    irq_expect(1'b0, "sticky bits set but masked");
    wr(A_IRQ_ENABLE, 32'h1 << S_STRAY);
    irq_expect(1'b1, "STRAY enabled");
    wr(A_STATUS, 32'h1 << S_STRAY);
    status_expect(32'h1 << S_BAD_HEADER, 32'h73F, "after clearing STRAY alone");
    irq_expect(1'b0, "STRAY cleared, BAD_HEADER masked");
    wr(A_IRQ_ENABLE, 32'h1 << S_BAD_HEADER);
    irq_expect(1'b1, "BAD_HEADER enabled");
    wr(A_STATUS, 32'h1 << S_BAD_HEADER);
    status_expect(32'h0, 32'hFFFF_FFFF, "after clearing BAD_HEADER");
    irq_expect(1'b0, "all cleared");
    counters_expect(1, 0, 1, 0, "regs end");
  endtask

  // ------------------------------------------------------------------------
  //  Run: resets in mid-traffic
  // ------------------------------------------------------------------------

  // Registers that a core reset clears, written back
  task automatic reprogram();
    load_order(7, pick_order);
    wr(A_SET_SHIFT + pick_slot, shift_file[pick_set][15:0]);
    wr(A_THRESH, 32'h0);
    wr(A_CTRL, CTRL_ENABLE);
  endtask

  // THRESH is left out, because some cases write it first after the reset.
  task automatic after_core_reset(input string what, input bit abort);
    for (int a = 1; a <= 10; a++)
      if (a != 2 && a != 3) rd_expect(a, 32'h0, {what, ": register after a core reset"});
    status_expect(32'(abort) << S_PORT_ABORT, 32'h73F, what);
    if (abort) wr(A_STATUS, 32'h1 << S_PORT_ABORT);
    rd_expect(A_SET_SHIFT + pick_slot, 32'h0, {what, ": SET_SHIFT after a core reset"});
    rd_expect(A_ORDER + 7 * 64 + 1, 32'h0, {what, ": ORDER after a core reset"});
    reprogram();
  endtask

  // Sends a scan in the background and waits deadline `beats` samples are out
  task automatic scan_until_beats(input int slot, input int beats);
    afe_background(header(pick_slot, 7), slot, BEATS, cycle + 2, 0, 1'b1, -1, 1'b0);
    wait (afe_sent >= beats || !afe_busy);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    longint released;
    load_tables();
    setup_single(1'b1);
    single_scan(0);

    // Core reset while a scan is written, then a write in the first cycle
    parity(1);
    scan_until_beats(1, 200);
    #(1.1);
    pulse_reset(1'b1, 1'b0, 80.0);
    wr(A_THRESH, 32'h0001_2345);
    rd_expect(A_THRESH, 32'h0001_2345, "write in the first cycle after a core reset");
    wait (!afe_busy);
    after_core_reset("core reset while writing a scan", 1'b0);
    single_scan(2);

    // Core reset while a scan decodes and its deltas leave, then a read in
    // the first cycle
    parity(0);
    scan_until_beats(3, BEATS);
    wait (!afe_busy);
    wait (word_index >= 100);
    #(2.3);
    pulse_reset(1'b1, 1'b0, 80.0);
    rd_expect(A_ID, id_value, "read in the first cycle after a core reset");
    clk_wait(decode_cycles + 200);
    after_core_reset("core reset while decoding", 1'b0);
    single_scan(4);

    // Port reset while a scan decodes and a coefficient write is in flight:
    // the decode goes on, the write happens once or not at all
    coef_set_addr(3, 99);
    for (int n = 0; n < 3; n++) coef_write({rand32(), rand32()});
    parity(1);
    wr(A_IRQ_ENABLE, 32'h1 << S_PORT_ABORT);
    coef_set_addr(3, 100);
    wr(A_COEF_LO, 32'hA5A5_0001);
    scan_until_beats(5, BEATS);
    wait (!afe_busy);
    wait (word_index >= 50);
    fork
      wr_plain(A_COEF_HI, 32'h5A5A_0002);
      begin
        repeat (3) reg_next();
        #(2.0);
        pulse_reset(1'b0, 1'b1, 80.0);
      end
    join
    rd(A_COEF_ADDR, value);
    if (value == ((3 << 9) | 101)) coef_mem[3*512 + 100] = 64'h5A5A_0002_A5A5_0001;
    else if (value != ((3 << 9) | 100))
      fail($sformatf("COEF_ADDR %h after a port reset during a window write", value));
    coef_check(3, 99, "word below the interrupted write");
    rd_check(A_COEF_LO, "word at the interrupted write");
    rd_check(A_COEF_HI, "word at the interrupted write");
    rd_check(A_COEF_LO, "word above the interrupted write");
    rd_check(A_COEF_HI, "word above the interrupted write");
    status_expect(32'h1 << S_PORT_ABORT, 32'h3F, "access after an interrupted transfer");
    irq_expect(1'b1, "PORT_ABORT enabled");
    wr(A_STATUS, 32'h1 << S_PORT_ABORT);
    status_expect(32'h0, 32'h3F, "after clearing PORT_ABORT");
    irq_expect(1'b0, "PORT_ABORT cleared");
    wr(A_IRQ_ENABLE, 32'h0);
    rd_check(A_CTRL, "CTRL kept through a port reset");
    wait_delivered(decode_cycles + 2000);
    rd_expect(A_SCAN_COUNT, 32'h2, "SCAN_COUNT kept through a port reset");

    // Port reset alone with no transfer, then a write in the first cycle
    parity(0);
    @(negedge reg_clk);
    pulse_reset(1'b0, 1'b1, 80.0);
    wr(A_THRESH, 32'h0000_0077);
    rd_expect(A_THRESH, 32'h0000_0077, "write in the first cycle after a port reset");
    status_expect(32'h0, 32'h3F, "port reset with no transfer");
    wr(A_THRESH, 32'h0);
    single_scan(6);

    // A request that rises during a long core reset waits for the core
    parity(1);
    fork
      pulse_reset(1'b1, 1'b0, 300.0);
      begin
        repeat (4) reg_next();
        wr(A_THRESH, 32'h0002_0042);
      end
    join
    rd_expect(A_THRESH, 32'h0002_0042, "write issued during a core reset");
    after_core_reset("long core reset", 1'b0);
    single_scan(7);

    // Both resets in mid-traffic: scan written, scan decoding, transfer in flight
    parity(0);
    scan_until_beats(1, BEATS);
    wait (!afe_busy);
    scan_until_beats(2, 150);
    fork
      rd(A_ID, value);
      begin
        reg_next();
        #(1.7);
        pulse_reset(1'b1, 1'b1, 80.0);
      end
    join
    wait (!afe_busy);
    rd_expect(A_ID, id_value, "read after both resets");
    after_core_reset("both resets", 1'b1);
    single_scan(3);

    // Core reset at the minimum length while both clocks race, then both
    // resets at the minimum length from idle
    parity(1);
    #(3.9);
    pulse_reset(1'b1, 1'b0, 80.0);
    after_core_reset("short core reset from idle", 1'b0);
    pulse_reset(1'b1, 1'b1, 80.0);
    rd_expect(A_ID, id_value, "read in the first cycle after both resets");
    after_core_reset("both resets from idle", 1'b0);
    single_scan(5);

    // Test mode bypasses the reset synchronizers
    wr(A_IRQ_ENABLE, 32'h1 << S_STRAY);
    afe_stray(1);
    irq_expect(1'b1, "STRAY set before test mode");
    clk_wait(2);
    test_mode = 1'b1;
    clk_wait(4);

    // Port reset in test mode: the core keeps STATUS and its registers
    pulse_reset(1'b0, 1'b1, 80.0);
    rd_check(A_IRQ_ENABLE, "IRQ_ENABLE after a port reset in test mode");
    irq_expect(1'b1, "STRAY after a port reset in test mode");

    // Core reset in test mode: afe_ready falls with rst_n and rises at the
    // first clk edge after the release, with no synchronizer delay
    clk_next();
    off_edge();
    rst_n = 1'b0;
    #(0.01);
    if (afe_ready !== 1'b0) fail("afe_ready still high just after rst_n fell in test mode");
    #(80.0);
    off_edge();
    rst_n = 1'b1;
    released = cycle;
    do clk_next(); while (cycle == released);
    if (afe_ready !== 1'b1) fail("afe_ready low after the first clk edge past a reset in test mode");
    irq_expect(1'b0, "STATUS cleared by a core reset in test mode");
    clk_wait(4);
    test_mode = 1'b0;
    clk_wait(4);

    // Functional mode again, from both resets
    parity(0);
    pulse_reset(1'b1, 1'b1, 80.0);
    after_core_reset("both resets after test mode", 1'b0);
    single_scan(4);
    counters_expect(1, 0, 0, 0, "resets end");
  endtask

  // ------------------------------------------------------------------------
  //  Run: reset sweep over one register transfer
  // ------------------------------------------------------------------------

  int sweep_points = 0;

  // One point: a window write (DATA_HI at bank 3 word 100) or a window read
  // (DATA_HI), with the chosen resets asserted `offset` clk cycles after the
  // request rises. Afterwards the window address, the words around the
  // target and bank 0 word 0 show whether the access was lost, replayed or
  // performed at a wrong address.
  task automatic sweep_point(input bit write, input bit core, input bit port, input int offset,
                             input int odd);
    logic [31:0] value;
    logic [31:0] address;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    logic [31:0] low;
    logic [31:0] high;
    bit acked_at;
    int edges_at;
    int ack_edges;
    longint asserted;
    int abort;
    bit performed;
    int serial;
    logic [31:0] result;
    bit aborted;
    string kind;
    string access;
    string count;
    string what;
    kind = "port";
    if (core) kind = port ? "core and port" : "core";
    access = write ? "write" : "read";
    count = odd ? "odd" : "even";
    what = $sformatf("%s, %s reset at clk %0d, %s prior accesses", access, kind, offset, count);
    old_word = coef_mem[3*512 + 100];
    new_word = {rand32(), rand32()};
    coef_set_addr(3, 100);
    if (write) wr(A_COEF_LO, new_word[31:0]);
    else rd_check(A_COEF_LO, what);
    parity(odd);
    acked_at = 1'b0;
    edges_at = 0;
    serial = xfer_serial;
    fork
      if (write) begin
        wr_plain(A_COEF_HI, new_word[63:32]);
        value = 32'h0;
      end else
        rd(A_COEF_HI, value);
      begin
        wait (xfer_serial != serial);
        repeat (offset) clk_next();
        #(0.9);
        acked_at = xfer_acked;
        edges_at = int'(reg_cycle - xfer_start);
        asserted = reg_cycle;
        pulse_reset(core, port, 80.0);
      end
    join
    ack_edges = int'(xfer_ack_at - asserted);
    count = acked_at ? "acknowledged before it, ended" : "acknowledged";
    what = $sformatf("%s (%0d reg_clk edges with the request before the reset, %s %0d after it)", what,
                     edges_at, count, ack_edges);

    // Expected PORT_ABORT: 1 where the request was still open at the reset and
    // the port knew of it, 0 where it had completed, unknown otherwise
    abort = -1;
    if (acked_at) abort = 0;
    else if (port) abort = 1;
    else if (edges_at >= 1 && ack_edges > 3) abort = 1;
    if (!write && abort == 1 && value !== 32'h0)
      fail($sformatf("%s: aborted read returned %h, expected 0", what, value));
    if (!write && value !== 32'h0 && value !== old_word[63:32])
      fail($sformatf("%s: read returned %h, expected %h", what, value, old_word[63:32]));
    rd_expect(A_ID, id_value, {what, ": next access"});
    result = value;
    rd(A_STATUS, value);
    aborted = (value[S_PORT_ABORT] === 1'b1);
    if (abort >= 0 && value[S_PORT_ABORT] !== abort[0])
      fail($sformatf("%s: PORT_ABORT is %b, expected %0d", what, value[S_PORT_ABORT], abort));
    if (!write && result === 32'h0 && old_word[63:32] !== 32'h0 && !aborted)
      fail($sformatf("%s: read answered with 0 and no PORT_ABORT", what));
    if (value[S_PORT_ABORT] === 1'b1) begin
      wr(A_STATUS, 32'h1 << S_PORT_ABORT);
      status_expect(32'h0, 32'h1 << S_PORT_ABORT, {what, ": PORT_ABORT cleared"});
    end

    // Window address: reset by the core, else moved once or not at all
    rd(A_COEF_ADDR, address);
    coef_set_addr(3, 99);
    rd(A_COEF_LO, low);
    rd(A_COEF_HI, high);
    if ({high, low} !== coef_mem[3*512 + 99]) fail($sformatf("%s: bank 3 word 99 changed", what));
    rd(A_COEF_LO, low);
    rd(A_COEF_HI, high);
    word = {high, low};
    if (word !== old_word && !(write && word === new_word))
      fail($sformatf("%s: bank 3 word 100 reads %h, expected %h or %h", what, word, old_word, new_word));
    performed = (word === new_word) && write;
    rd(A_COEF_LO, low);
    rd(A_COEF_HI, high);
    if ({high, low} !== coef_mem[3*512 + 101]) fail($sformatf("%s: bank 3 word 101 changed", what));
    coef_mem[3*512 + 100] = word;

    // A request that the port first samples with the core already in reset
    // may be taken as new and performed after the reset, on cleared registers.
    if (core) begin
      if (address == 1 && edges_at == 0 && !port) begin
        if (write) begin
          coef_set_addr(0, 0);
          rd(A_COEF_LO, low);
          rd(A_COEF_HI, high);
          if (high !== new_word[63:32])
            fail($sformatf("%s: bank 0 word 0 reads %h after a late write", what, {high, low}));
          coef_mem[0] = {high, low};
        end
      end else if (address != 0)
        fail($sformatf("%s: COEF_ADDR %h after a core reset, expected 0", what, address));
    end else begin
      if (address == ((3 << 9) | 100)) begin
        if (performed) fail($sformatf("%s: word written but COEF_ADDR not advanced", what));
        if (acked_at) fail($sformatf("%s: acknowledged access not performed", what));
      end else if (address == ((3 << 9) | 101)) begin
        if (write && !performed) fail($sformatf("%s: COEF_ADDR advanced but word not written", what));
        if (edges_at == 0 && !acked_at) fail($sformatf("%s: request already high at the reset was performed", what));
      end else
        fail($sformatf("%s: COEF_ADDR %h, expected bank 3 word 100 or 101", what, address));
    end
    if (write && !performed && !aborted && !(core && !port && edges_at == 0 && address == 1))
      fail($sformatf("%s: write lost with no PORT_ABORT", what));
    coef_check(0, 0, {what, ": bank 0 word 0"});
    sweep_points++;
  endtask

  task automatic run_reset_sweep();
    logic [31:0] value;
    int length;
    int step;
    int first;
    bit core;
    bit port;
    for (int q = 0; q < 4; q++) begin
      coef_set_addr(q, 0);
      coef_write({rand32(), rand32()});
    end
    coef_set_addr(3, 99);
    for (int n = 0; n < 3; n++) coef_write({rand32(), rand32()});

    // Length of an undisturbed transfer in clk cycles
    coef_set_addr(3, 100);
    rd(A_COEF_LO, value);
    rd(A_COEF_HI, value);
    length = xfer_clks + 2;
    step = 1;
    void'($value$plusargs("sweep_step=%d", step));
    note($sformatf("a register transfer takes %0d clk cycles", xfer_clks));
    first = rand_below(step);
    for (int kind = 0; kind < 3; kind++) begin
      core = (kind != 1);
      port = (kind != 0);
      for (int offset = first; offset <= length; offset += step)
        for (int odd = 0; odd < 2; odd++) begin
          sweep_point(1'b1, core, port, offset, odd);
          sweep_point(1'b0, core, port, offset, odd);
        end
    end
    note($sformatf("%0d sweep points", sweep_points));
  endtask

  // ------------------------------------------------------------------------
  //  Run: release of the crossing and of a set
  // ------------------------------------------------------------------------

  // In this run reg_clk is exactly three clk periods, so every repetition
  // below meets both clocks at the same phase and takes the same number of
  // cycles unless the block's state differs.

  // Both resets from idle, or after a read that rose with rst_n and was
  // passed on while the core was already in reset, so that the two sides of
  // the crossing disagree when reg_rst_n falls too. Returns the reg_clk
  // cycles from the release to the acknowledge of the first read.
  task automatic both_resets(input bit absorbed, output int latency);
    logic [31:0] value;
    longint released;
    reg_next();
    #(1.0);
    rst_n = 1'b0;
    if (absorbed) begin
      rd(A_ID, value);
      if (value !== 32'h0) fail($sformatf("read that rose with rst_n returned %h, expected 0", value));
    end
    reg_next();
    #(1.0);
    reg_rst_n = 1'b0;
    repeat (6) reg_next();
    #(1.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = reg_cycle;
    clear_registers();
    rd_expect(A_ID, id_value, "first read after both resets");
    latency = int'(xfer_ack_at - released);
    status_expect(32'h0, 32'h73F, "STATUS after both resets");
  endtask

  int scans_counted = 0;

  // One scan of the chosen set with one access whose request rises `offset`
  // reg_clk cycles after the header is presented: a write of the set's own
  // shift value, or a read of SCAN_COUNT. `early` is 1 where the write was
  // refused, or the read did not yet count the scan.
  task automatic release_point(input bit write, input int offset, output bit early);
    logic [31:0] value;
    reg_next();
    afe_background(header(pick_slot, 7), 0, BEATS, cycle + 2, 0, 1'b1, -1, 1'b0);
    repeat (offset) reg_next();
    if (write) wr(A_SET_SHIFT + pick_slot, 32'(shift_reg[pick_slot]));
    else rd(A_SCAN_COUNT, value);
    wait (!afe_busy);
    wait_delivered(decode_cycles + 2000);
    if (write) begin
      rd(A_STATUS, value);
      early = value[S_REJECTED];
      if (early) wr(A_STATUS, 32'h1 << S_REJECTED);
    end else begin
      early = (value == scans_counted);
      if (!early && value != scans_counted + 1)
        fail($sformatf("SCAN_COUNT %0d during scan %0d", value, scans_counted + 1));
    end
    scans_counted++;
    rd_check(A_SET_SHIFT + pick_slot, "SET_SHIFT after a write of its own value");
  endtask

  // Offsets at which a scan is counted and its set is free
  task automatic set_release();
    int first;
    int last;
    int counted;
    int freed;
    int offset;
    longint base;
    bit early;
    logic [31:0] value;

    // Rough end of the decode from back-to-back reads of SCAN_COUNT
    load_tables();
    setup_single(1'b0);
    reg_next();
    base = reg_falls;
    afe_background(header(pick_slot, 7), 0, BEATS, cycle + 2, 0, 1'b1, -1, 1'b0);
    repeat ((decode_cycles + BEATS) / 3 - 24) reg_next();
    first = -1;
    last = -1;
    while (last < 0 && reg_falls - base < (decode_cycles + BEATS) / 3 + 200) begin
      offset = int'(reg_falls - base);
      rd(A_SCAN_COUNT, value);
      if (value != 0) last = offset;
      else first = offset;
    end
    wait (!afe_busy);
    wait_delivered(decode_cycles + 2000);
    scans_counted = 1;
    if (last < 0 || first < 0) begin
      fail("SCAN_COUNT did not count the scan between back-to-back reads");
      return;
    end

    // First offset at which a read counts the scan
    counted = -1;
    for (int k = first + 1; k <= last; k++) begin
      release_point(1'b0, k, early);
      if (!early && counted < 0) counted = k;
      if (early && counted >= 0)
        fail($sformatf("SCAN_COUNT read at offset %0d missed a scan that a read at %0d counted", k, counted));
    end
    if (counted < 0) begin
      fail($sformatf("no SCAN_COUNT read between offsets %0d and %0d counted the scan", first + 1, last));
      return;
    end

    // First offset at which a write to the set's shift is performed
    freed = -1;
    for (int k = counted - 6; k <= counted + 1; k++) begin
      release_point(1'b1, k, early);
      if (!early && freed < 0) freed = k;
      if (early && freed >= 0)
        fail($sformatf("SET_SHIFT write at offset %0d refused after one at %0d was performed", k, freed));
    end
    note($sformatf("scan counted from request offset %0d, set free from offset %0d", counted, freed));
    if (freed < 0)
      fail("SET_SHIFT write still refused after SCAN_COUNT counted the scan");
    else if (freed == counted - 6)
      fail($sformatf("SET_SHIFT write performed at offset %0d, the first tried", freed));
    else if (freed < counted - 1)
      fail($sformatf("set free at request offset %0d, %0d reg_clk cycles before SCAN_COUNT counts its scan",
                     freed, counted - freed));
    counters_expect(scans_counted, 0, 0, 0, "release end");
  endtask

  // The crossing is cleared by both resets whatever was in flight
  task automatic crossing_release();
    int quiet;
    int absorbed;
    int again;
    both_resets(1'b0, quiet);
    both_resets(1'b1, absorbed);
    both_resets(1'b0, again);
    note($sformatf("first read acknowledged %0d reg_clk cycles after both resets, %0d after an absorbed read",
                   quiet, absorbed));
    if (absorbed != quiet)
      fail($sformatf("first read after both resets took %0d reg_clk cycles where a request had been absorbed, %0d from idle",
                     absorbed, quiet));
    if (again != quiet)
      fail($sformatf("first read after both resets from idle took %0d reg_clk cycles, then %0d", quiet, again));
  endtask

  task automatic run_aligned();
    set_release();
    crossing_release();
  endtask

  // ------------------------------------------------------------------------
  //  Run: feed-through
  // ------------------------------------------------------------------------

  task automatic run_feedthrough();
    int checked;
    ft_walk = 0;
    ft_mode = 1;
    clk_wait(2 * 97 + 4);
    ft_mode = 2;
    clk_wait(200);
    #(2.0);
    pulse_reset(1'b1, 1'b0, 80.0);
    clk_wait(40);
    checked = ft_checks;
    clk_wait(200);
    if (ft_checks < checked + 190) fail("feed-through was not checked after the reset");
    pulse_reset(1'b1, 1'b1, 120.0);
    clk_wait(100);
    ft_mode = 0;
    if (ft_checks < 400) fail($sformatf("only %0d feed-through cycles checked", ft_checks));
  endtask

  // ------------------------------------------------------------------------
  //  Main
  // ------------------------------------------------------------------------

  initial begin
    steps = STEPS;
    lines = LINES;
    table_size = 64;
    clear_registers();
    for (int n = 0; n < 8 * 512; n++) coef_mem[n] = 64'h0;
    for (int n = 0; n < 512; n++) base_mem[n] = 64'h0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    rng = rng ^ (32'(seed) * 32'h9E37_79B9);
    if (rng == 0) rng = 32'h1;
    if (test_name == "panel" || test_name == "baseline" || test_name == "backpressure"
        || test_name == "lossless" || test_name == "datapath")
      reg_period = 8.0;
    if (test_name == "aligned") begin
      reg_period = 7.692;
      void'($value$plusargs("period_ns=%f", reg_period));
      reg_period = 3.0 * reg_period;
    end
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    ack_limit = (reg_period >= 20.0) ? 40 : int'(800.0 / reg_period) + 1;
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
    if (test_name == "workload") run_workload();
    else if (test_name == "panel") run_panel();
    else if (test_name == "baseline") run_baseline();
    else if (test_name == "backpressure") run_backpressure();
    else if (test_name == "lossless") run_lossless();
    else if (test_name == "datapath") run_datapath();
    else if (test_name == "malformed") run_malformed();
    else if (test_name == "regs") run_regs();
    else if (test_name == "resets") run_resets();
    else if (test_name == "reset_sweep") run_reset_sweep();
    else if (test_name == "aligned") run_aligned();
    else if (test_name == "feedthrough") run_feedthrough();
    else fail($sformatf("unknown test %s", test_name));
    clk_wait(50);
    if (!queue_empty()) fail("scans still queued at the end of the run");
    finish_bench();
  end

endmodule
