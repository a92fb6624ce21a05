# clock uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks clk_ctl]
set_clock_uncertainty -hold 10 [get_clocks clk_ctl]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM and register file views are typical only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl

# lookup in
set core_outside [at_mean_arrival clk_core]
set lookup_in [get_ports {lkp_valid lkp_key[*] lkp_tag[*]}]
set_input_delay {*}$core_outside -max 450 $lookup_in
set_input_delay {*}$core_outside -min 0 $lookup_in
set_output_delay {*}$core_outside -max 450 [get_ports lkp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports lkp_ready]

# result out
set result_out [get_ports {res_valid res_tag[*] res_next_hop[*] res_hit res_corrected res_uncorrectable}]
set_output_delay {*}$core_outside -max 500 $result_out
set_output_delay {*}$core_outside -min 0 $result_out

# update link and register port
set ctl_outside [at_mean_arrival clk_ctl]
set ctl_in [get_ports {upd_valid upd_data[*] reg_req reg_write reg_addr[*] reg_wdata[*]}]
set ctl_out [get_ports {upd_ready reg_ack reg_rdata[*]}]
set_input_delay {*}$ctl_outside -max 1600 $ctl_in
set_input_delay {*}$ctl_outside -min 0 $ctl_in
set_output_delay {*}$ctl_outside -max 1600 $ctl_out
set_output_delay {*}$ctl_outside -min 0 $ctl_out

# scan ports
# chains 0 to 6 shift on clk_core and chain 7 on clk_ctl
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ctl_outside -max 1600 [get_ports {scan_in[7]}]
set_input_delay {*}$ctl_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ctl_outside -max 1600 [get_ports {scan_out[7]}]
set_output_delay {*}$ctl_outside -min 0 [get_ports {scan_out[7]}]
# scan_en and test_mode are driven on clk_core; the clk_ctl registers they reach are timed against that clock
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 500 $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls

# reset pins
# rst_core_n and rst_ctl_n are asynchronous; they reach reset synchronizers, and every register directly while test_mode is set
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ctl_n}]
# no hold check from an asynchronous pin
set_false_path -hold -from [get_ports {rst_core_n rst_ctl_n}]

# crossings
# The first stage of every two-flop synchronizer (lpm_sync, named u_sync_*) is found by name and by the clock
# that captures it, so that an exception never covers a path inside one clock.
proc first_stages {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[string match {*u_sync_*sync_stage1*/D} [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        error "no synchronizer first stage is clocked by $clock"
    }
    return $pins
}

# crossings into clk_core
# Gray write pointer, flush request, register request level and control closure, sampled by synchronizers
# The flush request falls one clk_ctl period after the write pointer is zeroed, and the core fetches again one
# clk_core edge after its synchronizer takes the fall. The zero must be taken by then even when its synchronizer
# resolves an edge late, so this bound, with the clock skew between the two paths, must stay under one clk_ctl period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ctl] -to [first_stages clk_core]
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks clk_ctl] -to [first_stages clk_core]
# register address and write data are held stable by clk_ctl while the request level is high
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_regs.write_ctl* u_regs.addr_ctl* u_regs.wdata_ctl*}] -to [get_clocks clk_core]
# no hold check across asynchronous clocks
set_false_path -hold -from [get_cells {u_regs.write_ctl* u_regs.addr_ctl* u_regs.wdata_ctl*}] -to [get_clocks clk_core]

# crossings into clk_ctl
# Gray read pointer, register acknowledge level and core reset, sampled by synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [first_stages clk_ctl]
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [first_stages clk_ctl]
# register read data is held stable by clk_core while the acknowledge level is high
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_regs.rdata_core*}] -to [get_clocks clk_ctl]
# no hold check across asynchronous clocks
set_false_path -hold -from [get_cells {u_regs.rdata_core*}] -to [get_clocks clk_ctl]
