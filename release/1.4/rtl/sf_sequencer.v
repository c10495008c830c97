// ============================================================================
// sf_sequencer.v : scan queue, line loader and decode issue
// ============================================================================

module sf_sequencer #(
    parameter GROUPS = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    // raw bank events
    input  wire        claim,
    input  wire        claim_bank,
    input  wire [2:0]  claim_set,
    input  wire [2:0]  claim_order,
    input  wire        complete,
    input  wire        complete_bank,
    input  wire        discard,
    input  wire        discard_bank,
    output wire [1:0]  bank_free,
    output wire [1:0]  bank_busy,

    // line loader
    output wire        load_read,
    output wire        load_bank,
    output wire [8:0]  load_addr,
    output wire        buffer_write,
    output wire        buffer_write_half,
    output wire [5:0]  buffer_write_step,
    output wire        buffer_write_bank,
    output wire [1:0]  buffer_write_lane,
    output reg         buffer_clock_enable,

    // decode issue
    input  wire        coef_port_req,
    output wire        issue,
    output wire [8:0]  issue_addr,
    output wire        c1_valid,
    output wire [2:0]  c1_order,
    output wire [2:0]  c1_step,
    output wire        c1_half,
    output wire        c2_valid,
    output wire        c2_first,
    output wire        c2_last,
    output wire [4:0]  c2_shift,

    // delta queue credit
    input  wire        delta_pop,

    // registers
    input  wire [39:0] set_shift_flat,
    output wire [7:0]  set_in_use,
    output wire [7:0]  order_in_use,
    output wire        decoding,
    output reg         event_scan_done,
    output reg         event_coef_busy,
    output reg         event_coef_span
);

    localparam PASSES    = 48 / GROUPS;
    localparam WORDS     = 288 / GROUPS;
    localparam LAST_PASS = PASSES - 1;
    localparam LAST_LINE = 6'd39;
    localparam LAST_STEP = 6'd47;

    // delta queue room in outputs (eight queue words and the output word)
    localparam CAPACITY = 36;
    localparam ROOM     = CAPACITY - GROUPS;

    // C2 to the group output register
    localparam GROUP_LATENCY = 7;

    localparam BANK_FREE    = 2'd0;
    localparam BANK_WRITING = 2'd1;
    localparam BANK_FULL    = 2'd2;
    localparam BANK_LOADING = 2'd3;

    localparam HALF_FREE     = 2'd0;
    localparam HALF_LOADING  = 2'd1;
    localparam HALF_READY    = 2'd2;
    localparam HALF_DECODING = 2'd3;

    // ========================================================================
    // Raw bank records and scan queue
    // ========================================================================

    reg  [3:0] bank_state;
    reg  [5:0] bank_set;
    reg  [5:0] bank_order;
    reg        queue_head;
    reg  [1:0] queue_count;

    reg        load_scan_valid;
    reg        load_scan_bank;
    reg  [2:0] load_scan_set;
    reg  [2:0] load_scan_order;
    reg  [5:0] load_next_line;

    wire       take = ~load_scan_valid & (queue_count != 2'd0);

    wire       release_bank;
    wire       release_valid;

    integer    bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_state <= 4'd0;
            bank_set   <= 6'd0;
            bank_order <= 6'd0;
        end else begin
            for (bank = 0; bank < 2; bank = bank + 1) begin
                if (claim && claim_bank == bank[0]) begin
                    bank_state[bank*2 +: 2] <= BANK_WRITING;
                    bank_set[bank*3 +: 3]   <= claim_set;
                    bank_order[bank*3 +: 3] <= claim_order;
                end else if (discard && discard_bank == bank[0]) begin
                    bank_state[bank*2 +: 2] <= BANK_FREE;
                end else if (complete && complete_bank == bank[0]) begin
                    bank_state[bank*2 +: 2] <= BANK_FULL;
                end else if (take && queue_head == bank[0]) begin
                    bank_state[bank*2 +: 2] <= BANK_LOADING;
                end else if (release_valid && release_bank == bank[0]) begin
                    bank_state[bank*2 +: 2] <= BANK_FREE;
                end
            end
        end
    end

    assign bank_free[0] = (bank_state[1:0] == BANK_FREE);
    assign bank_free[1] = (bank_state[3:2] == BANK_FREE);
    assign bank_busy    = ~bank_free;

    wire [2:0] head_set   = queue_head ? bank_set[5:3]   : bank_set[2:0];
    wire [2:0] head_order = queue_head ? bank_order[5:3] : bank_order[2:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head  <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            if (take) begin
                queue_head <= ~queue_head;
            end else if (complete && queue_count == 2'd0) begin
                queue_head <= complete_bank;
            end
            if (take && !complete) begin
                queue_count <= queue_count - 2'd1;
            end else if (complete && !take) begin
                queue_count <= queue_count + 2'd1;
            end
        end
    end

    // ========================================================================
    // Line loader
    // ========================================================================

    reg  [3:0] half_state;
    reg  [11:0] half_line;
    reg  [5:0] half_set;
    reg  [5:0] half_order;
    reg        next_load_half;

    reg        load_active;
    reg        load_bank_q;
    reg        load_half;
    reg  [5:0] load_line;
    reg  [5:0] load_step;
    reg  [8:0] load_addr_q;

    reg  [2:0] load_pipe_valid;
    reg  [2:0] load_pipe_bank;
    reg  [2:0] load_pipe_half;
    reg  [2:0] load_pipe_line_end;
    reg  [2:0] load_pipe_scan_end;
    reg  [17:0] load_pipe_step;
    reg  [5:0] load_pipe_lane;

    wire [1:0] load_half_state = next_load_half ? half_state[3:2] : half_state[1:0];
    wire       start_load = load_scan_valid & ~load_active & (load_half_state == HALF_FREE);
    wire       load_last  = load_active & (load_step == LAST_STEP);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_scan_valid <= 1'b0;
            load_scan_bank  <= 1'b0;
            load_scan_set   <= 3'd0;
            load_scan_order <= 3'd0;
            load_next_line  <= 6'd0;
        end else if (take) begin
            load_scan_valid <= 1'b1;
            load_scan_bank  <= queue_head;
            load_scan_set   <= head_set;
            load_scan_order <= head_order;
            load_next_line  <= 6'd0;
        end else if (start_load) begin
            load_next_line <= load_next_line + 6'd1;
            if (load_next_line == LAST_LINE) begin
                load_scan_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_load_half <= 1'b0;
            load_active    <= 1'b0;
            load_bank_q    <= 1'b0;
            load_half      <= 1'b0;
            load_line      <= 6'd0;
            load_step      <= 6'd0;
            load_addr_q    <= 9'd0;
        end else if (start_load) begin
            next_load_half <= ~next_load_half;
            load_active    <= 1'b1;
            load_bank_q    <= load_scan_bank;
            load_half      <= next_load_half;
            load_line      <= load_next_line;
            load_step      <= 6'd0;
            load_addr_q    <= {5'd0, load_next_line[5:2]};
        end else if (load_active) begin
            load_step   <= load_step + 6'd1;
            load_addr_q <= load_addr_q + 9'd10;
            if (load_last) begin
                load_active <= 1'b0;
            end
        end
    end

    assign load_read = load_active;
    assign load_bank = load_bank_q;
    assign load_addr = load_addr_q;

    // raw read latency: address register, macro, read register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pipe_valid    <= 3'd0;
            load_pipe_bank     <= 3'd0;
            load_pipe_half     <= 3'd0;
            load_pipe_line_end <= 3'd0;
            load_pipe_scan_end <= 3'd0;
            load_pipe_step     <= 18'd0;
            load_pipe_lane     <= 6'd0;
        end else begin
            load_pipe_valid    <= {load_pipe_valid[1:0], load_active};
            load_pipe_bank     <= {load_pipe_bank[1:0], load_bank_q};
            load_pipe_half     <= {load_pipe_half[1:0], load_half};
            load_pipe_line_end <= {load_pipe_line_end[1:0], load_last};
            load_pipe_scan_end <= {load_pipe_scan_end[1:0], load_last & (load_line == LAST_LINE)};
            load_pipe_step     <= {load_pipe_step[11:0], load_step};
            load_pipe_lane     <= {load_pipe_lane[3:0], load_line[1:0]};
        end
    end

    assign buffer_write      = load_pipe_valid[2];
    assign buffer_write_half = load_pipe_half[2];
    assign buffer_write_step = load_pipe_step[17:12];
    assign buffer_write_bank = load_pipe_bank[2];
    assign buffer_write_lane = load_pipe_lane[5:4];

    // the bank is free once its last word is in the read register
    assign release_valid = load_pipe_scan_end[2];
    assign release_bank  = load_pipe_bank[2];

    // ========================================================================
    // Decode issue
    // ========================================================================

    reg        dec_active;
    reg        dec_half;
    reg  [4:0] dec_pass;
    reg  [2:0] dec_step;
    reg  [8:0] dec_addr;
    reg  [5:0] dec_line;
    reg  [2:0] dec_set;
    reg  [2:0] dec_order;
    reg  [4:0] dec_shift;
    reg        next_dec_half;
    reg  [5:0] reserved;

    reg        c0_valid;
    reg  [2:0] c0_step;
    reg        c0_half;
    reg  [2:0] c0_order;
    reg  [4:0] c0_shift;
    reg        c0_line_end;
    reg        c0_scan_end;
    reg        c1_valid_q;
    reg  [2:0] c1_step_q;
    reg        c1_half_q;
    reg  [2:0] c1_order_q;
    reg  [4:0] c1_shift;
    reg        c1_line_end;
    reg        c1_scan_end;
    reg        c2_valid_q;
    reg  [2:0] c2_step;
    reg        c2_half;
    reg  [4:0] c2_shift_q;
    reg        c2_line_end;
    reg        c2_scan_end;
    reg  [GROUP_LATENCY-1:0] scan_end_pipe;

    reg        tail_valid;
    reg  [2:0] tail_set;
    reg  [2:0] tail_order;
    reg        span_active;

    wire       pass_start = (dec_step == 3'd0);
    wire       credit_ok  = (reserved <= ROOM[5:0]);
    wire       line_end   = (dec_pass == LAST_PASS[4:0]) & (dec_step == 3'd5);
    wire       scan_end   = line_end & (dec_line == LAST_LINE);
    wire       scan_first = (dec_line == 6'd0) & (dec_pass == 5'd0) & pass_start;
    wire [1:0] dec_half_state = next_dec_half ? half_state[3:2] : half_state[1:0];
    wire       next_ready = (dec_half_state == HALF_READY);

    assign issue      = dec_active & ~coef_port_req & (~pass_start | credit_ok);
    assign issue_addr = dec_addr;

    wire       start_line = next_ready & (~dec_active | (issue & line_end));
    wire [2:0] start_set  = next_dec_half ? half_set[5:3] : half_set[2:0];
    wire [8:0] start_addr = start_set * WORDS[8:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_active    <= 1'b0;
            dec_half      <= 1'b0;
            dec_pass      <= 5'd0;
            dec_step      <= 3'd0;
            dec_addr      <= 9'd0;
            dec_line      <= 6'd0;
            dec_set       <= 3'd0;
            dec_order     <= 3'd0;
            dec_shift     <= 5'd0;
            next_dec_half <= 1'b0;
        end else if (start_line) begin
            dec_active    <= 1'b1;
            dec_half      <= next_dec_half;
            dec_pass      <= 5'd0;
            dec_step      <= 3'd0;
            dec_addr      <= start_addr;
            dec_line      <= next_dec_half ? half_line[11:6] : half_line[5:0];
            dec_set       <= start_set;
            dec_order     <= next_dec_half ? half_order[5:3] : half_order[2:0];
            dec_shift     <= set_shift_flat[start_set*5 +: 5];
            next_dec_half <= ~next_dec_half;
        end else if (issue) begin
            dec_addr <= dec_addr + 9'd1;
            if (dec_step == 3'd5) begin
                dec_step <= 3'd0;
                dec_pass <= dec_pass + 5'd1;
            end else begin
                dec_step <= dec_step + 3'd1;
            end
            if (line_end) begin
                dec_active <= 1'b0;
            end
        end
    end

    // half records
    integer half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_state <= 4'd0;
            half_line  <= 12'd0;
            half_set   <= 6'd0;
            half_order <= 6'd0;
        end else begin
            for (half = 0; half < 2; half = half + 1) begin
                if (start_load && next_load_half == half[0]) begin
                    half_state[half*2 +: 2] <= HALF_LOADING;
                    half_line[half*6 +: 6]  <= load_next_line;
                    half_set[half*3 +: 3]   <= load_scan_set;
                    half_order[half*3 +: 3] <= load_scan_order;
                end else if (load_pipe_line_end[2] && load_pipe_half[2] == half[0]) begin
                    half_state[half*2 +: 2] <= HALF_READY;
                end else if (start_line && next_dec_half == half[0]) begin
                    half_state[half*2 +: 2] <= HALF_DECODING;
                end else if (c2_valid_q && c2_line_end && c2_half == half[0]) begin
                    half_state[half*2 +: 2] <= HALF_FREE;
                end
            end
        end
    end

    // control pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c0_valid      <= 1'b0;
            c0_step       <= 3'd0;
            c0_half       <= 1'b0;
            c0_order      <= 3'd0;
            c0_shift      <= 5'd0;
            c0_line_end   <= 1'b0;
            c0_scan_end   <= 1'b0;
            c1_valid_q    <= 1'b0;
            c1_step_q     <= 3'd0;
            c1_half_q     <= 1'b0;
            c1_order_q    <= 3'd0;
            c1_shift      <= 5'd0;
            c1_line_end   <= 1'b0;
            c1_scan_end   <= 1'b0;
            c2_valid_q    <= 1'b0;
            c2_step       <= 3'd0;
            c2_half       <= 1'b0;
            c2_shift_q    <= 5'd0;
            c2_line_end   <= 1'b0;
            c2_scan_end   <= 1'b0;
            scan_end_pipe <= {GROUP_LATENCY{1'b0}};
        end else begin
            c0_valid      <= issue;
            c0_step       <= dec_step;
            c0_half       <= dec_half;
            c0_order      <= dec_order;
            c0_shift      <= dec_shift;
            c0_line_end   <= issue & line_end;
            c0_scan_end   <= issue & scan_end;
            c1_valid_q    <= c0_valid;
            c1_step_q     <= c0_step;
            c1_half_q     <= c0_half;
            c1_order_q    <= c0_order;
            c1_shift      <= c0_shift;
            c1_line_end   <= c0_line_end;
            c1_scan_end   <= c0_scan_end;
            c2_valid_q    <= c1_valid_q;
            c2_step       <= c1_step_q;
            c2_half       <= c1_half_q;
            c2_shift_q    <= c1_shift;
            c2_line_end   <= c1_line_end;
            c2_scan_end   <= c1_scan_end;
            scan_end_pipe <= {scan_end_pipe[GROUP_LATENCY-2:0], c2_scan_end};
        end
    end

    assign c1_valid = c1_valid_q;
    assign c1_order = c1_order_q;
    assign c1_step  = c1_step_q;
    assign c1_half  = c1_half_q;
    assign c2_valid = c2_valid_q;
    assign c2_first = (c2_step == 3'd0);
    assign c2_last  = (c2_step == 3'd5);
    assign c2_shift = c2_shift_q;

    // ========================================================================
    // Delta queue credit
    // ========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= 6'd0;
        end else begin
            reserved <= reserved + ((issue && pass_start) ? GROUPS[5:0] : 6'd0) - (delta_pop ? 6'd4 : 6'd0);
        end
    end

    // ========================================================================
    // Scan tail, counters and clock enable
    // ========================================================================

    wire scan_shifted = scan_end_pipe[GROUP_LATENCY-1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_valid          <= 1'b0;
            tail_set            <= 3'd0;
            tail_order          <= 3'd0;
            span_active         <= 1'b0;
            event_scan_done     <= 1'b0;
            event_coef_busy     <= 1'b0;
            event_coef_span     <= 1'b0;
            buffer_clock_enable <= 1'b1;
        end else begin
            if (issue && scan_end) begin
                tail_valid <= 1'b1;
                tail_set   <= dec_set;
                tail_order <= dec_order;
            end else if (scan_shifted) begin
                tail_valid <= 1'b0;
            end
            if (issue && scan_end) begin
                span_active <= 1'b0;
            end else if (issue && scan_first) begin
                span_active <= 1'b1;
            end
            event_scan_done     <= scan_shifted;
            event_coef_busy     <= issue;
            event_coef_span     <= span_active | (issue & scan_first);
            buffer_clock_enable <= c0_valid | load_pipe_valid[1];
        end
    end

    // ========================================================================
    // Sets and orders in use
    // ========================================================================

    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : gen_in_use
            assign set_in_use[index] = (bank_busy[0] & (bank_set[2:0] == index))
                                     | (bank_busy[1] & (bank_set[5:3] == index))
                                     | (load_scan_valid & (load_scan_set == index))
                                     | ((half_state[1:0] != HALF_FREE) & (half_set[2:0] == index))
                                     | ((half_state[3:2] != HALF_FREE) & (half_set[5:3] == index))
                                     | (dec_active & (dec_set == index))
                                     | (tail_valid & (tail_set == index));

            assign order_in_use[index] = (bank_busy[0] & (bank_order[2:0] == index))
                                       | (bank_busy[1] & (bank_order[5:3] == index))
                                       | (load_scan_valid & (load_scan_order == index))
                                       | ((half_state[1:0] != HALF_FREE) & (half_order[2:0] == index))
                                       | ((half_state[3:2] != HALF_FREE) & (half_order[5:3] == index))
                                       | (dec_active & (dec_order == index))
                                       | (tail_valid & (tail_order == index));
        end
    endgenerate

    assign decoding = load_scan_valid
                    | (half_state[1:0] != HALF_FREE)
                    | (half_state[3:2] != HALF_FREE)
                    | dec_active
                    | tail_valid;

endmodule
