set database $::env(SLVT_DATABASE)
set netlist $::env(SLVT_NETLIST)

if {![file exists $database]} {
  error "slvt share: no database $database"
}
read_db $database
write_verilog $netlist
