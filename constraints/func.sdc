# ==========================================================================
#  func.sdc : functional-mode constraints of snipefly
# ==========================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
#  Clocks
# --------------------------------------------------------------------------

set clk_period     7.692
set reg_clk_period 20.0

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.231 [get_clocks clk]
set_clock_uncertainty -setup 0.6   [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05  [get_clocks {clk reg_clk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
#  Mode
# --------------------------------------------------------------------------

# Functional operation holds test_mode low. In shift it is high and the
# resets are held released, so the reset bypass that it selects carries no
# timed path in either mode, and the layout flow holds it low too.
set_case_analysis 0 [get_ports test_mode]

# The layout flow sets SDC_TEST_PINS_FREE so that shift paths get hold
# repair in the same run; sign-off reads this file without it.
if {![info exists ::env(SDC_TEST_PINS_FREE)] || !$::env(SDC_TEST_PINS_FREE)} {
    # Functional operation holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The scan enable is constant in both modes that sign-off times, so its
    # own setup paths at the core period are not repaired in the flow.
    set_false_path -setup -from [get_ports scan_en]
}

# --------------------------------------------------------------------------
#  Port electrical
# --------------------------------------------------------------------------

set_load 0.020 [all_outputs]

# The block's timing views are written without the driver, because the
# model would count it into every arc, clock ports included.
if {![info exists ::env(SDC_NO_DRIVER)] || !$::env(SDC_NO_DRIVER)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# --------------------------------------------------------------------------
#  Core clock ports (south and north edges)
# --------------------------------------------------------------------------

set core [at_mean_arrival clk]

set south_in  [get_ports {afe_valid afe_sop afe_data[*] ft_in_valid ft_in_data[*]}]
set north_in  [get_ports dlt_ready]
set south_out [get_ports afe_ready]
set north_out [get_ports {dlt_valid dlt_last dlt_data[*] ft_out_valid ft_out_data[*]}]

set_input_delay  {*}$core -max 3.1 $south_in
set_input_delay  {*}$core -min 0.0 $south_in
set_input_delay  {*}$core -max 3.9 $north_in
set_input_delay  {*}$core -min 0.0 $north_in
set_output_delay {*}$core -max 3.5 $south_out
set_output_delay {*}$core -min 0.0 $south_out
set_output_delay {*}$core -max 3.9 $north_out
set_output_delay {*}$core -min 0.0 $north_out

# --------------------------------------------------------------------------
#  Register port (west edge)
# --------------------------------------------------------------------------

set port [at_mean_arrival reg_clk]

set port_in  [get_ports {rp_req rp_we rp_addr[*] rp_wdata[*]}]
set port_out [get_ports {rp_ack rp_rdata[*] rp_irq}]

set_input_delay  {*}$port -max 8.0 $port_in
set_input_delay  {*}$port -min 0.0 $port_in
set_output_delay {*}$port -max 8.0 $port_out
set_output_delay {*}$port -min 0.0 $port_out

# --------------------------------------------------------------------------
#  Test and reset ports (east, south and west edges)
# --------------------------------------------------------------------------

set core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set port_test_in  [get_ports scan_in[7]]
set port_test_out [get_ports scan_out[7]]
set test_in [get_ports {test_mode scan_en rst_n reg_rst_n}]

set_input_delay  {*}$core -max [expr {0.4 * $clk_period}] $core_in
set_input_delay  {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max [expr {0.5 * $clk_period}] $core_out
set_output_delay {*}$core -min 0.0 $core_out

set_input_delay  {*}$port -max [expr {0.4 * $reg_clk_period}] $port_test_in
set_input_delay  {*}$port -min 0.0 $port_test_in
set_output_delay {*}$port -max [expr {0.5 * $reg_clk_period}] $port_test_out
set_output_delay {*}$port -min 0.0 $port_test_out

# These reach both domains. They count from the core clock, because the
# crossing and reset bounds are one core-clock period.
set_input_delay  {*}$core -max [expr {0.4 * $clk_period}] $test_in
set_input_delay  {*}$core -min 0.0 $test_in

# --------------------------------------------------------------------------
#  Asynchronous resets
# --------------------------------------------------------------------------

# The resets are asserted asynchronously and released through a two-stage
# synchronizer in each domain, so their port paths get a one-period bound in
# place of a clocked check, and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# --------------------------------------------------------------------------
#  Register-port crossings
# --------------------------------------------------------------------------

# clk and reg_clk are asynchronous. Every path between them ends in a
# synchronizer or in held data that a synchronized toggle qualifies, so it
# gets a one-period bound and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
