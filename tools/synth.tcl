# ARGUMENTS
set level {}
set out_dir {}
set sdc_file {}
set boxes {}
set allowed {}
set threads 4
set rtl_files {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -level   { set argv [lassign $argv level] }
        -out     { set argv [lassign $argv out_dir] }
        -sdc     { set argv [lassign $argv sdc_file] }
        -boxes   { set argv [lassign $argv boxes] }
        -allow   { set argv [lassign $argv allowed] }
        -threads { set argv [lassign $argv threads] }
        default  { lappend rtl_files $word }
    }
}
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# Slow corner only, every Vt mixed. The first file sets ps and fF, and the macro
# (in ns and pF) comes last.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# CELLS
# Every flop needs a scan twin for the swap after the floorplan (DFFHQN to SDFH),
# so DFFHQx4, the falling-edge and set/reset flops and latches stay out. Scan
# cells come from scan insertion and clock gates from the RTL's wrapper. The
# fractional drive strengths are barred as in the layout flow.
set barred {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQNx*_* DFFASRHQNx1_* DHLx*_* DLLx*_*
    SDFHx*_* SDFLx*_* ICGx*_*
}
set_dont_use $barred
if {[llength $allowed]} {
    unset_dont_use $allowed
}

# LAYOUT ESTIMATE
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# DESIGN
# Registers keep their RTL names and are never merged or inverted, so that the
# netlist pairs with the RTL register by register.
set box_options {}
foreach box $boxes {
    lappend box_options -blackbox $box
}
read_rtl -top $level {*}$box_options {*}$rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so synthesis
# takes every clock as arriving there with no tree in front.
set_clock_latency 0 [all_clocks]

# Synthesis builds for a late derate 5% over the layout's, as room for what
# placement and the clock tree take.
set_timing_derate -late 1.10 -cell_delay

# The RTL's clock gates (u_icg in the clock_gate wrapper) stay as written, also
# those that a mode holds open.
set clock_gates [get_cells -hierarchical *.u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance > $out_dir/design_rules.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv

# VT SHARE
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} { set flavour other }
    dict incr counts $flavour
}
set total 0
foreach count [dict values $counts] { incr total $count }
set share [open $out_dir/vt_share.txt w]
dict for {flavour count} $counts {
    puts $share [format "%-6s %7d %6.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $share [format "%-6s %7d" total $total]
close $share

write_netlist $out_dir/$level.v
