// ============================================================================
// sf_regs.v : register file, windows and step-order tables
// ============================================================================

module sf_regs #(
    parameter GROUPS = 4
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // register access
    input  wire          access_start,
    input  wire          access_we,
    input  wire [9:0]    access_addr,
    input  wire [31:0]   access_wdata,
    input  wire          access_abort,
    output reg           access_done,
    output reg  [31:0]   access_rdata,

    // configuration
    output reg           ctrl_enable,
    output reg           ctrl_update,
    output reg  [15:0]   thresh_level,
    output reg  [2:0]    thresh_shift,
    output wire [39:0]   set_shift_flat,
    output wire [2303:0] order_table_flat,
    output reg           irq_level,

    // events
    input  wire          event_overrun,
    input  wire          event_bad_header,
    input  wire          event_truncated,
    input  wire          event_stray,
    input  wire          event_scan_done,
    input  wire          event_scan_out,
    input  wire          event_coef_busy,
    input  wire          event_coef_span,
    input  wire [GROUPS-1:0] event_clip,

    // decode state
    input  wire [7:0]    set_in_use,
    input  wire [7:0]    order_in_use,
    input  wire          decoding,
    input  wire [1:0]    raw_busy,

    // coefficient window
    output reg           coef_port_req,
    output reg  [2:0]    coef_port_bank,
    output reg  [8:0]    coef_port_addr,
    output reg           coef_port_write,
    output wire [63:0]   coef_port_wdata,
    input  wire          coef_port_rvalid,
    input  wire [63:0]   coef_port_rdata,

    // baseline window
    output reg           base_port_req,
    output wire [8:0]    base_port_addr,
    output reg           base_port_write,
    output wire [63:0]   base_port_wdata,
    input  wire          base_port_grant,
    input  wire          base_port_rvalid,
    input  wire [63:0]   base_port_rdata
);

    localparam WORDS    = 288 / GROUPS;
    localparam MAX_SETS = 512 / WORDS;
    localparam BANKS    = 2 * GROUPS;

    localparam [15:0] ID_CODE  = 16'h5F1D;
    localparam [3:0]  REVISION = 4'd2;

    localparam ACCESS_IDLE   = 3'd0;
    localparam ACCESS_DECODE = 3'd1;
    localparam ACCESS_EXEC   = 3'd2;
    localparam ACCESS_COEF   = 3'd3;
    localparam ACCESS_GRANT  = 3'd4;
    localparam ACCESS_BASE   = 3'd5;
    localparam ACCESS_WRITE  = 3'd6;
    localparam ACCESS_COMMIT = 3'd7;

    localparam SEL_ID        = 0;
    localparam SEL_CTRL      = 1;
    localparam SEL_THRESH    = 2;
    localparam SEL_STATUS    = 3;
    localparam SEL_IRQ       = 4;
    localparam SEL_SCANS     = 5;
    localparam SEL_OVERRUNS  = 6;
    localparam SEL_BADS      = 7;
    localparam SEL_TRUNCS    = 8;
    localparam SEL_BUSY      = 9;
    localparam SEL_SPAN      = 10;
    localparam SEL_SHIFT     = 11;
    localparam SEL_COEF_ADDR = 12;
    localparam SEL_COEF_LO   = 13;
    localparam SEL_COEF_HI   = 14;
    localparam SEL_BASE_ADDR = 15;
    localparam SEL_BASE_LO   = 16;
    localparam SEL_BASE_HI   = 17;
    localparam SEL_ORDER     = 18;
    localparam SEL_CLIPS     = 19;
    localparam SELECTS       = 20;

    // ========================================================================
    // Registers
    // ========================================================================

    reg  [2:0]   access_state;
    reg  [SELECTS-1:0] select;
    reg  [31:0]  read_register;
    reg  [5:0]   read_order;
    reg          shift_busy;
    reg          order_busy;
    reg          coef_word_busy;
    reg          coef_bank_valid;

    reg  [7:0]   status_sticky;
    reg  [7:0]   irq_enable;
    reg  [31:0]  scan_count;
    reg  [31:0]  overrun_count;
    reg  [31:0]  bad_header_count;
    reg  [31:0]  trunc_count;
    reg  [31:0]  coef_busy_count;
    reg  [31:0]  coef_span_count;
    reg  [GROUPS-1:0] clip_seen;
    reg  [31:0]  clip_count;
    reg  [11:0]  coef_addr;
    reg  [31:0]  coef_stage_lo;
    reg  [31:0]  coef_read_hi;
    reg  [8:0]   base_addr;
    reg  [31:0]  base_stage_lo;
    reg  [31:0]  base_read_hi;

    wire         exec     = (access_state == ACCESS_EXEC);
    wire         write_op = exec & access_we;
    wire         read_op  = exec & ~access_we;
    wire [2:0]   shift_index = access_addr[2:0];
    wire [2:0]   order_index = access_addr[8:6];
    wire [5:0]   step_index  = access_addr[5:0];
    wire         step_valid  = (step_index < 6'd48);

    // ========================================================================
    // Access sequence
    // ========================================================================

    wire set_rejected = write_op & ((select[SEL_SHIFT] & shift_busy)
                                  | (select[SEL_ORDER] & step_valid & order_busy)
                                  | (select[SEL_COEF_HI] & coef_bank_valid & coef_word_busy));

    wire coef_write_go = write_op & select[SEL_COEF_HI] & coef_bank_valid & ~coef_word_busy;
    wire coef_read_go  = read_op & select[SEL_COEF_LO] & coef_bank_valid;
    wire base_go       = (write_op & select[SEL_BASE_HI]) | (read_op & select[SEL_BASE_LO]);
    wire coef_step     = exec & select[SEL_COEF_HI];
    wire base_step     = (access_state == ACCESS_GRANT) & base_port_grant & base_port_write;
    wire base_read_hi_step = read_op & select[SEL_BASE_HI];

    // A window write is done only in the cycle after the edge at which its
    // bank takes it, so that a core reset cannot cut a write that is already
    // acknowledged.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_state    <= ACCESS_IDLE;
            access_done     <= 1'b0;
            access_rdata    <= 32'd0;
            coef_port_req   <= 1'b0;
            coef_port_write <= 1'b0;
            coef_port_bank  <= 3'd0;
            coef_port_addr  <= 9'd0;
            base_port_req   <= 1'b0;
            base_port_write <= 1'b0;
            coef_read_hi    <= 32'd0;
            base_read_hi    <= 32'd0;
        end else begin
            access_done   <= 1'b0;
            coef_port_req <= 1'b0;
            case (access_state)
                ACCESS_IDLE: begin
                    if (access_start) begin
                        access_state <= ACCESS_DECODE;
                    end
                end
                ACCESS_DECODE: begin
                    access_state <= ACCESS_EXEC;
                end
                ACCESS_EXEC: begin
                    if (coef_write_go) begin
                        coef_port_req   <= 1'b1;
                        coef_port_write <= 1'b1;
                        coef_port_bank  <= coef_addr[11:9];
                        coef_port_addr  <= coef_addr[8:0];
                        access_rdata    <= 32'd0;
                        access_state    <= ACCESS_WRITE;
                    end else if (coef_read_go) begin
                        coef_port_req   <= 1'b1;
                        coef_port_write <= 1'b0;
                        coef_port_bank  <= coef_addr[11:9];
                        coef_port_addr  <= coef_addr[8:0];
                        access_state    <= ACCESS_COEF;
                    end else if (base_go) begin
                        base_port_req   <= 1'b1;
                        base_port_write <= access_we;
                        access_state    <= ACCESS_GRANT;
                    end else begin
                        if (access_we) begin
                            access_rdata <= 32'd0;
                        end else if (select[SEL_ORDER]) begin
                            access_rdata <= {26'd0, read_order};
                        end else begin
                            access_rdata <= read_register;
                        end
                        if (read_op && select[SEL_COEF_LO]) begin
                            coef_read_hi <= 32'd0;
                        end
                        access_done  <= 1'b1;
                        access_state <= ACCESS_IDLE;
                    end
                end
                ACCESS_WRITE: begin
                    access_state <= ACCESS_COMMIT;
                end
                ACCESS_COMMIT: begin
                    access_done  <= 1'b1;
                    access_state <= ACCESS_IDLE;
                end
                ACCESS_COEF: begin
                    if (coef_port_rvalid) begin
                        access_rdata <= coef_port_rdata[31:0];
                        coef_read_hi <= coef_port_rdata[63:32];
                        access_done  <= 1'b1;
                        access_state <= ACCESS_IDLE;
                    end
                end
                ACCESS_GRANT: begin
                    if (base_port_grant) begin
                        base_port_req <= 1'b0;
                        if (base_port_write) begin
                            access_rdata <= 32'd0;
                            access_state <= ACCESS_COMMIT;
                        end else begin
                            access_state <= ACCESS_BASE;
                        end
                    end
                end
                default: begin
                    if (base_port_rvalid) begin
                        access_rdata <= base_port_rdata[31:0];
                        base_read_hi <= base_port_rdata[63:32];
                        access_done  <= 1'b1;
                        access_state <= ACCESS_IDLE;
                    end
                end
            endcase
        end
    end

    assign coef_port_wdata = {access_wdata, coef_stage_lo};
    assign base_port_addr  = base_addr;
    assign base_port_wdata = {access_wdata, base_stage_lo};

    // ========================================================================
    // Clock gates (release 1.3)
    // ========================================================================

    // The decode stage, the control, threshold and interrupt-enable
    // registers, the set shifts and the window registers load only in the
    // decode cycle, at a write, or as a window steps, so one gate opens for
    // those cycles alone. Each step-order table has a gate of its own,
    // opened by a write to it. Each register keeps its own load condition
    // behind its gate, and every gate's condition covers all of its
    // registers' conditions, so no register loads at another edge than in
    // release 1.2. The gates pass the clock while scan_en is high.
    wire access_clk;
    wire access_clock_enable = (access_state == ACCESS_DECODE) | write_op | coef_step
                             | base_step | base_read_hi_step;

    sf_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (access_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    wire [7:0] order_clk;

    genvar order_gate;

    generate
        for (order_gate = 0; order_gate < 8; order_gate = order_gate + 1) begin : gen_order_gate
            sf_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_op & select[SEL_ORDER] & (order_index == order_gate)),
                .test_enable (scan_en),
                .gated_clk   (order_clk[order_gate])
            );
        end
    endgenerate

    // ========================================================================
    // Address decode and first read stage
    // ========================================================================

    reg  [31:0] read_next;
    reg  [5:0]  order_next;
    reg         word_busy_next;
    integer     table_index;
    integer     entry;
    integer     set;

    always @(*) begin
        case (access_addr)
            10'h000: read_next = {ID_CODE, 4'd0, MAX_SETS[3:0], REVISION, GROUPS[3:0]};
            10'h001: read_next = {30'd0, ctrl_update, ctrl_enable};
            10'h002: read_next = {13'd0, thresh_shift, thresh_level};
            10'h003: read_next = {21'd0, raw_busy, decoding, status_sticky};
            10'h004: read_next = {24'd0, irq_enable};
            10'h005: read_next = scan_count;
            10'h006: read_next = overrun_count;
            10'h007: read_next = bad_header_count;
            10'h008: read_next = trunc_count;
            10'h009: read_next = coef_busy_count;
            10'h00A: read_next = coef_span_count;
            10'h00B: read_next = clip_count;
            10'h010: read_next = {27'd0, set_shift_flat[4:0]};
            10'h011: read_next = {27'd0, set_shift_flat[9:5]};
            10'h012: read_next = {27'd0, set_shift_flat[14:10]};
            10'h013: read_next = {27'd0, set_shift_flat[19:15]};
            10'h014: read_next = {27'd0, set_shift_flat[24:20]};
            10'h015: read_next = {27'd0, set_shift_flat[29:25]};
            10'h016: read_next = {27'd0, set_shift_flat[34:30]};
            10'h017: read_next = {27'd0, set_shift_flat[39:35]};
            10'h020: read_next = {20'd0, coef_addr};
            10'h022: read_next = coef_read_hi;
            10'h024: read_next = {23'd0, base_addr};
            10'h026: read_next = base_read_hi;
            default: read_next = 32'd0;
        endcase
    end

    always @(*) begin
        order_next = 6'd0;
        for (table_index = 0; table_index < 8; table_index = table_index + 1) begin
            for (entry = 0; entry < 48; entry = entry + 1) begin
                if (order_index == table_index[2:0] && step_index == entry[5:0]) begin
                    order_next = order_next | order_table_flat[(table_index*48 + entry)*6 +: 6];
                end
            end
        end
    end

    always @(*) begin
        word_busy_next = 1'b0;
        for (set = 0; set < MAX_SETS; set = set + 1) begin
            if ({23'd0, coef_addr[8:0]} >= set * WORDS && {23'd0, coef_addr[8:0]} < (set + 1) * WORDS) begin
                word_busy_next = word_busy_next | set_in_use[set];
            end
        end
    end

    always @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            select          <= {SELECTS{1'b0}};
            read_register   <= 32'd0;
            read_order      <= 6'd0;
            shift_busy      <= 1'b0;
            order_busy      <= 1'b0;
            coef_word_busy  <= 1'b0;
            coef_bank_valid <= 1'b0;
        end else if (access_state == ACCESS_DECODE) begin
            select[SEL_ID]        <= (access_addr == 10'h000);
            select[SEL_CTRL]      <= (access_addr == 10'h001);
            select[SEL_THRESH]    <= (access_addr == 10'h002);
            select[SEL_STATUS]    <= (access_addr == 10'h003);
            select[SEL_IRQ]       <= (access_addr == 10'h004);
            select[SEL_SCANS]     <= (access_addr == 10'h005);
            select[SEL_OVERRUNS]  <= (access_addr == 10'h006);
            select[SEL_BADS]      <= (access_addr == 10'h007);
            select[SEL_TRUNCS]    <= (access_addr == 10'h008);
            select[SEL_BUSY]      <= (access_addr == 10'h009);
            select[SEL_SPAN]      <= (access_addr == 10'h00A);
            select[SEL_SHIFT]     <= (access_addr[9:3] == 7'b0000010);
            select[SEL_COEF_ADDR] <= (access_addr == 10'h020);
            select[SEL_COEF_LO]   <= (access_addr == 10'h021);
            select[SEL_COEF_HI]   <= (access_addr == 10'h022);
            select[SEL_BASE_ADDR] <= (access_addr == 10'h024);
            select[SEL_BASE_LO]   <= (access_addr == 10'h025);
            select[SEL_BASE_HI]   <= (access_addr == 10'h026);
            select[SEL_ORDER]     <= access_addr[9];
            select[SEL_CLIPS]     <= (access_addr == 10'h00B);
            read_register         <= read_next;
            read_order            <= order_next;
            shift_busy            <= set_in_use[shift_index];
            order_busy            <= order_in_use[order_index];
            coef_word_busy        <= word_busy_next;
            coef_bank_valid       <= ({1'b0, coef_addr[11:9]} < BANKS[3:0]);
        end
    end

    // ========================================================================
    // Control, threshold and interrupt enable
    // ========================================================================

    always @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_enable  <= 1'b0;
            ctrl_update  <= 1'b0;
            thresh_level <= 16'd0;
            thresh_shift <= 3'd0;
            irq_enable   <= 8'd0;
        end else if (write_op) begin
            if (select[SEL_CTRL]) begin
                ctrl_enable <= access_wdata[0];
                ctrl_update <= access_wdata[1];
            end
            if (select[SEL_THRESH]) begin
                thresh_level <= access_wdata[15:0];
                thresh_shift <= access_wdata[18:16];
            end
            if (select[SEL_IRQ]) begin
                irq_enable <= access_wdata[7:0];
            end
        end
    end

    // ========================================================================
    // Status and interrupt
    // ========================================================================

    // Clipped outputs are taken one cycle after the groups give them, and
    // set CLIPPED and count in CLIP_COUNT (release 1.1). DONE is set as the
    // scan's last delta word is taken (release 1.2).
    wire [7:0] status_set = {event_scan_out,
                             |clip_seen,
                             access_start & access_abort,
                             set_rejected,
                             event_stray,
                             event_truncated,
                             event_bad_header,
                             event_overrun};

    // The access after an abort sets PORT_ABORT in its first cycle, so a
    // write of 1 to it by that access leaves it set.
    wire [7:0] status_clear = (write_op & select[SEL_STATUS])
                            ? (access_wdata[7:0] & ~{2'b00, access_abort, 5'b00000}) : 8'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_sticky <= 8'd0;
            irq_level     <= 1'b0;
        end else begin
            status_sticky <= (status_sticky & ~status_clear) | status_set;
            irq_level     <= |(status_sticky & irq_enable);
        end
    end

    // ========================================================================
    // Counters
    // ========================================================================

    wire clear_scans    = write_op & select[SEL_SCANS];
    wire clear_overruns = write_op & select[SEL_OVERRUNS];
    wire clear_bads     = write_op & select[SEL_BADS];
    wire clear_truncs   = write_op & select[SEL_TRUNCS];
    wire clear_busy     = write_op & (select[SEL_BUSY] | select[SEL_SPAN]);
    wire clear_clips    = write_op & select[SEL_CLIPS];

    // Clipped outputs of one batch, at most GROUPS.
    reg  [2:0] clips;
    integer    clip_group;

    always @(*) begin
        clips = 3'd0;
        for (clip_group = 0; clip_group < GROUPS; clip_group = clip_group + 1) begin
            clips = clips + {2'd0, clip_seen[clip_group]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_count       <= 32'd0;
            overrun_count    <= 32'd0;
            bad_header_count <= 32'd0;
            trunc_count      <= 32'd0;
            coef_busy_count  <= 32'd0;
            coef_span_count  <= 32'd0;
            clip_seen        <= {GROUPS{1'b0}};
            clip_count       <= 32'd0;
        end else begin
            scan_count       <= (clear_scans    ? 32'd0 : scan_count)       + {31'd0, event_scan_done};
            overrun_count    <= (clear_overruns ? 32'd0 : overrun_count)    + {31'd0, event_overrun};
            bad_header_count <= (clear_bads     ? 32'd0 : bad_header_count) + {31'd0, event_bad_header};
            trunc_count      <= (clear_truncs   ? 32'd0 : trunc_count)      + {31'd0, event_truncated};
            coef_busy_count  <= (clear_busy     ? 32'd0 : coef_busy_count)  + {31'd0, event_coef_busy};
            coef_span_count  <= (clear_busy     ? 32'd0 : coef_span_count)  + {31'd0, event_coef_span};
            clip_seen        <= event_clip;
            clip_count       <= (clear_clips    ? 32'd0 : clip_count)       + {29'd0, clips};
        end
    end

    // ========================================================================
    // Set shifts
    // ========================================================================

    genvar shift_set;

    generate
        for (shift_set = 0; shift_set < 8; shift_set = shift_set + 1) begin : gen_shift
            reg [4:0] value;

            always @(posedge access_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 5'd0;
                end else if (write_op && select[SEL_SHIFT] && !shift_busy && shift_index == shift_set) begin
                    value <= access_wdata[4:0];
                end
            end

            assign set_shift_flat[shift_set*5 +: 5] = value;
        end
    endgenerate

    // ========================================================================
    // Windows
    // ========================================================================

    always @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_addr     <= 12'd0;
            coef_stage_lo <= 32'd0;
            base_addr     <= 9'd0;
            base_stage_lo <= 32'd0;
        end else begin
            if (write_op && select[SEL_COEF_ADDR]) begin
                coef_addr <= access_wdata[11:0];
            end else if (coef_step) begin
                coef_addr[8:0] <= coef_addr[8:0] + 9'd1;
            end
            if (write_op && select[SEL_COEF_LO]) begin
                coef_stage_lo <= access_wdata;
            end
            if (write_op && select[SEL_BASE_ADDR]) begin
                base_addr <= access_wdata[8:0];
            end else if (base_step || base_read_hi_step) begin
                base_addr <= base_addr + 9'd1;
            end
            if (write_op && select[SEL_BASE_LO]) begin
                base_stage_lo <= access_wdata;
            end
        end
    end

    // ========================================================================
    // Step-order tables
    // ========================================================================

    genvar table_entry;

    generate
        for (table_entry = 0; table_entry < 384; table_entry = table_entry + 1) begin : gen_order
            localparam TABLE = table_entry / 48;
            localparam STEP  = table_entry % 48;

            reg [5:0] value;

            always @(posedge order_clk[TABLE] or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 6'd0;
                end else if (write_op && select[SEL_ORDER] && !order_busy
                             && order_index == TABLE[2:0] && step_index == STEP[5:0]) begin
                    value <= access_wdata[5:0];
                end
            end

            assign order_table_flat[table_entry*6 +: 6] = value;
        end
    endgenerate

endmodule
