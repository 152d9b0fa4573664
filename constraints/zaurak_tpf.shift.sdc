# ------------------------------------------------------------------
# zaurak_tpf.shift.sdc
# Scan shift mode constraints, ps and fF
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set shift_period 10000

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift mode holds the scan enable high: every flop loads SI, every
# clock gate is open through its SE pin and every SRAM enable is low.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM and register file views are typical only, so their arcs
# take twice the derate of the characterized cells.
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late  -cell_delay 1.10 $macro_cells

# ------------------------------------------------------------------
# Tester budgets against the mean clock arrival
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_at  [at_mean_arrival clk]
set pclk_at [at_mean_arrival pclk]

set tester_delay [expr {0.4 * $shift_period}]

# Chains 0 to 30 on clk, chain 31 on pclk
set clk_chain_in  {}
set clk_chain_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend clk_chain_in  "scan_in\[$chain\]"
  lappend clk_chain_out "scan_out\[$chain\]"
}
set clk_scan_in   [get_ports $clk_chain_in]
set clk_scan_out  [get_ports $clk_chain_out]
set pclk_scan_in  [get_ports {scan_in[31]}]
set pclk_scan_out [get_ports {scan_out[31]}]

set_input_delay  {*}$clk_at  -max $tester_delay $clk_scan_in
set_input_delay  {*}$clk_at  -min 0             $clk_scan_in
set_output_delay {*}$clk_at  -max $tester_delay $clk_scan_out
set_output_delay {*}$clk_at  -min 0             $clk_scan_out
set_input_delay  {*}$pclk_at -max $tester_delay $pclk_scan_in
set_input_delay  {*}$pclk_at -min 0             $pclk_scan_in
set_output_delay {*}$pclk_at -max $tester_delay $pclk_scan_out
set_output_delay {*}$pclk_at -min 0             $pclk_scan_out

# Functional ports, held or unobserved by the tester while shifting
set clk_in   [get_ports {trig_* pf_* axi_* fill_*} -filter "direction == input"]
set clk_out  [get_ports {trig_* pf_* axi_* fill_*} -filter "direction == output"]
set apb_in   [get_ports -filter "direction == input"  apb_*]
set apb_out  [get_ports -filter "direction == output" apb_*]

set_input_delay  {*}$clk_at  -max $tester_delay $clk_in
set_input_delay  {*}$clk_at  -min 0             $clk_in
set_output_delay {*}$clk_at  -max $tester_delay $clk_out
set_output_delay {*}$clk_at  -min 0             $clk_out
set_input_delay  {*}$pclk_at -max $tester_delay $apb_in
set_input_delay  {*}$pclk_at -min 0             $apb_in
set_output_delay {*}$pclk_at -max $tester_delay $apb_out
set_output_delay {*}$pclk_at -min 0             $apb_out

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# rst_n and presetn are asynchronous at the pins. Each reaches the first
# stage of its own reset synchronizer, and rst_n also the gates of the
# three AXI valids. The bound keeps the synchronizer wire as short as in
# the functional mode. The input delays above only start these paths.
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The AXI valids carry nothing to the mesh stop while shifting. The path
# from rst_n through their gates is bounded by one shift period against
# the tester budget, as the functional crossings are.
set axi_valids [get_ports {axi_arvalid axi_awvalid axi_wvalid}]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n] -to $axi_valids
# Hold has no meaning against an asynchronous reset edge
set_false_path -hold -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------

# The chains never mix the two clocks, and with SE high no flop loads
# D, so the functional crossings carry nothing while shifting. They
# stay bounded by one shift period, with hold dropped as in func.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Bound on clk to pclk, as above
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold dropped between the two tester clocks on functional crossings
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Hold dropped between the two tester clocks on functional crossings
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
