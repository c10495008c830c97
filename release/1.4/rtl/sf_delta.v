// ============================================================================
// sf_delta.v : baseline subtract, update and delta queue
// ============================================================================

module sf_delta #(
    parameter GROUPS = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 out_rst_n,
    input  wire                 scan_en,

    // group results
    input  wire                 batch_valid,
    input  wire [GROUPS*16-1:0] batch_values,

    // configuration
    input  wire                 ctrl_update,
    input  wire [15:0]          thresh_level,
    input  wire [2:0]           thresh_shift,

    // baseline bank
    output reg                  base_enable,
    output reg                  base_write,
    output reg                  base_read,
    output reg  [8:0]           base_addr,
    output reg  [63:0]          base_wdata,
    input  wire [63:0]          base_dout,

    // register window
    input  wire                 port_req,
    input  wire [8:0]           port_addr,
    input  wire                 port_write,
    input  wire [63:0]          port_wdata,
    output wire                 port_grant,
    output reg                  port_rvalid,
    output reg  [63:0]          port_rdata,

    // delta stream
    output reg                  dlt_valid,
    output reg                  dlt_last,
    output reg  [63:0]          dlt_data,
    input  wire                 dlt_ready,
    output wire                 delta_pop
);

    localparam LAST_WORD   = 9'd479;
    localparam QUEUE_DEPTH = 8;

    // gated clocks of the data registers (release 1.3), from the gates at
    // the end of the module
    wire assembly_clk;
    wire rmw_clk;
    wire queue_clk;

    // ========================================================================
    // Word assembly
    // ========================================================================

    reg  [GROUPS*16-1:0] hold;
    reg  [2:0]           hold_count;
    reg  [1:0]           lane;
    reg  [47:0]          lanes_low;
    reg                  word_pending;
    reg  [63:0]          word_values;
    reg  [8:0]           word_index;
    reg  [8:0]           next_index;

    wire [15:0] emit_value = hold[15:0];
    wire        emit       = (hold_count != 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_count <= 3'd0;
            lane       <= 2'd0;
        end else begin
            if (batch_valid) begin
                hold_count <= GROUPS[2:0];
            end else if (emit) begin
                hold_count <= hold_count - 3'd1;
            end
            if (emit) begin
                lane <= lane + 2'd1;
            end
        end
    end

    always @(posedge assembly_clk) begin
        if (batch_valid) begin
            hold <= batch_values;
        end else if (emit) begin
            hold <= hold >> 16;
        end
        if (emit && lane != 2'd3) begin
            lanes_low <= {emit_value, lanes_low[47:16]};
        end
        if (emit && lane == 2'd3) begin
            word_values <= {emit_value, lanes_low};
        end
    end

    // ========================================================================
    // Baseline read-modify-write
    // ========================================================================

    reg        rmw_read;
    reg        rmw_wait;
    reg        rmw_diff;
    reg        rmw_update;
    reg  [8:0] rmw_index;
    reg [63:0] rmw_values;
    reg [67:0] diff;
    reg [63:0] base_old;
    reg  [2:0] port_pipe;

    wire rmw_busy   = rmw_read | rmw_wait | rmw_diff | rmw_update;
    wire start_read = word_pending & ~rmw_busy;

    assign port_grant = port_req & ~word_pending & ~rmw_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_pending <= 1'b0;
            word_index   <= 9'd0;
            next_index   <= 9'd0;
            rmw_read     <= 1'b0;
            rmw_wait     <= 1'b0;
            rmw_diff     <= 1'b0;
            rmw_update   <= 1'b0;
            rmw_index    <= 9'd0;
        end else begin
            if (emit && lane == 2'd3) begin
                word_pending <= 1'b1;
                word_index   <= next_index;
                next_index   <= (next_index == LAST_WORD) ? 9'd0 : next_index + 9'd1;
            end else if (start_read) begin
                word_pending <= 1'b0;
            end
            rmw_read   <= start_read;
            rmw_wait   <= rmw_read;
            rmw_diff   <= rmw_wait;
            rmw_update <= rmw_diff;
            if (start_read) begin
                rmw_index <= word_index;
            end
        end
    end

    always @(posedge rmw_clk) begin
        if (start_read) begin
            rmw_values <= word_values;
        end
    end

    // difference in 17 bits
    integer sample;

    always @(posedge rmw_clk) begin
        if (rmw_diff) begin
            for (sample = 0; sample < 4; sample = sample + 1) begin
                diff[sample*17 +: 17] <= {rmw_values[sample*16+15], rmw_values[sample*16 +: 16]}
                                       - {base_dout[sample*16+15], base_dout[sample*16 +: 16]};
            end
            base_old <= base_dout;
        end
    end

    // threshold, update and output saturation
    wire [2:0] update_shift = (thresh_shift < 3'd2) ? 3'd2 : (thresh_shift > 3'd6) ? 3'd6 : thresh_shift;

    reg  [63:0] base_new;
    reg  [63:0] delta_word;
    reg  [3:0]  update_lane;
    reg  [16:0] lane_diff;
    reg  [15:0] magnitude;
    reg  [15:0] step;

    always @(*) begin
        for (sample = 0; sample < 4; sample = sample + 1) begin
            lane_diff = diff[sample*17 +: 17];
            magnitude = lane_diff[16] ? (~lane_diff[15:0] + 16'd1) : lane_diff[15:0];
            step      = $signed(lane_diff[16:1]) >>> (update_shift - 3'd1);
            update_lane[sample] = ctrl_update & (magnitude < thresh_level);
            base_new[sample*16 +: 16] = update_lane[sample]
                                      ? base_old[sample*16 +: 16] + step
                                      : base_old[sample*16 +: 16];
            if (lane_diff[16] && !lane_diff[15]) begin
                delta_word[sample*16 +: 16] = 16'h8000;
            end else if (!lane_diff[16] && lane_diff[15]) begin
                delta_word[sample*16 +: 16] = 16'h7FFF;
            end else begin
                delta_word[sample*16 +: 16] = lane_diff[15:0];
            end
        end
    end

    wire base_update = rmw_update & (|update_lane);

    // bank port: update write, word read, then the window. The bank pins
    // change only at a clock edge, so these registers take the reset at the
    // edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            base_enable <= 1'b0;
            base_write  <= 1'b0;
            base_read   <= 1'b0;
            base_addr   <= 9'd0;
        end else begin
            base_enable <= base_update | start_read | port_grant;
            base_write  <= base_update | (port_grant & port_write);
            base_read   <= start_read | (port_grant & ~port_write);
            if (base_update) begin
                base_addr <= rmw_index;
            end else if (start_read) begin
                base_addr <= word_index;
            end else if (port_grant) begin
                base_addr <= port_addr;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_pipe   <= 3'd0;
            port_rvalid <= 1'b0;
        end else begin
            port_pipe   <= {port_pipe[1:0], port_grant & ~port_write};
            port_rvalid <= port_pipe[2];
        end
    end

    always @(posedge rmw_clk) begin
        if (base_update) begin
            base_wdata <= base_new;
        end else if (port_grant && port_write) begin
            base_wdata <= port_wdata;
        end
        if (port_pipe[2]) begin
            port_rdata <= base_dout;
        end
    end

    // ========================================================================
    // Delta queue
    // ========================================================================

    reg  [64:0] queue [0:QUEUE_DEPTH-1];
    reg  [2:0]  write_ptr;
    reg  [2:0]  read_ptr;
    reg  [3:0]  queue_count;

    wire        push     = rmw_update;
    reg         out_valid;

    wire        load_out = ~out_valid | dlt_ready;
    wire        from_queue = load_out & (queue_count != 4'd0);
    wire        bypass   = load_out & (queue_count == 4'd0) & push;
    wire        enqueue  = push & ~bypass;
    wire        push_last = (rmw_index == LAST_WORD);

    assign delta_pop = out_valid & dlt_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr   <= 3'd0;
            read_ptr    <= 3'd0;
            queue_count <= 4'd0;
            out_valid   <= 1'b0;
            dlt_last    <= 1'b0;
            dlt_data    <= 64'd0;
        end else begin
            if (enqueue) begin
                write_ptr <= write_ptr + 3'd1;
            end
            if (from_queue) begin
                read_ptr <= read_ptr + 3'd1;
            end
            if (enqueue && !from_queue) begin
                queue_count <= queue_count + 4'd1;
            end else if (from_queue && !enqueue) begin
                queue_count <= queue_count - 4'd1;
            end
            if (from_queue) begin
                out_valid <= 1'b1;
                dlt_last  <= queue[read_ptr][64];
                dlt_data  <= queue[read_ptr][63:0];
            end else if (bypass) begin
                out_valid <= 1'b1;
                dlt_last  <= push_last;
                dlt_data  <= delta_word;
            end else if (load_out) begin
                out_valid <= 1'b0;
            end
        end
    end

    // dlt_valid is out_valid, but low at once while rst_n is low; the block
    // itself reads out_valid, which takes the reset at a clock edge.
    always @(posedge clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            dlt_valid <= 1'b0;
        end else if (from_queue || bypass) begin
            dlt_valid <= 1'b1;
        end else if (load_out) begin
            dlt_valid <= 1'b0;
        end
    end

    always @(posedge queue_clk) begin
        if (enqueue) begin
            queue[write_ptr] <= {push_last, delta_word};
        end
    end

    // ========================================================================
    // Clock gates (release 1.3)
    // ========================================================================

    // The data registers without a reset load only in the cycles named
    // below, so each set has a gate that opens for those cycles alone: the
    // word assembly at a batch and while it empties, the read-modify-write
    // registers at each of their loads, and the queue entries at an
    // enqueue. Each register keeps its own load condition behind its gate,
    // and every gate's condition covers all of its registers' conditions,
    // so no register loads at another edge than in release 1.2. The gates
    // pass the clock while scan_en is high.
    sf_clock_gate u_assembly_gate (
        .clk         (clk),
        .enable      (batch_valid | emit),
        .test_enable (scan_en),
        .gated_clk   (assembly_clk)
    );

    sf_clock_gate u_rmw_gate (
        .clk         (clk),
        .enable      (start_read | rmw_diff | base_update | (port_grant & port_write) | port_pipe[2]),
        .test_enable (scan_en),
        .gated_clk   (rmw_clk)
    );

    sf_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (enqueue),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

endmodule
