# Tile placement

source $::env(TOP_PLAN)
set block [ord::get_db_block]

# Place every tile instance where the plan puts it, all in R0
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $tile_origins $name]} {
    error "The plan has no place for $name"
  }
  lassign [dict get $tile_origins $name] x y row column
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  incr placed
}
if {$placed != [dict size $tile_origins]} {
  error "Placed $placed tiles, the plan has [dict size $tile_origins]"
}
puts "Placed $placed tiles in two rows of [expr {$placed / 2}]"
