source /opt/signoff/sdc.tcl

# sign-off names the mode; the flow leaves scan_en and test_mode free and times func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# core clock
set core_period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $core_period [get_ports clk]

# apb clock, asynchronous to clk
set apb_period 10000
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode pins
if {$mode eq "flow"} {
    # the flow times the functional paths and leaves scan_en free so shift paths get hold repair;
    # test_mode only bypasses the reset synchronizers and opens clock gates, which shift mode times at 10 ns
    set_case_analysis 0 [get_ports test_mode]
    # scan_en switches only between shift cycles at 100 MHz, which the shift mode times, so the flow
    # checks only its hold and does not buffer its 20,000 loads for a 1 GHz setup
    set_false_path -setup -from [get_ports scan_en]
} elseif {$mode eq "func"} {
    # functional mode holds the scan enable and test mode low
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # shift mode holds the scan enable and test mode high
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they take twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]

set budget [dict create ce_in 400 ce_out 450 an_in 500 rt_in 450 rt_out 400 wsi_in 500 wso_out 500 scan 400]
if {$mode eq "shift"} {
    dict for {name value} $budget {
        dict set budget $name [expr {0.4 * $core_period}]
    }
}

proc port_budget {clock direction budget ports} {
    set_${direction}_delay {*}$clock -max $budget $ports
    set_${direction}_delay {*}$clock -min 0 $ports
}

# compute-engine link
port_budget $core_clock input [dict get $budget ce_in] [get_ports {ce_valid ce_tc[*] ce_dest[*] ce_last ce_data[*]}]
port_budget $core_clock output [dict get $budget ce_out] [get_ports {ce_ready[*]}]

# ack and fault-notice stream
port_budget $core_clock input [dict get $budget an_in] [get_ports {an_valid an_type[*] an_tc[*] an_slot[*] an_seq[*] an_tile[*] an_status[*]}]

# router injection link and credits
port_budget $core_clock output [dict get $budget rt_out] [get_ports {rt_valid rt_tc[*] rt_head rt_tail rt_route[*] rt_src[*] rt_seq[*] rt_slot[*] rt_data[*] rt_crc[*]}]
port_budget $core_clock input [dict get $budget rt_in] [get_ports {rt_credit[*]}]

# weight-stream pass-through
port_budget $core_clock input [dict get $budget wsi_in] [get_ports {wsi_valid wsi_data[*]}]
port_budget $core_clock output [dict get $budget wso_out] [get_ports {wso_valid wso_data[*]}]

# apb, 40% of its period in both modes
set apb_budget [expr {0.4 * $apb_period}]
port_budget $apb_clock input $apb_budget [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
port_budget $apb_clock output $apb_budget [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan, chain 15 in the apb_pclk domain and chains 0 to 14 on clk
set core_scan_in {scan_en test_mode}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
port_budget $core_clock input [dict get $budget scan] [get_ports $core_scan_in]
port_budget $core_clock output [dict get $budget scan] [get_ports $core_scan_out]
port_budget $apb_clock input $apb_budget [get_ports {scan_in[15]}]
port_budget $apb_clock output $apb_budget [get_ports {scan_out[15]}]

# resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock apb_pclk [get_ports apb_presetn]

# both resets assert and release through their own synchronizers, so the ports arrive at any time:
# the path to the first stage is bounded to one period of its clock and not hold-checked
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# apb crossings carry held data behind synchronized handshakes, so only their settling time within one core period is bounded
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# the status snapshot is held from before its acknowledge is synchronized until the read completes,
# so its path to the apb outputs is bounded by one apb period, which the output budget comes out of
set_max_delay -ignore_clock_latency $apb_period -from [get_clocks clk] -to [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
