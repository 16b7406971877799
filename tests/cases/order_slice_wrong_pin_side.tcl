source [file join $flow_dir settings order_slice.tcl]

# The depth outputs are moved to the west edge, against the floorplan.
dict set pin_sides out_* west
