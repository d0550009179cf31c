# ROUTED ECO
# Inputs from the flow: ROUTED_ECO_SOURCE, ROUTED_ECO_SDC and ROUTED_ECO_SPEF
# in the results folder, the SPEF extracted in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTED_ECO_SOURCE) $::env(ROUTED_ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set top_level [expr { $::env(DESIGN_NAME) == "cpr" }]

# Nets that repair changes are estimated from their placement, the rest
# keep the extracted wires read over the estimate.
estimate_parasitics -placement
set eco_spef $::env(RESULTS_DIR)/$::env(ROUTED_ECO_SPEF)
set eco_spef_extracted 1
source $::env(FLOW_SCRIPTS)/eco_parasitics.tcl

if { $top_level } {
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  source $::env(FLOW_SCRIPTS)/cpr_eco_constraints.tcl
}

report_eco "before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CONNECTIVITY BEFORE REPAIR
# A net is routed again when its pins change: a new, resized or moved cell
# on it, or a pin taken off or put on it by buffering or cloning. Pin
# swapping is left out, since it changes a net's pins without a sign on
# the cell.
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    dict set connections [$net getName] [net_pins $net]
  }
}

# REPAIR
# Registers keep their masters, so that the clock trees and their leaf
# slews stay as built. The register clocks' hold paths are cut at the top,
# as in the ECO before detailed routing (cpr_eco.tcl): with both corners
# loaded their fast latency takes the slow corner's delay up to the gate.
if { $top_level } {
  set register_clocks [get_clocks {reg_clk reg_clk_out}]
  set_false_path -hold -from $register_clocks
  set_false_path -hold -to $register_clocks
}
set register_masters {DFF* SDF* DHL* DLL* ICG*}
set_dont_use $register_masters
source $::env(FLOW_SCRIPTS)/eco_ndr.tcl
ndr_take_off
repair_design -verbose
repair_timing -setup -setup_margin $::env(ROUTED_ECO_SETUP_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ROUTED_ECO_HOLD_MARGIN) -setup_margin 0 -skip_pin_swap -verbose
ndr_put_back
unset_dont_use $register_masters
set_dont_use $::env(DONT_USE_CELLS)
if { $top_level } {
  unset_path_exceptions -hold -from $register_clocks
  unset_path_exceptions -hold -to $register_clocks
}
report_eco "after repair, before routing"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# LEGALIZATION
source $::env(FLOW_SCRIPTS)/eco_legalize.tcl
legalize_changed [dict map {name cell} $cells { lindex $cell 0 }]

# STALE WIRES
# A changed net keeps its old wire, which the detailed router would take as
# done, so it is taken out.
set changed_cells 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells $name] &&
       [dict get $cells $name] == [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} &&
       (![dict exists $connections [$net getName]] ||
        [dict get $connections [$net getName]] != [net_pins $net]) } {
    dict set changed_nets [$net getName] $net
  }
}
set stripped 0
dict for {name net} $changed_nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
utl::info FLW 1001 "Routed ECO: $changed_cells cells new, resized or moved; [dict size $changed_nets] nets to route again, $stripped of them stripped of their wires."

# GLOBAL ROUTING
# New guides for every net, from the level's own settings. The incremental
# global route fails on a routed database: FastRoute finds no segment at a
# resized cell's pin (GRT-0703) and CUGR stops on a segmentation fault in
# its congestion update.
if { $top_level } {
  source $::env(FLOW_SCRIPTS)/cpr_global_route.tcl
} else {
  source $::env(FLOW_SCRIPTS)/tributary_global_route.tcl
}
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_routed_eco.rpt

# GUIDES
# Only the changed nets keep their guides. With guides on every net, track
# assignment takes every net and the router's first pass costs as much as a
# whole detailed route (run 24r: 25 GB and 40% of the pass in 16 minutes
# before the machine ran out of memory). A net that the router rips up
# and cannot route again without guides gets its guides back for another
# round.
set unchanged_guides [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $changed_nets [$net getName]] } {
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    dict set unchanged_guides [$net getName] $guides
    $net clearGuides
  }
}

# DETAILED ROUTING
# Run whole, the router rips up every net of its tiles in its first pass
# and so routes the whole block again. Here it runs one pass at a time: one
# in its incremental mode (ripup mode 3), which routes the stripped nets and
# moves only what they run into, then passes in its rule-repair mode (0)
# until no violation is left. The arguments are the tile size in gcells,
# its offset, the maze iterations, the costs of a violation, a marker and a
# fixed shape, the marker decay, the ripup mode and whether the guides bind.
proc unrouted_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] == "NULL" &&
         [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend nets $net
    }
  }
  return $nets
}

set round 0
set passes 0
set unrouted {}
while { 1 } {
  incr round
  detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/5_6_routed_eco_drc.rpt -verbose 1
  drt::step_dr 7 0 3 8 0 64 0.95 3 true
  incr passes
  set offsets {-2 -5 0 -3 -1 -6 -4}
  set repair 0
  while { [drt::detailed_route_num_drvs] > 0 && $repair < $::env(ROUTED_ECO_DR_PASSES) } {
    set offset [lindex $offsets [expr { $repair % [llength $offsets] }]]
    set follow [expr { $repair < 3 ? "true" : "false" }]
    drt::step_dr 7 $offset 8 16 [expr { 32 * min($repair + 1, 4) }] 128 0.9 0 $follow
    incr repair
    incr passes
  }
  set violations [drt::detailed_route_num_drvs]
  drt::step_end
  set unrouted [unrouted_nets]
  utl::info FLW 1002 "Routed ECO round $round: $violations routing violations after $passes passes, [llength $unrouted] nets without a wire."
  if { $unrouted == {} || $round == 3 } {
    break
  }
  foreach net $unrouted {
    if { [dict exists $unchanged_guides [$net getName]] } {
      foreach guide [dict get $unchanged_guides [$net getName]] {
        lassign $guide layer via_layer box congested
        odb::dbGuide_create $net $layer $via_layer $box $congested
      }
    }
  }
}
if { $violations > 0 } {
  error "Routed ECO: $violations routing violations remain after $passes passes."
}
if { ![design_is_routed -verbose] } {
  error "Routed ECO: the design has unrouted nets."
}

write_db $::env(RESULTS_DIR)/5_6_routed_eco.odb
