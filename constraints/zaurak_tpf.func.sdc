# ------------------------------------------------------------------
# zaurak_tpf.func.sdc
# Functional mode constraints, ps and fF
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set clk_period   952
set pclk_period  10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Functional mode holds the scan enable low, so every flop loads D,
# every clock gate follows its enable and the SRAM enables are free.
set_case_analysis 0 [get_ports scan_en]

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
# Port budgets against the mean clock arrival
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_at  [at_mean_arrival clk]
set pclk_at [at_mean_arrival pclk]

# Trigger, north edge
set trig_in   [get_ports -filter "direction == input"  trig_*]
set trig_out  [get_ports -filter "direction == output" trig_*]
set_input_delay  {*}$clk_at -max 380 $trig_in
set_input_delay  {*}$clk_at -min 0   $trig_in
set_output_delay {*}$clk_at -max 380 $trig_out
set_output_delay {*}$clk_at -min 0   $trig_out

# Prefetch, north edge
set pf_in     [get_ports -filter "direction == input"  pf_*]
set pf_out    [get_ports -filter "direction == output" pf_*]
set_input_delay  {*}$clk_at -max 380 $pf_in
set_input_delay  {*}$clk_at -min 0   $pf_in
set_output_delay {*}$clk_at -max 380 $pf_out
set_output_delay {*}$clk_at -min 0   $pf_out

# AXI4 master, west edge
set axi_in    [get_ports -filter "direction == input"  axi_*]
set axi_out   [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$clk_at -max 475 $axi_in
set_input_delay  {*}$clk_at -min 0   $axi_in
set_output_delay {*}$clk_at -max 475 $axi_out
set_output_delay {*}$clk_at -min 0   $axi_out

# Fill bus, west in and east out
set fill_in   [get_ports fill_in_*]
set fill_out  [get_ports fill_out_*]
set_input_delay  {*}$clk_at -max 430 $fill_in
set_input_delay  {*}$clk_at -min 0   $fill_in
set_output_delay {*}$clk_at -max 430 $fill_out
set_output_delay {*}$clk_at -min 0   $fill_out

# APB slave on pclk, north edge
set apb_in    [get_ports -filter "direction == input"  apb_*]
set apb_out   [get_ports -filter "direction == output" apb_*]
set_input_delay  {*}$pclk_at -max 4000 $apb_in
set_input_delay  {*}$pclk_at -min 0    $apb_in
set_output_delay {*}$pclk_at -max 4000 $apb_out
set_output_delay {*}$pclk_at -min 0    $apb_out

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# rst_n and presetn are asynchronous at the pins. Each reaches the first
# stage of its own reset synchronizer, and rst_n also the gates of the
# three AXI valids. The wire to the synchronizer is bounded by one clk
# period so that the synchronizer keeps its resolution time. The input
# delays above only start these paths.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The AXI valids are gated by rst_n after their flops, so that they fall
# with the pin as AXI asks of ARESETn. One clk period less the AXI output
# budget bounds the pin to each valid, so the mesh stop sees them low
# within one clk period of the fall.
set axi_valids [get_ports {axi_arvalid axi_awvalid axi_wvalid}]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $axi_valids
# Hold has no meaning against an asynchronous reset edge
set_false_path -hold -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------

# Every path between the two clocks is either a two-flop synchronizer
# (APB request, acknowledge, clk-side ready) or data held stable while
# the synchronized handshake is asserted (APB address, write data, read
# data, error). A bound of one clk period keeps the held data settled
# well before the receiving side uses it, two synchronizer edges later.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Bound on clk to pclk, for the acknowledge, ready and read data
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold dropped between the asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Hold dropped between the asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ------------------------------------------------------------------
# Scan ports, chains 0 to 30 on clk and chain 31 on pclk
# ------------------------------------------------------------------

# The tester holds the chain ports still in this mode. They get a
# nominal 100 ps outside the block, so that their wires are timed.
set clk_chain_in  {}
set clk_chain_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend clk_chain_in  "scan_in\[$chain\]"
  lappend clk_chain_out "scan_out\[$chain\]"
}
set_input_delay  {*}$clk_at  -max 100 [get_ports $clk_chain_in]
set_input_delay  {*}$clk_at  -min 0   [get_ports $clk_chain_in]
set_output_delay {*}$clk_at  -max 100 [get_ports $clk_chain_out]
set_output_delay {*}$clk_at  -min 0   [get_ports $clk_chain_out]
set_input_delay  {*}$pclk_at -max 100 [get_ports {scan_in[31]}]
set_input_delay  {*}$pclk_at -min 0   [get_ports {scan_in[31]}]
set_output_delay {*}$pclk_at -max 100 [get_ports {scan_out[31]}]
set_output_delay {*}$pclk_at -min 0   [get_ports {scan_out[31]}]
