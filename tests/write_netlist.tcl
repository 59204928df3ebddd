# Netlist of a saved stage

foreach name {STAGE_DB STAGE_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}

read_db $::env(STAGE_DB)
write_verilog $::env(STAGE_NETLIST)
exit 0
