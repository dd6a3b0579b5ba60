# ============================================================================
# eco_route.tcl    The patch's nets routed with every other wire held
# ============================================================================

# A scratch session on the patched database as DEF. Every net that keeps
# its wires becomes a special net whose shapes are special wires, so the
# global and detailed routers see them as fixed and route only the nets
# without wires: the patch's new nets and the nets whose pins it changed.
# The detailed router moves the wires of any regular net near the new
# ones, wire type FIXED or not, so holding them as special wires is the way
# to keep them. flow/eco_splice.py takes the routed nets and any new
# antenna diodes from this session's DEF into the patched DEF.
#
# A held wire can stand in the way of a new one, where the detailed router
# cannot finish without moving it. If violations remain after a bounded
# number of its iterations, the held nets that they name are added to the
# list of released nets, which lose their wires and are routed with the
# patch's in the next session; this session then ends without a DEF, and
# mk/release_1_1.mk starts the next one (at most three in all).
#
# Inputs:  ECO_ROUTE_DEF (patched DEF), ECO_ROUTE_RECTS (the held nets'
#          patches, from flow/eco_splice.py rects), ECO_ROUTE_RELEASE (the
#          released nets, one a line; created empty if missing),
#          ECO_ROUTE_GUIDES (global routing guides of the patched database),
#          ECO_ROUTE_OUT (DEF out)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Held nets as special wires
# ----------------------------------------------------------------------------

# Patches (RECT in DEF) are not shapes of the wire's paths, so they come
# from the DEF text: net, layer, and the box in database units.
set patches [dict create]
set in [open $::env(ECO_ROUTE_RECTS)]
while {[gets $in line] >= 0} {
  lassign [split $line "\t"] name layer x1 y1 x2 y2
  dict lappend patches $name [list $layer $x1 $y1 $x2 $y2]
}
close $in

set released [dict create]
if {[file exists $::env(ECO_ROUTE_RELEASE)]} {
  set in [open $::env(ECO_ROUTE_RELEASE)]
  while {[gets $in line] >= 0} {
    if {$line ne ""} {
      dict set released $line 1
    }
  }
  close $in
}

set held 0
set boxes 0
set open_nets 0
set itr  [odb::dbWirePathItr]
set path [odb::dbWirePath]
set part [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [dict exists $released [$net getName]]} {
    odb::dbWire_destroy $wire
    dict unset patches [$net getName]
    set wire NULL
  }
  if {$wire eq "NULL"} {
    incr open_nets
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $part]} {
      set shape [odb::dbWirePathShape_shape_get $part]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bbox [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$bbox xMin]}] \
          [expr {[$shape yMin] - [$bbox yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr boxes
    }
    dict unset patches [$net getName]
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
if {[dict size $patches]} {
  utl::error FLW 953 "ECO: patches of [dict size $patches] nets that are not held, first [lindex [dict keys $patches] 0]"
}
puts "ECO route: $held nets held as $boxes special shapes, $open_nets nets to route,\
      [dict size $released] of them released"

# ----------------------------------------------------------------------------
# Routing and antennas
# ----------------------------------------------------------------------------

# The guides of the patched database's global routing, which routed the
# patch's nets around the usage of every other net; the released nets keep
# the guides of their first routing.
read_guides $::env(ECO_ROUTE_GUIDES)

set reports $::env(REPORTS_DIR)
set drc_report [file join $reports eco_1_1_route_drc.rpt]
set route_args [list -output_drc $drc_report -droute_end_iter 16 -verbose 1]

# Violations left by the detailed router, and the held nets that they name
proc eco_violations {block report} {
  set count 0
  set nets [dict create]
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      # Names keep their backslashes, so the line is split, not read as a list.
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          set net [$block findNet [string range $source 4 end]]
          if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] 1
          }
        }
      }
    }
  }
  close $in
  return [list $count [dict keys $nets]]
}
proc eco_route_clean {block route_args report} {
  file delete $report
  detailed_route {*}$route_args
  if {![file exists $report]} {
    utl::error FLW 954 "ECO: the detailed router wrote no report $report"
  }
  lassign [eco_violations $block $report] count nets
  if {$count == 0} {
    return
  }
  if {![llength $nets]} {
    utl::error FLW 955 "ECO: $count routing violations remain, and no held net is among them"
  }
  file copy -force $report [file rootname $report]_[llength [glob -nocomplain [file rootname $report]_*]].rpt
  set out [open $::env(ECO_ROUTE_RELEASE) a]
  foreach name $nets {
    puts $out $name
  }
  close $out
  puts "ECO route: $count violations remain; [llength $nets] held nets released for the next session: $nets"
  exit 3
}
eco_route_clean $block $route_args $drc_report

# Diodes go into free space; every other cell stays where it is.
# Antenna repair needs the global router's own routing of the nets that
# are not held.
# The repair works to 90% of the cumulative limits, and the last check
# to the kit's own (flow/diodes.tcl).
source [file join [file dirname [info script]] diodes.tcl]
diodes::tighten
set round 0
if {[check_antennas]} {
  source $::env(FASTROUTE_TCL)
  global_route -verbose
}
while {[check_antennas] && $round < 3} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
  repair_antennas
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus [dict get $before [$inst getName]]
    }
  }
  eco_route_clean $block $route_args $drc_report
  incr round
}
diodes::restore
if {[check_antennas -report_file [file join $reports eco_1_1_antennas.log]]} {
  utl::error FLW 952 "Antenna violations remain after the ECO."
}

write_def $::env(ECO_ROUTE_OUT)
