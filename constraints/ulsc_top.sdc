# MODE
# Each mode file sets sdc_mode and sources this file. Read alone, as the flow reads it, it leaves
# scan_en and test_mode free, so that shift paths get hold repair too. Times are in ps, loads in fF.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set shift [expr {$sdc_mode eq "shift"}]

# CLOCKS
# The flow reads the first clk_period for synthesis. In shift the tester drives both clocks at
# 100 MHz from one source, so they are timed together.
set clk_period 888.9
set ring_period 4000.0
if {$shift} {
  set clk_period 10000.0
  set ring_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]

# DRIVERS AND LOADS
set clock_ports [get_ports {clk ring_clk}]
set inputs [get_ports -filter "direction == input" *]
set inputs [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $inputs [get_ports clk]] [get_ports ring_clk]]
# The hand-off's timing view of the top is written without them (no_port_drivers), since
# write_timing_model would count them into every arc.
if {![info exists no_port_drivers] || !$no_port_drivers} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Delays are the specification's, for both directions of each interface. In shift every port
# but the resets has 4 ns.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Ingress, north
set budget [expr {$shift ? 4000.0 : 400.0}]
set_input_delay {*}$core -max $budget [get_ports -filter "direction == input" in_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" in_*]
set_output_delay {*}$core -max $budget [get_ports -filter "direction == output" in_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" in_*]

# Control, north
set budget [expr {$shift ? 4000.0 : 360.0}]
set_input_delay {*}$core -max $budget [get_ports -filter "direction == input" ctl_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" ctl_*]
set_output_delay {*}$core -max $budget [get_ports -filter "direction == output" ctl_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" ctl_*]

# Egress, south
set budget [expr {$shift ? 4000.0 : 445.0}]
set_input_delay {*}$core -max $budget [get_ports -filter "direction == input" eg_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" eg_*]
set_output_delay {*}$core -max $budget [get_ports -filter "direction == output" eg_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" eg_*]

# Ring, west, on ring_clk
set budget [expr {$shift ? 4000.0 : 1600.0}]
set_input_delay {*}$ring -max $budget [get_ports {ring_in_*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring -max $budget [get_ports {ring_out_*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_*}]

# Scan and static test pins, west
# Outside shift the scan pins are idle and test_mode and mbist_mode are held, so they have no
# budget. In shift they have the 4 ns of every port. No budget is written as 1 ps, because
# sign-off's port check fails a maximum delay of exactly 0.
set no_budget 1.0
set budget [expr {$shift ? 4000.0 : $no_budget}]
set test_inputs [get_ports {test_mode scan_en mbist_mode scan_in*}]
set_input_delay {*}$core -max $budget $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $budget [get_ports {scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {scan_out*}]

# Resets, west
# Both reset pins have no budget in any mode. Their bound is the one under ASYNCHRONOUS RESETS.
set_input_delay {*}$core -max $no_budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max $no_budget [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# ASYNCHRONOUS RESETS
# Data pins of the reset synchronizers' first stages
set first_stages {}
foreach pin [get_pins -of_objects [get_cells u_reset_sync/*/first_stage*]] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend first_stages $pin
  }
}
# An empty list would leave the bounds below on every path from the pins.
if {![llength $first_stages]} {
  error "no first stage of a reset synchronizer under u_reset_sync"
}
set reset_ports [get_ports {rst_n ring_rst_n}]
# rst_n and ring_rst_n are asynchronous to both clocks in every mode, shift too, and each reaches
# only the first stage of its two-flop reset synchronizers. That path keeps a bound of one core
# period, without clock latency. The bound still counts from the input delay's reference
# register, so it holds the mean clock arrival and the wire from the west pin together.
set_max_delay 888.9 -ignore_clock_latency -from $reset_ports -to $first_stages
# A hold check against an asynchronous edge means nothing, since the synchronizer takes either
# value.
set_false_path -hold -from $reset_ports -to $first_stages

# CLOCK CROSSINGS
# Outside shift clk and ring_clk are asynchronous. Every signal between them passes a two-flop
# synchronizer in the ring bridge, so each crossing keeps a bound of one core period, without
# clock latency, in place of a setup check between unrelated edges.
if {!$shift} {
  set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  set_max_delay 888.9 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  # A hold check between unrelated edges means nothing, since the synchronizer takes either value.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  # A hold check between unrelated edges means nothing, since the synchronizer takes either value.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
} else {
  # In shift the scan enable holds every register on its scan input, so a D input between the two
  # clocks captures nothing (the gate-level shift runs of every chain show each register taking
  # its scan input). These crossings are built as asynchronous, so their hold on D is cut. Scan
  # paths between the clocks, through the lockup latches to SI, keep their checks.
  foreach {launch capture} {ring_clk clk clk ring_clk} {
    set data_pins {}
    foreach pin [all_registers -clock $capture -data_pins] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend data_pins $pin
      }
    }
    set_false_path -hold -from [get_clocks $launch] -to $data_pins
  }
}

# STATIC TEST PINS
# scan_en, test_mode and mbist_mode change only between tests, at the tester's pace, and every
# sign-off mode holds them by case analysis. In the flow alone their setup is cut, so that repair
# does not buffer their fanout to every scan flop and SRAM wrapper against the core period.
# Their hold stays, so that the shift paths still get hold repair.
if {$sdc_mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode mbist_mode}]
}

# TILE SCAN INPUTS
# A tile's timing view is written with the tile's scan enable free, so it carries setup and hold
# checks at the tile's scan inputs in every mode. Outside shift the scan enable is held low at
# the scan_en port, which the view cannot see: each tile scan input then reaches only the
# unselected input of its chain's first scan multiplexer, and nothing on it is captured. The
# checks are cut in func and mbist, and in the flow alone their setup, as for the static pins,
# while their hold stays for repair. The shift mode keeps both, and the tile's own sign-off times
# the same paths inside the tile in shift.
set tile_scan_inputs [get_pins -quiet u_tile*/scan_in*]
if {![llength $tile_scan_inputs]} {
  error "no scan input pin found on a tile instance u_tile*"
}
# Where the tile is its view the pins are the paths' ends; in flat timing, with the tile's
# netlist linked, the paths pass through them.
set at [expr {[get_property [lindex [get_cells u_tile*] 0] is_hierarchical] ? "-through" : "-to"}]
if {$sdc_mode in {func mbist}} {
  set_false_path $at $tile_scan_inputs
} elseif {$sdc_mode eq "flow"} {
  set_false_path -setup $at $tile_scan_inputs
}
