// ============================================================================
// mutant23.sv : queue head toggle unread after a take
// ============================================================================

module mutant23_harness #(
    parameter GROUPS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        afe_valid,
    input  wire        afe_sop,
    input  wire [63:0] afe_data,
    input  wire        ctrl_enable,
    input  wire        coef_port_req,
    input  wire        delta_pop,
    input  wire [39:0] set_shift_flat
);

    // ========================================================================
    // Raw writer, sequencer and their invariants
    // ========================================================================

    mutant99_harness #(
        .GROUPS (GROUPS)
    ) u_base (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .afe_valid      (afe_valid),
        .afe_sop        (afe_sop),
        .afe_data       (afe_data),
        .ctrl_enable    (ctrl_enable),
        .coef_port_req  (coef_port_req),
        .delta_pop      (delta_pop),
        .set_shift_flat (set_shift_flat)
    );

    // ========================================================================
    // Queue and take
    // ========================================================================

    wire [1:0] queue_count     = u_base.queue_count;
    wire       load_scan_valid = u_base.load_scan_valid;
    wire       take            = u_base.u_sequencer.take;
    wire       complete        = u_base.complete;
    wire [1:0] mode            = u_base.mode;

    wire queue_single     = (queue_count <= 2'd1);
    wire take_writer_idle = ~take | (mode != 2'd1);
    wire take_alone       = ~(take & complete);

    always @* begin
        queue_single_holds     : assert (queue_single);
        take_writer_idle_holds : assert (take_writer_idle);
        take_alone_holds       : assert (take_alone);
    end

`ifdef MITER
    // ========================================================================
    // Mutated sequencer on the same inputs
    // ========================================================================

    sf_sequencer_copy #(
        .GROUPS (GROUPS)
    ) u_mutant (
        .clk                 (clk),
        .rst_n               (u_base.core_rst_n),
        .claim               (u_base.claim),
        .claim_bank          (u_base.claim_bank),
        .claim_set           (u_base.claim_set),
        .claim_order         (u_base.claim_order),
        .complete            (u_base.complete),
        .complete_bank       (u_base.complete_bank),
        .discard             (u_base.discard),
        .discard_bank        (u_base.discard_bank),
        .bank_free           (),
        .bank_busy           (),
        .load_read           (),
        .load_bank           (),
        .load_addr           (),
        .buffer_write        (),
        .buffer_write_half   (),
        .buffer_write_step   (),
        .buffer_write_bank   (),
        .buffer_write_lane   (),
        .buffer_clock_enable (),
        .coef_port_req       (coef_port_req),
        .issue               (),
        .issue_addr          (),
        .c1_valid            (),
        .c1_order            (),
        .c1_step             (),
        .c1_half             (),
        .c2_valid            (),
        .c2_first            (),
        .c2_last             (),
        .c2_shift            (),
        .delta_pop           (delta_pop),
        .set_shift_flat      (set_shift_flat),
        .set_in_use          (),
        .order_in_use        (),
        .decoding            (),
        .event_scan_done     (),
        .event_coef_busy     (),
        .event_coef_span     ()
    );

    // ========================================================================
    // Outputs and state of both copies
    // ========================================================================

`define SEQ_OUTPUTS(seq) { \
    seq.bank_free, seq.bank_busy, \
    seq.load_read, seq.load_bank, seq.load_addr, \
    seq.buffer_write, seq.buffer_write_half, seq.buffer_write_step, \
    seq.buffer_write_bank, seq.buffer_write_lane, seq.buffer_clock_enable, \
    seq.issue, seq.issue_addr, \
    seq.c1_valid, seq.c1_order, seq.c1_step, seq.c1_half, \
    seq.c2_valid, seq.c2_first, seq.c2_last, seq.c2_shift, \
    seq.set_in_use, seq.order_in_use, seq.decoding, \
    seq.event_scan_done, seq.event_coef_busy, seq.event_coef_span }

`define SEQ_BANKS(seq) { \
    seq.bank_state, seq.bank_set, seq.bank_order, seq.queue_count }

`define SEQ_LOADER(seq) { \
    seq.load_scan_valid, seq.load_scan_bank, seq.load_scan_set, \
    seq.load_scan_order, seq.load_next_line, \
    seq.next_load_half, seq.load_active, seq.load_bank_q, seq.load_half, \
    seq.load_line, seq.load_step, seq.load_addr_q, \
    seq.load_pipe_valid, seq.load_pipe_bank, seq.load_pipe_half, \
    seq.load_pipe_line_end, seq.load_pipe_scan_end, seq.load_pipe_step, \
    seq.load_pipe_lane, \
    seq.half_state, seq.half_line, seq.half_set, seq.half_order }

`define SEQ_DECODE(seq) { \
    seq.dec_active, seq.dec_half, seq.dec_pass, seq.dec_step, seq.dec_addr, \
    seq.dec_line, seq.dec_set, seq.dec_order, seq.dec_shift, \
    seq.next_dec_half, seq.reserved, \
    seq.c0_valid, seq.c0_step, seq.c0_half, seq.c0_order, seq.c0_shift, \
    seq.c0_line_end, seq.c0_scan_end, \
    seq.c1_valid_q, seq.c1_step_q, seq.c1_half_q, seq.c1_order_q, \
    seq.c1_shift, seq.c1_line_end, seq.c1_scan_end, \
    seq.c2_valid_q, seq.c2_step, seq.c2_half, seq.c2_shift_q, \
    seq.c2_line_end, seq.c2_scan_end, seq.scan_end_pipe, \
    seq.tail_valid, seq.tail_set, seq.tail_order, seq.span_active }

    wire outputs_equal = (`SEQ_OUTPUTS(u_base.u_sequencer) == `SEQ_OUTPUTS(u_mutant));
    wire banks_equal   = (`SEQ_BANKS(u_base.u_sequencer)   == `SEQ_BANKS(u_mutant));
    wire loader_equal  = (`SEQ_LOADER(u_base.u_sequencer)  == `SEQ_LOADER(u_mutant));
    wire decode_equal  = (`SEQ_DECODE(u_base.u_sequencer)  == `SEQ_DECODE(u_mutant));

    // The heads may differ while the queue is empty, because nothing reads
    // the head then and the next completion loads it in both copies.
    wire heads_equal = (queue_count == 2'd0)
                     | (u_base.u_sequencer.queue_head == u_mutant.queue_head);

    always @* begin
        outputs_equal_holds : assert (outputs_equal);
    end

`ifndef WITHOUT_STATE_RELATIONS
    // Left out for the negative check only, so that a bad copy fails on
    // its outputs rather than on the first state relation.
    always @* begin
        banks_equal_holds  : assert (banks_equal);
        loader_equal_holds : assert (loader_equal);
        decode_equal_holds : assert (decode_equal);
        heads_equal_holds  : assert (heads_equal);
    end
`endif
`endif

endmodule
