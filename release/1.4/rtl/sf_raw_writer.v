// ============================================================================
// sf_raw_writer.v : AFE stream into the raw banks
// ============================================================================

module sf_raw_writer #(
    parameter GROUPS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        out_rst_n,
    input  wire        scan_en,

    // AFE stream
    input  wire        afe_valid,
    input  wire        afe_sop,
    input  wire [63:0] afe_data,
    output reg         afe_ready,

    // configuration and bank state
    input  wire        ctrl_enable,
    input  wire [1:0]  bank_free,

    // bank events
    output wire        claim,
    output wire        claim_bank,
    output wire [2:0]  claim_set,
    output wire [2:0]  claim_order,
    output wire        complete,
    output wire        complete_bank,
    output wire        discard,
    output wire        discard_bank,

    // status events
    output wire        event_overrun,
    output wire        event_bad_header,
    output wire        event_truncated,
    output wire        event_stray,

    // loader reads
    input  wire        load_read,
    input  wire        load_bank,
    input  wire [8:0]  load_addr,

    // raw bank 0
    output reg         raw0_enable,
    output reg         raw0_write,
    output reg         raw0_read,
    output reg  [8:0]  raw0_addr,
    output reg  [63:0] raw0_wdata,

    // raw bank 1
    output reg         raw1_enable,
    output reg         raw1_write,
    output reg         raw1_read,
    output reg  [8:0]  raw1_addr,
    output reg  [63:0] raw1_wdata
);

    localparam WORDS    = 288 / GROUPS;
    localparam MAX_SETS = 512 / WORDS;
    localparam LAST_BEAT = 9'd479;

    localparam MODE_NONE  = 2'd0;
    localparam MODE_WRITE = 2'd1;
    localparam MODE_DROP  = 2'd2;

    reg         ready;
    reg         beat_valid;
    reg         beat_sop;
    reg  [63:0] beat_data;
    reg  [1:0]  mode;
    reg         write_bank;
    reg  [8:0]  beat_count;

    // ========================================================================
    // Input register
    // ========================================================================

    // afe_ready is low at once while rst_n is low; the block's own copy
    // takes the reset at a clock edge.
    always @(posedge clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            afe_ready <= 1'b0;
        end else begin
            afe_ready <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready      <= 1'b0;
            beat_valid <= 1'b0;
            beat_sop   <= 1'b0;
        end else begin
            ready      <= 1'b1;
            beat_valid <= afe_valid & ready;
            beat_sop   <= afe_sop;
        end
    end

    always @(posedge clk) begin
        beat_data <= afe_data;
    end

    // ========================================================================
    // Header checks
    // ========================================================================

    wire       header     = beat_valid & beat_sop;
    wire       sample     = beat_valid & ~beat_sop;
    wire [3:0] header_set   = beat_data[3:0];
    wire [3:0] header_order = beat_data[11:8];
    wire       truncate   = header & (mode == MODE_WRITE);
    wire [1:0] freed      = truncate ? (write_bank ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] free_now   = bank_free | freed;
    wire       bad_index  = (header_set >= MAX_SETS[3:0]) | header_order[3];
    wire       accept     = header & ctrl_enable & ~bad_index & (|free_now);
    wire       store      = sample & (mode == MODE_WRITE);

    assign claim         = accept;
    assign claim_bank    = ~free_now[0];
    assign claim_set     = header_set[2:0];
    assign claim_order   = header_order[2:0];
    assign discard       = truncate;
    assign discard_bank  = write_bank;
    assign complete      = store & (beat_count == LAST_BEAT);
    assign complete_bank = write_bank;

    assign event_truncated  = truncate;
    assign event_bad_header = header & ctrl_enable & bad_index;
    assign event_overrun    = header & ctrl_enable & ~bad_index & ~(|free_now);
    assign event_stray      = sample & (mode == MODE_NONE) & ctrl_enable;

    // ========================================================================
    // Scan state
    // ========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode       <= MODE_NONE;
            write_bank <= 1'b0;
            beat_count <= 9'd0;
        end else if (header) begin
            beat_count <= 9'd0;
            if (accept) begin
                mode       <= MODE_WRITE;
                write_bank <= claim_bank;
            end else begin
                mode <= MODE_DROP;
            end
        end else if (store) begin
            beat_count <= beat_count + 9'd1;
            if (beat_count == LAST_BEAT) begin
                mode <= MODE_NONE;
            end
        end
    end

    // ========================================================================
    // Raw bank ports
    // ========================================================================

    wire write0 = store & ~write_bank;
    wire write1 = store & write_bank;
    wire read0  = load_read & ~load_bank;
    wire read1  = load_read & load_bank;

    // The bank pins change only at a clock edge, so these registers take
    // the reset at the edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            raw0_enable <= 1'b0;
            raw0_write  <= 1'b0;
            raw0_read   <= 1'b0;
            raw0_addr   <= 9'd0;
            raw1_enable <= 1'b0;
            raw1_write  <= 1'b0;
            raw1_read   <= 1'b0;
            raw1_addr   <= 9'd0;
        end else begin
            raw0_enable <= write0 | read0;
            raw0_write  <= write0;
            raw0_read   <= read0;
            raw1_enable <= write1 | read1;
            raw1_write  <= write1;
            raw1_read   <= read1;
            if (write0) begin
                raw0_addr <= beat_count;
            end else if (read0) begin
                raw0_addr <= load_addr;
            end
            if (write1) begin
                raw1_addr <= beat_count;
            end else if (read1) begin
                raw1_addr <= load_addr;
            end
        end
    end

    // Each bank's write data register loads only at a write to its bank,
    // so it takes a gated clock that opens for those cycles alone (release
    // 1.3). Each keeps its own load condition behind the gate, and the gates
    // pass the clock while scan_en is high.
    wire raw0_clk;
    wire raw1_clk;

    sf_clock_gate u_raw0_gate (
        .clk         (clk),
        .enable      (write0),
        .test_enable (scan_en),
        .gated_clk   (raw0_clk)
    );

    sf_clock_gate u_raw1_gate (
        .clk         (clk),
        .enable      (write1),
        .test_enable (scan_en),
        .gated_clk   (raw1_clk)
    );

    always @(posedge raw0_clk) begin
        if (write0) begin
            raw0_wdata <= beat_data;
        end
    end

    always @(posedge raw1_clk) begin
        if (write1) begin
            raw1_wdata <= beat_data;
        end
    end

endmodule
