// ============================================================================
// sf_meas_buffer.v : ping-pong buffer of one receive line
// ============================================================================

module sf_meas_buffer (
    input  wire          gated_clk,
    input  wire          write_enable,
    input  wire          write_half,
    input  wire [5:0]    write_step,
    input  wire          write_bank,
    input  wire [1:0]    write_lane,
    input  wire [63:0]   raw0_dout,
    input  wire [63:0]   raw1_dout,
    output wire [1535:0] buffer_flat
);

    wire [63:0] raw_word = write_bank ? raw1_dout : raw0_dout;
    wire [63:0] lane_out = raw_word >> {write_lane, 4'd0};
    wire [15:0] sample   = lane_out[15:0];

    genvar entry;

    generate
        for (entry = 0; entry < 96; entry = entry + 1) begin : gen_entry
            localparam HALF = entry / 48;
            localparam STEP = entry % 48;

            reg [15:0] value;

            always @(posedge gated_clk) begin
                if (write_enable && write_half == HALF[0] && write_step == STEP[5:0]) begin
                    value <= sample;
                end
            end

            assign buffer_flat[entry*16 +: 16] = value;
        end
    endgenerate

endmodule
