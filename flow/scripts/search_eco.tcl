source [file join [file dirname [info script]] eco_libs.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(ECO_BASE)/6_final.odb
source $::env(ECO_RC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set results $::env(ECO_RESULTS)

foreach {name index} [list MIN_ROUTING_LAYER [$block getMinRoutingLayer] MAX_ROUTING_LAYER [$block getMaxRoutingLayer] \
    MIN_CLK_ROUTING_LAYER [$block getMinLayerForClock]] {
  set ::env($name) [[$tech findRoutingLayer $index] getName]
}
source $::env(PLATFORM_DIR)/fastroute.tcl

set ::clock_tree_built 1
read_parasitics $::env(ECO_BASE)/extracted.spef
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_parasitics $::env(ECO_BASE)/extracted.spef
report_figures "base"

# start of the change, fill aside
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set start_master([$inst getName]) [[$inst getMaster] getName]
  set start_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  set start_pins([$net getName]) [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

source $::env(ECO_POINTS)

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "no instance $name in the base"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 981 "no net $name in the base"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[[find_inst $inst] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 982 "$inst/$pin is not connected"
  }
  return $net
}

# centre of the instances on a set of nets, the new cell's own pins aside
proc centre {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# of several nets that carry one signal, the one whose driver lies nearest a point
proc nearest_net {names point} {
  lassign $point x y
  set best ""
  foreach name $names {
    set net [find_net $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 983 "none of $names has a driver"
  }
  return $best
}

# a new cell beside the instance it serves, its output on a new net
proc add_cell {master_name name inputs anchor} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 984 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  $inst setLocation {*}[[find_inst $anchor] getLocation]
  $inst setPlacementStatus PLACED
  return $output
}

proc move_pin {inst pin net} {
  set iterm [[find_inst $inst] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

remove_fillers
global_route -start_incremental

# Automatic allocation integrates over at least 2^7 errors: each length bit below the top
# one becomes K | (!MANUAL & !K[3]). The term is formed beside the registers and sent once.
set force [add_cell AND2x2_ASAP7_75t_R search_length_force [list \
  A [pin_net {u_lane_regs.manual$_DFFE_PP_} QN] B [pin_net {u_lane_regs.integ_log2[3]$_DFFE_PP_} QN]] \
  {u_lane_regs.integ_log2[3]$_DFFE_PP_}]
foreach bit {0 1 2} {
  lassign $search_point(length_gate_$bit) gate pin
  set length [add_cell OR2x2_ASAP7_75t_R search_length_$bit [list A $force B [pin_net $gate $pin]] $gate]
  move_pin $gate $pin $length
}

# The walk's flag is set at the apply where 1.0 set it at the total, and a window that
# integrates with a length under 7 clears it. Its OA331 input gate keeps the walk on its
# second group and takes q = reset | (long & (apply | flag)) on the first group and the
# last input, and p = reset | (apply & long) on the total's pin of the second group, where
# long = average_shift >= 7 | !integrating is formed beside the correlator and sent once.
# The walk's path through the gate is unchanged.
set source {u_correlator.average_shift[3]$_DFFE_PP_}
set source_point [centre [list [pin_net $source QN]]]
set shift_long [add_cell AO31x2_ASAP7_75t_R search_shift_long [list \
  A1 [nearest_net $search_point(average_shift_0) $source_point] \
  A2 [nearest_net $search_point(average_shift_1) $source_point] \
  A3 [nearest_net $search_point(average_shift_2) $source_point] \
  B [nearest_net $search_point(average_shift_3) $source_point]] $source]
set long [add_cell OR2x4_ASAP7_75t_R search_long [list A $shift_long \
  B [nearest_net $search_point(integrating_n) $source_point]] $source]

set gate $search_point(walking_gate)
set gate_point [centre [list [pin_net $gate Y]]]
set p [add_cell AO21x1_ASAP7_75t_R search_walk_set [list A1 [nearest_net $search_point(apply) $gate_point] \
  A2 $long B [nearest_net $search_point(reset) $gate_point]] $gate]
set q [add_cell AO21x1_ASAP7_75t_R search_walk_keep [list A1 $long A2 [pin_net $gate A2] B $p] $gate]
foreach pin {A1 A2 A3 C1} {
  move_pin $gate $pin $q
}
move_pin $gate B1 $p

# new cells legalized into free sites; no other cell moves
set locked {}
foreach inst [$block getInsts] {
  if {[info exists start_master([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_figures "edited"
# what changed
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_master($name)]} {
    lappend added $inst
  } else {
    if {$start_master($name) ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
    if {$start_place($name) ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $inst
    }
  }
}
set removed 0
foreach name [array names start_master] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
utl::info FLW 992 "[llength $added] cells added, [llength $resized] resized, [llength $moved] moved, $removed removed"

# Wires go on every net whose pins changed or moved or that was spaced, and the router redoes them.
set touched {}
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![info exists start_pins($name)] || \
      $start_pins($name) ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} {
    dict set touched $name $net
  }
}
set clock_nets 0
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$clock_nets} {
  utl::error FLW 993 "$clock_nets clock nets were touched by the repair"
}
utl::info FLW 994 "[dict size $touched] nets to route again"

global_route -end_incremental
set route_args [list -output_drc $results/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]

# A route on a routed database can stop on a pin without access (DRT-1231) on nets that
# were not touched. The signal wires then go as well, and the route runs again on the guides.
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  utl::warn FLW 995 "the route stopped on DRT-1231, so every signal wire is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}
if {[file exists $results/reports/eco_route_drc.rpt] && [file size $results/reports/eco_route_drc.rpt] > 0} {
  utl::error FLW 996 "the route left violations, listed in $results/reports/eco_route_drc.rpt"
}

# fill with the spacer cells of the loaded libraries, as the base layout did
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
filler_placement $spacers
global_connect
check_placement -verbose

# the revision
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![llength [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1} }]]} {
      lappend physical [$master getName]
    }
  }
}
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $physical $results/6_final.v
