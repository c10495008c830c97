// ============================================================================
// sf_feedthrough.v : two-stage south-to-north pass-through
// ============================================================================

module sf_feedthrough (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ft_in_valid,
    input  wire [95:0] ft_in_data,
    output wire        ft_out_valid,
    output wire [95:0] ft_out_data
);

    reg        ft_stage1_valid;
    reg [95:0] ft_stage1_data;
    reg        ft_stage2_valid;
    reg [95:0] ft_stage2_data;

    // stage 1, south edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ft_stage1_valid <= 1'b0;
        end else begin
            ft_stage1_valid <= ft_in_valid;
        end
    end

    always @(posedge clk) begin
        ft_stage1_data <= ft_in_data;
    end

    // stage 2, north edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ft_stage2_valid <= 1'b0;
        end else begin
            ft_stage2_valid <= ft_stage1_valid;
        end
    end

    always @(posedge clk) begin
        ft_stage2_data <= ft_stage1_data;
    end

    assign ft_out_valid = ft_stage2_valid;
    assign ft_out_data  = ft_stage2_data;

endmodule
