# Shared by the mode files, and read alone by the layout flow (scan_en and test_mode free)
if {![info exists ::frc_mode]} {
  set ::frc_mode flow
}

# Port budgets count from the mean clock arrival at the port registers (sign-off manual, timing).
source /opt/signoff/sdc.tcl

# Periods, both clocks at the tester's 25 MHz in shift
if {$::frc_mode eq "shift"} {
  set core_period 40.0
  set sc_period 40.0
  set sc_setup_uncertainty 0.25
} else {
  set core_period 8.0
  set sc_period 6.667
  set sc_setup_uncertainty 0.20
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_sc
create_clock -name clk_sc -period $sc_period [get_ports clk_sc]
set_clock_uncertainty -setup $sc_setup_uncertainty [get_clocks clk_sc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sc]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Modes
if {$::frc_mode in {func bypass}} {
  # Functional capture: scan shift disabled and test control released
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$::frc_mode eq "bypass"} {
  # Bypass selected: the power controller's select flop holds the egress on the bypass stream
  set_case_analysis 0 [get_pins {u_ingress.u_power_ctrl.select_q*/Q}]
  # Clamps enabled: its open flop holds every output of the switched region at 0, whatever the pin
  set_case_analysis 0 [get_pins {u_ingress.u_power_ctrl.open_q*/Q}]
}
if {$::frc_mode eq "shift"} {
  # Scan shift: every scan flop takes its scan input, resets come from the pins
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Scan chains
# The layout flow stitches the clk_core chains to the low scan ports and the one clk_sc chain to the
# highest, and stops if a chain's ports are timed on another clock than its registers.
set sc_chain 11
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $sc_chain} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}

# Ingress interface, clk_core
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] rst_core_n test_mode scan_en}]
set core_outputs [get_ports {dp_power_en}]
set core_reference [at_mean_arrival clk_core]
set_input_delay {*}$core_reference -max 3.2 $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 3.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# Scan ports of the clk_core chains
set_input_delay {*}$core_reference -max 3.2 [get_ports $core_scan_inputs]
set_input_delay {*}$core_reference -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_reference -max 3.0 [get_ports $core_scan_outputs]
set_output_delay {*}$core_reference -min 0.0 [get_ports $core_scan_outputs]

# Scan converter interface, clk_sc
set sc_inputs [get_ports {m_axis_tready rst_sc_n}]
set sc_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set sc_reference [at_mean_arrival clk_sc]
set_input_delay {*}$sc_reference -max 3.2 $sc_inputs
set_input_delay {*}$sc_reference -min 0.0 $sc_inputs
set_output_delay {*}$sc_reference -max 3.0 $sc_outputs
set_output_delay {*}$sc_reference -min 0.0 $sc_outputs

# Scan ports of the clk_sc chain
set_input_delay {*}$sc_reference -max 3.2 [get_ports "scan_in\[$sc_chain\]"]
set_input_delay {*}$sc_reference -min 0.0 [get_ports "scan_in\[$sc_chain\]"]
set_output_delay {*}$sc_reference -max 3.0 [get_ports "scan_out\[$sc_chain\]"]
set_output_delay {*}$sc_reference -min 0.0 [get_ports "scan_out\[$sc_chain\]"]

# Rail status, asynchronous
# dp_power_good comes from the external load switch with no clock and enters a two-flop synchronizer.
# The raw pin also closes the clamps, so it reaches the egress input registers through them as well.
# It gets the input budget of a clocked port as its start, and the bound leaves both the synchronizer
# and those registers one clk_core period from the board's launch. Hold is meaningless for it.
set rail_status [get_ports dp_power_good]
set_input_delay {*}$core_reference -max 3.2 $rail_status
set_input_delay {*}$core_reference -min 0.0 $rail_status
# The layout flow times the bound 0.3 ns tighter. Its own wires and the mean-arrival reference that it
# chose at the clock tree read this path 0.32 ns more hopeful than sign-off's extraction, and hold repair
# had spent the setup slack down to the flow's margin of zero, so sign-off missed by 0.005 ns (run record
# "Sign-off of the gated block", run E).
if {$::frc_mode eq "flow"} {
  set rail_bound 7.7
} else {
  set rail_bound 8.0
}
set_max_delay $rail_bound -ignore_clock_latency -from $rail_status
set_false_path -hold -from $rail_status

# Output buffer crossings
# Patterns leave out the brackets of generated names, which readers of netlist and DEF escape differently.
# Each bound stays under one clk_sc period, so a Gray pointer moves at most one step between two samples
# of its synchronizer and the skew between its bits stays below a destination cycle.
set crossing_bound 6.0

# Write pointer, Gray coded, into its clk_sc synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells {u_egress.wr_gray_q*}] -to [get_cells {u_egress.u_read.g_write_pointer*.u_sync.meta_q*}]
# No hold check across asynchronous clocks
set_false_path -hold \
  -from [get_cells {u_egress.wr_gray_q*}] -to [get_cells {u_egress.u_read.g_write_pointer*.u_sync.meta_q*}]

# Read pointer, Gray coded, into its clk_core synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells {u_egress.u_read.rd_gray*}] -to [get_cells {u_egress.g_read_pointer*.u_sync.meta_q*}]
# No hold check across asynchronous clocks
set_false_path -hold \
  -from [get_cells {u_egress.u_read.rd_gray*}] -to [get_cells {u_egress.g_read_pointer*.u_sync.meta_q*}]

# Marker entries are written on clk_core and read on clk_sc only behind the synchronized write pointer,
# three clk_sc edges after the write at the earliest, so the read register needs the same bound.
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells {u_egress.u_markers.entry_q*}] -to [get_cells {u_egress.u_markers.rd_data*}]
# No hold check across asynchronous clocks
set_false_path -hold \
  -from [get_cells {u_egress.u_markers.entry_q*}] -to [get_cells {u_egress.u_markers.rd_data*}]

# Each reset pin also clears the other side of the output buffers, through a reset synchronizer of that
# side, and in test mode straight through its bypass multiplexer. Assertion is asynchronous there, so as
# for dp_power_good the bound leaves the other side one period of the pin's own clock from the board's
# launch. The crossing bound above counted the input budget and the mean clock arrival into 6.0 ns as
# well, which left 0.8 ns for the pin's wire and missed by 0.85 ns (run record "Detailed route").
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_sc]
# No removal check against the other domain's clock
set_false_path -hold -from [get_ports rst_core_n] -to [get_clocks clk_sc]
# The same for the clk_sc reset into the clk_core side
set_max_delay $sc_period -ignore_clock_latency -from [get_ports rst_sc_n] -to [get_clocks clk_core]
# No removal check against the other domain's clock
set_false_path -hold -from [get_ports rst_sc_n] -to [get_clocks clk_core]

# Test controls in the layout flow
# The tester drives test_mode and scan_en on each domain's own shift clock. The sign-off modes hold both
# constant, and the layout flow, which leaves them free, times them against both clocks.
if {$::frc_mode eq "flow"} {
  set test_ports [get_ports {test_mode scan_en}]
  set_input_delay {*}$sc_reference -max 3.2 -add_delay $test_ports
  set_input_delay {*}$sc_reference -min 0.0 -add_delay $test_ports
  # A test control timed on clk_core never reaches a clk_sc register in the same cycle
  set_false_path -from [get_clocks clk_core] -through $test_ports -to [get_clocks clk_sc]
  # Nor one timed on clk_sc a clk_core register
  set_false_path -from [get_clocks clk_sc] -through $test_ports -to [get_clocks clk_core]
  # The tester settles scan_en over shift cycles of 40 ns before a capture edge, so its tree across the
  # die gets two functional cycles here
  set_multicycle_path 2 -setup -from [get_ports scan_en]
  # The hold check stays on the launch edge
  set_multicycle_path 1 -hold -from [get_ports scan_en]
  # test_mode is set before the first shift and held through the whole test. Its path through the
  # clamp enables to the scan outputs of u_dp would otherwise get one cycle less both port budgets.
  set_multicycle_path 2 -setup -from [get_ports test_mode]
  # The hold check stays on the launch edge
  set_multicycle_path 1 -hold -from [get_ports test_mode]
  # dp_power_good reaches the switched chains' scan outputs only through their clamp enable ANDed with
  # scan_en. The outputs read 0 while scan_en is low, and in shift test_mode holds the clamp enable
  # open, so the pin changes no scan output in any mode that reads one: func and bypass hold scan_en
  # and shift holds test_mode by case analysis. Left in the flow under the rail status bound with the
  # scan ports' output budget, the path missed by about 2 ns, and timing repair stopped on it with the
  # path to egress's data registers unrepaired (run record "Sign-off of the gated block", run E). The walking-one shift
  # of the final netlist asserts both halves: every arrival is seen with dp_power_good low, and every
  # scan output stays 0 with scan_en low while the pin toggles.
  set_false_path -from $rail_status -to [get_ports {scan_out[*]}]
  # Hold into the SRAMs' input pins lost 0.07 ns between repair and the extracted final wires, and a
  # wider repair margin everywhere cost setup on the correlator's multipliers, so repair counts 0.05 ns
  # more hold uncertainty at the SRAMs' clock pins alone
  set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "is_register_clock == 1"]
  set_clock_uncertainty -hold 0.10 $macro_clock_pins
}
