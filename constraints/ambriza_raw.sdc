# Ambriza-RAW timing constraints for modes func and shift

# The mode comes from SIGNOFF_MODE (Tcl or environment). The flow uses "flow", which is
# func with the scan inputs and scan_en timed, so that it also repairs hold into the chains.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift flow}} {
    error "ambriza_raw.sdc: unknown mode '$mode', expected func, shift or flow"
}

# Scan chains 0 to 12 shift on clk_sample and 13 to 23 on clk_fabric, in proportion to
# the flops of each domain (4,488 and 3,950 at six lanes). The stitching script reads the
# split from these two lines.
set scan_chains 24
set sample_chains 13

# Clocks
if {$mode eq "shift"} {
    create_clock -name clk_sample -period 40.0 [get_ports clk_sample]
    # The tester drives both clock ports from one source in shift mode, so clk_fabric is a
    # copy of clk_sample there and the paths between them are ordinary synchronous paths.
    create_generated_clock -name clk_fabric -source [get_ports clk_sample] -divide_by 1 [get_ports clk_fabric]
} else {
    create_clock -name clk_sample -period 6.944 [get_ports clk_sample]
    create_clock -name clk_fabric -period 10.0 [get_ports clk_fabric]
}
set_clock_uncertainty -setup 0.21 [get_clocks clk_sample]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_sample clk_fabric}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
if {$mode eq "shift"} {
    # Shift mode: clock gates forced open, reset synchronizers bypassed and scan_out driven.
    set_case_analysis 1 [get_ports scan_mode]
} elseif {$mode eq "func"} {
    # Functional mode: scan_out is held low and the reset synchronizers are in use.
    set_case_analysis 0 [get_ports scan_mode]
}
# The flow leaves scan_mode free, so that its net is buffered and the reset ports' bypass
# into the reset trees is timed and repaired along with the synchronizers' outputs. With
# scan_mode held at 0, run 5 left its net unbuffered (14.6 ns of slew on 106 clock gates)
# and missed recovery by 2.9 ns in shift mode on the bypass.
if {$mode eq "func"} {
    # Functional mode: every scan flop takes its D input.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the scan inputs are held, so the first flop of each chain sees a constant.
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_sample clk_fabric}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {gr_valid gr_data[*]}]

# Design slew limit
# 1.0 ns against Liberty's 2.507 ns, so that a later fix in metal alone never inherits a slow
# edge that only a larger cell would cure. At global route 52 of run 28's 84,090 base nets were
# above it at the slow corner (99.9% under 0.943 ns).
set_max_transition 1.0 [current_design]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk_sample]
set fabric_clock [at_mean_arrival clk_fabric]

# Samples from the head front end
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$sample_clock -max 2.8 $sample_inputs
set_input_delay {*}$sample_clock -min 0.0 $sample_inputs

# Written bits from the write formatter
set written_inputs [get_ports {wb_valid wb_data[*] wb_start[*]}]
set_input_delay {*}$fabric_clock -max 4.5 $written_inputs
set_input_delay {*}$fabric_clock -min 0.0 $written_inputs
set_output_delay {*}$fabric_clock -max 4.5 [get_ports wb_ready]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports wb_ready]

# Grade records to the rewrite controller
set_input_delay {*}$fabric_clock -max 5.5 [get_ports gr_ready]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports gr_ready]
set record_outputs [get_ports {gr_valid gr_data[*]}]
set_output_delay {*}$fabric_clock -max 5.5 $record_outputs
set_output_delay {*}$fabric_clock -min 0.0 $record_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set_input_delay {*}$fabric_clock -max 5.0 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$fabric_clock -max 5.0 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0.0 $ahb_outputs

# Scan ports
# Each chain stays in one clock domain, so its ports take that clock. The shift budget is
# 10 ns each way. The flow keeps the scan inputs and scan_en timed with no budget, because
# their paths into the chains need hold repair.
if {$mode eq "shift"} {
    set scan_budget 10.0
} else {
    set scan_budget 0.0
}
if {$mode ne "func"} {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        if {$chain < $sample_chains} {
            set chain_clock $sample_clock
        } else {
            set chain_clock $fabric_clock
        }
        set_input_delay {*}$chain_clock -max $scan_budget [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
        # The flow leaves scan_mode free, so scan_out is driven there too and needs a delay.
        set_output_delay {*}$chain_clock -max $scan_budget [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
    set_input_delay {*}$sample_clock -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$sample_clock -min 0.0 [get_ports scan_en]
}
if {$mode eq "flow"} {
    set test_enables [get_ports {scan_en scan_mode}]
    set_input_delay {*}$sample_clock -max $scan_budget [get_ports scan_mode]
    set_input_delay {*}$sample_clock -min 0.0 [get_ports scan_mode]
    set_input_delay {*}$fabric_clock -max $scan_budget -add_delay $test_enables
    set_input_delay {*}$fabric_clock -min 0.0 -add_delay $test_enables
    # Flow only: scan_en and scan_mode carry a delay for each functional clock. The copy timed
    # against one clock is false at the flops of the other, where the other copy times it.
    set_false_path -from [get_clocks clk_sample] -through $test_enables -to [get_clocks clk_fabric]
    # Flow only: the same for the fabric copy at the sample flops.
    set_false_path -from [get_clocks clk_fabric] -through $test_enables -to [get_clocks clk_sample]
}

# Crossings between the two clocks
# The functional clocks are asynchronous. Every crossing goes through a synchronizer or a
# Gray-coded pointer, so it is bounded to less than one sample period and has no hold relation.
if {$mode ne "shift"} {
    # Sample to fabric: bounded below the 6.944 ns sample period.
    set_max_delay 6.9 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
    # Sample to fabric: no hold relation between asynchronous clocks.
    set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
    # Fabric to sample: the same bound, which also keeps the Gray write pointer bits within one sample period.
    set_max_delay 6.9 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
    # Fabric to sample: no hold relation between asynchronous clocks.
    set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
}

# Asynchronous resets
# Each reset port counts from its own clock so that check_setup sees it constrained. The
# delay counts from the clock's edge at the pin, not from the registers' mean arrival: the
# bound below ignores clock latency, and a reference pin would add the tree's 5.3 ns to it
# (run 7 at the tree: 8,828 recovery endpoints missed by up to 1.97 ns on a 3.3 ns reset tree).
set_input_delay -clock clk_sample 0.0 [get_ports rst_sample_n]
set_input_delay -clock clk_fabric 0.0 [get_ports rst_fabric_n]
set reset_inputs [get_ports {rst_sample_n rst_fabric_n}]
# Reset assertion is asynchronous, so the ports are bounded like a crossing.
set_max_delay 6.9 -ignore_clock_latency -from $reset_inputs
# Reset ports have no hold relation to either clock.
set_false_path -hold -from $reset_inputs

# Lane buffer read port
set lane_buffers [get_cells -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist" *]
set read_data_registers [get_cells *read_data_q*]
# B_CLK to B_DOUT takes 5.15 to 5.57 ns at the slow corner, so the bit feeder's read data
# register loads on the second cycle after each read. Its read_data_two_cycle assertion,
# run by the testbench, checks that it loads only then and that the read address holds.
set_multicycle_path -setup 2 -from [get_pins -of_objects $lane_buffers -filter "name == B_CLK"] \
    -through [get_pins -of_objects $lane_buffers -filter "name =~ B_DOUT*"] -to $read_data_registers
# Hold stays on the launch edge of the 2-cycle read.
set_multicycle_path -hold 1 -from [get_pins -of_objects $lane_buffers -filter "name == B_CLK"] \
    -through [get_pins -of_objects $lane_buffers -filter "name =~ B_DOUT*"] -to $read_data_registers
