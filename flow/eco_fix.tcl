# ============================================================================
# eco_fix.tcl : clock-leaf and setup-driver ECO on the routed database
# ============================================================================
#
# The eco-fix stage runs it on the threshold-voltage ECO's database
# (ECO_FIX_DB, 5_4_eco.odb) and writes ECO_FIX_OUT.odb, which
# eco_fix_route.tcl routes. Its edits are named for run R14's database:
# each names the cell or pin that it changes and the net that cell or pin
# must be on before it, and the script stops if any of them is not so,
# since on another layout the same names would mean other cells.
#
#   clock  move a clock pin from one leaf net of a tree to another leaf of
#          the same tree (same gate or tap above it), or hang a leaf buffer
#          on another branch of its own tree; no clock gate or register
#          changes clock
#   buffer put a buffer on a data net beside its driver, driving the loads
#          named, where the driver is the largest of its cell on a long wire
#
# The edited nets lose their wires and get a new global route, with the new
# and moved cells only placed again (every other cell is locked). Before the
# detailed route the edits are timed on global-route estimates for the
# edited nets and on the ECO's extraction for every other net.

utl::set_metrics_stage "eco_fix__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RDOQ_FLOW_DIR)/eco_common.tcl
eco_load $::env(ECO_FIX_DB)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RDOQ_FLOW_DIR)/repair_cells.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set spef $::env(RESULTS_DIR)/5_5_eco_after.spef

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Names are the database's: brackets and a slash inside a name are escaped.
set clock_edits {
  {{clkbuf_4_4__f_u_coef_in\/write_clk} A
   {clknet_3_2_0_u_coef_in\/write_clk} {clknet_3_3_0_u_coef_in\/write_clk}}
  {{u_coef_in/bank_write_data\[2\]$_DFF_P_} CLK
   {clknet_4_5__leaf_u_coef_in\/write_clk} {clknet_4_4__leaf_u_coef_in\/write_clk}}
  {{u_coef_in/bank_write_data\[10\]$_DFF_P_} CLK
   {clknet_4_5__leaf_u_coef_in\/write_clk} {clknet_4_4__leaf_u_coef_in\/write_clk}}
  {{u_out/lvl_data\[74\]$_DFFE_PP_} CLK
   {clknet_leaf_5_clk_tap_10_north_net} {clknet_leaf_3_clk_tap_10_north_net}}
  {{u_out/lvl_data\[77\]$_DFFE_PP_} CLK
   {clknet_leaf_5_clk_tap_10_north_net} {clknet_leaf_3_clk_tap_10_north_net}}
  {{u_out/lvl_data\[76\]$_DFFE_PP_} CLK
   {clknet_leaf_5_clk_tap_10_north_net} {clknet_leaf_3_clk_tap_10_north_net}}
  {{u_out/lvl_data\[42\]$_DFFE_PP_} CLK
   {clknet_leaf_5_clk_tap_10_north_net} {clknet_leaf_3_clk_tap_10_north_net}}
}

# Driver pin, the loads that the buffer takes over (all, or a list of
# instance and pin), buffer cell. A buffer that takes all loads stands beside
# the driver, one that takes named loads beside the first of them.
set buffer_edits {
  {{g_engine\[0\].u_engine/_36694_} Y all BUFx6f_ASAP7_75t_SL}
  {{g_engine\[0\].u_engine/_56360_} Y all BUFx6f_ASAP7_75t_SL}
  {{g_engine\[0\].u_engine/_37148_} Y all BUFx6f_ASAP7_75t_SL}
  {{u_out/lvl_data\[46\]$_DFFE_PP_} QN {{{u_settle/g_levels\[127\]$_DFFE_PP_} SI}} BUFx2_ASAP7_75t_R}
}

# Setup (SS) and hold (FF) slack in ps that the hold-buffer trimming keeps
set trim_setup [expr {double($::env(RDOQ_ECO_FIX_TRIM_SETUP))}]
set trim_hold  [expr {double($::env(RDOQ_ECO_FIX_TRIM_HOLD))}]

# Registers whose clock arrival is reported before and after
set watched_registers {
  {u_coef_in/bank_write_data\[2\]$_DFF_P_} {u_coef_in/bank_write_data\[0\]$_DFF_P_}
  {u_coef_in/start_qp\[0\]$_DFFE_PP_} {u_coef_in/bank_write_data\[30\]$_DFF_P_}
  {u_out/lvl_data\[74\]$_DFFE_PP_} {u_out/lvl_data\[40\]$_DFFE_PP_}
}
set watched_endpoints {
  {g_engine[0].u_engine/d_chosen[129]$_DFFE_PP_/D}
  {g_engine[0].u_engine/d_chosen[128]$_DFFE_PP_/D}
  {g_engine[0].u_engine/g_decide_side[1].g_decide_slot[0].g_state[1].lower$_SDFFCE_PP0P_/D}
}

proc fix_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "ECO fix: no instance $name in this layout"
  }
  return $inst
}

proc fix_iterm {inst_name pin} {
  set iterm [[fix_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 941 "ECO fix: $inst_name has no pin $pin"
  }
  return $iterm
}

proc fix_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 942 "ECO fix: no net $name in this layout"
  }
  return $net
}

# The timer's pin of a database pin: its name without the escapes
proc fix_sta_pin {iterm} {
  set name [string map {"\\\[" "\[" "\\\]" "\]"} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 957 "ECO fix: the timer has no pin $name"
  }
  return $pin
}

# Clock arrival (ps, rise, midway between early and late) of a register at
# each corner
proc fix_arrival {inst_name} {
  set iterm [fix_iterm $inst_name CLK]
  set pin [fix_sta_pin $iterm]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set text {}
  dict for {clock corners} $found {
    dict for {corner time} $corners {
      lappend text [format "%s %s %.1f" $clock $corner [expr {$time * 1e12}]]
    }
  }
  return [join $text ", "]
}

proc fix_watch {label} {
  sta::worst_slack_cmd max
  foreach name $::watched_registers {
    utl::info FLW 943 "ECO fix $label: clock of $name at [fix_arrival $name] ps"
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  foreach pin $::watched_endpoints {
    set slack [get_property [get_pins $pin] slack_max]
    utl::info FLW 944 [format "ECO fix %s: setup slack at %s %.1f ps" $label $pin $slack]
    if {$slack < $::trim_setup} {
      report_checks -path_delay max -format full -fields {fanout cap slew} -digits 1 -corner slow -to [get_pins $pin]
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
eco_read_spef $spef
eco_read_sdc
eco_report "before the fix"
fix_watch "before"

# Every edit's cell, pin and net is checked before any is made
foreach edit $clock_edits {
  lassign $edit inst_name pin from to
  set iterm [fix_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $from} {
    utl::error FLW 945 "ECO fix: $inst_name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on $from"
  }
  if {[[fix_net $from] getSigType] ne "CLOCK" || [[fix_net $to] getSigType] ne "CLOCK"} {
    utl::error FLW 946 "ECO fix: $from or $to is not a clock net"
  }
}
foreach edit $buffer_edits {
  lassign $edit inst_name pin loads cell
  set iterm [fix_iterm $inst_name $pin]
  if {[$iterm getNet] eq "NULL" || ![$iterm isOutputSignal]} {
    utl::error FLW 947 "ECO fix: $inst_name/$pin drives no net"
  }
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    utl::error FLW 948 "ECO fix: no cell $cell"
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Each instance's master and place, and each net's pins, before the edits
proc fix_snapshot {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set state inst [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state net [$net getName] [lsort $pins]
  }
  return $state
}

# Registers on the edited clock nets, and their arrival at the slow corner
proc fix_clock_sinks {} {
  set names {}
  foreach edit $::clock_edits {
    lassign $edit inst_name pin from to
    set nets [list $from $to]
    set inst [fix_inst $inst_name]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      lappend nets [[[$inst findITerm Y] getNet] getName]
    }
    foreach name $nets {
      foreach iterm [[fix_net $name] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
          dict set names [[$iterm getInst] getName] 1
        }
      }
    }
  }
  return [dict keys $names]
}

proc fix_slow_arrival {inst_name} {
  set pin [fix_sta_pin [fix_iterm $inst_name CLK]]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $found clk slow] * 1e12}]
}

set sinks [fix_clock_sinks]
sta::worst_slack_cmd max
set arrival_before {}
if {[catch {
  foreach name $sinks {
    dict set arrival_before $name [fix_slow_arrival $name]
  }
} message]} {
  puts $::errorInfo
  utl::error FLW 965 "ECO fix: clock arrival of the edited leaves not read ($message)"
}

remove_fillers
set before [fix_snapshot $block]
global_route -start_incremental

foreach edit $clock_edits {
  lassign $edit inst_name pin from to
  set iterm [fix_iterm $inst_name $pin]
  $iterm disconnect
  $iterm connect [fix_net $to]
  utl::info FLW 949 "ECO fix: $inst_name/$pin moved from $from to $to"
}

set count 0
foreach edit $buffer_edits {
  lassign $edit inst_name pin loads cell
  incr count
  set iterm [fix_iterm $inst_name $pin]
  set net [$iterm getNet]
  set load_iterms {}
  if {$loads eq "all"} {
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isInputSignal]} {
        lappend load_iterms $other
      }
    }
    set place $iterm
  } else {
    foreach load $loads {
      set other [fix_iterm {*}$load]
      if {[$other getNet] ne $net} {
        utl::error FLW 967 "ECO fix: [join $load /] is not driven by $inst_name/$pin"
      }
      lappend load_iterms $other
    }
    set place [lindex $load_iterms 0]
  }
  # The buffer is made in the database; the legalization below gives it its
  # row. The resizer's insert_buffer stopped on the parasitics read from the
  # extraction (EST-0104).
  lassign [$place getAvgXY] ok x y
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master eco_fix_buf_$count]
  set new_net [odb::dbNet_create $block eco_fix_net_$count]
  foreach other $load_iterms {
    $other disconnect
    $other connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 950 "ECO fix: eco_fix_buf_$count ($cell) after $inst_name/$pin, driving [llength $load_iterms] loads"
}

# Only new cells move; the rest are locked around the legalization. Nets
# whose pins changed, or whose cells changed master or place, lose their
# wires and are routed again. Removed cells are those named in removed.
proc fix_commit {before removed} {
  set block $::block
  set insts_before [dict get $before inst]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $insts_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set after [fix_snapshot $block]
  set moved {}
  dict for {name old} $insts_before {
    if {![dict exists $after inst $name]} {
      if {$name ni $removed} {
        utl::error FLW 959 "ECO fix: $name was removed"
      }
    } elseif {[dict get $after inst $name] ne $old} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    utl::error FLW 951 "ECO fix: existing cells moved: $moved"
  }
  set nets_before [dict get $before net]
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $after net $name]} {
      lappend touched $name
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  utl::info FLW 952 "ECO fix: [llength $touched] nets to route again: [join $touched {, }]"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_fix.rpt
  return $touched
}

# Timing on the global route for the nets touched so far and on the ECO's
# extraction for every other net: the extraction's entries for the touched
# nets are left out of the copy that is read. The estimate guides the
# trimming below and informs the run record; the stage is judged on the
# extraction after the detailed route (eco_extract.tcl).
proc fix_estimate {label touched} {
  set list $::env(RESULTS_DIR)/5_6_eco_fix.nets
  set stream [open $list w]
  puts $stream [join $touched "\n"]
  close $stream
  set kept $::env(RESULTS_DIR)/5_6_eco_fix_kept.spef
  exec awk -v list=$list {
    BEGIN { while ((getline line < list) > 0) { gsub(/\\/, "", line); drop[line] = 1 } }
    /^\*NAME_MAP/ { in_map = 1 }
    /^\*D_NET/ { in_map = 0; skip = ($2 in index_dropped) }
    in_map && NF == 2 { name = $2; gsub(/\\/, "", name); if (name in drop) { index_dropped[$1] = 1; found++ } }
    !skip { print }
    /^\*END/ { skip = 0 }
    END { if (found == 0) { exit 1 } }
  } $::spef > $kept
  estimate_parasitics -global_routing
  eco_read_spef $kept
  file delete $kept
  eco_report $label
  fix_watch $label
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 5] {
    utl::info FLW 960 [format "ECO fix %s: setup %.1f ps at %s" $label [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]]]
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 5] {
    utl::info FLW 961 [format "ECO fix %s: hold %.1f ps at %s" $label [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]]]
  }
}

set touched [fix_commit $before {}]
fix_estimate "estimate after the edits" $touched

# ----------------------------------------------------------------------------
# Hold buffers of the registers that the clock edits made earlier
# ----------------------------------------------------------------------------

# Hold repair at global route added buffers on the input paths of registers
# whose clock came late. Where a register's clock now comes earlier and its
# setup misses the target, hold buffers (hold*, one load each) on the chain
# into its D pin are removed: as many as the setup shortfall needs at 24 ps
# each at SS, and no more than its hold slack allows at 15 ps each at FF.
set removed {}
set before [fix_snapshot $block]
global_route -start_incremental
set plans {}
if {[catch {
# Clock shifts first, then setup with scan held off and hold with it free,
# each in one pass, since a change of case analysis times the block again
set earlier {}
foreach name $sinks {
  set shift [expr {[dict get $arrival_before $name] - [fix_slow_arrival $name]}]
  if {$shift >= 5.0} {
    dict set earlier $name shift $shift
  }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
dict for {name values} $earlier {
  dict set earlier $name setup [get_property [fix_sta_pin [fix_iterm $name D]] slack_max]
}
unset_case_analysis [get_ports {scan_en test_mode}]
dict for {name values} $earlier {
  dict set earlier $name hold [get_property [fix_sta_pin [fix_iterm $name D]] slack_min]
}
dict for {name values} $earlier {
  set shift [dict get $values shift]
  set setup [dict get $values setup]
  set hold [dict get $values hold]
  if {$setup >= $trim_setup} {
    utl::info FLW 968 [format "ECO fix: %s clock %.1f ps earlier, setup %.1f ps, hold %.1f ps, kept" $name $shift $setup $hold]
    continue
  }
  set d_iterm [fix_iterm $name D]
  set chain {}
  set iterm $d_iterm
  while {1} {
    set net [$iterm getNet]
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]] > 0} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {[string match hold* [$inst getName]]} {
      lappend chain $inst
    }
    set iterm [$inst findITerm A]
  }
  set needed [expr {int(ceil(($trim_setup - $setup) / 24.0))}]
  set allowed [expr {int(floor(($hold - $trim_hold) / 15.0))}]
  set count [expr {min($needed, $allowed, [llength $chain])}]
  utl::info FLW 962 [format "ECO fix: %s clock %.1f ps earlier, setup %.1f ps, hold %.1f ps, %d hold buffers on its input, %d needed, %d allowed" \
                       $name $shift $setup $hold [llength $chain] $needed $allowed]
  lappend plans [list $name [lrange $chain 0 [expr {$count - 1}]]]
}
# The removals follow the timing of every register, so that the timer is
# brought up to date once
foreach plan $plans {
  lassign $plan name chain
  foreach inst $chain {
    set out [[$inst findITerm Y] getNet]
    set in [[$inst findITerm A] getNet]
    foreach other [$out getITerms] {
      if {[$other getInst] ne $inst} {
        $other disconnect
        $other connect $in
      }
    }
    lappend removed [$inst getName]
    utl::info FLW 963 "ECO fix: hold buffer [$inst getName] removed before $name"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
}
} message]} {
  puts $::errorInfo
  utl::error FLW 966 "ECO fix: hold-buffer trimming failed ($message)"
}
set touched [lsort -unique [concat $touched [fix_commit $before $removed]]]
fix_estimate "estimate after the trimming" $touched
if {[info exists ::env(ECO_FIX_PROBE)] && $::env(ECO_FIX_PROBE)} {
  utl::info FLW 964 "ECO fix: probe only, stopped before the detailed route"
  exit
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The edited database is written placed, without fillers, with the edited
# nets' wires destroyed and every net's global-route guide in it; the
# detailed route is a session of its own (eco_fix_route.tcl).
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 956 "ECO fix: [llength $unguided] nets without a global-route guide, [lrange $unguided 0 4] ..."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_FIX_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_FIX_OUT).sdc
