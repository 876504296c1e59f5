# ============================================================================
# clock_trunk.tcl : clk trunk along the strip and its taps
# ============================================================================

# The builder's own tree for clk zig-zags across the strip height at every
# level and matched the clock gates' branches with five delay buffers at its
# root (C8, R5). Here the top of the tree is drawn by hand: a buffer at the
# pin, a riser to the trunk, then a binary tree along x at one height, equal
# in wire at every level, down to one buffer per column. Each column buffer
# drives two register taps (south and north half) and gate taps, which clock
# the column's clock gates directly. The builder then makes the local
# trees below the register taps and the gates' own trees (RDOQ_CLOCK_NETS).

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set buffer [[ord::get_db] findMaster $::env(RDOQ_TRUNK_BUFFER)]
set clock  [[$block findBTerm clk] getNet]

set columns  $::env(RDOQ_TRUNK_COLUMNS)
set trunk_y  [expr {round($::env(RDOQ_TRUNK_Y) * $micron)}]
set split_y  [expr {([$core yMin] + [$core yMax]) / 2}]
set left     [$core xMin]
set width    [expr {double([$core xMax] - [$core xMin]) / $columns}]

proc trunk_buffer {name input x y} {
  upvar block block buffer buffer
  set inst [odb::dbInst_create $block $buffer $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x) - [$buffer getWidth] / 2}] [expr {round($y) - [$buffer getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $output
}

# ----------------------------------------------------------------------------
# Sinks by column
# ----------------------------------------------------------------------------

set registers [dict create]
set ::rdoq_trunk_gates {}
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] ok x y
  set column [expr {min($columns - 1, max(0, int(($x - $left) / $width)))}]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend ::rdoq_trunk_gates [$inst getName]
  } else {
    set half [expr {$y < $split_y ? "south" : "north"}]
    dict lappend registers "$column $half" $iterm
  }
}

# ----------------------------------------------------------------------------
# Root and riser
# ----------------------------------------------------------------------------

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
foreach iterm [$clock getITerms] {
  $iterm disconnect
}
set riser [trunk_buffer clk_trunk_root $clock $root_x [expr {[$core yMin] + 135}]]
set top   [trunk_buffer clk_trunk_0 $riser $root_x $trunk_y]

# ----------------------------------------------------------------------------
# Binary trunk along x
# ----------------------------------------------------------------------------

# Each level halves the span of columns it feeds. A segment longer than
# RDOQ_TRUNK_SEGMENT um gets a repeater at its middle.
set segment [expr {$::env(RDOQ_TRUNK_SEGMENT) * $micron}]
set level   [list [list 0 $columns $top $root_x]]
set depth   0
while {[llength $level] < $columns} {
  incr depth
  set next {}
  foreach node $level {
    lassign $node first last net x
    set middle [expr {($first + $last) / 2}]
    foreach {from to} [list $first $middle $middle $last] side {0 1} {
      set child_x [expr {$left + ($from + $to) * $width / 2.0}]
      set input $net
      if {abs($child_x - $x) > $segment} {
        set input [trunk_buffer "clk_trunk_${depth}_${from}_r" $net [expr {($x + $child_x) / 2}] $trunk_y]
      }
      lappend next [list $from $to [trunk_buffer "clk_trunk_${depth}_${from}" $input $child_x $trunk_y] $child_x]
    }
  }
  set level $next
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Register taps sit at the centroid of their registers
set ::rdoq_clock_nets {}
foreach node $level {
  lassign $node column last net x
  foreach half {south north} {
    if {![dict exists $registers "$column $half"]} {
      continue
    }
    set sinks [dict get $registers "$column $half"]
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok sink_x sink_y
      set sum_y [expr {$sum_y + $sink_y}]
    }
    set tap [trunk_buffer "clk_tap_${column}_$half" $net $x [expr {$sum_y / [llength $sinks]}]]
    foreach iterm $sinks {
      $iterm connect $tap
    }
    lappend ::rdoq_clock_nets [$tap getName]
  }
}

# ----------------------------------------------------------------------------
# Gate taps
# ----------------------------------------------------------------------------

# Each column's clock gates by half of the strip, in groups of at most
# RDOQ_TRUNK_GATES by height, each on a gate tap of its own at the group's
# centroid. Without the halves, one tap drove ten gates 86 um apart in
# height at up to 102 ps of slew at TT (trial C13). The builder moves
# the clock gates towards their registers (281 of 290 by more than 5 um in
# R8, up to 123 um), which left gate taps driving gates 100 to 140 um apart
# at up to 282 ps of slew at TT. cts_build.tcl therefore calls this again
# after the builder, which rebuilds the taps from where the gates then lie.
set ::rdoq_column_nets {}
foreach node $level {
  lassign $node column last net x
  dict set ::rdoq_column_nets $column $net
}

proc gate_taps {} {
  upvar #0 block block buffer buffer columns columns left left width width split_y split_y
  foreach inst [$block getInsts] {
    if {[regexp {^clk_tap_\d+_(south|north)_gates_\d+$} [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  set gates [dict create]
  foreach name $::rdoq_trunk_gates {
    set iterm [[$block findInst $name] findITerm CLK]
    lassign [$iterm getAvgXY] ok x y
    set column [expr {min($columns - 1, max(0, int(($x - $left) / $width)))}]
    set half [expr {$y < $split_y ? "south" : "north"}]
    dict lappend gates "$column $half" [list $y $x $iterm]
  }
  set taps 0
  set span 0
  dict for {key ranked} $gates {
    lassign $key column half
    set net [dict get $::rdoq_column_nets $column]
    set ranked [lsort -integer -index 0 $ranked]
    set groups [expr {int(ceil(double([llength $ranked]) / $::env(RDOQ_TRUNK_GATES)))}]
    set size [expr {int(ceil(double([llength $ranked]) / $groups))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $ranked [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member gate_y gate_x
        set sum_x [expr {$sum_x + $gate_x}]
        set sum_y [expr {$sum_y + $gate_y}]
      }
      set count [llength $members]
      set tap [trunk_buffer "clk_tap_${column}_${half}_gates_$group" $net \
        [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      foreach member $members {
        set iterm [lindex $member 2]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $tap
      }
      set span [expr {max($span, [lindex $members end 0] - [lindex $members 0 0])}]
      incr taps
    }
  }
  utl::report [format "Gate taps: %d, tallest group %.1f um" $taps [expr {double($span) / [$block getDbUnitsPerMicron]}]]
}

gate_taps

# Trees below the clock gates and for cfg_clk
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend ::rdoq_clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend ::rdoq_clock_nets [[[$block findBTerm cfg_clk] getNet] getName]
utl::report "Clock trunk: $columns columns, [llength $::rdoq_clock_nets] nets for the builder"
