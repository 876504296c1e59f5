# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set core_chains 15
set config_chain 15

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {A CLK} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set source [$input getNet]
            break
          }
        }
      }
    }
    set net $source
  }
  return ""
}

# Input pins that a net reaches through buffers and inverters
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[net_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Scan flops and their clocks
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# ----------------------------------------------------------------------------
# Register stages kept in order
# ----------------------------------------------------------------------------

# A flop whose output feeds only the D pin of one other flop (a synchronizer
# stage) is stitched right ahead of it. Its output then reaches no other flop,
# and no chain ends on a synchronizer's first stage.
set following {}
set leading {}
foreach flop $flops {
  set loads [net_loads [[$flop findITerm QN] getNet]]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && [regexp {^SDF[HL]x} [[$next getMaster] getName]]
      && $next ne $flop && ![dict exists $leading [$next getName]]} {
    dict set following [$flop getName] $next
    dict set leading [$next getName] $flop
  }
}

# Groups of flops stitched together, each headed by a flop that no stage feeds
set groups {}
foreach flop $flops {
  if {[dict exists $leading [$flop getName]]} {
    continue
  }
  set group [list $flop]
  set name [$flop getName]
  while {[dict exists $following $name] && [llength $group] <= [llength $flops]} {
    set next [dict get $following $name]
    lappend group $next
    set name [$next getName]
  }
  lappend groups $group
}

# ----------------------------------------------------------------------------
# Chain order by location
# ----------------------------------------------------------------------------

# Chains 0 to 14 run west to east in horizontal bands of equal flop count.
# Chain 15 holds the cfg_clk flops, which sit at the west end.
set core_groups {}
set config_groups {}
set core_flops 0
foreach group $groups {
  set head [lindex $group 0]
  set x [[$head getBBox] xMin]
  set y [[$head getBBox] yMin]
  set clock [clock_port [[$head findITerm CLK] getNet]]
  if {$clock eq "cfg_clk"} {
    lappend config_groups [list $x $y $group]
  } elseif {$clock eq "clk"} {
    lappend core_groups [list $x $y $group]
    incr core_flops [llength $group]
  } else {
    utl::error FLW 910 "Scan flop [$head getName] has no clock port behind it"
  }
}

set chains {}
set band {}
set band_flops 0
set filled 0
foreach entry [lsort -real -index 1 $core_groups] {
  lappend band $entry
  incr band_flops [llength [lindex $entry 2]]
  incr filled [llength [lindex $entry 2]]
  if {$filled * $core_chains >= ([llength $chains] + 1) * $core_flops} {
    lappend chains [lsort -real -index 0 $band]
    set band {}
  }
}
if {[llength $band]} {
  lappend chains [lsort -real -index 0 $band]
}
if {[llength $chains] != $core_chains} {
  utl::error FLW 911 "Core flops fill [llength $chains] bands, not $core_chains"
}

# Bands from south to north take the scan inputs in the order of their pins
set inputs {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  lappend inputs [list $chain [[$pin getBBox] yMin]]
}
set order [lmap entry [lsort -real -index 1 $inputs] {lindex $entry 0}]

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The resizer repairs a flat scan enable net of 20,000 pins into a serial
# chain of buffers, so the tree is built here by location: leaf buffers per
# bin of about 14 x 14 um, one branch buffer per column of bins, and the port
# drives the branches. A bin's flops are shared among leaves of at most 64,
# since dense bins put up to 185 pins on one leaf and broke the slew limit
# (runs/r5_causes.rst).
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set micron [$block getDbUnitsPerMicron]
set bin_size [expr {round(14 * $micron)}]

proc scan_enable_buffer {block master name input_net x y} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

set bins {}
foreach flop $flops {
  set box [$flop getBBox]
  set column [expr {[$box xMin] / $bin_size}]
  set row [expr {[$box yMin] / $bin_size}]
  dict lappend bins "$column $row" $flop
}

set columns {}
dict for {key members} $bins {
  dict lappend columns [lindex $key 0] $key
}

dict for {column keys} $columns {
  set column_x [expr {$column * $bin_size + $bin_size / 2}]
  set branch [scan_enable_buffer $block $buffer_master "scan_enable_branch_$column" $scan_enable \
    $column_x [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]]
  foreach key $keys {
    lassign $key column row
    set members [dict get $bins $key]
    set leaves [expr {int(ceil([llength $members] / 64.0))}]
    set share [expr {int(ceil(double([llength $members]) / $leaves))}]
    for {set part 0} {$part < $leaves} {incr part} {
      set suffix [expr {$part ? "_$part" : ""}]
      set leaf [scan_enable_buffer $block $buffer_master "scan_enable_leaf_${column}_$row$suffix" $branch \
        $column_x [expr {$row * $bin_size + $bin_size / 2}]]
      foreach flop [lrange $members [expr {$part * $share}] [expr {($part + 1) * $share - 1}]] {
        [$flop findITerm SE] connect $leaf
      }
    }
  }
}
utl::report "Scan enable tree: [dict size $columns] branches, [dict size $bins] leaves"

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# A buffer at the pin between a scan port and the chain. The ports join the
# logic after the flow's port buffering has run, so they get theirs here.
proc port_buffer {block bterm outer inner} {
  set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    $bterm disconnect
    $bterm connect $net
  }
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 300)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

proc stitch {block chain entries} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$input getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $port_net
  }
  set net [port_buffer $block $input $port_net NULL]
  set count 0
  foreach entry $entries {
    foreach flop [lindex $entry 2] {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
      }
      incr count
    }
  }

  # The scan output leaves its tie cell for the chain's last flop
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $net
  port_buffer $block $output NULL $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set drivers [$tied getITerms]
    if {[llength $drivers] == 1} {
      set tie [[lindex $drivers 0] getInst]
      if {[regexp {^TIE} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  utl::report "Scan chain $chain: $count flops"
}

foreach chain $order entries $chains {
  stitch $block $chain $entries
}
stitch $block $config_chain [lsort -real -index 0 $config_groups]

# Supplies of the buffers that timing-driven placement added
global_connect
