# ============================================================================
# gate_balance.tcl : clock branches to the registers' mean latency
# ============================================================================
#
# A branch is the set of registers below one clock gate, or below one
# register tap of the clk trunk (clock_trunk.tcl) for registers on no gate.
# Gated branches end up later than the free registers beside them, by the
# gate's delay and its own tree, and register taps differ by the depth of
# their local trees. For each branch whose mean latency at the slow corner
# lies more than RDOQ_GATE_BALANCE_TOLERANCE ps before the mean of all
# registers, a chain of buffers is put ahead of its head's clock pin, sized by
# the delay of one buffer. A branch late by as much has its head moved one
# buffer up the tree, and the move is undone if it leaves the branch further
# from the mean; a buffer left without a load is removed. Three passes: each
# later one sizes the chains by the shift that the pass before measured and
# mends its overshoot. Sourced in cts.tcl once the SDC has been read on the
# built tree, before timing repair.

# The latency of each register's active edge comes from sign-off's
# mean-arrival helper, which the SDC sources too
if {![namespace exists ::clock_arrival]} {
  source /opt/signoff/sdc.tcl
}

namespace eval ::gate_balance {
  variable cell BUFx2_ASAP7_75t_R
  variable tolerance [expr {[info exists ::env(RDOQ_GATE_BALANCE_TOLERANCE)] ? $::env(RDOQ_GATE_BALANCE_TOLERANCE) : 10.0}]
  variable most 8
  variable reach [expr {[info exists ::env(RDOQ_GATE_BALANCE_REACH)] ? $::env(RDOQ_GATE_BALANCE_REACH) : 40.0}]
  variable count 0

  # Clock input of a branch head: a clock gate or a register tap
  proc clock_pin {head} {
    return [expr {[string match clk_tap_* $head] ? "A" : "CLK"}]
  }

  # The clock gate or register tap above this register clock pin, through
  # the tree's buffers and inverters; empty for a register on neither.
  proc gate_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { return "" }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { return "" }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
      if {[regexp {^clk_tap_\d+_(south|north)$} [$inst getName]]} { return [$inst getName] }
      set iterm NULL
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} { set iterm $candidate; break }
      }
      if {$iterm eq "NULL"} { return "" }
    }
    utl::error FLW 921 "clock path of [[$iterm getInst] getName] deeper than 64 cells"
  }

  # {mean of all registers} and {head {mean count}} of register latencies at the slow
  # corner for clock clk, in ps.
  proc measure {} {
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all clk]} { utl::error FLW 922 "no register latency for clk" }
    set free {}
    set gated [dict create]
    dict for {pin corners} [dict get $all clk] {
      if {![dict exists $corners slow]} { utl::error FLW 923 "no slow-corner latency at [get_full_name $pin]" }
      set time [sta::time_sta_ui [dict get $corners slow]]
      lassign [sta::sta_to_db_pin $pin] iterm
      if {$iterm eq "" || $iterm eq "NULL"} { utl::error FLW 924 "[get_full_name $pin] not in the database" }
      set gate [gate_of $iterm]
      if {$gate eq ""} { lappend free $time } else { dict lappend gated $gate $time }
    }
    set means [dict create]
    set all $free
    dict for {gate times} $gated {
      dict set means $gate [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
      lappend all {*}$times
    }
    if {![llength $all]} { utl::error FLW 925 "no register latency for clk" }
    return [list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $means]
  }

  proc insert {gate n} {
    variable cell
    variable count
    set block [ord::get_db_block]
    set iterm [$block findITerm "$gate/[clock_pin $gate]"]
    if {$iterm eq "NULL"} { utl::error FLW 926 "no clock pin on $gate" }
    lassign [$iterm getAvgXY] ok x y
    set load [get_pins "$gate/[clock_pin $gate]"]
    set dbu [$block getDbUnitsPerMicron]
    for {set i 0} {$i < $n} {incr i} {
      incr count
      set name gbal_$count
      # The buffer joins the gate's module and gets a number after its name;
      # insert_buffer returns it as a timing-graph instance
      set inst [insert_buffer -buffer_cell $cell -load_pins $load \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name gbal_net_$count]
      if {$inst eq "" || $inst eq "NULL"} { utl::error FLW 927 "buffer $name not inserted ahead of $gate" }
      set load [get_pins "[get_full_name $inst]/A"]
      if {![llength $load]} { utl::error FLW 928 "input of [get_full_name $inst] not found" }
    }
  }

  # Takes the gate's clock pin one buffer up the tree: it joins the net at
  # the input of the buffer that drives it. Returns {old_net buffer} or an
  # empty list where the driver is no buffer (an inverter, a gate, a port).
  proc bypass {gate} {
    set block [ord::get_db_block]
    set iterm [$block findITerm "$gate/[clock_pin $gate]"]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} { return {} }
    set input NULL
    foreach candidate [$buffer getITerms] {
      if {[$candidate isInputSignal]} { set input $candidate; break }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return {} }
    # A gate is not hung on a net whose driver lies further away than
    # RDOQ_GATE_BALANCE_REACH um: in R7 moves onto the trunk left gates'
    # clock pins 130 to 210 um from their driver, at 400 to 500 ps of slew
    set upper [[$input getNet] getFirstOutput]
    if {$upper eq "NULL"} { return {} }
    variable reach
    lassign [$iterm getAvgXY] ok gx gy
    lassign [[$upper getInst] getLocation] ux uy
    if {abs($gx - $ux) + abs($gy - $uy) > $reach * [$block getDbUnitsPerMicron]} { return {} }
    $iterm disconnect
    $iterm connect [$input getNet]
    return [list [$net getName] [$buffer getName]]
  }

  # A buffer whose output net has no load left is removed with that net
  proc prune {net_name buffer_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set buffer [$block findInst $buffer_name]
    # Two gates on one buffer: the first prune has removed it
    if {$net eq "NULL" || $buffer eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return 0 }
    }
    if {[llength [$net getBTerms]]} { return 0 }
    # The tree builder marks its buffers and nets do-not-touch
    $buffer setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    return 1
  }

  proc run {} {
    variable tolerance
    variable most
    variable cell
    # One buffer's delay at the slow corner, first estimate; later passes
    # use the shift that the earlier pass measured
    set step 16.0
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= 3} {incr pass} {
      lassign [measure] target means
      utl::report [format "Gate balance pass %d: register mean %.1f ps, %d branches" $pass $target [dict size $means]]
      set added 0
      set moved {}
      set grown {}
      # Chains first: insert_buffer keeps the parasitics estimate, which the
      # pin moves below leave stale until the next estimate_parasitics
      set late {}
      dict for {gate entry} $means {
        lassign $entry mean n
        set early [expr {$target - $mean}]
        if {$early < -$tolerance} {
          dict set late $gate $entry
          continue
        }
        if {$early <= $tolerance} continue
        set buffers [expr {min($most, max(1, int(round($early / $step))))}]
        utl::report [format "  early  %-40s %3d registers, mean %.1f ps (-%.1f): %d x %s" $gate $n $mean $early $buffers $cell]
        insert $gate $buffers
        dict set grown $gate [list $mean $buffers]
        incr added $buffers
      }
      dict for {gate entry} $late {
        lassign $entry mean n
        set off [expr {$mean - $target}]
        set undo [bypass $gate]
        if {[llength $undo]} {
          dict set moved $gate [concat $undo [list $off]]
          utl::report [format "  late   %-40s %3d registers, mean %.1f ps (%+.1f): clock pin one buffer up" $gate $n $mean $off]
        } else {
          utl::report [format "  late   %-40s %3d registers, mean %.1f ps (%+.1f): no buffer above within reach, left" $gate $n $mean $off]
        }
      }
      utl::report "Gate balance pass $pass: $added buffers added, [dict size $moved] clock pins moved up"
      if {!$added && ![dict size $moved]} break
      estimate_parasitics -placement

      # A move that left the branch further from the mean is undone; a
      # buffer left without a load is removed
      lassign [measure] target after
      set undone 0
      set pruned 0
      set kept {}
      dict for {gate entry} $moved {
        lassign $entry net buffer late
        set now [expr {[lindex [dict get $after $gate] 0] - $target}]
        if {abs($now) >= $late} {
          set iterm [$block findITerm "$gate/[clock_pin $gate]"]
          $iterm disconnect
          $iterm connect [$block findNet $net]
          incr undone
        } else {
          lappend kept $net $buffer
        }
      }
      foreach {net buffer} $kept {
        incr pruned [prune $net $buffer]
      }
      set shifts {}
      dict for {gate entry} $grown {
        lassign $entry before buffers
        lappend shifts [expr {([lindex [dict get $after $gate] 0] - $before) / $buffers}]
      }
      if {[llength $shifts]} {
        set step [expr {max(4.0, [tcl::mathop::+ {*}$shifts] / [llength $shifts])}]
      }
      utl::report [format "Gate balance pass %d: %d moves undone, %d buffers removed, %.1f ps a buffer" \
        $pass $undone $pruned $step]
      if {$undone || $pruned} {
        estimate_parasitics -placement
      }
    }
    lassign [measure] target means
    set worst_early 0.0
    set worst_late 0.0
    set outside 0
    dict for {gate entry} $means {
      set off [expr {[lindex $entry 0] - $target}]
      set worst_early [expr {min($worst_early, $off)}]
      set worst_late [expr {max($worst_late, $off)}]
      if {abs($off) > $tolerance} { incr outside }
    }
    utl::report [format "Gate balance result: branch means from %+.1f to %+.1f ps of the register mean %.1f ps, %d branches outside %.0f ps" \
      $worst_early $worst_late $target $outside $tolerance]
  }
}

::gate_balance::run
