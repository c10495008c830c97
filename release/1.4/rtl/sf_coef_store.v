// ============================================================================
// sf_coef_store.v : coefficient bank addressing and window access
// ============================================================================

module sf_coef_store #(
    parameter GROUPS = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // decode reads
    input  wire                 issue,
    input  wire [8:0]           issue_addr,

    // register window
    input  wire                 port_req,
    input  wire [2:0]           port_bank,
    input  wire [8:0]           port_addr,
    input  wire                 port_write,
    input  wire [63:0]          port_wdata,
    output reg                  port_rvalid,
    output reg  [63:0]          port_rdata,

    // group operand registers
    input  wire [GROUPS*128-1:0] group_coef,
    output reg  [GROUPS-1:0]    group_read,

    // banks
    output reg  [2*GROUPS-1:0]  bank_enable,
    output reg  [2*GROUPS-1:0]  bank_write,
    output reg  [2*GROUPS-1:0]  bank_read,
    output reg  [GROUPS*18-1:0] bank_addr,
    output reg  [63:0]          bank_wdata
);

    localparam BANKS = 2 * GROUPS;

    reg  [3:0]  read_pipe;
    reg  [11:0] read_bank_pipe;

    // The window's write and read data registers load only at a port write
    // and at the end of a window read, so they take a gated clock that
    // opens for those cycles alone (release 1.3). Each keeps its own load
    // condition behind the gate, and the gate passes the clock while
    // scan_en is high.
    wire window_clk;

    sf_clock_gate u_window_gate (
        .clk         (clk),
        .enable      ((port_req & port_write) | read_pipe[3]),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    integer bank;
    integer group;

    // The sequencer holds off its issue in a port cycle, so the two never
    // meet on a bank. The bank pins change only at a clock edge, so these
    // registers take the reset at the edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            bank_enable <= {BANKS{1'b0}};
            bank_write  <= {BANKS{1'b0}};
            bank_read   <= {BANKS{1'b0}};
            bank_addr   <= {BANKS*9{1'b0}};
        end else begin
            for (bank = 0; bank < BANKS; bank = bank + 1) begin
                if (port_req) begin
                    bank_enable[bank] <= (port_bank == bank[2:0]);
                    bank_write[bank]  <= (port_bank == bank[2:0]) & port_write;
                    bank_read[bank]   <= (port_bank == bank[2:0]) & ~port_write;
                    if (port_bank == bank[2:0]) begin
                        bank_addr[bank*9 +: 9] <= port_addr;
                    end
                end else begin
                    bank_enable[bank] <= issue;
                    bank_write[bank]  <= 1'b0;
                    bank_read[bank]   <= issue;
                    if (issue) begin
                        bank_addr[bank*9 +: 9] <= issue_addr;
                    end
                end
            end
        end
    end

    always @(posedge window_clk) begin
        if (port_req && port_write) begin
            bank_wdata <= port_wdata;
        end
    end

    // window read: address register, macro, read register, group operand
    // register, then this mux
    // The word reaches the operand register only through the group's gated
    // clock, so the gate of the bank's group is opened for that edge.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe      <= 4'd0;
            read_bank_pipe <= 12'd0;
            group_read     <= {GROUPS{1'b0}};
            port_rvalid    <= 1'b0;
        end else begin
            read_pipe      <= {read_pipe[2:0], port_req & ~port_write};
            read_bank_pipe <= {read_bank_pipe[8:0], port_bank};
            for (group = 0; group < GROUPS; group = group + 1) begin
                group_read[group] <= read_pipe[0] & (read_bank_pipe[2:1] == group[1:0]);
            end
            port_rvalid    <= read_pipe[3];
        end
    end

    reg [63:0] read_select;

    always @(*) begin
        read_select = 64'd0;
        for (bank = 0; bank < BANKS; bank = bank + 1) begin
            if (read_bank_pipe[11:9] == bank[2:0]) begin
                read_select = read_select | group_coef[bank*64 +: 64];
            end
        end
    end

    always @(posedge window_clk) begin
        if (read_pipe[3]) begin
            port_rdata <= read_select;
        end
    end

endmodule
