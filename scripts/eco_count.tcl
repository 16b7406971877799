set limit_pct      [expr {[info exists ::env(ECO_LIMIT_PCT)] ? $::env(ECO_LIMIT_PCT) : 3}]
set hold_limit_pct [expr {[info exists ::env(ECO_HOLD_LIMIT_PCT)] ? $::env(ECO_HOLD_LIMIT_PCT) : 8}]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# INSTANCE LISTING
# One database a session. The base is listed by a session of its own, which
# this script starts with ECO_LIST set.
proc list_cells {database} {
  if {![file exists $database]} {
    fail "$database does not exist"
  }
  read_db $database
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [$master getName] $x $y \
      [expr {[$master getWidth] * [$master getHeight]}] [$master isBlock]]
  }
  return $cells
}

if {[info exists ::env(ECO_LIST)]} {
  set stream [open $::env(ECO_LIST) w]
  dict for {name item} [list_cells $::env(ECO_BASE)] {
    puts $stream [list $name {*}$item]
  }
  puts $stream end
  close $stream
  exit 0
}

set listing [file normalize $::env(ECO_CHANGED)].base.txt
file delete $listing
set ::env(ECO_LIST) $listing
if {[catch {exec [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr}]} {
  fail "the base database $::env(ECO_BASE) could not be listed"
}
unset ::env(ECO_LIST)
set stream [open $listing]
set lines [split [string trim [read $stream]] \n]
close $stream
if {[lindex $lines end] ne "end"} {
  fail "$listing stops short"
}
set base [dict create]
foreach line [lrange $lines 0 end-1] {
  dict set base [lindex $line 0] [lrange $line 1 end]
}
set changed [list_cells $::env(ECO_CHANGED)]

# COUNTED CELLS
# Cells are counted as sign-off counts them: standard cells without fill,
# taps and decaps, and no macro or partition.
proc counted {item} {
  lassign $item master x y area block
  expr {!$block && ![regexp {^(FILLER|TAPCELL|DECAP)} $master]}
}

# Hold cells are the kit's HB cells and every cell that a hold repair named,
# hold* in the flow and eco_hold* in the ECO.
proc is_hold {name master} {
  expr {[string match HB* $master] || [string match hold* $name] || [string match eco_hold* $name]}
}

set base_cells 0
dict for {name item} $base {
  if {[counted $item]} {
    incr base_cells
  }
}
if {$base_cells == 0} {
  fail "the base database holds no cells"
}

set added {}
set removed {}
set resized {}
set moved {}
set cell_area 0
set hold_area 0
set hold_by_master 0
set hold_by_name 0
dict for {name item} $changed {
  if {![counted $item]} {
    continue
  }
  lassign $item master x y area
  set cell_area [expr {$cell_area + $area}]
  if {[is_hold $name $master]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match HB* $master]} {
    incr hold_by_master
  }
  if {[string match hold* $name] || [string match eco_hold* $name]} {
    incr hold_by_name
  }
  if {![dict exists $base $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base $name] base_master base_x base_y
  if {$base_master ne $master} {
    lappend resized [list $name $base_master $master]
  }
  if {$base_x != $x || $base_y != $y} {
    lappend moved [list $name $base_x $base_y $x $y]
  }
}
dict for {name item} $base {
  if {[counted $item] && ![dict exists $changed $name]} {
    lappend removed $name
  }
}

set limit [expr {int(floor($base_cells * $limit_pct / 100.0))}]
set edits [expr {[llength $added] + [llength $resized]}]
set hold_share [expr {100.0 * $hold_area / max($cell_area, 1)}]
puts [format "eco count: base cells %d, limit %d (%s%%), added %d, resized %d, removed %d, moved %d" \
  $base_cells $limit $limit_pct [llength $added] [llength $resized] [llength $removed] [llength $moved]]
puts [format "eco count: hold cells %.2f%% of cell area (%d by master HB*, %d by name)" \
  $hold_share $hold_by_master $hold_by_name]
foreach item [lrange $resized 0 9] {
  puts "resized: $item"
}
foreach item [lrange $moved 0 9] {
  puts "moved: $item"
}
foreach name [lrange $removed 0 9] {
  puts "removed: $name"
}

set faults {}
if {$edits > $limit} {
  lappend faults "$edits cells added or resized, over $limit"
}
if {[llength $removed] > 0} {
  lappend faults "[llength $removed] cells of the base are gone"
}
if {$hold_share >= $hold_limit_pct} {
  lappend faults [format "hold cells take %.2f%% of cell area" $hold_share]
}
if {[llength $faults] > 0} {
  fail [join $faults ", "]
}
puts PASS
