// ============================================================================
// sf_reg_port.v : register-port handshake and clock crossing
// ============================================================================

module sf_reg_port (
    // register-port clock side
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_out_rst_n,
    input  wire        reg_cross_rst_n,
    input  wire        rp_req,
    input  wire        rp_we,
    input  wire [9:0]  rp_addr,
    input  wire [31:0] rp_wdata,
    output reg         rp_ack,
    output reg  [31:0] rp_rdata,
    output wire        rp_irq,

    // core clock side
    input  wire        clk,
    input  wire        rst_n,
    input  wire        up_rst_n,
    input  wire        cross_rst_n,
    input  wire        irq_level,
    output reg         access_start,
    output reg         access_we,
    output reg  [9:0]  access_addr,
    output reg  [31:0] access_wdata,
    output reg         access_abort,
    input  wire        access_done,
    input  wire [31:0] access_rdata
);

    localparam PORT_IDLE = 2'd0;
    localparam PORT_WAIT = 2'd1;
    localparam PORT_DONE = 2'd2;

    // ========================================================================
    // Register-port clock side
    // ========================================================================

    reg  [1:0]  port_state;
    reg         armed;
    reg         aborted;
    reg         core_up_seen;
    reg         req_low_stage1;
    reg         req_low_stage2;
    reg         req_low_stage3;
    reg  [1:0]  launch_pipe;
    reg         req_toggle;
    reg         hold_we;
    reg  [9:0]  hold_addr;
    reg  [31:0] hold_wdata;
    reg         hold_abort;
    reg         ack_toggle;
    reg  [31:0] rdata_hold;
    reg         core_up;

    wire        ack_sync;
    wire        core_up_sync;

    sf_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk      (reg_clk),
        .rst_n    (reg_cross_rst_n),
        .data_in  (ack_toggle),
        .data_out (ack_sync)
    );

    sf_sync #(
        .WIDTH (1)
    ) u_core_up_sync (
        .clk      (reg_clk),
        .rst_n    (reg_cross_rst_n),
        .data_in  (core_up),
        .data_out (core_up_sync)
    );

    sf_sync #(
        .WIDTH (1)
    ) u_irq_sync (
        .clk      (reg_clk),
        .rst_n    (reg_out_rst_n),
        .data_in  (irq_level),
        .data_out (rp_irq)
    );

    // These samples of rp_req run through the port's own reset and span the
    // two or three reg_clk edges of its synchronized release, so that a
    // request rising in the first cycle after reset release is still seen
    // as a new rise once the synchronized reset lets the state machine go.
    always @(posedge reg_clk) begin
        req_low_stage1 <= ~rp_req;
        req_low_stage2 <= req_low_stage1;
        req_low_stage3 <= req_low_stage2;
    end

    // A request passes to the crossing two edges after the port takes it,
    // and only if the synchronized port reset is still high then. A port
    // reset that falls before the edge at which the port takes a request
    // therefore cancels it, while the crossing registers change only at a
    // clock edge.
    wire settled   = (ack_sync == req_toggle);
    wire armed_now = armed | req_low_stage1 | req_low_stage2 | req_low_stage3;
    wire core_fall = core_up_seen & ~core_up_sync;
    wire pass      = (port_state == PORT_IDLE) & rp_req & armed_now & core_up_sync & settled & reg_rst_n;
    wire launch    = launch_pipe[1] & reg_rst_n;

    // handshake state
    wire pass_pending = |launch_pipe;
    wire port_idle = (port_state == PORT_IDLE);
    wire port_wait = (port_state == PORT_WAIT);
    wire unarmed   = port_idle & rp_req & ~armed_now;
    wire answered  = port_wait & settled & ~pass_pending;
    wire cut       = port_wait & ~settled & ~core_up_sync;
    wire released  = ~port_idle & ~port_wait & ~rp_req;

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            port_state   <= PORT_IDLE;
            rp_rdata     <= 32'd0;
            core_up_seen <= 1'b0;
            launch_pipe  <= 2'b00;
        end else begin
            core_up_seen <= core_up_sync;
            launch_pipe  <= {launch_pipe[0], pass};
            if (unarmed || cut) begin
                rp_rdata   <= 32'd0;
                port_state <= PORT_DONE;
            end else if (pass) begin
                port_state <= PORT_WAIT;
            end else if (answered) begin
                rp_rdata   <= rdata_hold;
                port_state <= PORT_DONE;
            end else if (released) begin
                port_state <= PORT_IDLE;
            end
        end
    end

    // rp_ack is low at once while the port reset is low.
    always @(posedge reg_clk or negedge reg_out_rst_n) begin
        if (!reg_out_rst_n) begin
            rp_ack <= 1'b0;
        end else if (unarmed || cut || answered) begin
            rp_ack <= 1'b1;
        end else if (released) begin
            rp_ack <= 1'b0;
        end
    end

    // An abort is kept through a reset of the port alone, so the next access
    // after either reset reports it; only both resets together clear it.
    always @(posedge reg_clk or negedge reg_cross_rst_n) begin
        if (!reg_cross_rst_n) begin
            aborted <= 1'b0;
        end else if (reg_rst_n) begin
            if (unarmed || cut) begin
                aborted <= 1'b1;
            end else if (launch) begin
                aborted <= 1'b0;
            end
        end
    end

    // new-rise detection
    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            armed <= 1'b0;
        end else if (port_state == PORT_IDLE && !rp_req) begin
            armed <= 1'b1;
        end else if (core_fall || pass) begin
            armed <= 1'b0;
        end else if (port_state == PORT_IDLE) begin
            armed <= armed_now;
        end
    end

    // request toggle and held fields
    always @(posedge reg_clk or negedge reg_cross_rst_n) begin
        if (!reg_cross_rst_n) begin
            req_toggle <= 1'b0;
            hold_we    <= 1'b0;
            hold_addr  <= 10'd0;
            hold_wdata <= 32'd0;
            hold_abort <= 1'b0;
        end else if (launch) begin
            req_toggle <= ~req_toggle;
            hold_we    <= rp_we;
            hold_addr  <= rp_addr;
            hold_wdata <= rp_wdata;
            hold_abort <= aborted;
        end
    end

    // ========================================================================
    // Core clock side
    // ========================================================================

    wire req_sync;
    wire core_up_local;
    reg  req_seen;
    reg  access_busy;

    always @(posedge clk or negedge up_rst_n) begin
        if (!up_rst_n) begin
            core_up <= 1'b0;
        end else begin
            core_up <= 1'b1;
        end
    end

    sf_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk      (clk),
        .rst_n    (cross_rst_n),
        .data_in  (req_toggle),
        .data_out (req_sync)
    );

    sf_sync #(
        .WIDTH (1)
    ) u_core_up_local (
        .clk      (clk),
        .rst_n    (cross_rst_n),
        .data_in  (core_up),
        .data_out (core_up_local)
    );

    // The crossing state is cleared only when both resets are low. While the
    // core is in reset, toggles are absorbed without an access, and the one
    // absorbed last is acknowledged once the core is up again.
    always @(posedge clk or negedge cross_rst_n) begin
        if (!cross_rst_n) begin
            req_seen     <= 1'b0;
            ack_toggle   <= 1'b0;
            access_busy  <= 1'b0;
            access_start <= 1'b0;
            access_we    <= 1'b0;
            access_addr  <= 10'd0;
            access_wdata <= 32'd0;
            access_abort <= 1'b0;
            rdata_hold   <= 32'd0;
        end else begin
            access_start <= 1'b0;
            if (!core_up_local) begin
                req_seen    <= req_sync;
                access_busy <= 1'b0;
            end else if (access_busy) begin
                // rst_n acts here only at a clock edge, so a core reset can
                // load no part of an access's end
                if (access_done && rst_n) begin
                    rdata_hold  <= access_rdata;
                    ack_toggle  <= req_seen;
                    access_busy <= 1'b0;
                end
            end else if (req_sync != req_seen) begin
                req_seen     <= req_sync;
                access_busy  <= 1'b1;
                access_start <= 1'b1;
                access_we    <= hold_we;
                access_addr  <= hold_addr;
                access_wdata <= hold_wdata;
                access_abort <= hold_abort;
            end else if (ack_toggle != req_seen) begin
                ack_toggle <= req_seen;
            end
        end
    end

endmodule
