# Top static drop from the lanes' landings

source [file join [file dirname [info script]] .. flow platform.tcl]

proc fail {text} {
  puts "top_drop: FAIL $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

if {[catch {

  # Settings
  set def [setting TOP_DROP_DEF]
  set lane_lef [setting TOP_DROP_LANE_LEF]
  set lane_report [setting TOP_DROP_LANE_REPORT]
  set power_table [setting TOP_DROP_POWER]
  set limit [setting TOP_DROP_LIMIT_PCT 1.5]
  set results [setting TOP_DROP_RESULTS]
  set volts 0.7
  foreach path [list $def $lane_lef $lane_report $power_table] {
    if {![file readable $path]} { fail "missing file $path" }
  }
  file mkdir $results

  # Read the final top's layout
  # No Liberty or constraints are read. The solver adds the timer's own power estimate to any
  # power given by set_pdnsim_inst_power, so with them every top cell would be counted twice.
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs [list $lane_lef]] { read_lef $lef }
  read_def $def
  set block [ord::get_db_block]

  # Give every layer and cut the platform's resistance
  # setRC.tcl gives ohms per um at each layer's minimum width and ohms per cut. It names no M8 or
  # M9, which take M7's sheet resistance.
  set tech [ord::get_db_tech]
  set channel [open $rc_file]
  set sheet {}
  while {[gets $channel line] >= 0} {
    if {[regexp {set_layer_rc -layer (M\d) -resistance ([0-9.eE+-]+)} $line -> name value]} {
      set layer [$tech findLayer $name]
      dict set sheet $name [expr {$value * 1000.0 * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    } elseif {[regexp {set_layer_rc -via (V\d) -resistance ([0-9.eE+-]+)} $line -> name value]} {
      dict set sheet $name [expr {$value * 1000.0}]
    }
  }
  close $channel
  foreach {name from} {M8 M7 M9 M7 V7 V6 V8 V6} {
    if {![dict exists $sheet $name]} { dict set sheet $name [dict get $sheet $from] }
  }
  dict for {name value} $sheet {
    [$tech findLayer $name] setResistance $value
  }
  puts "top_drop: sheet resistances [join [lmap {name value} $sheet {format %s=%.3f $name $value}] {, }]"

  # Count the lane's landing pads
  set lane [[ord::get_db] findMaster pli_lane]
  if {$lane eq "NULL"} { fail "no pli_lane master in $lane_lef" }
  set pad_counts {}
  set pad_sizes {}
  foreach mterm [$lane getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M5"} {
          fail "lane pin [$mterm getName] has a shape on [[$box getTechLayer] getName], not M5"
        }
        lappend pad_sizes [list [$box getDX] [$box getDY]]
        incr shapes
      }
    }
    dict set pad_counts [$mterm getName] $shapes
    puts "top_drop: lane pin [$mterm getName] has $shapes shapes"
  }
  if {[lsort [dict keys $pad_counts]] ne {VDD VSS}} {
    fail "lane supply pins are [dict keys $pad_counts], not VDD and VSS"
  }

  # Read each lane's sign-off power
  set channel [open $lane_report]
  set report [read $channel]
  close $channel
  if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $report -> lane_mw]} {
    fail "no power_mw figure in $lane_report"
  }

  # Write a load master for each pad size
  # The solver puts an instance's current on one node of its own, so the lane's current is carried
  # by small loads on its pads instead. The masters are read from a LEF in the results folder
  # because the timer crashes on an instance of a master made in odb.
  set dbu [$tech getDbUnitsPerMicron]
  set load_lef $results/pad_loads.lef
  set channel [open $load_lef w]
  puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  set load_names {}
  foreach size [lsort -unique $pad_sizes] {
    lassign [lmap value $size {expr {$value / double($dbu)}}] width height
    set name [format "pad_load_%dx%d" {*}$size]
    dict set load_names $size $name
    puts $channel "MACRO $name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $width BY $height ;"
    foreach {pin use} {VDD POWER VSS GROUND} {
      puts $channel "  PIN $pin\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
      puts $channel "        RECT 0 0 $width $height ;\n    END\n  END $pin"
    }
    puts $channel "END $name\n"
  }
  puts $channel "END LIBRARY"
  close $channel
  read_lef $load_lef
  set load_masters [dict map {size name} $load_names {[ord::get_db] findMaster $name}]
  if {"NULL" in [dict values $load_masters]} { fail "$load_lef gave no load master" }

  # Place a load on every pad of every lane
  # A load joins only its pad's net and takes an even share of the lane's power, and the lane
  # instance is set to zero.
  set lanes 0
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $lane} continue
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { fail "the layout has no $net_name net" }
      set share [expr {$lane_mw / 1000.0 / [dict get $pad_counts $net_name]}]
      set index 0
      foreach shape [[$inst findITerm $net_name] getGeometries] {
        lassign $shape layer rect
        set master [dict get $load_masters [list [$rect dx] [$rect dy]]]
        set load [odb::dbInst_create $block $master "[$inst getName].pad_load_${net_name}_$index"]
        $load setLocation [$rect xMin] [$rect yMin]
        $load setPlacementStatus FIRM
        [$load findITerm $net_name] connect $net
        set_pdnsim_inst_power -inst [$load getName] -power $share
        dict set loads [$load getName] [list $net_name [$rect xCenter] [$rect yCenter]]
        incr index
      }
      if {$index != [dict get $pad_counts $net_name]} {
        fail "[$inst getName] shows $index $net_name shapes, not [dict get $pad_counts $net_name]"
      }
    }
    incr lanes
  }
  if {$lanes != 8} { fail "found $lanes lanes, not 8" }
  puts "top_drop: $lanes lanes at [format %.2f $lane_mw] mW each (lane sign-off), on [dict size $loads] pad loads"

  # Take the top's own cells at their sign-off power
  set channel [open $power_table]
  gets $channel header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "unexpected header in $power_table: $header"
  }
  set cells 0
  set total 0.0
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "unparsed line in $power_table: $line"
    }
    lassign $fields name master
    if {$master eq "pli_lane"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      # The database keeps the DEF's escaped brackets
      set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    }
    if {$inst eq "NULL"} { fail "$power_table names $name, which the layout does not hold" }
    set_pdnsim_inst_power -inst [$inst getName] -power [lindex $fields 5]
    set total [expr {$total + [lindex $fields 5]}]
    incr cells
  }
  close $channel
  if {$cells == 0} { fail "no cell power in $power_table" }
  puts "top_drop: $cells top cells at [format %.2f [expr {$total * 1000}]] mW (top sign-off's power table)"

  # Solve each rail from its supply pins
  # The solver also feeds the pins' small M1, M2 and M8 shapes on the die's left edge, which the
  # sign-off command leaves out, so cells within about 10 um of that edge read a little less drop.
  set worst 0.0
  foreach {net voltage} [list VDD $volts VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
  }
  foreach {net supply} [list VDD $volts VSS 0.0] {
    set voltages $results/$net.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net -voltage_file $voltages
    if {![file readable $voltages]} { fail "the solver wrote no $voltages" }

    # Take the worst pin and the worst landing from the solver's file
    set channel [open $voltages]
    gets $channel
    set drop -1.0
    set where ""
    set pins 0
    set landing_drop -1.0
    set landing_where ""
    set landed 0
    while {[gets $channel line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        fail "unparsed line in $voltages: $line"
      }
      lassign $fields name terminal layer x y voltage
      set here [expr {abs($supply - $voltage)}]
      if {[dict exists $loads $name]} {
        lassign [dict get $loads $name] pad_net pad_x pad_y
        if {$pad_net ne $net || abs($x * $dbu - $pad_x) > 1 || abs($y * $dbu - $pad_y) > 1} {
          fail "$voltages puts $name at ($x, $y) on $terminal, away from its $pad_net pad"
        }
        incr landed
        if {$here > $landing_drop} {
          set landing_drop $here
          set landing_where "$name ($x, $y)"
        }
        continue
      }
      incr pins
      if {$here > $drop} {
        set drop $here
        set where "$name ($x, $y)"
      }
    }
    close $channel
    if {$pins == 0} { fail "no pins in $voltages" }
    set expected [llength [lsearch -all -index 0 [dict values $loads] $net]]
    if {$landed != $expected} { fail "$voltages holds $landed of the $expected $net pad loads" }
    puts "top_drop: $net worst landing [format %.2f [expr {$landing_drop * 1000}]] mV at $landing_where, $landed pads"
    set percent [expr {100.0 * $drop / $volts}]
    puts "top_drop: $net worst drop [format %.2f [expr {$drop * 1000}]] mV, [format %.3f $percent]%, at $where, $pins pins"
    set worst [expr {max($worst, $percent)}]
  }

  # Add the lane's own drop, fed at the same landings
  if {![regexp {"ir_drop_pct":\s*([0-9.eE+-]+)} $report -> lane_drop]} {
    fail "no ir_drop_pct figure in $lane_report"
  }
  set total [expr {$worst + $lane_drop}]
  puts "top_drop: lane [format %.3f $lane_drop]% and top [format %.3f $worst]% add to [format %.3f $total]% of the 2% limit"
  if {$worst > $limit} {
    fail "worst drop [format %.3f $worst]% over the top's $limit%"
  }
  if {$total > 2.0} {
    fail "the levels' drops add to [format %.3f $total]%, over 2%"
  }
  puts "top_drop: PASS worst drop [format %.3f $worst]%, at most $limit%"

} message]} {
  puts "top_drop: FAIL $message"
  exit 1
}
