source [file join [file dirname [info script]] eco_libs.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(ECO_BASE)/6_final.odb
source $::env(ECO_RC)
if {![llength $::env(DONT_USE_CELLS)]} {
  utl::error FLW 989 "no DONT_USE_CELLS given, which would free every cell of the libraries"
}
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set results $::env(ECO_RESULTS)

# routing layers as the base layout left them in the database
foreach {name index} [list MIN_ROUTING_LAYER [$block getMinRoutingLayer] MAX_ROUTING_LAYER [$block getMaxRoutingLayer] \
    MIN_CLK_ROUTING_LAYER [$block getMinLayerForClock]] {
  set ::env($name) [[$tech findRoutingLayer $index] getName]
}
source $::env(PLATFORM_DIR)/fastroute.tcl

# The base's wires as sign-off extracts them, at both corners. The port budgets count from
# the tree, so they go in ahead of the constraints, and again after them for the port loads.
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

# Clock trees, registers and macros are frozen, and so are the clock nets.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
}
set_dont_touch [all_registers]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Sizing keeps to cells no larger than the one in place, so that a resized cell
# fits where it stands and no start cell has to move.
set_opt_config -limit_sizing_area 1.0

remove_fillers
global_route -start_incremental

# transition
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)

# Repair passes by long routed nets that cross a block, where no buffer can stand. The
# router reads them well within the limit, but sign-off's extraction puts the coupling of
# a neighbour at their far end. Each data net still over the limit less the margin gets
# twice the spacing, which takes that coupling off.
set widened {}
foreach pin [slew_violators $::env(ECO_SLEW_MARGIN)] {
  set iterm [$block findITerm $pin]
  set net [expr {$iterm eq "NULL" ? [[$block findBTerm $pin] getNet] : [$iterm getNet]}]
  dict set widened [$net getName] $net
}
if {[dict size $widened]} {
  if {[$block findNonDefaultRule ECO_SPACED] eq "NULL"} {
    create_ndr -name ECO_SPACED -spacing *2
  }
  foreach name [dict keys $widened] {
    assign_ndr -ndr ECO_SPACED -net $name
  }
}
utl::info FLW 998 "[dict size $widened] nets within the margin of their transition limit take double spacing"

# hold at both corners, with the hold cells freed as in the base layout
set hold_cells [get_lib_cells */HB*xp67_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_size_down -verbose {*}$::env(ECO_HOLD_OPTIONS)
set_dont_use $hold_cells

# setup, only where the repairs above cost it
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}$::env(ECO_SETUP_OPTIONS)
}
report_figures "repaired"

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists start_master($name)] && \
      $start_master($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
set touched $widened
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
