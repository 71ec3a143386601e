# core clock
create_clock -name clk -period 1176 [get_ports clk]

# apb clock
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# ingress and egress
set_input_delay {*}$core -max 470 [get_ports {ingress*_valid ingress*_data* egress*_ready}]
set_input_delay {*}$core -min 0 [get_ports {ingress*_valid ingress*_data* egress*_ready}]
set_output_delay {*}$core -max 530 [get_ports {egress*_valid egress*_data* ingress*_ready}]
set_output_delay {*}$core -min 0 [get_ports {egress*_valid egress*_data* ingress*_ready}]

# bucket-empty sideband
set_output_delay {*}$core -max 590 [get_ports bucket_empty*]
set_output_delay {*}$core -min 0 [get_ports bucket_empty*]

# scan ports
set_input_delay {*}$core -max 470 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 530 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# apb
set_input_delay {*}$apb -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]

# rst_n is asynchronous and enters a two-stage synchronizer, so only its wire to the first stage is bounded, to one core period
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn likewise enters a two-stage synchronizer on pclk and is bounded to one apb period
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clk and pclk are asynchronous and cross only through synchronizers and handshakes, so each crossing is bounded to one core period to keep its bits within one sampling cycle
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks pclk] -to [get_clocks clk]

# the synchronizers remove the hold relation between the two clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
