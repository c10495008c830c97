// ============================================================================
// sf_crossbar.v : step-order tap gather for the array
// ============================================================================

module sf_crossbar (
    input  wire          gated_clk,
    input  wire [2303:0] order_table_flat,
    input  wire [2:0]    lookup_order,
    input  wire [2:0]    lookup_step,
    input  wire          lookup_half,
    input  wire [1535:0] buffer_flat,
    output reg  [127:0]  taps
);

    reg  [47:0] index_next;
    reg  [47:0] tap_index;
    reg         tap_half;

    integer order;
    integer step;
    integer tap;
    integer entry;

    // table lookup, one cycle ahead of the gather
    always @(*) begin
        index_next = 48'd0;
        for (order = 0; order < 8; order = order + 1) begin
            for (step = 0; step < 6; step = step + 1) begin
                if (lookup_order == order[2:0] && lookup_step == step[2:0]) begin
                    index_next = index_next | order_table_flat[(order*48 + step*8)*6 +: 48];
                end
            end
        end
    end

    always @(posedge gated_clk) begin
        tap_index <= index_next;
        tap_half  <= lookup_half;
    end

    // gather, entries 48 to 63 give zero
    always @(*) begin
        taps = 128'd0;
        for (tap = 0; tap < 8; tap = tap + 1) begin
            for (entry = 0; entry < 48; entry = entry + 1) begin
                if (tap_index[tap*6 +: 6] == entry[5:0]) begin
                    if (tap_half) begin
                        taps[tap*16 +: 16] = taps[tap*16 +: 16] | buffer_flat[(entry + 48)*16 +: 16];
                    end else begin
                        taps[tap*16 +: 16] = taps[tap*16 +: 16] | buffer_flat[entry*16 +: 16];
                    end
                end
            end
        end
    end

endmodule
