# ============================================================================
# fte.func.sdc: top-level constraints, functional mode
# ============================================================================

# Times are in ps and loads in fF, the units of the kit's Liberty.

# ---------------------------------------------------------------- clocks
create_clock -name core_clk -period 671  [get_ports core_clk]
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- mode
# Functional mode holds both scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they take a 10% derate where
# a session loads them. The top itself instantiates none.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_64x64}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late  1.10 -cell_delay $typical_only
}

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- port budgets
# Each budget counts from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc set_port_budget {clock delay inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay [get_ports $inputs]
    set_input_delay {*}$outside -min 0      [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay [get_ports $outputs]
    set_output_delay {*}$outside -min 0      [get_ports $outputs]
  }
}

# Lookup lanes
set_port_budget core_clk 270 \
  {lk0_valid lk0_data[*] lk1_valid lk1_data[*]} \
  {lk0_ready lk1_ready}

# Result lanes
set_port_budget core_clk 340 \
  {res0_ready res1_ready} \
  {res0_valid res0_data[*] res1_valid res1_data[*]}

# Mailbox
set_port_budget core_clk 360 \
  {mb_valid mb_last mb_data[*]} \
  {mb_ready}

# Register port
set_port_budget mgmt_clk 1800 \
  {reg_req reg_we reg_addr[*] reg_wdata[*]} \
  {reg_ack reg_rdata[*]}

# Scan chains
# The tester drives and samples the scan ports with 2 ns of the 5 ns shift
# cycle. Chain 7 is the only chain on mgmt_clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 48} {incr chain} {
  if {$chain != 7} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_port_budget core_clk 2000 $core_scan_in $core_scan_out
set_port_budget mgmt_clk 2000 {scan_in[7]} {scan_out[7]}

# ---------------------------------------------------------------- scan paths
# With scan_en held at 0, the scan inputs reach only scan-mux inputs that
# are not selected, and nothing takes the scan outputs. The scan ports are
# timed in shift mode alone.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]

# ---------------------------------------------------------------- asynchronous resets
# Each reset pin reaches only the asynchronous pins of two-stage reset
# synchronizers, in the top and in every partition. The bound keeps the
# assertion within one core period. Release is resynchronized, so the pins
# have no hold requirement.
set_max_delay -ignore_clock_latency 671 -from [get_ports {core_rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# ---------------------------------------------------------------- register port crossing
# The register bridge passes each request and response between mgmt_clk and
# core_clk as a toggle through a two-stage synchronizer, and holds the
# request and response words from the toggle until it is answered. The bound
# lets those words settle within one core period, ahead of the two
# synchronizer edges. The clocks are unrelated, so hold is not checked.
set_max_delay -ignore_clock_latency 671 -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 671 -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
