// ============================================================================
// sf_reset_sync.v : reset synchronizer with test bypass
// ============================================================================

module sf_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n
);

    wire released;

    sf_sync #(
        .WIDTH (1)
    ) u_sync (
        .clk      (clk),
        .rst_n    (reset_in_n),
        .data_in  (1'b1),
        .data_out (released)
    );

    // scan bypass
    assign reset_out_n = test_mode ? reset_in_n : released;

endmodule
