// ============================================================================
// equiv_1_2_1_3.sv : release 1.2 and 1.3 RTL on shared inputs
// ============================================================================

module equiv_harness (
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

    // ========================================================================
    // Both releases
    // ========================================================================

    wire        afe_ready_1_2,    afe_ready_1_3;
    wire        ft_out_valid_1_2, ft_out_valid_1_3;
    wire [95:0] ft_out_data_1_2,  ft_out_data_1_3;
    wire        dlt_valid_1_2,    dlt_valid_1_3;
    wire        dlt_last_1_2,     dlt_last_1_3;
    wire [63:0] dlt_data_1_2,     dlt_data_1_3;
    wire        rp_ack_1_2,       rp_ack_1_3;
    wire [31:0] rp_rdata_1_2,     rp_rdata_1_3;
    wire        rp_irq_1_2,       rp_irq_1_3;
    wire [7:0]  scan_out_1_2,     scan_out_1_3;

    r12_snipefly #(
        .GROUPS (4)
    ) u_r12 (
        .clk          (clk),
        .rst_n        (rst_n),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .afe_valid    (afe_valid),
        .afe_sop      (afe_sop),
        .afe_data     (afe_data),
        .afe_ready    (afe_ready_1_2),
        .ft_in_valid  (ft_in_valid),
        .ft_in_data   (ft_in_data),
        .ft_out_valid (ft_out_valid_1_2),
        .ft_out_data  (ft_out_data_1_2),
        .dlt_valid    (dlt_valid_1_2),
        .dlt_last     (dlt_last_1_2),
        .dlt_data     (dlt_data_1_2),
        .dlt_ready    (dlt_ready),
        .rp_req       (rp_req),
        .rp_we        (rp_we),
        .rp_addr      (rp_addr),
        .rp_wdata     (rp_wdata),
        .rp_ack       (rp_ack_1_2),
        .rp_rdata     (rp_rdata_1_2),
        .rp_irq       (rp_irq_1_2),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out_1_2)
    );

    snipefly #(
        .GROUPS (4)
    ) u_r13 (
        .clk          (clk),
        .rst_n        (rst_n),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .afe_valid    (afe_valid),
        .afe_sop      (afe_sop),
        .afe_data     (afe_data),
        .afe_ready    (afe_ready_1_3),
        .ft_in_valid  (ft_in_valid),
        .ft_in_data   (ft_in_data),
        .ft_out_valid (ft_out_valid_1_3),
        .ft_out_data  (ft_out_data_1_3),
        .dlt_valid    (dlt_valid_1_3),
        .dlt_last     (dlt_last_1_3),
        .dlt_data     (dlt_data_1_3),
        .dlt_ready    (dlt_ready),
        .rp_req       (rp_req),
        .rp_we        (rp_we),
        .rp_addr      (rp_addr),
        .rp_wdata     (rp_wdata),
        .rp_ack       (rp_ack_1_3),
        .rp_rdata     (rp_rdata_1_3),
        .rp_irq       (rp_irq_1_3),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out_1_3)
    );

    // ========================================================================
    // Reset and power-up
    // ========================================================================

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
    // Buffer gate invariant of release 1.2
    // ========================================================================

    // Proved on its own by the buffer gate proof, and taken as given here
`ifndef WITHOUT_BUFFER_GATE_INVARIANT
    always @* begin
        buffer_gate_open : assume (!u_r12.u_meas_buffer.write_enable || u_r12.u_buffer_gate.enable);
    end
`endif

    // ========================================================================
    // Unchanged instances
    // ========================================================================

    // The sequencer, the crossbar, the multiply-reduce groups and the SRAMs
    // are the same source in both releases. Their outputs in release 1.3 are
    // cut by the script and taken from release 1.2's instance, and their
    // inputs are asserted equal. An instance with the same inputs from the
    // same start state gives the same outputs, and the design has no
    // combinational loop through these ports, so the sharing is sound. It
    // keeps the solver from matching two copies of each multiplier and of
    // the crossbar gather bit by bit.
    //
    // Every equality stands alone and unconditional, so the solver can merge
    // the two sides instead of searching for a difference inside one wide
    // conjunction.
    `define SHARED_OUTPUT(path, port) \
        always @* assume (u_r12.path.port == u_r13.path.port);

    `define SHARED_INPUT(path, port) \
        always @* assert (u_r12.path.port == u_r13.path.port);

    `SHARED_OUTPUT(u_sequencer, bank_free)
    `SHARED_OUTPUT(u_sequencer, bank_busy)
    `SHARED_OUTPUT(u_sequencer, load_read)
    `SHARED_OUTPUT(u_sequencer, load_bank)
    `SHARED_OUTPUT(u_sequencer, load_addr)
    `SHARED_OUTPUT(u_sequencer, buffer_write)
    `SHARED_OUTPUT(u_sequencer, buffer_write_half)
    `SHARED_OUTPUT(u_sequencer, buffer_write_step)
    `SHARED_OUTPUT(u_sequencer, buffer_write_bank)
    `SHARED_OUTPUT(u_sequencer, buffer_write_lane)
    `SHARED_OUTPUT(u_sequencer, buffer_clock_enable)
    `SHARED_OUTPUT(u_sequencer, issue)
    `SHARED_OUTPUT(u_sequencer, issue_addr)
    `SHARED_OUTPUT(u_sequencer, c1_valid)
    `SHARED_OUTPUT(u_sequencer, c1_order)
    `SHARED_OUTPUT(u_sequencer, c1_step)
    `SHARED_OUTPUT(u_sequencer, c1_half)
    `SHARED_OUTPUT(u_sequencer, c2_valid)
    `SHARED_OUTPUT(u_sequencer, c2_first)
    `SHARED_OUTPUT(u_sequencer, c2_last)
    `SHARED_OUTPUT(u_sequencer, c2_shift)
    `SHARED_OUTPUT(u_sequencer, set_in_use)
    `SHARED_OUTPUT(u_sequencer, order_in_use)
    `SHARED_OUTPUT(u_sequencer, decoding)
    `SHARED_OUTPUT(u_sequencer, event_scan_done)
    `SHARED_OUTPUT(u_sequencer, event_coef_busy)
    `SHARED_OUTPUT(u_sequencer, event_coef_span)

    `SHARED_INPUT(u_sequencer, clk)
    `SHARED_INPUT(u_sequencer, rst_n)
    `SHARED_INPUT(u_sequencer, claim)
    `SHARED_INPUT(u_sequencer, claim_bank)
    `SHARED_INPUT(u_sequencer, claim_set)
    `SHARED_INPUT(u_sequencer, claim_order)
    `SHARED_INPUT(u_sequencer, complete)
    `SHARED_INPUT(u_sequencer, complete_bank)
    `SHARED_INPUT(u_sequencer, discard)
    `SHARED_INPUT(u_sequencer, discard_bank)
    `SHARED_INPUT(u_sequencer, coef_port_req)
    `SHARED_INPUT(u_sequencer, delta_pop)
    `SHARED_INPUT(u_sequencer, set_shift_flat)

    `SHARED_OUTPUT(u_crossbar, taps)

    // The gate latches power up apart, so the gated clocks match only from
    // the first clk edge on.
    always @* begin
        if (started) begin
            assert (u_r12.u_crossbar.gated_clk == u_r13.u_crossbar.gated_clk);
        end
    end

    `SHARED_INPUT(u_crossbar, order_table_flat)
    `SHARED_INPUT(u_crossbar, lookup_order)
    `SHARED_INPUT(u_crossbar, lookup_step)
    `SHARED_INPUT(u_crossbar, lookup_half)
    `SHARED_INPUT(u_crossbar, buffer_flat)

    genvar group;

    generate
        for (group = 0; group < 4; group = group + 1) begin : gen_group_pair
            `SHARED_OUTPUT(gen_group[group].u_group, port_coef)
            `SHARED_OUTPUT(gen_group[group].u_group, out_valid)
            `SHARED_OUTPUT(gen_group[group].u_group, out_value)
            `SHARED_OUTPUT(gen_group[group].u_group, out_clip)

            `SHARED_INPUT(gen_group[group].u_group, clk)
            `SHARED_INPUT(gen_group[group].u_group, rst_n)
            `SHARED_INPUT(gen_group[group].u_group, scan_en)
            `SHARED_INPUT(gen_group[group].u_group, next_valid)
            `SHARED_INPUT(gen_group[group].u_group, in_valid)
            `SHARED_INPUT(gen_group[group].u_group, in_first)
            `SHARED_INPUT(gen_group[group].u_group, in_last)
            `SHARED_INPUT(gen_group[group].u_group, in_shift)
            `SHARED_INPUT(gen_group[group].u_group, coef_low)
            `SHARED_INPUT(gen_group[group].u_group, coef_high)
            `SHARED_INPUT(gen_group[group].u_group, taps)
            `SHARED_INPUT(gen_group[group].u_group, port_read)
        end
    endgenerate

    // SRAMs, with the same power-up contents in both releases
    `define SHARED_SRAM(path) \
        `SHARED_OUTPUT(path, dout_q) \
        `SHARED_INPUT(path, clk) \
        `SHARED_INPUT(path, enable) \
        `SHARED_INPUT(path, write) \
        `SHARED_INPUT(path, read) \
        `SHARED_INPUT(path, address) \
        `SHARED_INPUT(path, write_data)

    `SHARED_SRAM(u_raw0)
    `SHARED_SRAM(u_raw1)
    `SHARED_SRAM(u_base)
    `SHARED_SRAM(gen_coef[0].u_coef)
    `SHARED_SRAM(gen_coef[1].u_coef)
    `SHARED_SRAM(gen_coef[2].u_coef)
    `SHARED_SRAM(gen_coef[3].u_coef)
    `SHARED_SRAM(gen_coef[4].u_coef)
    `SHARED_SRAM(gen_coef[5].u_coef)
    `SHARED_SRAM(gen_coef[6].u_coef)
    `SHARED_SRAM(gen_coef[7].u_coef)

    // ========================================================================
    // Register pairs
    // ========================================================================

    // Every register of release 1.2 outside the shared instances and its
    // namesake in release 1.3, listed at run time from both netlists. Each
    // pair is assumed equal up to the first clk edge, as both parts power
    // up alike, and asserted at every step, which makes the pairs the
    // induction's strengthening invariants.
    `define REGISTER_PAIR(path) \
        always @* begin \
            if (!started) begin \
                assume (u_r12.path == u_r13.path); \
            end \
            assert (u_r12.path == u_r13.path); \
        end

`include "register_pairs_glue.svh"

    // ========================================================================
    // Changed instances
    // ========================================================================

    // Each run checks the changed instances that it pairs and shares the
    // rest as above. The runs together cover every instance, and each
    // shared one is checked by another run, so with no combinational loop
    // through these ports they make one proof.
`ifdef SHARE_MEAS_BUFFER
    `SHARED_OUTPUT(u_meas_buffer, buffer_flat)

    `SHARED_INPUT(u_meas_buffer, write_enable)
    `SHARED_INPUT(u_meas_buffer, write_half)
    `SHARED_INPUT(u_meas_buffer, write_step)
    `SHARED_INPUT(u_meas_buffer, write_bank)
    `SHARED_INPUT(u_meas_buffer, write_lane)
    `SHARED_INPUT(u_meas_buffer, raw0_dout)
    `SHARED_INPUT(u_meas_buffer, raw1_dout)
`else
`include "register_pairs_u_meas_buffer.svh"
`endif

`ifdef SHARE_REGS
    `SHARED_OUTPUT(u_regs, access_done)
    `SHARED_OUTPUT(u_regs, access_rdata)
    `SHARED_OUTPUT(u_regs, ctrl_enable)
    `SHARED_OUTPUT(u_regs, ctrl_update)
    `SHARED_OUTPUT(u_regs, thresh_level)
    `SHARED_OUTPUT(u_regs, thresh_shift)
    `SHARED_OUTPUT(u_regs, set_shift_flat)
    `SHARED_OUTPUT(u_regs, order_table_flat)
    `SHARED_OUTPUT(u_regs, irq_level)
    `SHARED_OUTPUT(u_regs, coef_port_req)
    `SHARED_OUTPUT(u_regs, coef_port_bank)
    `SHARED_OUTPUT(u_regs, coef_port_addr)
    `SHARED_OUTPUT(u_regs, coef_port_write)
    `SHARED_OUTPUT(u_regs, coef_port_wdata)
    `SHARED_OUTPUT(u_regs, base_port_req)
    `SHARED_OUTPUT(u_regs, base_port_addr)
    `SHARED_OUTPUT(u_regs, base_port_write)
    `SHARED_OUTPUT(u_regs, base_port_wdata)

    `SHARED_INPUT(u_regs, clk)
    `SHARED_INPUT(u_regs, rst_n)
    `SHARED_INPUT(u_regs, access_start)
    `SHARED_INPUT(u_regs, access_we)
    `SHARED_INPUT(u_regs, access_addr)
    `SHARED_INPUT(u_regs, access_wdata)
    `SHARED_INPUT(u_regs, access_abort)
    `SHARED_INPUT(u_regs, event_overrun)
    `SHARED_INPUT(u_regs, event_bad_header)
    `SHARED_INPUT(u_regs, event_truncated)
    `SHARED_INPUT(u_regs, event_stray)
    `SHARED_INPUT(u_regs, event_scan_done)
    `SHARED_INPUT(u_regs, event_scan_out)
    `SHARED_INPUT(u_regs, event_coef_busy)
    `SHARED_INPUT(u_regs, event_coef_span)
    `SHARED_INPUT(u_regs, event_clip)
    `SHARED_INPUT(u_regs, set_in_use)
    `SHARED_INPUT(u_regs, order_in_use)
    `SHARED_INPUT(u_regs, decoding)
    `SHARED_INPUT(u_regs, raw_busy)
    `SHARED_INPUT(u_regs, coef_port_rvalid)
    `SHARED_INPUT(u_regs, coef_port_rdata)
    `SHARED_INPUT(u_regs, base_port_grant)
    `SHARED_INPUT(u_regs, base_port_rvalid)
    `SHARED_INPUT(u_regs, base_port_rdata)
`else
`include "register_pairs_u_regs.svh"
`endif

`ifdef SHARE_DELTA
    `SHARED_OUTPUT(u_delta, base_enable)
    `SHARED_OUTPUT(u_delta, base_write)
    `SHARED_OUTPUT(u_delta, base_read)
    `SHARED_OUTPUT(u_delta, base_addr)
    `SHARED_OUTPUT(u_delta, base_wdata)
    `SHARED_OUTPUT(u_delta, port_grant)
    `SHARED_OUTPUT(u_delta, port_rvalid)
    `SHARED_OUTPUT(u_delta, port_rdata)
    `SHARED_OUTPUT(u_delta, dlt_valid)
    `SHARED_OUTPUT(u_delta, dlt_last)
    `SHARED_OUTPUT(u_delta, dlt_data)
    `SHARED_OUTPUT(u_delta, delta_pop)

    `SHARED_INPUT(u_delta, clk)
    `SHARED_INPUT(u_delta, rst_n)
    `SHARED_INPUT(u_delta, batch_valid)
    `SHARED_INPUT(u_delta, batch_values)
    `SHARED_INPUT(u_delta, ctrl_update)
    `SHARED_INPUT(u_delta, thresh_level)
    `SHARED_INPUT(u_delta, thresh_shift)
    `SHARED_INPUT(u_delta, base_dout)
    `SHARED_INPUT(u_delta, port_req)
    `SHARED_INPUT(u_delta, port_addr)
    `SHARED_INPUT(u_delta, port_write)
    `SHARED_INPUT(u_delta, port_wdata)
    `SHARED_INPUT(u_delta, dlt_ready)
`else
`include "register_pairs_u_delta.svh"
`endif

`ifdef SHARE_RAW_WRITER
    `SHARED_OUTPUT(u_raw_writer, afe_ready)
    `SHARED_OUTPUT(u_raw_writer, claim)
    `SHARED_OUTPUT(u_raw_writer, claim_bank)
    `SHARED_OUTPUT(u_raw_writer, claim_set)
    `SHARED_OUTPUT(u_raw_writer, claim_order)
    `SHARED_OUTPUT(u_raw_writer, complete)
    `SHARED_OUTPUT(u_raw_writer, complete_bank)
    `SHARED_OUTPUT(u_raw_writer, discard)
    `SHARED_OUTPUT(u_raw_writer, discard_bank)
    `SHARED_OUTPUT(u_raw_writer, event_overrun)
    `SHARED_OUTPUT(u_raw_writer, event_bad_header)
    `SHARED_OUTPUT(u_raw_writer, event_truncated)
    `SHARED_OUTPUT(u_raw_writer, event_stray)
    `SHARED_OUTPUT(u_raw_writer, raw0_enable)
    `SHARED_OUTPUT(u_raw_writer, raw0_write)
    `SHARED_OUTPUT(u_raw_writer, raw0_read)
    `SHARED_OUTPUT(u_raw_writer, raw0_addr)
    `SHARED_OUTPUT(u_raw_writer, raw0_wdata)
    `SHARED_OUTPUT(u_raw_writer, raw1_enable)
    `SHARED_OUTPUT(u_raw_writer, raw1_write)
    `SHARED_OUTPUT(u_raw_writer, raw1_read)
    `SHARED_OUTPUT(u_raw_writer, raw1_addr)
    `SHARED_OUTPUT(u_raw_writer, raw1_wdata)

    `SHARED_INPUT(u_raw_writer, clk)
    `SHARED_INPUT(u_raw_writer, rst_n)
    `SHARED_INPUT(u_raw_writer, afe_valid)
    `SHARED_INPUT(u_raw_writer, afe_sop)
    `SHARED_INPUT(u_raw_writer, afe_data)
    `SHARED_INPUT(u_raw_writer, ctrl_enable)
    `SHARED_INPUT(u_raw_writer, bank_free)
    `SHARED_INPUT(u_raw_writer, load_read)
    `SHARED_INPUT(u_raw_writer, load_bank)
    `SHARED_INPUT(u_raw_writer, load_addr)
`else
`include "register_pairs_u_raw_writer.svh"
`endif

`ifdef SHARE_COEF_STORE
    `SHARED_OUTPUT(u_coef_store, port_rvalid)
    `SHARED_OUTPUT(u_coef_store, port_rdata)
    `SHARED_OUTPUT(u_coef_store, group_read)
    `SHARED_OUTPUT(u_coef_store, bank_enable)
    `SHARED_OUTPUT(u_coef_store, bank_write)
    `SHARED_OUTPUT(u_coef_store, bank_read)
    `SHARED_OUTPUT(u_coef_store, bank_addr)
    `SHARED_OUTPUT(u_coef_store, bank_wdata)

    `SHARED_INPUT(u_coef_store, clk)
    `SHARED_INPUT(u_coef_store, rst_n)
    `SHARED_INPUT(u_coef_store, issue)
    `SHARED_INPUT(u_coef_store, issue_addr)
    `SHARED_INPUT(u_coef_store, port_req)
    `SHARED_INPUT(u_coef_store, port_bank)
    `SHARED_INPUT(u_coef_store, port_addr)
    `SHARED_INPUT(u_coef_store, port_write)
    `SHARED_INPUT(u_coef_store, port_wdata)
    `SHARED_INPUT(u_coef_store, group_coef)
`else
`include "register_pairs_u_coef_store.svh"
`endif

    // ========================================================================
    // Outputs
    // ========================================================================

    always @* begin
        afe_ready_equal    : assert (afe_ready_1_2 == afe_ready_1_3);
        ft_out_valid_equal : assert (ft_out_valid_1_2 == ft_out_valid_1_3);
        ft_out_data_equal  : assert (ft_out_data_1_2 == ft_out_data_1_3);
        dlt_valid_equal    : assert (dlt_valid_1_2 == dlt_valid_1_3);
        dlt_last_equal     : assert (dlt_last_1_2 == dlt_last_1_3);
        dlt_data_equal     : assert (dlt_data_1_2 == dlt_data_1_3);
        rp_ack_equal       : assert (rp_ack_1_2 == rp_ack_1_3);
        rp_rdata_equal     : assert (rp_rdata_1_2 == rp_rdata_1_3);
        rp_irq_equal       : assert (rp_irq_1_2 == rp_irq_1_3);
        scan_out_equal     : assert (scan_out_1_2 == scan_out_1_3);
    end

endmodule
