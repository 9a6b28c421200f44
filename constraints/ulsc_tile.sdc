# MODE
# Each mode file sets sdc_mode and sources this file. Read alone, as the flow reads it, it leaves
# scan_en and test_mode free, so that shift paths get hold repair too. Times are in ps, loads in fF.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set shift [expr {$sdc_mode eq "shift"}]

# CLOCK
# The flow reads the first clk_period for synthesis.
set clk_period 888.9
if {$shift} {
  set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]

# DRIVERS AND LOADS
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
# The tile's timing view is written without drivers, since the top's own cells drive its ports.
if {$sdc_mode ne "abstract"} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Of the three cycles from a top port to the tile's input register, the last runs from the
# pair station register in the spine to here, and egress mirrors it. The station's
# clock-to-output, up to 40 um of buffered wire across the spine and a channel, and the offset
# between the spine's clock and this tile's tree take about 200 ps, so the spine gets 300 ps of
# each port's cycle and the tile 562 ps after uncertainty. In shift every port gets 4 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$shift ? 4000.0 : 300.0}]
set_input_delay {*}$outside -max $budget $inputs
# A live input changes no earlier than the station register's clock-to-output and the channel's
# buffers after that register's clock, which comes after the tile's mean. From the reference
# register at FF, top run 35 after its ECO stage delivered at least 33.3 ps (rst_n; din_data
# 35.1 ps, the rest up to 110.4 ps; integration notes, tile port budgets). The tile counts on
# 30 ps of it, which widens its input registers' hold window by as much; a top that delivers less
# repairs the difference against the tile's views. Scan and static test pins, and every port in
# shift, keep 0 ps.
set static_inputs [get_ports {scan_in[*] scan_en test_mode mbist_mode}]
set live_inputs {}
foreach port $inputs {
  if {[lsearch -exact $static_inputs $port] < 0} {
    lappend live_inputs $port
  }
}
set_input_delay {*}$outside -min [expr {$shift ? 0.0 : 30.0}] $live_inputs
set_input_delay {*}$outside -min 0 $static_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The routed top leaves some ports less than that. make tile-budgets measures what it leaves
# each port at both corners, the worst over the eight copies, and writes the delays that are
# tighter than the budget above into ulsc_tile.budgets.sdc beside this file (a generated file,
# committed with the run that made it; integration notes, port budgets). The tile is closed
# against it in every mode but shift. ULSC_TILE_BUDGETS names another fragment to try.
if {!$shift} {
  if {[info exists ::env(ULSC_TILE_BUDGETS)] && $::env(ULSC_TILE_BUDGETS) ne ""} {
    source $::env(ULSC_TILE_BUDGETS)
  } elseif {[info exists ::env(ULSC_ROOT)]} {
    source [file join $::env(ULSC_ROOT) constraints ulsc_tile.budgets.sdc]
  } else {
    source [file join [file dirname [info script]] ulsc_tile.budgets.sdc]
  }
}

# STATIC TEST PINS
# mbist_mode is set before a test and then held, and every sign-off mode holds it by case
# analysis. In the flow alone its paths are cut, so that repair does not buffer its fanout to
# every SRAM wrapper against a budget it never has to meet.
if {$sdc_mode eq "flow"} {
  set_false_path -from [get_ports mbist_mode]
}
# scan_en and test_mode change only between shift and capture, at the tester's pace, and every
# sign-off mode holds them. In the flow alone their setup is cut. Their hold stays, so that the
# shift paths still get hold repair.
if {$sdc_mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
