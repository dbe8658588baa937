# Scan flops in place of plain ones, same drive and Vt

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "Scan swap: the design has no scan_en port."
}
set scan_enable_net [$scan_enable getNet]
if { $scan_enable_net == "NULL" } {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# DFFHQN and SDFH both have only QN and invert alike, so the function is
# unchanged while SE is low. The falling-edge DFFLQN becomes SDFL.
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^DFF[HL]QNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

set swapped [dict create]
foreach inst $flops {
  set name [$inst getName]
  regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt
  set twin_name SDF${edge}x${drive}_ASAP7_75t_$vt
  set twin [$db findMaster $twin_name]
  if { $twin == "NULL" } {
    utl::error FLW 902 "Scan swap: no $twin_name for $name."
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  set output [[$scan_flop findITerm QN] getNet]
  if { $output == "NULL" } {
    set output [odb::dbNet_create $block ${name}_scan_qn]
    [$scan_flop findITerm QN] connect $output
  }
  # SI holds the flop's own output until scan_stitch.tcl connects the
  # chains. A tie would be one net of thousands of pins that global
  # placement pulls together.
  [$scan_flop findITerm SI] connect $output
  [$scan_flop findITerm SE] connect $scan_enable_net
  $scan_flop setDoNotTouch $dont_touch
  dict incr swapped $twin_name
}

# Sequential cells that no scan twin covers
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL)} $master] } {
    utl::warn FLW 903 "Scan swap: $master [$inst getName] has no scan twin."
    incr left
  }
}

foreach twin [lsort [dict keys $swapped]] {
  puts "Scan swap: [dict get $swapped $twin] x $twin"
}
puts "Scan swap: [llength $flops] flops swapped, $left sequential cells left unscanned"
