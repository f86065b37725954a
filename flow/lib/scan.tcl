# Scan insertion by odb: flop swap before the floorplan, chain stitching after global placement

# Replace every DFFHQNx<n> by its scan twin SDFHx<n> of the same Vt, with SE on the scan enable.
# The swap destroys and recreates the instance under its own name, because swapMaster refuses a
# master with more pins.
proc scan_swap_flops {} {
  global scan_enable_port
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  # Reset synchronizers keep their asynchronous flops, which have no scan twin and stay out of chains
  set masters [lmap inst [$block getInsts] {[$inst getMaster] getName}]
  set kept [llength [lsearch -all -regexp $masters {^DFFASRHQN}]]
  set left [expr {[llength [lsearch -all -regexp $masters {^DFF}]] - $kept}]
  if {$left} { error "$left flops have no scan twin" }
  puts "scan: $swapped flops swapped to scan flops, $kept reset synchronizer flops kept"
  return $swapped
}

# Net on a flop's QN, made if the flop drives nothing yet
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_[$inst getName]]
    $iterm connect $net
  }
  return $net
}

# Stitch the scan flops into scan_chains chains by location. Chain k takes the k-th vertical band of
# the core with an equal share of flops, and runs up and down strips of about strip_width, an even
# number of them, so that it starts and ends at the south edge near its ports. SDFH has QN only, so
# every chain inverts at each flop.
proc scan_stitch_chains {{strip_width 10.0}} {
  global scan_chains
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]
  if {$total < $scan_chains} { error "scan: $total scan flops for $scan_chains chains" }

  set lengths {}
  for {set k 0} {$k < $scan_chains} {incr k} {
    set band [lrange $flops [expr {$k * $total / $scan_chains}] [expr {($k + 1) * $total / $scan_chains - 1}]]
    set width [expr {[lindex $band end 1] - [lindex $band 0 1]}]
    set strips [expr {2 * max(1, int(ceil($width / (2 * $strip_width))))}]
    set order {}
    set count [llength $band]
    for {set s 0} {$s < $strips} {incr s} {
      set strip [lrange $band [expr {$s * $count / $strips}] [expr {($s + 1) * $count / $strips - 1}]]
      set direction [expr {$s % 2 ? "-decreasing" : "-increasing"}]
      lappend order {*}[lsort -real $direction -index 2 $strip]
    }

    # scan_in[k], SI of each flop from the QN before it, scan_out[k]
    set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $inst]
    }
    scan_drive_port "scan_out\[$k\]" $previous
    lappend lengths [llength $order]
  }
  puts "scan: chains of $lengths flops"
  return $lengths
}

# Move an output port from its tie cell onto a chain's last net, and drop the tie cell if it then
# drives nothing
proc scan_drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]]} return
  set loads 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads} return
  foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $old
}
