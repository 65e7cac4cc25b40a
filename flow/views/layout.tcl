# Netlist and abstract of a routed level

read_db $::env(VIEWS_DB)
set design [[ord::get_db_block] getName]

# Cells without a signal pin (taps, end caps, fill and decaps) stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins [lsearch -all -inline -not -regexp [lmap pin [$master getMTerms] { $pin getSigType }] {POWER|GROUND}]
    if {![llength $signal_pins]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_OUT)/$design.v

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/$design.lef
