# Lane placement

source [file join [file dirname [info script]] setup.tcl]

# Read the floorplan
read_timing_views slow
read_db $results/floorplan.odb
read_constraints $sdc $mode
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Find the capture registers and their macros
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_units [expr {round($row_height * $units)}]
set site_units [expr {round($site_width * $units)}]
set halo_units [expr {round($macro_halo * $units)}]
set captures {}
set macros {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([^.]+)\.rdata_q\[([0-9]+)\]} $name -> wrapper bit]} {
    dict set captures $wrapper $bit $inst
  } elseif {[regexp {^([^.]+)\.u_macro$} $name -> wrapper]} {
    dict set macros $wrapper $inst
  }
}

# Hold each wrapper's capture registers in bands beside its read pins
# A band takes eight registers and the hold muxes in front of them, level with their pins and just
# outside the macro's halo. Left free, the skip table's registers follow their loads into the
# walker, up to 81 um from the pins. The placer keeps other cells out of the bands, so they are
# released after global placement, as the top's spine is.
set capture_regions {}
foreach wrapper $capture_wrappers {
  set macro [dict get $macros $wrapper]
  set box [$macro getBBox]
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin_box [$iterm getBBox]
    if {[$pin_box xMax] != [$box xMax]} {
      error "place: read pin [[$iterm getMTerm] getName] of $wrapper is not on the macro's east edge"
    }
    regexp {\[([0-9]+)\]} [[$iterm getMTerm] getName] -> bit
    lappend pins [list $bit [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  }
  set pins [lsort -integer -index 1 $pins]
  set count [llength $pins]
  if {$count != [dict size [dict get $captures $wrapper]]} {
    error "place: $wrapper has $count read pins and [dict size [dict get $captures $wrapper]] capture registers"
  }

  # Cut the pin edge into bands at row boundaries
  set pitch [expr {[lindex $pins 1 1] - [lindex $pins 0 1]}]
  set left [expr {[$box xMax] + $halo_units}]
  for {set first 0} {$first < $count} {incr first $capture_band_bits} {
    set last [expr {min($first + $capture_band_bits, $count) - 1}]
    set low [expr {$first == 0 ? [lindex $pins 0 1] - $pitch / 2 : ([lindex $pins $first-1 1] + [lindex $pins $first 1]) / 2}]
    set high [expr {$last == $count - 1 ? [lindex $pins end 1] + $pitch / 2 : ([lindex $pins $last 1] + [lindex $pins $last+1 1]) / 2}]
    set low [expr {round(double($low) / $row_units) * $row_units}]
    set high [expr {round(double($high) / $row_units) * $row_units}]

    # Gather the band's registers and the cells that drive their D pins
    set members {}
    set area 0
    foreach pin [lrange $pins $first $last] {
      set flop [dict get $captures $wrapper [lindex $pin 0]]
      lappend members $flop
      set net [[$flop findITerm D] getNet]
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set master [[$driver getInst] getMaster]
        if {![$master isBlock] && ![$master isSequential]} {
          lappend members [$driver getInst]
        }
      }
    }
    foreach member $members {
      set master [$member getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }

    # Size the band for its cells
    set width [expr {ceil($area / ($high - $low) / $capture_fill / $site_units) * $site_units}]
    set region [odb::dbRegion_create $block "${wrapper}_capture_$first"]
    odb::dbBox_create $region $left $low [expr {$left + int($width)}] $high
    $region setRegionType INCLUSIVE
    foreach member $members {
      $region addInst $member
    }
    lappend capture_regions $region
  }
  puts "place: $count capture registers of $wrapper held beside its read pins, [format %.3f [expr {$width / $units}]] um wide"
}

# First global placement
global_placement -timing_driven -density $place_density

# Release the capture bands
foreach region $capture_regions {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

# Stitch the chains by location
stitch_scan_chains $scan_chains $scan_longest $scan_band

# Buffer the ports and repair slew and load
# scan_en is held by case analysis in every mode and still fans out to every flop, so its
# net is repaired too (-case_ports).
estimate_parasitics -placement
buffer_ports
repair_design -case_ports

# Legalize and connect the new cells' supplies
detailed_placement
global_connect
check_placement -verbose -report_file_name $reports/placed.placement.rpt

# Report timing and limits
estimate_parasitics -placement
report_stage $reports placed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed.limits.rpt

# Stop on unconstrained endpoints, illegal macros and open supplies
set faults 0
incr faults [check_constraints $reports placed]
incr faults [check_macros]
incr faults [check_supplies $reports placed]

write_stage $results $block_name.placed
write_verilog $results/$block_name.placed.v
if {$faults} {
  error "place: $faults faults, see above"
}
puts "place: checks passed"
