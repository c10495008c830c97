// ==========================================================================
//  snipefly_tb_checks.sv : port assertions of the decoder testbench
// ==========================================================================

`timescale 1ns/1ps

module snipefly_tb_checks (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        live,
  input  logic        armed,
  input  logic        afe_ready,
  input  logic        dlt_valid,
  input  logic        dlt_last,
  input  logic [63:0] dlt_data,
  input  logic        dlt_ready,
  input  logic        rp_req,
  input  logic        rp_ack,
  input  logic [31:0] rp_rdata,
  input  logic        rp_irq,
  input  logic        ft_out_valid,
  output int          errors
);

  int core_up    = 0;
  int core_down  = 0;
  int ack_before = 0;

  initial errors = 0;

  function automatic void report(input string text);
    errors++;
    $display("BENCH FAIL: %0.3f ns: %s", $realtime, text);
  endfunction

  // The checks sample the ports at falling edges, half a period from the
  // rising edges on which the block changes them, and keep their own history
  // in place of $past. Each sample stands for the rising edge that follows.

  // ------------------------------------------------------------------------
  //  Delta stream
  // ------------------------------------------------------------------------

  // Inputs change only at falling edges, so the rising edge sees them settled.
  logic        ready_rise = 1'b0;
  logic        req_rise   = 1'b0;

  always @(posedge clk) ready_rise = dlt_ready;
  always @(posedge reg_clk) req_rise = rp_req;

  logic        valid_before = 1'b0;
  logic [63:0] data_before  = 64'h0;
  logic        last_before  = 1'b0;

  always @(negedge clk) begin
    if (armed && rst_n && valid_before === 1'b1 && ready_rise === 1'b0)
      a_dlt_hold : assert (dlt_valid === 1'b1 && dlt_data === data_before && dlt_last === last_before)
        else report("delta word changed or withdrawn while dlt_ready was low");
    valid_before = rst_n ? dlt_valid : 1'b0;
    data_before = dlt_data;
    last_before = dlt_last;
  end

  // ------------------------------------------------------------------------
  //  Register handshake
  // ------------------------------------------------------------------------

  logic        ack_seen     = 1'b0;
  logic [31:0] rdata_before = 32'h0;

  always @(negedge reg_clk) begin
    if (armed && reg_rst_n) begin
      if (rp_ack === 1'b1 && ack_seen === 1'b0)
        a_ack_rise : assert (req_rise === 1'b1)
          else report("rp_ack rose without rp_req");
      if (rp_ack === 1'b0 && ack_seen === 1'b1)
        a_ack_fall : assert (req_rise === 1'b0)
          else report("rp_ack fell while rp_req was still high");
      if (rp_ack === 1'b1 && ack_seen === 1'b1)
        a_rdata_hold : assert (rp_rdata === rdata_before)
          else report("rp_rdata changed while rp_ack was high");
    end
    ack_seen = reg_rst_n ? rp_ack : 1'b0;
    rdata_before = rp_rdata;
  end

  // ------------------------------------------------------------------------
  //  Outputs in reset
  // ------------------------------------------------------------------------

  always @(negedge clk)
    if (live && !rst_n)
      a_core_reset : assert (afe_ready === 1'b0 && dlt_valid === 1'b0 && ft_out_valid === 1'b0)
        else report("afe_ready, dlt_valid or ft_out_valid high while rst_n is low");

  always @(negedge reg_clk)
    if (live && !reg_rst_n)
      a_port_reset : assert (rp_ack === 1'b0 && rp_irq === 1'b0)
        else report("rp_ack or rp_irq high while reg_rst_n is low");

  // The release passes a two-stage synchronizer and the output register, so
  // eight cycles leave margin without hiding a stalled stream.
  always @(negedge clk) begin
    if (armed && rst_n && core_up >= 8 && afe_ready !== 1'b1)
      report("afe_ready low while the core is out of reset");
    core_up = rst_n ? ((core_up < 1000) ? core_up + 1 : core_up) : 0;
  end

  // A request that rises after the port has seen the core reset (three
  // reg_clk edges) waits for the core, and no acknowledge may answer it while
  // rst_n is low. One that was open when the reset came may be ended by an
  // aborted acknowledge, which the runs check through PORT_ABORT.
  logic req_prev     = 1'b0;
  logic new_in_reset = 1'b0;

  always @(posedge reg_clk) begin
    core_down = rst_n ? 0 : core_down + 1;
    if (rp_req === 1'b1 && req_prev !== 1'b1 && core_down >= 3) new_in_reset = 1'b1;
    if (rp_req !== 1'b1) new_in_reset = 1'b0;
    req_prev = rp_req;
  end

  always @(negedge reg_clk) begin
    if (armed && reg_rst_n && !rst_n && new_in_reset && rp_ack === 1'b1 && ack_before == 0)
      report("rp_ack answered a request that rose during a core reset");
    ack_before = (rp_ack === 1'b1) ? 1 : 0;
  end

  // ------------------------------------------------------------------------
  //  Unknown values
  // ------------------------------------------------------------------------

  always @(negedge clk)
    if (armed && $isunknown({afe_ready, dlt_valid, dlt_last, ft_out_valid}))
      report("unknown value on afe_ready, dlt_valid, dlt_last or ft_out_valid");

  always @(negedge reg_clk)
    if (armed && $isunknown({rp_ack, rp_irq}))
      report("unknown value on rp_ack or rp_irq");

endmodule
