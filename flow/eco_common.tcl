set project_root [file dirname $flow_dir]

# ECO SETTINGS
# The defaults serve the base flow: the constraints' own hold uncertainty and
# slew limit, with 1 ps of hold kept in hand against the sign-off extraction.
# ECO_SETTINGS names a file that sets other figures, such as a stepping's.
set eco_defaults {
  eco_modes            {func shift}
  eco_sdc_files        {}
  eco_hold_uncertainty {}
  eco_hold_margin      1
  eco_hold_window      6
  eco_setup_margin     0
  eco_setup_window     150
  eco_slew_limit       120
  eco_slew_margin      3
  eco_short_net        10
  eco_hold_cells       {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  eco_rounds           6
  eco_threads          8
}
dict for {name value} $eco_defaults {
  if {![info exists $name]} {
    set $name $value
  }
}
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
  source $::env(ECO_SETTINGS)
}

proc eco_mode_sdc {mode} {
  set files {}
  foreach name [list ${::level}_$mode.sdc $::level.sdc] {
    lappend files [file join $::project_root constraints $name]
  }
  foreach file $::eco_sdc_files {
    lappend files [file normalize $file]
  }
  return $files
}

# SIGN-OFF LIBRARIES
# Sign-off reads the sequential cells from a copy whose clock gate has lost
# the condition on its falling-only arc, since the timer passes no rising edge
# through a gate whose ENA or SE is tied high. Without it the gated registers
# of shift mode would not be timed here.
proc read_signoff_libraries {corner copies} {
  set code [dict get $::corner_codes $corner]
  file mkdir $copies
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach lib [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_{R,L,SL}VT_${code}_nldm_$date.lib*]] {
      if {$group eq "SEQ"} {
        set stream [open $lib]
        set text [read $stream]
        close $stream
        if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
          fail "$lib has no clock gate arc to mend"
        }
        # Sessions that run side by side share the copies.
        set lib [file join $copies [file tail $lib]]
        set stream [open $lib.[pid] w]
        puts -nonewline $stream $text
        close $stream
        file rename -force $lib.[pid] $lib
      }
      read_liberty $lib
    }
  }
  foreach master $::macro_masters {
    read_liberty $::platform/lib/NLDM/$master.lib
  }
  foreach master $::partition_masters {
    read_liberty [partition_view $master ${master}_$corner.lib]
  }
}
