// ============================================================================
// buffer_gate.sv : buffer words load only through an open buffer gate
// ============================================================================

module buffer_gate_harness (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        afe_valid,
    input  wire        afe_sop,
    input  wire [63:0] afe_data,
    input  wire        ft_in_valid,
    input  wire [95:0] ft_in_data,
    input  wire        dlt_ready,
    input  wire        rp_req,
    input  wire        rp_we,
    input  wire [9:0]  rp_addr,
    input  wire [31:0] rp_wdata,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in
);

    snipefly #(
        .GROUPS (4)
    ) u_top (
        .clk          (clk),
        .rst_n        (rst_n),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .afe_valid    (afe_valid),
        .afe_sop      (afe_sop),
        .afe_data     (afe_data),
        .afe_ready    (),
        .ft_in_valid  (ft_in_valid),
        .ft_in_data   (ft_in_data),
        .ft_out_valid (),
        .ft_out_data  (),
        .dlt_valid    (),
        .dlt_last     (),
        .dlt_data     (),
        .dlt_ready    (dlt_ready),
        .rp_req       (rp_req),
        .rp_we        (rp_we),
        .rp_addr      (rp_addr),
        .rp_wdata     (rp_wdata),
        .rp_ack       (),
        .rp_rdata     (),
        .rp_irq       (),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     ()
    );

    // ========================================================================
    // Reset at the first step
    // ========================================================================

    // Both resets are held low up to the first clk edge, so every register
    // with a reset starts from its reset value. The clocks and all other
    // inputs stay free.
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @* begin
        if (!started) begin
            assume (!rst_n);
            assume (!reg_rst_n);
        end
    end

    // ========================================================================
    // Word loads and the buffer gate
    // ========================================================================

    wire       write_enable = u_top.u_meas_buffer.write_enable;
    wire       write_half   = u_top.u_meas_buffer.write_half;
    wire [5:0] write_step   = u_top.u_meas_buffer.write_step;
    wire       gate_enable  = u_top.u_buffer_gate.enable;

    wire [95:0] word_load;

    genvar entry;

    generate
        for (entry = 0; entry < 96; entry = entry + 1) begin : gen_word
            assign word_load[entry] = write_enable && write_half == entry / 48
                                      && write_step == entry % 48;
        end
    endgenerate

    // The gate's enable is asserted, not its clock, so a closed gate that
    // scan_en would open still fails the proof.
    always @* begin
        word_load_gate_open : assert (~|word_load || gate_enable);
    end

`ifdef RELEASE_1_3
    // ========================================================================
    // Slice gates of release 1.3
    // ========================================================================

    wire [7:0] slice_enable;

    genvar slice;

    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : gen_slice
            assign slice_enable[slice] = u_top.u_meas_buffer.gen_slice[slice].u_gate.enable;
        end
    endgenerate

    always @* begin
        slice_gate_open : assert (~|slice_enable || gate_enable);
    end
`endif

endmodule
