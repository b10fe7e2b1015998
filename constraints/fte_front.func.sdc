# ============================================================================
# fte_front.func.sdc: front-end partition constraints, functional mode
# ============================================================================

# Times are in ps and loads in fF, the units of the kit's Liberty.

# ---------------------------------------------------------------- clocks
set period 671
create_clock -name core_clk -period $period [get_ports core_clk]

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ---------------------------------------------------------------- mode
# Functional mode holds both scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The owner-table and reorder-buffer macros have a typical view only, so
# their arcs carry a 10% derate in place of the 5%
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- port budgets
# A port path inside the partition gets 30% of the period and the top's
# wire the rest, so every port carries an external delay of 70%. Each
# budget counts from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

proc set_port_budget {delay inputs outputs} {
  set outside [at_mean_arrival core_clk]
  if {[llength $inputs]} {
    set_input_delay  {*}$outside -max $delay [get_ports $inputs]
    set_input_delay  {*}$outside -min 0      [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay [get_ports $outputs]
    set_output_delay {*}$outside -min 0      [get_ports $outputs]
  }
}

set port_budget [expr {0.7 * $period}]

# Lookup lanes, straight from the top-level ports. The 470 ps outside the
# partition hold the 270 ps external budget of the top-level lookup ports and
# leave 200 ps for the top's port buffer and the channel wire to the west edge.
set_port_budget $port_budget \
  {lk0_valid lk0_data[*] lk1_valid lk1_data[*]} \
  {lk0_ready lk1_ready}

# Request and result buses of the four slices
set_port_budget $port_budget \
  {rq_credit[*] rs_valid[*] rs_data[*]} \
  {rq_valid[*] rq_data[*] rs_credit[*]}

# In-order results out to the top's result ports
set_port_budget $port_budget {rr0_credit rr1_credit} {rr0_valid rr0_data[*] rr1_valid rr1_data[*]}

# Mailbox beats from the top's mailbox register
set_port_budget $port_budget {fm_valid fm_last fm_data[*]} {fm_credit}

# Update channel to the slices and sweep status
set_port_budget $port_budget {us_valid[*] us_data[*] sw_done[*]} {up_valid[*] up_data[*] init_done}

# Register requests from the register bridge
set_port_budget $port_budget {cr_valid cr_we cr_addr[*] cr_wdata[*]} {cr_ack cr_rdata[*]}

# Scan chains
set_port_budget $port_budget {scan_in[*]} {scan_out[*]}

# ---------------------------------------------------------------- asynchronous reset
# The raw reset pin reaches only the asynchronous pins of the two-stage reset
# synchronizer. The bound keeps the assertion within one core period.
set_max_delay -ignore_clock_latency 671 -from [get_ports core_rst_n]
# Release is resynchronized, so the synchronizer's pins have no hold check
set_false_path -hold -from [get_ports core_rst_n]
