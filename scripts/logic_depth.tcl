# Register-to-register logic of the synthesized netlist at the slow corner
#
# Ideal clocks, no wire load and no uncertainty, so a path's arrival is the
# launching register's clock-to-output and the gates alone. Every path whose
# arrival exceeds ACM_DEPTH_SHARE of its clock's period is listed; paths
# launched by an SRAM are left out, and so are reset and scan pins, since their read time is the macro's and
# the plan's clock lead serves it. The run fails when nothing was timed.
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram_dir/${macro}_slow_1p08V_125C.lib
}
read_verilog $::env(ACM_DEPTH_NETLIST)
link_design cliffrose_acm

create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_mw -period 10.0 [get_ports clk_mw]
set_clock_groups -asynchronous -group clk_core -group clk_mw
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set share $::env(ACM_DEPTH_SHARE)
set limit [expr {$::env(ACM_DEPTH_LIMIT) + 0}]
set paths [find_timing_paths -path_delay max -from [all_registers -clock_pins] \
    -to [all_registers -data_pins] -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    puts "FAIL: no register-to-register path was timed"
    exit 1
}

set listed 0
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $end lib_pin_name] ni {D}} {
        continue
    }
    set cell [get_cells -of_objects $start]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        continue
    }
    set clock [get_property [get_property $path endpoint_clock] name]
    set period [get_property [get_clocks $clock] period]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {$arrival > $share * $period} {
        puts [format "%6.3f ns  %3.0f%%  %-6s  %s -> %s" $arrival [expr {100.0 * $arrival / $period}] \
            $clock [get_full_name $start] [get_full_name $end]]
        incr listed
    }
}
puts "Logic depth: [llength $paths] paths read, $listed over [expr {round(100 * $share)}]% of their period"
