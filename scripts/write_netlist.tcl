# Netlist of a layout database

set database $::env(NETLIST_DB)
set netlist $::env(NETLIST_FILE)
puts "write netlist: reading $database"
read_db $database

# Leave out taps, fill and decap, which have no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $netlist
puts "write netlist: $netlist without [llength $physical] kinds of tap, fill and decap cell"
