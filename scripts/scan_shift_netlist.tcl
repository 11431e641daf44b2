set database $::env(SCAN_DATABASE)
set netlist $::env(SCAN_NETLIST)

if {![file exists $database]} {
  error "scan shift: no database $database"
}
read_db $database
write_verilog $netlist
puts "scan shift: wrote $netlist from $database"
