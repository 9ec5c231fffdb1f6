# Scan insertion on the database

# Swap plain flops for their scan twins
# The kit's scan flop SDFHxN has the pins of DFFHQNxN (CLK, D, QN) plus SE and SI, so each flop is
# rebuilt under its own name on the same nets. SI stays open until the chains are stitched.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "swap_scan_flops: no SDFHx${drive}_ASAP7_75t_$vt"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}__plain"
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# Net of a port, made if the port has none
proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Net of an output pin, made if the pin drives nothing
proc scan_output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch chains by location
# Flops are ordered in a serpentine over bands of rows and cut into equal runs, so each chain
# keeps to one part of the block. The scan outputs lose their tie cells.
proc stitch_scan_chains {chains longest band_height} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set band [expr {round($band_height * $units)}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {([$box yMin] + [$box yMax]) / 2 / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  if {$count == 0} {
    error "stitch_scan_chains: no scan flops"
  }
  set length [expr {($count + $chains - 1) / $chains}]
  if {$length > $longest} {
    error "stitch_scan_chains: $count flops need chains of $length, over $longest"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [scan_port_net $block "scan_in\[$chain\]"]
    for {set index $first} {$index <= $last} {incr index} {
      set inst [lindex $flops $index 2]
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $block $inst QN]
    }

    # Move the scan output from its tie cell to the chain
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "stitch_scan_chains: no port scan_out\[$chain\]"
    }
    set tie_net [$bterm getNet]
    if {$tie_net ne "NULL"} {
      $bterm disconnect
      scan_drop_tie $tie_net
    }
    $bterm connect $previous
    puts "scan: chain $chain holds [expr {$last - $first + 1}] flops"
  }
  return $count
}

# Remove a tie cell that drives nothing any more
proc scan_drop_tie {net} {
  if {[llength [$net getBTerms]]} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} return
  foreach tie $ties {
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}
