source flow/common.tcl
source flow/scan_chains.tcl

read_libraries
read_verilog $build_dir/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net $scan_enable_port"
}

# clock gate test enables
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net ne "NULL" && [$net getName] eq $scan_enable_port} {
    continue
  }
  set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
  if {$driver ne "NULL" && ([string match *dbBTerm $driver] || ![string match TIE* [[[$driver getInst] getMaster] getName]])} {
    error "[$inst getName] has its test enable on [$net getName], neither $scan_enable_port nor a constant"
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr rewired
}

# scan twins
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flops $master_name]} {
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster [dict get $scan_flops $master_name]]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# each flop shifts its own output until the chains are stitched after placement
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_qn]
    $output connect $net
  }
  [$inst findITerm SI] connect $net
}

# constants left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

set plain [llength [get_cells -hierarchical -filter "ref_name =~ DFF*"]]
if {$plain > 0} {
  error "$plain flops without a scan twin remain"
}
write_file $report_dir/scan.txt [format "scan flops %d\nclock gate test enables moved to %s %d\nunused constants removed %d\n" \
  $swapped $scan_enable_port $rewired $removed]
puts [read_file $report_dir/scan.txt]
save_stage 2_scan
