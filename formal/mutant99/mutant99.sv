// ============================================================================
// mutant99.sv : loader term of set_in_use covered by other terms
// ============================================================================

module mutant99_harness #(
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
    // Reset
    // ========================================================================

    wire core_rst_n;

    sf_reset_sync u_core_reset (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_rst_n)
    );

    // reset low in the first cycle
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @* begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // ========================================================================
    // Raw writer and sequencer
    // ========================================================================

    wire       claim;
    wire       claim_bank;
    wire [2:0] claim_set;
    wire [2:0] claim_order;
    wire       complete;
    wire       complete_bank;
    wire       discard;
    wire       discard_bank;
    wire       load_read;
    wire       load_bank;
    wire [8:0] load_addr;
    wire [1:0] bank_free;
    wire [1:0] bank_busy;
    wire [7:0] set_in_use;

    sf_raw_writer #(
        .GROUPS (GROUPS)
    ) u_raw_writer (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .afe_valid        (afe_valid),
        .afe_sop          (afe_sop),
        .afe_data         (afe_data),
        .afe_ready        (),
        .ctrl_enable      (ctrl_enable),
        .bank_free        (bank_free),
        .claim            (claim),
        .claim_bank       (claim_bank),
        .claim_set        (claim_set),
        .claim_order      (claim_order),
        .complete         (complete),
        .complete_bank    (complete_bank),
        .discard          (discard),
        .discard_bank     (discard_bank),
        .event_overrun    (),
        .event_bad_header (),
        .event_truncated  (),
        .event_stray      (),
        .load_read        (load_read),
        .load_bank        (load_bank),
        .load_addr        (load_addr),
        .raw0_enable      (),
        .raw0_write       (),
        .raw0_read        (),
        .raw0_addr        (),
        .raw0_wdata       (),
        .raw1_enable      (),
        .raw1_write       (),
        .raw1_read        (),
        .raw1_addr        (),
        .raw1_wdata       ()
    );

    sf_sequencer #(
        .GROUPS (GROUPS)
    ) u_sequencer (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .claim               (claim),
        .claim_bank          (claim_bank),
        .claim_set           (claim_set),
        .claim_order         (claim_order),
        .complete            (complete),
        .complete_bank       (complete_bank),
        .discard             (discard),
        .discard_bank        (discard_bank),
        .bank_free           (bank_free),
        .bank_busy           (bank_busy),
        .load_read           (load_read),
        .load_bank           (load_bank),
        .load_addr           (load_addr),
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
        .set_in_use          (set_in_use),
        .order_in_use        (),
        .decoding            (),
        .event_scan_done     (),
        .event_coef_busy     (),
        .event_coef_span     ()
    );

    // ========================================================================
    // Terms of set_in_use
    // ========================================================================

    wire       load_scan_valid = u_sequencer.load_scan_valid;
    wire [2:0] load_scan_set   = u_sequencer.load_scan_set;
    wire [5:0] bank_set        = u_sequencer.bank_set;
    wire [3:0] half_state      = u_sequencer.half_state;
    wire [5:0] half_set        = u_sequencer.half_set;
    wire       dec_active      = u_sequencer.dec_active;
    wire [2:0] dec_set         = u_sequencer.dec_set;
    wire       tail_valid      = u_sequencer.tail_valid;
    wire [2:0] tail_set        = u_sequencer.tail_set;

    wire [7:0] loader_term;
    wire [7:0] bank_terms;
    wire [7:0] later_terms;
    wire [7:0] covering_terms;

    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : gen_terms
            assign loader_term[index] = load_scan_valid & (load_scan_set == index);

            assign bank_terms[index] = (bank_busy[0] & (bank_set[2:0] == index))
                                     | (bank_busy[1] & (bank_set[5:3] == index));

            assign later_terms[index] = ((half_state[1:0] != 2'd0) & (half_set[2:0] == index))
                                      | ((half_state[3:2] != 2'd0) & (half_set[5:3] == index))
                                      | (dec_active & (dec_set == index))
                                      | (tail_valid & (tail_set == index));
        end
    endgenerate

`ifdef WITHOUT_BANK_TERMS
    // Left out for the negative check only. Without the bank terms the cover
    // fails in the cycle after a scan is taken while both halves are free.
    assign covering_terms = later_terms;
`else
    assign covering_terms = bank_terms | later_terms;
`endif

    // ========================================================================
    // Strengthening invariants
    // ========================================================================

    localparam WRITING = 2'd1;
    localparam FULL    = 2'd2;
    localparam LOADING = 2'd3;

    wire [3:0] bank_state      = u_sequencer.bank_state;
    wire       queue_head      = u_sequencer.queue_head;
    wire [1:0] queue_count     = u_sequencer.queue_count;
    wire       load_scan_bank  = u_sequencer.load_scan_bank;
    wire       load_active     = u_sequencer.load_active;
    wire       load_bank_q     = u_sequencer.load_bank_q;
    wire [5:0] load_line       = u_sequencer.load_line;
    wire [2:0] scan_end_pipe   = u_sequencer.load_pipe_scan_end;
    wire [2:0] scan_end_bank   = u_sequencer.load_pipe_bank;
    wire [1:0] mode            = u_raw_writer.mode;
    wire       write_bank      = u_raw_writer.write_bank;

    function automatic [1:0] state_of(input bank);
        state_of = bank ? bank_state[3:2] : bank_state[1:0];
    endfunction

    function automatic [2:0] set_of(input bank);
        set_of = bank ? bank_set[5:3] : bank_set[2:0];
    endfunction

    wire last_line_active = load_active & (load_line == 6'd39);

    wire [1:0] full_banks = {1'b0, state_of(1'b0) == FULL} + {1'b0, state_of(1'b1) == FULL};

    // writer and queue
    wire writer_bank_writing = (mode != 2'd1) | (state_of(write_bank) == WRITING);
    wire queue_counts_full   = (queue_count == full_banks);
    wire queue_head_full     = (queue_count == 2'd0) | (state_of(queue_head) == FULL);

    // loader and its bank
    wire scan_bank_loading   = ~load_scan_valid
                             | ((state_of(load_scan_bank) == LOADING) & (set_of(load_scan_bank) == load_scan_set));
    wire active_bank_loading = ~load_active | (state_of(load_bank_q) == LOADING);
    wire last_line_other     = ~load_scan_valid | ~last_line_active | (load_bank_q != load_scan_bank);

    // releases in flight
    reg  [2:0] release_loading;
    reg  [2:0] release_other_scan;
    reg  [2:0] release_other_line;
    reg        releases_apart;

    always @* begin
        for (int stage = 0; stage < 3; stage++) begin
            release_loading[stage]    = ~scan_end_pipe[stage] | (state_of(scan_end_bank[stage]) == LOADING);
            release_other_scan[stage] = ~scan_end_pipe[stage] | ~load_scan_valid
                                      | (scan_end_bank[stage] != load_scan_bank);
            release_other_line[stage] = ~scan_end_pipe[stage] | ~load_active
                                      | (scan_end_bank[stage] != load_bank_q);
        end
        releases_apart = 1'b1;
        for (int first = 0; first < 3; first++) begin
            for (int second = first + 1; second < 3; second++) begin
                if (scan_end_pipe[first] & scan_end_pipe[second]
                    & (scan_end_bank[first] == scan_end_bank[second])) begin
                    releases_apart = 1'b0;
                end
            end
        end
    end

    wire [9:0] invariants = {releases_apart, &release_other_line, &release_other_scan, &release_loading,
                             last_line_other, active_bank_loading, scan_bank_loading,
                             queue_head_full, queue_counts_full, writer_bank_writing};

    // ========================================================================
    // Properties
    // ========================================================================

`ifdef CHECK_INVARIANTS
    always @* begin
        writer_bank_writing_holds : assert (writer_bank_writing);
        queue_counts_full_holds   : assert (queue_counts_full);
        queue_head_full_holds     : assert (queue_head_full);
        scan_bank_loading_holds   : assert (scan_bank_loading);
        active_bank_loading_holds : assert (active_bank_loading);
        last_line_other_holds     : assert (last_line_other);
        release_loading_holds     : assert (&release_loading);
        release_other_scan_holds  : assert (&release_other_scan);
        release_other_line_holds  : assert (&release_other_line);
        releases_apart_holds      : assert (releases_apart);
    end
`else
`ifdef ASSUME_INVARIANTS
    // Sound only where the invariants task passes on the same sources.
    always @* begin
        assume (&invariants);
    end
`endif

    // The terms above are those of the sequencer, checked as a whole.
    always @* begin
        terms_match : assert (set_in_use == (loader_term | bank_terms | later_terms));
    end

    generate
        for (index = 0; index < 8; index = index + 1) begin : gen_cover
            always @* begin
                loader_covered : assert (!loader_term[index] || covering_terms[index]);
            end
        end
    endgenerate
`endif

endmodule
