read_db $::env(NETLIST_ODB)

# fill, decap, tap and antenna cells carry no function and have no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
    if { [llength $signals] == 0 || [regexp {SPACER|WELLTAP|ANTENNA|ENDCAP} [$master getType]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
