# GRID
# Partition origins sit on multiples of 0.432 um in x (sites and M5 tracks) and
# 2.16 um in y (rows and M4 tracks), so link pins of both partitions land on the
# same M4 track in the top.
set site_width  0.054
set row_height  0.270
set m4_pitch    0.048
set m4_offset   0.012

# ORDER_SLICE OUTLINE
set slice_core_size   {165.132 57.78}   ;# 3058 sites by 214 rows
set slice_core_margin 0.54
set slice_die_size    {166.212 58.86}

# XBAR OUTLINE
# Sized for 50% after routing: 4,697 um2 of cells in r05 filled the first
# 33.0 um core to 56.4%. The strip grew west into the raster channel, so
# its east edge and the link channel stay where they were.
set xbar_core_size   {36.936 252.18}    ;# 684 sites by 934 rows
set xbar_core_margin 0.54
set xbar_die_size    {38.016 253.26}

# PARTITIONS IN QUAD_XBAR
set top_die_size     {217.728 272.16}
set top_core_margin  2.16
set xbar_origin      {6.912 10.8}
set slice_column_x   49.248
set slice_pitch      64.8
set slice_count      4

proc slice_origin {k} {
  list $::slice_column_x [expr {[lindex $::xbar_origin 1] + ($::slice_count - 1 - $k) * $::slice_pitch}]
}

# LINK PINS
# Each source's link (valid, end, data, credit) is one block of pins on the
# slice's west edge, two M4 tracks apart, source 0 to the north. The crossbar
# puts link<s><k> at the same height in slice k's band.
set link_pin_step   2
set link_block_gap  4
set link_top_track  1148

proc link_suffixes {} {
  set suffixes {valid end}
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend suffixes "data\[$bit\]"
  }
  lappend suffixes credit
  return $suffixes
}

proc link_pin_y {source index} {
  set block [expr {[llength [link_suffixes]] + $::link_block_gap}]
  set track [expr {$::link_top_track - ($source * $block + $index) * $::link_pin_step}]
  return [format %.3f [expr {$::m4_offset + $track * $::m4_pitch}]]
}

# OLDEST BOUND PINS
# stat_oldest takes the place of a fifth link block on the slice's west edge,
# below source 3, and the crossbar puts slice<k>_oldest at the same height in
# slice k's band.
proc oldest_pin_y {bit} {
  link_pin_y 4 $bit
}

# DEPTH OUTPUT PINS
# out_* leave the slice's east edge below the macro row, and ds<k>_* leave the
# top's east edge at the same height.
set depth_top_track 400

proc depth_suffixes {} {
  set suffixes {valid}
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend suffixes "data\[$bit\]"
  }
  lappend suffixes ready
  return $suffixes
}

proc depth_pin_y {index} {
  set track [expr {$::depth_top_track - $index * $::link_pin_step}]
  return [format %.3f [expr {$::m4_offset + $track * $::m4_pitch}]]
}

# RASTER LINK PINS
# re<s>_* are spread over the crossbar's west edge, source 0 to the north, and
# the top's re<s>_* ports stand at the same height, with the link flops between.
set raster_pin_step  9
set raster_top_track 5063

proc raster_pin_y {source index} {
  set block [expr {[llength [link_suffixes]] + $::link_block_gap}]
  set track [expr {$::raster_top_track - ($source * $block + $index) * $::raster_pin_step}]
  return [format %.3f [expr {$::m4_offset + $track * $::m4_pitch}]]
}

# PASS-THROUGH PINS
# Bit i of pt_in enters the north edge and leaves as pt_out at the same x on
# the south edge, over the slice column.
set m5_pitch       0.048
set m5_offset      0.012
set pass_pin_step  5
set pass_first_track 1317

proc pass_pin_x {bit} {
  return [format %.3f [expr {$::m5_offset + ($::pass_first_track + $bit * $::pass_pin_step) * $::m5_pitch}]]
}
