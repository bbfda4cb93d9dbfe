source flow/common.tcl

open_stage $build_dir/3_floorplan.odb
set block [ord::get_db_block]

# supplies
lassign $supply_nets power ground
add_global_connection -net $power -pin_pattern "^${power}$" -power
add_global_connection -net $ground -pin_pattern "^${ground}$" -ground
global_connect
set_voltage_domain -name Core -power $power -ground $ground

# rails and straps up to the supply pins
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
set lower M2
foreach layer {M5 M6 M7 M8 M9} {
  set cut_pitch {}
  foreach {below above pitch} $via_cut_pitch {
    # pdngen packs these cuts closer than the deck allows
    if {$below eq $lower && $above eq $layer} {
      set cut_pitch [list -cut_pitch $pitch]
    }
  }
  add_pdn_connect -grid core -layers [list $lower $layer] {*}$cut_pitch
  set lower $layer
}
add_pdn_connect -grid core -layers {M1 M2}

# macros: their supply pins are M4 stripes under the M5 straps
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -orient {R0 R180 MX MY} \
  -halo [lrepeat 4 $macro_grid_halo] -voltage_domains Core
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# every supply pin on its net, every net whole
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_pins] > 0} {
  error "[llength $open_pins] supply pins are not connected, for example [lrange $open_pins 0 4]"
}
foreach net $supply_nets {
  check_power_grid -net $net -error_file $report_dir/power_grid_$net.txt
}
save_stage 4_pdn
