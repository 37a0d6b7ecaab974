# SUPPLY NETS
# Both SRAM supplies, the periphery and the array, join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 stripes are the block's supply pins. The chip's TopMetal2 straps
# cross them, and TopMetal2 itself stays free.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 3.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The Metal5 stripes stand in a grid of their own, because inside the rail
# grid they stopped the rails' via stacks up to TopMetal1 (PDN-0179). Each
# stripe lies midway between two rails, clear of their via stacks: a stripe
# on a rail put its own TopVia1 array on the stack's and broke TV1.a and
# TV1.b, and one off by half its width shorted VSS to a VDD stack.
define_pdn_grid -name core_metal5 -voltage_domains CORE
set row_height 3.78
set core_width 2.2
add_pdn_stripe -grid core_metal5 -layer Metal5 -width $core_width -spacing [expr {$row_height - $core_width}] \
  -pitch [expr {28 * $row_height}] -offset [expr {5.5 * $row_height}] -nets {VDD VSS} -starts_with POWER
add_pdn_connect -grid core_metal5 -layers {Metal5 TopMetal1}

# MACRO GRIDS
# The SRAM supply pins stand upright on Metal4, and VDD! and VDDARRAY! are
# separate bands of the macro's height. Each macro gets Metal5 stripes placed
# on its own bands, read from its pins, so every band is crossed wherever the
# macro stands. Macros of one master and orientation share a grid.
proc band {inst pin_name} {
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne $pin_name} continue
    foreach shape [$iterm getGeometries] {
      set box [lindex $shape 1]
      set low [expr {$low eq "" ? [$box yMin] : max($low, [$box yMin])}]
      set high [expr {$high eq "" ? [$box yMax] : min($high, [$box yMax])}]
    }
  }
  return [list [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}

set stripe_width 2.0
set stripe_spacing 2.0
set pair [expr {2 * ($stripe_width + $stripe_spacing)}]
set grids {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set grid "${master}_${orient}"
  if {[lsearch -exact $grids $grid] >= 0} continue
  lappend grids $grid

  define_pdn_grid -macro -name $grid -cells $master -orient $orient -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
  set base [ord::dbu_to_microns [[$inst getBBox] yMin]]
  foreach pin {VDD! VDDARRAY!} {
    lassign [band $inst $pin] low high
    # Pairs of this band's supply and VSS, as many as fit with 1 um to spare.
    set count [expr {int(($high - $low - 2.0 + $stripe_spacing) / $pair)}]
    if {$count < 1} {
      utl::error FLW 903 "$pin band of $master is too short for a stripe pair"
    }
    set offset [expr {round(($low - $base + ($high - $low - $count * $pair + $stripe_spacing) / 2) * 100) / 100.0}]
    add_pdn_stripe -grid $grid -layer Metal5 -width $stripe_width -spacing $stripe_spacing \
      -pitch $pair -offset $offset -number_of_straps $count -nets {VDD VSS} -starts_with POWER
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
