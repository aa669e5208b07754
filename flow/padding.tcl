# Padding round cells that pack into crowded clusters
#
# JADE_PAD_MASTERS names masters and JADE_PAD_INSTANCES instance patterns,
# each pattern with an optional =N for its sites; JADE_PAD_SITES is the number
# of sites kept free on each side otherwise (default 1). A cluster that the
# global router fills one track past its adjusted capacity is spread by it in
# placement.
set sites 1
if {[info exists ::env(JADE_PAD_SITES)]} { set sites $::env(JADE_PAD_SITES) }
if {[info exists ::env(JADE_PAD_MASTERS)] && $::env(JADE_PAD_MASTERS) ne ""} {
  set_placement_padding -masters [get_lib_cells $::env(JADE_PAD_MASTERS)] -left $sites -right $sites
}
if {[info exists ::env(JADE_PAD_INSTANCES)]} {
  foreach entry $::env(JADE_PAD_INSTANCES) {
    set pattern $entry
    set pad $sites
    regexp {^(.*)=([0-9]+)$} $entry -> pattern pad
    set cells [get_cells $pattern]
    puts "padding: $pad sites each side of [llength $cells] cells of $pattern"
    set_placement_padding -instances $cells -left $pad -right $pad
  }
}
