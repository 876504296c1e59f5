# ============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf after the tree
# ============================================================================

# Chains stitched by location before the tree link flops on different leaf
# nets, whose arrivals differ by up to 100 ps, and the shift paths then
# needed hold buffers at over 13,000 scan inputs. Each chain keeps its flops
# and its first and last flop. Its inner flops are taken in windows of 40 um
# along the chain, and inside a window sorted by clock arrival, latest first,
# so that a shift path launched on one leaf captures on the same leaf or an
# earlier one.
set block [ord::get_db_block]
set window [expr {round(40 * [$block getDbUnitsPerMicron])}]

# Scan inputs reached from a net, through buffers
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDFH} $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^BUF} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Clock arrival at a leaf net at the slow corner, from a flop on it
proc leaf_arrival {leaf} {
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins "[$inst getName]/D"]
    set path [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
    if {$path ne ""} {
      return [sta::time_sta_ui [$path target_clk_delay]]
    }
  }
  return ""
}

set arrivals {}
set total_moved 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    utl::error FLW 921 "No port scan_in\[$chain\]"
  }

  # Chain as stitched
  set flops {}
  set loads [scan_loads [$port getNet]]
  while {[llength $loads] == 1} {
    set flop [lindex $loads 0]
    lappend flops $flop
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  if {[llength $loads] > 1} {
    utl::error FLW 922 "Chain $chain forks after [llength $flops] flops"
  }
  if {[llength $flops] < 3} {
    utl::error FLW 923 "Chain $chain has only [llength $flops] flops"
  }

  # Inner flops by window, latest clock first
  set first [lindex $flops 0]
  set last  [lindex $flops end]
  set keyed {}
  foreach flop [lrange $flops 1 end-1] {
    set leaf [[$flop findITerm CLK] getNet]
    set id [$leaf getId]
    if {![dict exists $arrivals $id]} {
      dict set arrivals $id [leaf_arrival $leaf]
    }
    set arrival [dict get $arrivals $id]
    if {$arrival eq ""} {
      set arrival 0.0
    }
    lassign [$flop getLocation] x y
    lappend keyed [list [expr {$x / $window}] [expr {-$arrival}] $x $flop]
  }
  set ordered [lmap entry [lsort -command {apply {{a b} {
    foreach index {0 1 2} {
      set order [expr {[lindex $a $index] < [lindex $b $index] ? -1 : ([lindex $a $index] > [lindex $b $index] ? 1 : 0)}]
      if {$order != 0} { return $order }
    }
    return 0
  }}} $keyed] {lindex $entry 3}]

  # Restitch
  set previous $first
  foreach flop [concat $ordered [list $last]] {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$previous findITerm QN] getNet]
    set previous $flop
  }
  utl::report "Scan chain $chain reordered: [llength $flops] flops"
}

# Buffers left with no load
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
}
utl::report "Buffers removed after the reorder: $removed"
