// ============================================================================
// sf_mac_group.v : eight multipliers, adder tree and accumulator
// ============================================================================

module sf_mac_group (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // control, C1 and C2
    input  wire         next_valid,
    input  wire         in_valid,
    input  wire         in_first,
    input  wire         in_last,
    input  wire [4:0]   in_shift,

    // operands, C2
    input  wire [63:0]  coef_low,
    input  wire [63:0]  coef_high,
    input  wire [127:0] taps,

    // register window
    input  wire         port_read,
    output wire [127:0] port_coef,

    // result
    output reg          out_valid,
    output reg  [15:0]  out_value,
    output reg          out_clip
);

    localparam TAPS = 8;

    // ========================================================================
    // Clock gate
    // ========================================================================

    reg  clock_enable;
    wire gated_clk;

    reg  op_valid;
    reg  part_valid;
    reg  product_valid;
    reg  sum_valid;
    reg  acc_valid;
    reg  round_valid;

    wire pipe_busy = in_valid | op_valid | part_valid | product_valid | sum_valid
                   | acc_valid | round_valid | out_valid;

    // The gate stays open in reset, so the group's own registers see clock
    // edges and clear even where the reset was low from power-up. A window
    // read of one of the group's banks opens it for the edge at which the
    // word reaches op_coef.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clock_enable <= 1'b1;
        end else begin
            clock_enable <= next_valid | pipe_busy | port_read;
        end
    end

    sf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ========================================================================
    // Control pipeline
    // ========================================================================

    reg        op_first;
    reg        op_last;
    reg  [4:0] op_shift;
    reg        part_first;
    reg        part_last;
    reg  [4:0] part_shift;
    reg        product_first;
    reg        product_last;
    reg  [4:0] product_shift;
    reg        sum_first;
    reg        sum_last;
    reg  [4:0] sum_shift;
    reg  [4:0] acc_shift;
    reg  [4:0] round_shift;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid      <= 1'b0;
            op_first      <= 1'b0;
            op_last       <= 1'b0;
            op_shift      <= 5'd0;
            part_valid    <= 1'b0;
            part_first    <= 1'b0;
            part_last     <= 1'b0;
            part_shift    <= 5'd0;
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last  <= 1'b0;
            product_shift <= 5'd0;
            sum_valid     <= 1'b0;
            sum_first     <= 1'b0;
            sum_last      <= 1'b0;
            sum_shift     <= 5'd0;
            acc_valid     <= 1'b0;
            acc_shift     <= 5'd0;
            round_valid   <= 1'b0;
            round_shift   <= 5'd0;
            out_valid     <= 1'b0;
        end else begin
            op_valid      <= in_valid;
            op_first      <= in_first;
            op_last       <= in_last;
            op_shift      <= in_shift;
            part_valid    <= op_valid;
            part_first    <= op_first;
            part_last     <= op_last;
            part_shift    <= op_shift;
            product_valid <= part_valid;
            product_first <= part_first;
            product_last  <= part_last;
            product_shift <= part_shift;
            sum_valid     <= product_valid;
            sum_first     <= product_first;
            sum_last      <= product_last;
            sum_shift     <= product_shift;
            acc_valid     <= sum_valid & sum_last;
            acc_shift     <= sum_shift;
            round_valid   <= acc_valid;
            round_shift   <= acc_shift;
            out_valid     <= round_valid;
        end
    end

    // ========================================================================
    // C2: operand and tap registers
    // ========================================================================

    reg [127:0] op_coef;
    reg [127:0] op_tap;

    always @(posedge gated_clk) begin
        op_coef <= {coef_high, coef_low};
        op_tap  <= taps;
    end

    assign port_coef = op_coef;

    // ========================================================================
    // C3 and C4: multiply in two halves of the tap
    // ========================================================================

    reg  [TAPS*24-1:0] part_low;
    reg  [TAPS*24-1:0] part_high;
    reg  [TAPS*32-1:0] product;

    genvar tap;

    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : gen_tap
            wire signed [15:0] coef     = op_coef[tap*16 +: 16];
            wire signed [8:0]  tap_low  = {1'b0, op_tap[tap*16 +: 8]};
            wire signed [7:0]  tap_high = op_tap[tap*16+8 +: 8];
            wire signed [23:0] low      = coef * tap_low;
            wire signed [23:0] high     = coef * tap_high;

            wire signed [23:0] low_q  = part_low[tap*24 +: 24];
            wire signed [23:0] high_q = part_high[tap*24 +: 24];
            wire signed [31:0] full   = {high_q, 8'd0} + {{8{low_q[23]}}, low_q};

            always @(posedge gated_clk) begin
                part_low[tap*24 +: 24]  <= low;
                part_high[tap*24 +: 24] <= high;
                product[tap*32 +: 32]   <= full;
            end
        end
    endgenerate

    // ========================================================================
    // C5: reduce eight products
    // ========================================================================

    reg  signed [34:0] sum;
    reg  signed [34:0] sum_next;
    integer            term;

    always @(*) begin
        sum_next = 35'sd0;
        for (term = 0; term < TAPS; term = term + 1) begin
            sum_next = sum_next + {{3{product[term*32+31]}}, product[term*32 +: 32]};
        end
    end

    always @(posedge gated_clk) begin
        sum <= sum_next;
    end

    // ========================================================================
    // C6: accumulate, one cycle
    // ========================================================================

    reg  signed [39:0] acc;
    wire signed [39:0] sum_wide = {{5{sum[34]}}, sum};

    always @(posedge gated_clk) begin
        if (sum_valid) begin
            if (sum_first) begin
                acc <= sum_wide;
            end else begin
                acc <= acc + sum_wide;
            end
        end
    end

    // ========================================================================
    // C7: round half up
    // ========================================================================

    reg  signed [40:0] rounded;
    wire signed [40:0] half_step = (acc_shift == 5'd0) ? 41'sd0 : (41'sd1 <<< (acc_shift - 5'd1));

    always @(posedge gated_clk) begin
        rounded <= {acc[39], acc} + half_step;
    end

    // ========================================================================
    // C8: shift and saturate
    // ========================================================================

    // out_clip is high with an output that the saturation changed
    // (release 1.1).
    wire signed [40:0] shifted = rounded >>> round_shift;
    wire               too_high = ~shifted[40] & (|shifted[39:15]);
    wire               too_low  = shifted[40] & ~(&shifted[39:15]);

    always @(posedge gated_clk) begin
        if (too_high) begin
            out_value <= 16'h7FFF;
        end else if (too_low) begin
            out_value <= 16'h8000;
        end else begin
            out_value <= shifted[15:0];
        end
        out_clip <= too_high | too_low;
    end

endmodule
