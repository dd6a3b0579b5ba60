# ============================================================================
# scan_stitch.tcl    Scan chains stitched by placement
# ============================================================================

# Chains of each clock port, in the order of their scan_in pins
set chain_clocks {
  clk     {0 1 2 3 4 5 6}
  cfg_clk {7}
}
set scan_enable_port scan_en

set block [ord::get_db_block]

namespace eval scan {
  variable cells   {}
  variable sources {}
  variable resets  {}
}

# ----------------------------------------------------------------------------
# Liberty queries
# ----------------------------------------------------------------------------

# Facts about a master from its Liberty cell: the scan pins of its test
# cell, its clock pin and active edge, its asynchronous pins and whether it
# stores state. Cached, since every flop asks.
proc scan::cell {master} {
  variable cells
  set name [$master getName]
  if {[dict exists $cells $name]} {
    return [dict get $cells $name]
  }
  set info [dict create liberty NULL scan {} clock {} edge {} async {} flop 0 \
              sequential 0 buffer 0 inverter 0 block [$master isBlock]]
  set liberty [sta::find_liberty_cell $name]
  if {$liberty ne "NULL" && $liberty ne ""} {
    dict set info liberty  $liberty
    dict set info buffer   [$liberty is_buffer]
    dict set info inverter [$liberty is_inverter]
    foreach arcs [$liberty timing_arc_sets] {
      set role [$arcs role]
      if {$role eq "Reg Clk to Q"} {
        dict set info flop 1
        dict set info sequential 1
        dict set info clock [[$arcs from] name]
        dict set info edge  [[lindex [$arcs timing_arcs] 0] from_edge_name]
      } elseif {[string match "Latch*" $role]} {
        dict set info sequential 1
      } elseif {$role eq "Reg Set/Clr"} {
        dict lappend info async [[$arcs from] name]
      }
    }
    set test [$liberty test_cell]
    if {$test ne "NULL" && $test ne ""} {
      set ports [$test liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        set type [$port scan_signal_type]
        if {$type in {input enable output}} {
          dict set info scan $type [$port name]
        }
      }
      $ports finish
    }
  }
  dict set cells $name $info
  return $info
}

# Input pin through which a clock reaches the given output of a buffer,
# inverter or clock gate, and whether it inverts and gates
proc scan::clock_input {inst output} {
  set info [cell [$inst getMaster]]
  set liberty [dict get $info liberty]
  if {[dict get $info buffer] || [dict get $info inverter]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return [list $iterm [dict get $info inverter] 0]
      }
    }
  }
  if {$liberty ne "NULL" && ![dict get $info sequential]} {
    foreach arcs [$liberty timing_arc_sets] {
      if {[$arcs role] ne "combinational" || [[$arcs to] name] ne $output} {
        continue
      }
      set from [$arcs from]
      if {![sta::liberty_port_property $from is_clock]} {
        continue
      }
      set inverting 1
      foreach arc [$arcs timing_arcs] {
        if {[$arc from_edge_name] eq [$arc to_edge_name]} {
          set inverting 0
        }
      }
      return [list [$inst findITerm [$from name]] $inverting 1]
    }
  }
  utl::error FLW 920 "Clock passes through [$inst getName] ([[$inst getMaster] getName]),\
    which is no buffer, inverter or clock gate."
}

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc scan::driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan::inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Driven by a cell without inputs, such as a tie cell
proc scan::tied {net} {
  set driver [driver $net]
  if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
    return 0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

# Clock port, inversion and gating behind a clock net
proc scan::clock_source {net} {
  variable sources
  set id [$net getId]
  if {[dict exists $sources $id]} {
    return [dict get $sources $id]
  }
  set driver [driver $net]
  if {$driver eq "NULL"} {
    utl::error FLW 921 "Clock net [$net getName] has no driver."
  }
  if {[string match *dbBTerm $driver]} {
    set source [list [$driver getName] 0 0]
  } else {
    lassign [clock_input [$driver getInst] [[$driver getMTerm] getName]] input inverting gating
    if {[$input getNet] eq "NULL"} {
      utl::error FLW 922 "Clock input of [[$driver getInst] getName] is open."
    }
    lassign [clock_source [$input getNet]] port inverted gated
    set source [list $port [expr {$inverted ^ $inverting}] [expr {$gated || $gating}]]
  }
  dict set sources $id $source
  return $source
}

# Loads of a net, looking through buffers
proc scan::loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict get [cell [$inst getMaster]] buffer]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# Driver of a net, looking back through buffers and inverters
proc scan::source {net} {
  set driver [driver $net]
  while {$driver ne "NULL" && [string match *dbITerm $driver]} {
    set inst [$driver getInst]
    set info [cell [$inst getMaster]]
    if {![dict get $info buffer] && ![dict get $info inverter]} {
      break
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return NULL
    }
    set driver [driver $input]
  }
  return $driver
}

# An input port is taken as a reset when its logic cone reaches an
# asynchronous set or clear pin before any register.
proc scan::is_reset {bterm} {
  variable resets
  set name [$bterm getName]
  if {[dict exists $resets $name]} {
    return [dict get $resets $name]
  }
  set result  0
  set nets    [list [$bterm getNet]]
  set visited {}
  while {[llength $nets] && !$result} {
    set net  [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set info [cell [$inst getMaster]]
      if {[[$iterm getMTerm] getName] in [dict get $info async]} {
        set result 1
        break
      }
      if {[dict get $info sequential] || [dict get $info block] || [dict exists $visited $inst]} {
        continue
      }
      dict set visited $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  dict set resets $name $result
  return $result
}

# ----------------------------------------------------------------------------
# Placement order
# ----------------------------------------------------------------------------

proc scan::place {inst} {
  set box [$inst getBBox]
  return [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan::pin {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 926 "Port $name is missing."
  }
  lassign [$bterm getFirstPinLocation] placed x y
  if {!$placed} {
    set die [$block getDieArea]
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    set y [$die yMax]
  }
  return [list $bterm $x $y]
}

# Items are {name x y}. Bands of the given height are walked away from the
# start point, each in the direction opposite to the one before.
proc scan::serpentine {items band start_x start_y} {
  if {![llength $items]} {
    return {}
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set low   [tcl::mathfunc::min {*}$ys]
  set high  [tcl::mathfunc::max {*}$ys]
  set left  [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set downward [expr {abs($start_y - $high) < abs($start_y - $low)}]
  set eastward [expr {abs($start_x - $left) <= abs($start_x - $right)}]

  set bands {}
  foreach item $items {
    set y [lindex $item 2]
    set index [expr {$downward ? int(($high - $y) / $band) : int(($y - $low) / $band)}]
    dict lappend bands $index $item
  }
  set order {}
  foreach index [lsort -integer [dict keys $bands]] {
    set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -real -index 1 $direction [dict get $bands $index]]
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc scan::length {items start_x start_y} {
  set total 0
  foreach item $items {
    lassign $item name x y
    set total [expr {$total + abs($x - $start_x) + abs($y - $start_y)}]
    set start_x $x
    set start_y $y
  }
  return $total
}

# Serpentine with the band height that gives the shortest walk
proc scan::order {items start_x start_y row_height} {
  set best {}
  set best_length -1
  foreach rows {1 2 3 4 6 8 12 16 24} {
    set candidate [serpentine $items [expr {$rows * $row_height}] $start_x $start_y]
    set candidate_length [length $candidate $start_x $start_y]
    if {$best_length < 0 || $candidate_length < $best_length} {
      set best $candidate
      set best_length $candidate_length
    }
  }
  return $best
}

# Walk that ends near the finish point. When the start lies on the finish
# side of the items, the walk goes out over the half nearer the start and
# comes back over the other half, so no chain ends on a long leg.
proc scan::round_trip {items start_x start_y finish_y row_height} {
  if {[llength $items] < 2} {
    return $items
  }
  set ys   [lmap item $items {lindex $item 2}]
  set low  [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set middle [expr {($low + $high) / 2.0}]
  if {($start_y > $middle) != ($finish_y > $middle)} {
    return [order $items $start_x $start_y $row_height]
  }
  set sorted [lsort -real -index 1 $items]
  set half   [expr {[llength $sorted] / 2}]
  set west   [lrange $sorted 0 [expr {$half - 1}]]
  set east   [lrange $sorted $half end]
  set west_x [lindex [lindex $west end] 1]
  if {abs($start_x - $west_x) <= abs($start_x - [lindex [lindex $east 0] 1])} {
    set outward $west
    set back    $east
  } else {
    set outward $east
    set back    $west
  }
  set outward [order $outward $start_x $start_y $row_height]
  lassign [lindex $outward end] name end_x end_y
  return [concat $outward [order $back $end_x $end_y $row_height]]
}

# Cut items sorted west to east into groups of the given total weights
proc scan::cut {items weights targets} {
  set groups  {}
  set group   {}
  set index   0
  set filled  0
  set target  [lindex $targets 0]
  foreach item $items {
    lappend group $item
    incr filled [dict get $weights [lindex $item 0]]
    if {$filled >= $target && $index < [llength $targets] - 1} {
      lappend groups $group
      set group {}
      incr index
      incr target [lindex $targets $index]
    }
  }
  lappend groups $group
  while {[llength $groups] < [llength $targets]} {
    lappend groups {}
  }
  return $groups
}

proc scan::share {total count} {
  set shares {}
  for {set i 0} {$i < $count} {incr i} {
    lappend shares [expr {$total / $count + ($i < $total % $count)}]
  }
  return $shares
}

# ----------------------------------------------------------------------------
# Scan flops and their clocks
# ----------------------------------------------------------------------------

set flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set info [scan::cell [$inst getMaster]]
  if {![dict get $info flop] || [dict get $info block]} {
    continue
  }
  if {[dict size [dict get $info scan]] != 3 || [dict get $info clock] eq ""} {
    incr plain_flops
    if {$plain_flops <= 10} {
      puts "Scan: [$inst getName] ([[$inst getMaster] getName]) has no scan input"
    }
    continue
  }
  lappend flops $inst
}
if {$plain_flops} {
  utl::error FLW 923 "$plain_flops registers are not scan flops, so full scan is not possible."
}

set flop_clock [dict create]
set flop_edge  [dict create]
set gated_count [dict create]
foreach inst $flops {
  set info [scan::cell [$inst getMaster]]
  set net [[$inst findITerm [dict get $info clock]] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 924 "Clock pin of [$inst getName] is open."
  }
  lassign [scan::clock_source $net] port inverted gated
  if {![dict exists $chain_clocks $port]} {
    utl::error FLW 925 "[$inst getName] is clocked from $port, which has no scan chain."
  }
  set falling [expr {([dict get $info edge] eq "fall") ^ $inverted}]
  dict set flop_clock $inst $port
  dict set flop_edge  $inst [expr {$falling ? "fall" : "rise"}]
  dict incr gated_count "$port [dict get $flop_edge $inst] $gated"
}
foreach key [lsort [dict keys $gated_count]] {
  lassign $key port edge gated
  puts [format "Scan: %-8s %-4s %-8s %6d flops" $port $edge [expr {$gated ? "gated" : "free"}] \
          [dict get $gated_count $key]]
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A first stage samples a register of another clock or a reset port, and
# its output goes to the data input of one register on its own clock and
# edge. It is stitched just ahead of that register, so its output never
# becomes a chain's scan_out or another register's scan input.
set next_stage [dict create]
foreach inst $flops {
  set info [scan::cell [$inst getMaster]]
  set data [[$inst findITerm D] getNet]
  set out  [[$inst findITerm [dict get $info scan output]] getNet]
  if {$data eq "NULL" || $out eq "NULL"} {
    continue
  }
  set loads [scan::loads $out]
  if {[llength $loads] != 1 || ![string match *dbITerm [lindex $loads 0]]} {
    continue
  }
  set load [lindex $loads 0]
  set other [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $flop_clock $other]
      || [dict get $flop_clock $other] ne [dict get $flop_clock $inst]
      || [dict get $flop_edge $other] ne [dict get $flop_edge $inst]} {
    continue
  }
  set origin [scan::source $data]
  if {$origin eq "NULL"} {
    continue
  }
  if {[string match *dbBTerm $origin]} {
    set foreign [scan::is_reset $origin]
  } else {
    set driver [$origin getInst]
    set foreign [expr {[dict exists $flop_clock $driver]
                       && [dict get $flop_clock $driver] ne [dict get $flop_clock $inst]}]
  }
  if {$foreign} {
    dict set next_stage $inst $other
    puts "Scan: first stage [$inst getName] goes ahead of [$other getName]"
  }
}

# ----------------------------------------------------------------------------
# Units and partition
# ----------------------------------------------------------------------------

# A unit is a register together with the first stages that feed it, and
# stands at that register's place.
set unit_members [dict create]
foreach inst $flops {
  if {[dict exists $next_stage $inst]} {
    continue
  }
  set members [list $inst]
  set stage $inst
  while {1} {
    set previous {}
    dict for {first second} $next_stage {
      if {$second eq $stage} {
        set previous $first
        break
      }
    }
    if {$previous eq ""} {
      break
    }
    set members [linsert $members 0 $previous]
    set stage $previous
  }
  dict set unit_members $inst $members
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set chains [dict create]
dict for {port chain_list} $chain_clocks {
  set falling_units  {}
  set rising_units   {}
  set weights        [dict create]
  set falling_weight 0
  set total_weight   0
  dict for {inst members} $unit_members {
    if {[dict get $flop_clock $inst] ne $port} {
      continue
    }
    dict set weights $inst [llength $members]
    incr total_weight [llength $members]
    if {[dict get $flop_edge $inst] eq "fall"} {
      lappend falling_units [scan::place $inst]
      incr falling_weight [llength $members]
    } else {
      lappend rising_units [scan::place $inst]
    }
  }

  # Balanced lengths, with the falling flops spread as evenly
  set count          [llength $chain_list]
  set chain_lengths  [scan::share $total_weight $count]
  set falling_shares [scan::share $falling_weight $count]
  set rising_shares  [lmap length $chain_lengths share $falling_shares {expr {$length - $share}}]

  # Slabs west to east go to the chains in the order of their scan_in pins
  set pin_order [lsort -integer -index 1 [lmap chain $chain_list {
    list $chain [lindex [scan::pin $block "scan_in\[$chain\]"] 1]
  }]]
  set falling_groups [scan::cut [lsort -real -index 1 $falling_units] $weights $falling_shares]
  set rising_groups  [scan::cut [lsort -real -index 1 $rising_units]  $weights $rising_shares]

  set slab 0
  foreach entry $pin_order {
    set chain [lindex $entry 0]
    lassign [scan::pin $block "scan_in\[$chain\]"] bterm start_x start_y
    set falling [scan::order [lindex $falling_groups $slab] $start_x $start_y $row_height]
    if {[llength $falling]} {
      lassign [lindex $falling end] name start_x start_y
    }
    lassign [scan::pin $block "scan_out\[$chain\]"] out_bterm finish_x finish_y
    set rising [scan::round_trip [lindex $rising_groups $slab] $start_x $start_y $finish_y $row_height]
    set members {}
    foreach unit [concat $falling $rising] {
      lappend members {*}[dict get $unit_members [lindex $unit 0]]
    }
    dict set chains $chain [dict create clock $port members $members]
    incr slab
  }
}

# ----------------------------------------------------------------------------
# Chain order checks
# ----------------------------------------------------------------------------

# Falling-edge flops lead each chain, so no chain needs a lockup latch.
dict for {chain chain_info} $chains {
  set members [dict get $chain_info members]
  set seen_rise 0
  foreach inst $members {
    if {[dict get $flop_edge $inst] eq "rise"} {
      set seen_rise 1
    } elseif {$seen_rise} {
      utl::error FLW 927 "Chain $chain has falling-edge [$inst getName] after a rising-edge flop."
    }
  }
  if {![llength $members]} {
    utl::error FLW 928 "Chain $chain is empty."
  }
  if {[dict exists $next_stage [lindex $members end]]} {
    utl::error FLW 929 "Chain $chain would end on first stage [[lindex $members end] getName]."
  }
}
set stitched [tcl::mathop::+ {*}[lmap {chain chain_info} $chains {llength [dict get $chain_info members]}]]
if {$stitched != [llength $flops]} {
  utl::error FLW 930 "Chains hold $stitched of [llength $flops] scan flops."
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Connected straight to the port net, or past a lone port buffer. The
# resizer builds the tree when it repairs fanout.
set enable_bterm [$block findBTerm $scan_enable_port]
if {$enable_bterm eq "NULL" || [$enable_bterm getNet] eq "NULL"} {
  utl::error FLW 931 "Port $scan_enable_port is missing or open."
}
set enable_net [$enable_bterm getNet]
set enable_loads [scan::inputs $enable_net]
if {[llength $enable_loads] == 1 && [dict get [scan::cell [[lindex $enable_loads 0] getInst]] buffer]} {
  foreach iterm [[[lindex $enable_loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      set enable_net [$iterm getNet]
    }
  }
}

# Tie cells left without loads are removed at the end.
set freed_nets {}

foreach inst $flops {
  set info [scan::cell [$inst getMaster]]
  foreach type {input enable} {
    set iterm [$inst findITerm [dict get $info scan $type]]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      if {![scan::tied $net]} {
        utl::error FLW 932 "[$inst getName]/[[$iterm getMTerm] getName] is already on net [$net getName]."
      }
      $iterm disconnect
      lappend freed_nets $net
    }
  }
  [$inst findITerm [dict get $info scan enable]] connect $enable_net
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The RTL reads no scan_in port, so the flow's port buffering, which runs
# before this script, left them bare. Each gets its own buffer at the
# port's edge of the core, as every other port has.
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
if {$port_buffer_master eq "NULL"} {
  utl::error FLW 934 "Buffer sg13g2_buf_2 is missing from the libraries."
}
set core [$block getCoreArea]

proc scan::port_buffer {block master bterm name core} {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $port_net
  }
  set loads [scan::inputs $port_net]
  if {[llength $loads]} {
    utl::error FLW 935 "Port [$bterm getName] already has [llength $loads] loads."
  }
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $port_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lassign [$bterm getFirstPinLocation] placed x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

dict for {chain chain_info} $chains {
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set previous [scan::port_buffer $block $port_buffer_master $in_bterm \
                  "scan_in_buffer_$chain" $core]

  set index 0
  foreach inst [dict get $chain_info members] {
    set info [scan::cell [$inst getMaster]]
    [$inst findITerm [dict get $info scan input]] connect $previous
    set out [$inst findITerm [dict get $info scan output]]
    if {[$out getNet] eq "NULL"} {
      $out connect [odb::dbNet_create $block "scan_chain_${chain}_$index"]
    }
    set previous [$out getNet]
    incr index
  }

  # scan_out keeps the buffer that held it low in the RTL, now fed from the
  # last flop. Without one the port joins that flop's net.
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_bterm getNet]
  set driver [expr {$out_net eq "NULL" ? "NULL" : [scan::driver $out_net]}]
  if {$driver ne "NULL" && [string match *dbITerm $driver]
      && [dict get [scan::cell [[$driver getInst] getMaster]] buffer]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        if {[$iterm getNet] ne "NULL"} {
          lappend freed_nets [$iterm getNet]
          $iterm disconnect
        }
        $iterm connect $previous
      }
    }
  } elseif {$out_net eq "NULL" || [scan::tied $out_net]} {
    if {$out_net ne "NULL"} {
      lappend freed_nets $out_net
    }
    $out_bterm disconnect
    $out_bterm connect $previous
  } else {
    utl::error FLW 933 "scan_out\[$chain\] is driven by logic, not by a tie cell."
  }
}

# ----------------------------------------------------------------------------
# Unused tie cells
# ----------------------------------------------------------------------------

# Freed nets are taken in the order of their ids. A sort of the handles
# follows their addresses, which move with the size of the environment,
# and the order of removal decides which ids the resizer's cells reuse.
set freed_by_id [dict create]
foreach net $freed_nets {
  dict set freed_by_id [$net getId] $net
}

set removed_ties 0
foreach id [lsort -integer [dict keys $freed_by_id]] {
  set net [dict get $freed_by_id $id]
  if {[llength [$net getBTerms]]} {
    continue
  }
  if {![scan::tied $net] || [llength [scan::inputs $net]]} {
    continue
  }
  odb::dbInst_destroy [[scan::driver $net] getInst]
  odb::dbNet_destroy $net
  incr removed_ties
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The chain order goes beside the flow's netlists, where the shift
# simulation looks for it.
set report_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE)
                       : [file join $::env(RESULTS_DIR) scan_chains.txt]}]
set dbu    [$block getDbUnitsPerMicron]
set report [open $report_file w]
puts $report "# chain clock edge instance"
puts [format "Scan: %-5s %-8s %7s %7s %7s %10s" chain clock flops falling rising "wire (um)"]
dict for {chain chain_info} $chains {
  set members [dict get $chain_info members]
  lassign [scan::pin $block "scan_in\[$chain\]"] bterm x y
  set points [lmap inst $members {scan::place $inst}]
  lappend points [scan::pin $block "scan_out\[$chain\]"]
  set wire [expr {[scan::length $points $x $y] / double($dbu)}]
  set falling 0
  foreach inst $members {
    set edge [dict get $flop_edge $inst]
    if {$edge eq "fall"} {
      incr falling
    }
    puts $report "$chain [dict get $chain_info clock] $edge [$inst getName]"
  }
  puts [format "Scan: %-5d %-8s %7d %7d %7d %10.0f" $chain [dict get $chain_info clock] \
          [llength $members] $falling [expr {[llength $members] - $falling}] $wire]
}
close $report
puts "Scan: [llength $flops] flops on [dict size $chains] chains,\
  [dict size $next_stage] first stages placed ahead of their second, no lockup latch,\
  $removed_ties tie cells removed, order in $report_file"
