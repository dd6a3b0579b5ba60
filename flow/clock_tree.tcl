# ============================================================================
# clock_tree.tcl    Clock root, trunk and tree builder settings
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Band and chain channel
# ----------------------------------------------------------------------------

set band_low  [$core yMin]
set band_high [$core yMax]
set macros    {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } elseif {[$box yMax] == [$core yMax]} {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set channel_y [expr {($band_low + $band_high) / 2}]

set clock_port [$block findBTerm clk]
lassign [$clock_port getFirstPinLocation] placed clock_x
if {!$placed} {
  utl::error FLW 940 "Port clk has no placed pin."
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks an SRAM
# well ahead of its pin registers. The SRAM clock pins leave the net here
# and join the leaves of their falling-edge registers after the tree.
set ::clock_tree_macro_pins {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
      continue
    }
    lappend ::clock_tree_macro_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "Clock: [llength $::clock_tree_macro_pins] SRAM clock pins set aside"

# ----------------------------------------------------------------------------
# Root and trunk
# ----------------------------------------------------------------------------

# The root stands at the top of the band below the clock pin, and the
# trunk buffer halfway down in the chain channel.
set root_y  [expr {($band_high - 20 * $dbu) / double($dbu)}]
set trunk_y [expr {$channel_y / double($dbu)}]
set trunk_x [expr {$clock_x / double($dbu)}]

# insert_buffer appends a number to the names that it is given, so the
# buffer and its output net are renamed. A Verilog net and an instance may
# not share a name. The buffers stay movable, since the SRAM pin registers
# are fixed nearby, and the legalizer puts them on the nearest free sites.
proc trunk_buffer {net name x y} {
  set inst [sta::sta_to_db_inst [insert_buffer -net $net -buffer_cell sg13g2_buf_16 \
    -location [list $x $y] -buffer_name ${name}_buf -net_name $name]]
  $inst rename ${name}_buf
  set output [[$inst findITerm X] getNet]
  $output rename $name
  return $output
}

trunk_buffer clk clk_root $trunk_x $root_y
set trunk_net [trunk_buffer clk_root clk_trunk $trunk_x $trunk_y]

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------

# Every gated clock net needs a tree of its own, since the builder works
# only on the nets it is given. cfg_clk gets a small tree from its port.
set tree_nets [list [$trunk_net getName] cfg_clk]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend tree_nets [$gated getName]
  }
}

# The arguments of CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE are repeated,
# since CTS_ARGS replaces them. The tree builder splits the net names at
# spaces and would keep the braces of a Tcl list. It also skips a net whose
# driver is one of its own buffers (CTS-0105), so the trunk's buf_16 stays
# out of its list. Trees without non-default rules avoid a crash of
# repair_timing after the tree (ODB-0445).
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -repair_clock_nets -apply_ndr none]
puts "Clock: root and trunk at x [format %.2f $trunk_x], y [format %.2f $root_y] and\
  [format %.2f $trunk_y], [llength $tree_nets] nets for the tree builder"
