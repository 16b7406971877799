source [file join [file dirname [info script]] common.tcl]

load_checkpoint 1_floorplan 2_pdn

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows and the straps feed them. The straps on
# the supply layer are the level's supply pins. They reach the die edge only
# on a layer that carries no signal pins there, since a strap that runs to the
# edge cuts across the pins beside it.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}
set lower M2
dict for {layer strap} $straps {
  set to_edge [expr {$layer eq $supply_layer && $layer ni [list $horizontal_pin_layer $vertical_pin_layer]}]
  set extend [expr {$to_edge ? "-extend_to_boundary" : "-extend_to_core_ring"}]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset] $extend
  # Stock M6 to M7 via arrays space their cuts 34 nm apart, under the 45 nm that the
  # rule deck asks for, so their pitch is set here.
  if {$lower eq "M6" && $layer eq "M7"} {
    add_pdn_connect -grid core -layers [list $lower $layer] -cut_pitch {0.08 0.08}
  } else {
    add_pdn_connect -grid core -layers [list $lower $layer]
  }
  set lower $layer
}

# MACRO GRID
foreach master $macro_masters {
  define_pdn_grid -name macro_$master -macro -cells $master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid macro_$master -layers $macro_connect
}

# PARTITION GRID
# The partitions' M5 supply pins are joined from the M6 straps above them.
foreach master $partition_masters {
  set halo [macro_halo_of $master]
  define_pdn_grid -name partition_$master -macro -cells $master -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo]
  add_pdn_connect -grid partition_$master -layers $partition_connect
}

pdngen

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
save_checkpoint 2_pdn
