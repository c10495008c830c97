// ============================================================================
// sf_meas_buffer.v : ping-pong buffer of one receive line
// ============================================================================

module sf_meas_buffer (
    input  wire          clk,
    input  wire          scan_en,
    input  wire          write_enable,
    input  wire          write_half,
    input  wire [5:0]    write_step,
    input  wire          write_bank,
    input  wire [1:0]    write_lane,
    input  wire [63:0]   raw0_dout,
    input  wire [63:0]   raw1_dout,
    output wire [1535:0] buffer_flat
);

    // Words of a half that share one clock gate (release 1.3)
    localparam SLICE  = 12;
    localparam SLICES = 48 / SLICE;

    wire [63:0] raw_word = write_bank ? raw1_dout : raw0_dout;
    wire [63:0] lane_out = raw_word >> {write_lane, 4'd0};
    wire [15:0] sample   = lane_out[15:0];

    // ========================================================================
    // Clock gates (release 1.3)
    // ========================================================================

    // Each half's words come in slices of twelve steps, and each slice has a
    // gate that opens only at a write to one of its words. In release 1.2
    // the whole buffer took the buffer gate's clock, which is open whenever
    // a word is written, so every word loads at the same edges as before.
    // Each word keeps its own load condition behind its gate, and the gates
    // pass the clock while scan_en is high.
    wire [2*SLICES-1:0] slice_clk;

    genvar slice;

    generate
        for (slice = 0; slice < 2 * SLICES; slice = slice + 1) begin : gen_slice
            localparam HALF  = slice / SLICES;
            localparam FIRST = (slice % SLICES) * SLICE;

            sf_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable && write_half == HALF[0]
                              && write_step >= FIRST[5:0] && write_step < FIRST[5:0] + SLICE[5:0]),
                .test_enable (scan_en),
                .gated_clk   (slice_clk[slice])
            );
        end
    endgenerate

    // ========================================================================
    // Words
    // ========================================================================

    genvar entry;

    generate
        for (entry = 0; entry < 96; entry = entry + 1) begin : gen_entry
            localparam HALF = entry / 48;
            localparam STEP = entry % 48;

            reg [15:0] value;

            always @(posedge slice_clk[HALF * SLICES + STEP / SLICE]) begin
                if (write_enable && write_half == HALF[0] && write_step == STEP[5:0]) begin
                    value <= sample;
                end
            end

            assign buffer_flat[entry*16 +: 16] = value;
        end
    endgenerate

endmodule
