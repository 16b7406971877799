set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
  puts "FAIL: $database does not exist"
  exit 1
}
read_db $database
file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog $::env(CHECK_NETLIST)
