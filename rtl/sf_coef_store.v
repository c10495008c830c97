// ============================================================================
// sf_coef_store.v : coefficient bank addressing and window access
// ============================================================================

module sf_coef_store #(
    parameter GROUPS = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,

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

    // banks
    input  wire [GROUPS*128-1:0] bank_dout,
    output reg  [2*GROUPS-1:0]  bank_enable,
    output reg  [2*GROUPS-1:0]  bank_write,
    output reg  [2*GROUPS-1:0]  bank_read,
    output reg  [GROUPS*18-1:0] bank_addr,
    output reg  [63:0]          bank_wdata
);

    localparam BANKS = 2 * GROUPS;

    reg  [2:0] read_pipe;
    reg  [8:0] read_bank_pipe;

    integer bank;

    // The sequencer holds off its issue in a port cycle, so the two never
    // meet on a bank.
    always @(posedge clk or negedge rst_n) begin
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

    always @(posedge clk) begin
        if (port_req && port_write) begin
            bank_wdata <= port_wdata;
        end
    end

    // window read: address register, macro, read register, then this mux
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe      <= 3'd0;
            read_bank_pipe <= 9'd0;
            port_rvalid    <= 1'b0;
        end else begin
            read_pipe      <= {read_pipe[1:0], port_req & ~port_write};
            read_bank_pipe <= {read_bank_pipe[5:0], port_bank};
            port_rvalid    <= read_pipe[2];
        end
    end

    reg [63:0] read_select;

    always @(*) begin
        read_select = 64'd0;
        for (bank = 0; bank < BANKS; bank = bank + 1) begin
            if (read_bank_pipe[8:6] == bank[2:0]) begin
                read_select = read_select | bank_dout[bank*64 +: 64];
            end
        end
    end

    always @(posedge clk) begin
        if (read_pipe[2]) begin
            port_rdata <= read_select;
        end
    end

endmodule
