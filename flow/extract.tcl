source [file join [file dirname [info script]] common.tcl]

# SIGN-OFF EXTRACTION
# Sign-off extracts the DEF in OpenROAD with the kit's rules and per-cut via
# resistances, and every timing figure of the project is taken from the same
# extraction: the post-route and ECO rounds, the final report, the views and
# the hand-off. The kit has one set of rules, so one file serves each corner.
read_physical
read_def $::env(EXTRACT_DEF)
set_via_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# The file's date is left empty, so that a layout extracted again gives the
# same bytes and the stages that read it are not run again for nothing.
set spef $::env(EXTRACT_SPEF)
set stream [open $spef]
set text [read $stream]
close $stream
if {[regsub {\n\*DATE "[^"\n]*"\n} $text "\n*DATE \"\"\n" text] != 1} {
  fail "$spef has no date line"
}
set stream [open $spef.new w]
puts -nonewline $stream $text
close $stream
file rename -force $spef.new $spef
