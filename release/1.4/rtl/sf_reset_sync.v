// ============================================================================
// sf_reset_sync.v : reset synchronizer with test bypass
// ============================================================================

// Both edges of the reset pass through the two stages, so the domain's
// registers see its assertion only at a clock edge, like any other input,
// and no assertion can reach an SRAM pin or a crossing register within a
// cycle. reset_now_n falls with reset_in_n at once, for the output
// registers that must be low while the reset is low, and rises with
// reset_out_n.
module sf_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n,
    output wire reset_now_n
);

    reg sync_stage1;
    reg sync_stage2;

    always @(posedge clk) begin
        sync_stage1 <= reset_in_n;
        sync_stage2 <= sync_stage1;
    end

    // scan bypass
    assign reset_out_n = test_mode ? reset_in_n : sync_stage2;
    assign reset_now_n = test_mode ? reset_in_n : (reset_in_n & sync_stage2);

endmodule
