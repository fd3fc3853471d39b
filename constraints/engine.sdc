# Chiton-DMD constraints

source /opt/signoff/sdc.tcl

# Clocks, both from one tester source in shift
if {$mode eq "shift"} {
  set clk_period  10000
  set ring_period 10000
} else {
  set clk_period  1111
  set ring_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls by mode
if {$mode in {func bist}} {
  # The BIST collar select is a register of u_bist. Synthesis keeps only its
  # inverted output (QN), so the value held there is flipped to match.
  # Take the flop alone, since the reset gate and inverter that the flop map
  # adds around it share its name
  set select_flop {}
  foreach cell [get_cells u_bist.bist_select*] {
    if {[string match *DF* [get_property $cell ref_name]]} {
      lappend select_flop $cell
    }
  }
  if {[llength $select_flop] != 1} {
    error "expected one u_bist.bist_select flop, found [llength $select_flop]"
  }
  set select_pin [get_pins -of_objects $select_flop -filter "direction == output"]
  set select_inverted [expr {[get_property $select_pin lib_pin_name] eq "QN"}]
}
switch $mode {
  func {
    # Hold scan and test off, as in operation on the chip
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_enable]
    # Hold the BIST collars off
    set_case_analysis [expr {$select_inverted ? 1 : 0}] $select_pin
  }
  bist {
    # Hold scan and test off, since BIST runs from the functional clock
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_enable]
    # Hold the BIST collars on, so that every SRAM input is timed from the
    # controller
    set_case_analysis [expr {$select_inverted ? 0 : 1}] $select_pin
  }
  shift {
    # Hold test mode and scan enable on while the chains shift
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_enable]
  }
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_256x34 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Drivers and loads. The router's 3 fF applies in operation, and the tester
# loads every port alike in shift.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load [expr {$mode eq "shift" ? 10 : 3}] [get_ports {mesh_in_ready mesh_out_valid mesh_out_data[*]}]
set_load 10 [get_ports {ring_out_valid ring_out_data[*] scan_out[*]}]

set clk_ref  [at_mean_arrival clk]
set ring_ref [at_mean_arrival ring_clk]

# Mesh port, both ways
set mesh_inputs  [get_ports {mesh_in_valid mesh_in_data[*] mesh_out_ready}]
set mesh_outputs [get_ports {mesh_in_ready mesh_out_valid mesh_out_data[*]}]
if {$mode eq "shift"} {
  set mesh_delay [expr {0.40 * $clk_period}]
} else {
  set mesh_delay 500
}
set_input_delay {*}$clk_ref -max $mesh_delay $mesh_inputs
set_input_delay {*}$clk_ref -min 0 $mesh_inputs
set_output_delay {*}$clk_ref -max $mesh_delay $mesh_outputs
set_output_delay {*}$clk_ref -min 0 $mesh_outputs

# Configuration ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_ref -max 4000 $ring_inputs
set_input_delay {*}$ring_ref -min 0 $ring_inputs
set_output_delay {*}$ring_ref -max 4000 $ring_outputs
set_output_delay {*}$ring_ref -min 0 $ring_outputs

# Scan and test ports
set test_inputs  [get_ports {scan_in[*] scan_enable}]
set test_outputs [get_ports {scan_out[*]}]
if {$mode eq "shift"} {
  set test_delay [expr {0.40 * $clk_period}]
} else {
  set test_delay [expr {ceil(0.45 * $clk_period)}]
}
set_input_delay {*}$clk_ref -max $test_delay $test_inputs
set_input_delay {*}$clk_ref -min 0 $test_inputs
set_output_delay {*}$clk_ref -max $test_delay $test_outputs
set_output_delay {*}$clk_ref -min 0 $test_outputs

# test_mode is static, set before a test and held through it, so the flow
# leaves it unclocked. The modes hold it by case analysis.
if {$mode ne "flow"} {
  set_input_delay {*}$clk_ref -max $test_delay [get_ports test_mode]
  set_input_delay {*}$clk_ref -min 0 [get_ports test_mode]
}

# Resets
if {$mode eq "shift"} {
  set_input_delay {*}$clk_ref -max $test_delay [get_ports rst_n]
  set_input_delay {*}$clk_ref -min 0 [get_ports rst_n]
  set_input_delay {*}$ring_ref -max [expr {0.40 * $ring_period}] [get_ports ring_rst_n]
  set_input_delay {*}$ring_ref -min 0 [get_ports ring_rst_n]
} else {
  # The resets are asynchronous at the pins. Their assertion reaches the
  # reset_sync flops and, through those flops' set arcs, the gates on
  # mesh_in_ready, mesh_out_valid and ring_out_valid that hold the ports off
  # in reset. Bound that path to one period of the port's clock, so that the
  # far side sees the port drop within a cycle. Release is timed from the
  # synchronizer flops.
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
  # Assertion is asynchronous, so a hold check from the pins means nothing
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

  # Clock domain crossings. The clocks are asynchronous and every crossing
  # goes through sync_bit or a request and acknowledge handshake that holds
  # its data, so a crossing needs only a bound on its delay (one core period)
  # and no hold check.
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  # Hold across asynchronous clocks has no fixed phase to check against
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}

# Scan ports into and out of the ring domain, flow only
if {$mode eq "flow"} {
  # The flow leaves scan_enable free so that shift paths get repaired, which
  # makes the scan ports' paths to and from ring_clk registers crossings at
  # one core period. They only toggle in shift, where both clocks run at the
  # tester's 10 ns, so bound them by the ring period instead.
  set_max_delay $ring_period -ignore_clock_latency -from [get_ports {scan_enable scan_in[*]}] -to [get_clocks ring_clk]
  set_max_delay $ring_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_ports {scan_out[*]}]
  # scan_enable reaches every scan flop of clk too. It switches only in
  # shift, where it has 60% of the tester's period, and func and bist hold
  # it at 0, so give it that budget here rather than a core period. At one
  # core period it set the placed WNS (-64.5 ps) of the closure run.
  set_max_delay [expr {0.60 * $ring_period}] -from [get_ports scan_enable] -to [get_clocks clk]
}
