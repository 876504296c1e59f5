# ============================================================================
# gate_balance.tcl : delay ahead of early clock gates
# ============================================================================
#
# The tree builder balances each clock gate's branch on its own, and the
# branches behind the gates end up to 60 ps before the registers on free
# branches (clock arrival report on the tree of run C6). For each gate whose
# registers' mean latency at the slow corner lies more than
# RDOQ_GATE_BALANCE_TOLERANCE ps before the free registers' mean, a chain of
# buffers is put ahead of the gate's clock pin, sized by the measured delay
# of one buffer. A gate whose branch is late is reported and left alone:
# delay can only be added. Two passes; the second mends what the first's
# estimate of the buffer delay missed. Sourced in cts.tcl once the SDC has
# been read on the built tree, before timing repair.

namespace eval ::gate_balance {
  variable cell BUFx2_ASAP7_75t_R
  variable tolerance [expr {[info exists ::env(RDOQ_GATE_BALANCE_TOLERANCE)] ? $::env(RDOQ_GATE_BALANCE_TOLERANCE) : 10.0}]
  variable most 8
  variable count 0

  # The clock gate whose output clocks this register clock pin, through the
  # tree's buffers and inverters; empty for a register on a free branch.
  proc gate_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { return "" }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { return "" }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
      set iterm NULL
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} { set iterm $candidate; break }
      }
      if {$iterm eq "NULL"} { return "" }
    }
    utl::error FLW 921 "clock path of [[$iterm getInst] getName] deeper than 64 cells"
  }

  # {free mean} and {gate {mean count}} of register latencies at the slow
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
    if {![llength $free]} { utl::error FLW 925 "no register on a free branch of clk" }
    set means [dict create]
    dict for {gate times} $gated {
      dict set means $gate [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
    }
    return [list [expr {[tcl::mathop::+ {*}$free] / [llength $free]}] $means]
  }

  proc insert {gate n} {
    variable cell
    variable count
    set block [ord::get_db_block]
    set iterm [$block findITerm "$gate/CLK"]
    if {$iterm eq "NULL"} { utl::error FLW 926 "no clock pin on $gate" }
    lassign [$iterm getAvgXY] ok x y
    set load [get_pins "$gate/CLK"]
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

  proc run {} {
    variable tolerance
    variable most
    variable cell
    # One buffer's delay, first estimate at the slow corner; the second pass
    # corrects it
    set step 16.0
    for {set pass 1} {$pass <= 2} {incr pass} {
      lassign [measure] target means
      utl::report [format "Gate balance pass %d: free registers' mean %.1f ps, %d gates" $pass $target [dict size $means]]
      set added 0
      set late 0
      dict for {gate entry} $means {
        lassign $entry mean n
        set early [expr {$target - $mean}]
        if {$early < -$tolerance} {
          incr late
          if {$pass == 1} {
            utl::report [format "  late   %-40s %3d registers, mean %.1f ps (%+.1f)" $gate $n $mean [expr {-$early}]]
          }
          continue
        }
        if {$early <= $tolerance} continue
        set buffers [expr {min($most, max(1, int(round($early / $step))))}]
        utl::report [format "  early  %-40s %3d registers, mean %.1f ps (-%.1f): %d x %s" $gate $n $mean $early $buffers $cell]
        insert $gate $buffers
        incr added $buffers
      }
      utl::report "Gate balance pass $pass: $added buffers added, $late gates late"
      if {!$added} break
      estimate_parasitics -placement
    }
    lassign [measure] target means
    set worst_early 0.0
    set worst_late 0.0
    dict for {gate entry} $means {
      set off [expr {[lindex $entry 0] - $target}]
      set worst_early [expr {min($worst_early, $off)}]
      set worst_late [expr {max($worst_late, $off)}]
    }
    utl::report [format "Gate balance result: branch means from %+.1f to %+.1f ps of the free mean %.1f ps" \
      $worst_early $worst_late $target]
  }
}

::gate_balance::run
