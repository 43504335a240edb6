# Hwamei-VOQ functional mode

source /opt/signoff/sdc.tcl

# Core clock, 850 MHz (1176 ps). The speed grade hwamei_voq_950 runs it at
# 950 MHz and gives its period in CORE_PERIOD_PS, from the grade's flow
# settings (flow/levels/hwamei_voq_950.mk) and its sign-off configuration.
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 1176
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock, 400 MHz
set fab_period 2500
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# On-chip variation, 5% each way on cells and nets. The SRAMs have a
# typical view only, so their cells are derated 10% each way.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Test inputs
if {![info exists ::scan_en_free]} {
  # Scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
}
# The resets go through their synchronizers in functional mode
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set core [at_mean_arrival core_clk]
set fab [at_mean_arrival fab_clk]

# Descriptors (west)
set_input_delay {*}$core -max 500 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 500 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# Dispatch and credits (east)
set_output_delay {*}$core -max 590 [get_ports {disp_valid disp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {disp_valid disp_data[*]}]
set_input_delay {*}$core -max 530 [get_ports {crd_return[*]}]
set_input_delay {*}$core -min 0 [get_ports {crd_return[*]}]

# Feedback (north)
set_input_delay {*}$core -max 420 [get_ports {ack_valid ack_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ack_valid ack_data[*]}]

# AHB-Lite slave (south)
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fab -max 1100 $ahb_inputs
set_input_delay {*}$fab -min 0 $ahb_inputs
set_output_delay {*}$fab -max 1100 $ahb_outputs
set_output_delay {*}$fab -min 0 $ahb_outputs

# Scan ports, 40% of the period; chain 15 is on fab_clk
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fab -max [expr {0.4 * $fab_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fab -max [expr {0.4 * $fab_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[15]}]

# Scan enable and test mode are static in either mode
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $test_inputs
set_input_delay {*}$core -min 0 $test_inputs

# Resets are asynchronous at the pins and feed only their two-flop
# synchronizers. Each keeps the 40% outside of any port.
set_input_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$fab -max [expr {0.4 * $fab_period}] [get_ports fab_rst_n]
set_input_delay {*}$fab -min 0 [get_ports fab_rst_n]
# core_rst_n is asynchronous, so its path to the synchronizer is bounded to one period without clock latency
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Hold is not checked on an asynchronous input
set_false_path -hold -from [get_ports core_rst_n]
# fab_rst_n is asynchronous, so its path to the synchronizer is bounded to one period without clock latency
set_max_delay $fab_period -ignore_clock_latency -from [get_ports fab_rst_n]
# Hold is not checked on an asynchronous input
set_false_path -hold -from [get_ports fab_rst_n]

# AHB bridge crossings. The clocks have no phase relation, so each crossing
# is bounded to one period of the capturing clock without clock latency, and
# its hold is not checked.
set request [get_cells u_ahb.br_req*]
set request_sync [get_cells u_csr.u_sync_req.stage1*]
set acknowledge [get_cells u_csr.br_ack*]
set acknowledge_sync [get_cells u_ahb.u_sync_ack.stage1*]
set status_sync [get_cells u_ahb.u_sync_core_rst.stage1*]
set request_payload [get_cells {u_ahb.br_addr* u_ahb.br_write* u_ahb.br_wdata*}]
set reply_payload [get_cells {u_csr.br_rdata* u_csr.br_err*}]

# The request enters the core through its two-flop synchronizer
set_max_delay $core_period -ignore_clock_latency -from $request -to $request_sync
# The request synchronizer takes any arrival
set_false_path -hold -from $request -to $request_sync

# The acknowledgment enters the fabric side through its synchronizer
set_max_delay $fab_period -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
# The acknowledgment synchronizer takes any arrival
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# The core's reset state enters the fabric side through its synchronizer
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks core_clk] -to $status_sync
# The status synchronizer takes any arrival
set_false_path -hold -from [get_clocks core_clk] -to $status_sync

# The request payload is held stable while the request is up. The core reads
# it only at the start of an access, which needs a fresh synchronized request
# and br_ack low.
set_max_delay $core_period -ignore_clock_latency -from $request_payload -to [get_clocks core_clk]
# The request payload is stable whenever the core samples it
set_false_path -hold -from $request_payload -to [get_clocks core_clk]

# The reply payload is held stable while the acknowledgment is up. It can load
# at the edge that raises br_ack, and the fabric side samples it two
# synchronizer edges after it can first catch the acknowledgment, within this
# bound.
set_max_delay $fab_period -ignore_clock_latency -from $reply_payload -to [get_clocks fab_clk]
# The reply payload is stable whenever the fabric side samples it
set_false_path -hold -from $reply_payload -to [get_clocks fab_clk]
