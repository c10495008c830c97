// ============================================================================
// snipefly.v : least-squares mutual-capacitance decoder block
// ============================================================================

module snipefly #(
    parameter GROUPS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_clk,
    input  wire        reg_rst_n,

    // AFE stream
    input  wire        afe_valid,
    input  wire        afe_sop,
    input  wire [63:0] afe_data,
    output wire        afe_ready,

    // pass-through
    input  wire        ft_in_valid,
    input  wire [95:0] ft_in_data,
    output wire        ft_out_valid,
    output wire [95:0] ft_out_data,

    // delta stream
    output wire        dlt_valid,
    output wire        dlt_last,
    output wire [63:0] dlt_data,
    input  wire        dlt_ready,

    // register port
    input  wire        rp_req,
    input  wire        rp_we,
    input  wire [9:0]  rp_addr,
    input  wire [31:0] rp_wdata,
    output wire        rp_ack,
    output wire [31:0] rp_rdata,
    output wire        rp_irq,

    // test
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam BANKS = 2 * GROUPS;

    // chains are stitched after placement
    assign scan_out = 8'd0;

    // ========================================================================
    // Resets
    // ========================================================================

    wire core_rst_n;
    wire core_out_rst_n;
    wire reg_core_rst_n;
    wire reg_out_rst_n;
    wire cross_rst_n;
    wire reg_cross_rst_n;

    // Each domain's registers take the aligned reset (core_rst_n,
    // reg_core_rst_n), which acts only at a clock edge. The outputs that
    // must be low while a reset is low (afe_ready, dlt_valid, ft_out_valid,
    // rp_ack, rp_irq) and core_up take the one that falls at once
    // (core_out_rst_n, reg_out_rst_n); no other register reads them.
    // the crossing is cleared only while both resets are low
    wire both_rst_n = rst_n | reg_rst_n;

    sf_reset_sync u_core_reset (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_rst_n),
        .reset_now_n (core_out_rst_n)
    );

    sf_reset_sync u_reg_reset (
        .clk         (reg_clk),
        .reset_in_n  (reg_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (reg_core_rst_n),
        .reset_now_n (reg_out_rst_n)
    );

    sf_reset_sync u_cross_reset (
        .clk         (clk),
        .reset_in_n  (both_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (cross_rst_n),
        .reset_now_n ()
    );

    sf_reset_sync u_reg_cross_reset (
        .clk         (reg_clk),
        .reset_in_n  (both_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (reg_cross_rst_n),
        .reset_now_n ()
    );

    // ========================================================================
    // Pass-through
    // ========================================================================

    sf_feedthrough u_feedthrough (
        .clk          (clk),
        .rst_n        (core_out_rst_n),
        .ft_in_valid  (ft_in_valid),
        .ft_in_data   (ft_in_data),
        .ft_out_valid (ft_out_valid),
        .ft_out_data  (ft_out_data)
    );

    // ========================================================================
    // Register port and register file
    // ========================================================================

    wire          access_start;
    wire          access_we;
    wire [9:0]    access_addr;
    wire [31:0]   access_wdata;
    wire          access_abort;
    wire          access_done;
    wire [31:0]   access_rdata;
    wire          irq_level;

    wire          ctrl_enable;
    wire          ctrl_update;
    wire [15:0]   thresh_level;
    wire [2:0]    thresh_shift;
    wire [39:0]   set_shift_flat;
    wire [2303:0] order_table_flat;

    wire          event_overrun;
    wire          event_bad_header;
    wire          event_truncated;
    wire          event_stray;
    wire          event_scan_done;
    wire          event_coef_busy;
    wire          event_coef_span;
    wire [GROUPS-1:0] group_valid;
    wire [GROUPS-1:0] group_clip;
    wire [7:0]    set_in_use;
    wire [7:0]    order_in_use;
    wire          decoding;
    wire [1:0]    bank_free;
    wire [1:0]    bank_busy;

    wire          coef_port_req;
    wire [2:0]    coef_port_bank;
    wire [8:0]    coef_port_addr;
    wire          coef_port_write;
    wire [63:0]   coef_port_wdata;
    wire          coef_port_rvalid;
    wire [63:0]   coef_port_rdata;

    wire          base_port_req;
    wire [8:0]    base_port_addr;
    wire          base_port_write;
    wire          delta_pop;
    wire [63:0]   base_port_wdata;
    wire          base_port_grant;
    wire          base_port_rvalid;
    wire [63:0]   base_port_rdata;

    sf_reg_port u_reg_port (
        .reg_clk         (reg_clk),
        .reg_rst_n       (reg_core_rst_n),
        .reg_out_rst_n   (reg_out_rst_n),
        .reg_cross_rst_n (reg_cross_rst_n),
        .rp_req          (rp_req),
        .rp_we           (rp_we),
        .rp_addr         (rp_addr),
        .rp_wdata        (rp_wdata),
        .rp_ack          (rp_ack),
        .rp_rdata        (rp_rdata),
        .rp_irq          (rp_irq),
        .clk             (clk),
        .rst_n           (core_rst_n),
        .up_rst_n        (core_out_rst_n),
        .cross_rst_n     (cross_rst_n),
        .irq_level       (irq_level),
        .access_start    (access_start),
        .access_we       (access_we),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_abort    (access_abort),
        .access_done     (access_done),
        .access_rdata    (access_rdata)
    );

    sf_regs #(
        .GROUPS (GROUPS)
    ) u_regs (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .access_start     (access_start),
        .access_we        (access_we),
        .access_addr      (access_addr),
        .access_wdata     (access_wdata),
        .access_abort     (access_abort),
        .access_done      (access_done),
        .access_rdata     (access_rdata),
        .ctrl_enable      (ctrl_enable),
        .ctrl_update      (ctrl_update),
        .thresh_level     (thresh_level),
        .thresh_shift     (thresh_shift),
        .set_shift_flat   (set_shift_flat),
        .order_table_flat (order_table_flat),
        .irq_level        (irq_level),
        .event_overrun    (event_overrun),
        .event_bad_header (event_bad_header),
        .event_truncated  (event_truncated),
        .event_stray      (event_stray),
        .event_scan_done  (event_scan_done),
        .event_scan_out   (delta_pop & dlt_last),
        .event_coef_busy  (event_coef_busy),
        .event_coef_span  (event_coef_span),
        .event_clip       (group_valid & group_clip),
        .set_in_use       (set_in_use),
        .order_in_use     (order_in_use),
        .decoding         (decoding),
        .raw_busy         (bank_busy),
        .coef_port_req    (coef_port_req),
        .coef_port_bank   (coef_port_bank),
        .coef_port_addr   (coef_port_addr),
        .coef_port_write  (coef_port_write),
        .coef_port_wdata  (coef_port_wdata),
        .coef_port_rvalid (coef_port_rvalid),
        .coef_port_rdata  (coef_port_rdata),
        .base_port_req    (base_port_req),
        .base_port_addr   (base_port_addr),
        .base_port_write  (base_port_write),
        .base_port_wdata  (base_port_wdata),
        .base_port_grant  (base_port_grant),
        .base_port_rvalid (base_port_rvalid),
        .base_port_rdata  (base_port_rdata)
    );

    // ========================================================================
    // Raw frame writer and raw banks
    // ========================================================================

    wire        claim;
    wire        claim_bank;
    wire [2:0]  claim_set;
    wire [2:0]  claim_order;
    wire        complete;
    wire        complete_bank;
    wire        discard;
    wire        discard_bank;
    wire        load_read;
    wire        load_bank;
    wire [8:0]  load_addr;

    wire        raw0_enable;
    wire        raw0_write;
    wire        raw0_read;
    wire [8:0]  raw0_addr;
    wire [63:0] raw0_wdata;
    wire [63:0] raw0_dout;
    wire        raw1_enable;
    wire        raw1_write;
    wire        raw1_read;
    wire [8:0]  raw1_addr;
    wire [63:0] raw1_wdata;
    wire [63:0] raw1_dout;

    sf_raw_writer #(
        .GROUPS (GROUPS)
    ) u_raw_writer (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .out_rst_n        (core_out_rst_n),
        .scan_en          (scan_en),
        .afe_valid        (afe_valid),
        .afe_sop          (afe_sop),
        .afe_data         (afe_data),
        .afe_ready        (afe_ready),
        .ctrl_enable      (ctrl_enable),
        .bank_free        (bank_free),
        .claim            (claim),
        .claim_bank       (claim_bank),
        .claim_set        (claim_set),
        .claim_order      (claim_order),
        .complete         (complete),
        .complete_bank    (complete_bank),
        .discard          (discard),
        .discard_bank     (discard_bank),
        .event_overrun    (event_overrun),
        .event_bad_header (event_bad_header),
        .event_truncated  (event_truncated),
        .event_stray      (event_stray),
        .load_read        (load_read),
        .load_bank        (load_bank),
        .load_addr        (load_addr),
        .raw0_enable      (raw0_enable),
        .raw0_write       (raw0_write),
        .raw0_read        (raw0_read),
        .raw0_addr        (raw0_addr),
        .raw0_wdata       (raw0_wdata),
        .raw1_enable      (raw1_enable),
        .raw1_write       (raw1_write),
        .raw1_read        (raw1_read),
        .raw1_addr        (raw1_addr),
        .raw1_wdata       (raw1_wdata)
    );

    sf_sram u_raw0 (
        .clk        (clk),
        .enable     (raw0_enable),
        .write      (raw0_write),
        .read       (raw0_read),
        .address    (raw0_addr),
        .write_data (raw0_wdata),
        .dout_q     (raw0_dout)
    );

    sf_sram u_raw1 (
        .clk        (clk),
        .enable     (raw1_enable),
        .write      (raw1_write),
        .read       (raw1_read),
        .address    (raw1_addr),
        .write_data (raw1_wdata),
        .dout_q     (raw1_dout)
    );

    // ========================================================================
    // Sequencer
    // ========================================================================

    wire        buffer_write;
    wire        buffer_write_half;
    wire [5:0]  buffer_write_step;
    wire        buffer_write_bank;
    wire [1:0]  buffer_write_lane;
    wire        buffer_clock_enable;
    wire        issue;
    wire [8:0]  issue_addr;
    wire        c1_valid;
    wire [2:0]  c1_order;
    wire [2:0]  c1_step;
    wire        c1_half;
    wire        c2_valid;
    wire        c2_first;
    wire        c2_last;
    wire [4:0]  c2_shift;

    sf_sequencer #(
        .GROUPS (GROUPS)
    ) u_sequencer (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .claim               (claim),
        .claim_bank          (claim_bank),
        .claim_set           (claim_set),
        .claim_order         (claim_order),
        .complete            (complete),
        .complete_bank       (complete_bank),
        .discard             (discard),
        .discard_bank        (discard_bank),
        .bank_free           (bank_free),
        .bank_busy           (bank_busy),
        .load_read           (load_read),
        .load_bank           (load_bank),
        .load_addr           (load_addr),
        .buffer_write        (buffer_write),
        .buffer_write_half   (buffer_write_half),
        .buffer_write_step   (buffer_write_step),
        .buffer_write_bank   (buffer_write_bank),
        .buffer_write_lane   (buffer_write_lane),
        .buffer_clock_enable (buffer_clock_enable),
        .coef_port_req       (coef_port_req),
        .issue               (issue),
        .issue_addr          (issue_addr),
        .c1_valid            (c1_valid),
        .c1_order            (c1_order),
        .c1_step             (c1_step),
        .c1_half             (c1_half),
        .c2_valid            (c2_valid),
        .c2_first            (c2_first),
        .c2_last             (c2_last),
        .c2_shift            (c2_shift),
        .delta_pop           (delta_pop),
        .set_shift_flat      (set_shift_flat),
        .set_in_use          (set_in_use),
        .order_in_use        (order_in_use),
        .decoding            (decoding),
        .event_scan_done     (event_scan_done),
        .event_coef_busy     (event_coef_busy),
        .event_coef_span     (event_coef_span)
    );

    // ========================================================================
    // Coefficient store and banks
    // ========================================================================

    wire [BANKS-1:0]    coef_enable;
    wire [BANKS-1:0]    coef_write;
    wire [BANKS-1:0]    coef_read;
    wire [BANKS*9-1:0]  coef_addr;
    wire [63:0]         coef_wdata;
    wire [BANKS*64-1:0] coef_dout;
    wire [BANKS*64-1:0] group_coef;
    wire [GROUPS-1:0]   group_read;

    sf_coef_store #(
        .GROUPS (GROUPS)
    ) u_coef_store (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .issue       (issue),
        .issue_addr  (issue_addr),
        .port_req    (coef_port_req),
        .port_bank   (coef_port_bank),
        .port_addr   (coef_port_addr),
        .port_write  (coef_port_write),
        .port_wdata  (coef_port_wdata),
        .port_rvalid (coef_port_rvalid),
        .port_rdata  (coef_port_rdata),
        .group_coef  (group_coef),
        .group_read  (group_read),
        .bank_enable (coef_enable),
        .bank_write  (coef_write),
        .bank_read   (coef_read),
        .bank_addr   (coef_addr),
        .bank_wdata  (coef_wdata)
    );

    genvar bank;

    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : gen_coef
            sf_sram u_coef (
                .clk        (clk),
                .enable     (coef_enable[bank]),
                .write      (coef_write[bank]),
                .read       (coef_read[bank]),
                .address    (coef_addr[bank*9 +: 9]),
                .write_data (coef_wdata),
                .dout_q     (coef_dout[bank*64 +: 64])
            );
        end
    endgenerate

    // ========================================================================
    // Measurement buffer and crossbar
    // ========================================================================

    wire          buffer_clk;
    wire [1535:0] buffer_flat;
    wire [127:0]  taps;

    sf_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (buffer_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    sf_meas_buffer u_meas_buffer (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (buffer_write),
        .write_half   (buffer_write_half),
        .write_step   (buffer_write_step),
        .write_bank   (buffer_write_bank),
        .write_lane   (buffer_write_lane),
        .raw0_dout    (raw0_dout),
        .raw1_dout    (raw1_dout),
        .buffer_flat  (buffer_flat)
    );

    sf_crossbar u_crossbar (
        .gated_clk        (buffer_clk),
        .order_table_flat (order_table_flat),
        .lookup_order     (c1_order),
        .lookup_step      (c1_step),
        .lookup_half      (c1_half),
        .buffer_flat      (buffer_flat),
        .taps             (taps)
    );

    // ========================================================================
    // Multiply-reduce groups
    // ========================================================================

    wire [GROUPS*16-1:0] group_values;

    genvar group;

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
            sf_mac_group u_group (
                .clk        (clk),
                .rst_n      (core_rst_n),
                .scan_en    (scan_en),
                .next_valid (c1_valid),
                .in_valid   (c2_valid),
                .in_first   (c2_first),
                .in_last    (c2_last),
                .in_shift   (c2_shift),
                .coef_low   (coef_dout[(2*group)*64 +: 64]),
                .coef_high  (coef_dout[(2*group+1)*64 +: 64]),
                .taps       (taps),
                .port_read  (group_read[group]),
                .port_coef  (group_coef[group*128 +: 128]),
                .out_valid  (group_valid[group]),
                .out_value  (group_values[group*16 +: 16]),
                .out_clip   (group_clip[group])
            );
        end
    endgenerate

    // ========================================================================
    // Baseline and delta
    // ========================================================================

    wire        base_enable;
    wire        base_write;
    wire        base_read;
    wire [8:0]  base_addr;
    wire [63:0] base_wdata;
    wire [63:0] base_dout;

    sf_delta #(
        .GROUPS (GROUPS)
    ) u_delta (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .out_rst_n    (core_out_rst_n),
        .scan_en      (scan_en),
        .batch_valid  (group_valid[0]),
        .batch_values (group_values),
        .ctrl_update  (ctrl_update),
        .thresh_level (thresh_level),
        .thresh_shift (thresh_shift),
        .base_enable  (base_enable),
        .base_write   (base_write),
        .base_read    (base_read),
        .base_addr    (base_addr),
        .base_wdata   (base_wdata),
        .base_dout    (base_dout),
        .port_req     (base_port_req),
        .port_addr    (base_port_addr),
        .port_write   (base_port_write),
        .port_wdata   (base_port_wdata),
        .port_grant   (base_port_grant),
        .port_rvalid  (base_port_rvalid),
        .port_rdata   (base_port_rdata),
        .dlt_valid    (dlt_valid),
        .dlt_last     (dlt_last),
        .dlt_data     (dlt_data),
        .dlt_ready    (dlt_ready),
        .delta_pop    (delta_pop)
    );

    sf_sram u_base (
        .clk        (clk),
        .enable     (base_enable),
        .write      (base_write),
        .read       (base_read),
        .address    (base_addr),
        .write_data (base_wdata),
        .dout_q     (base_dout)
    );

endmodule
