source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_START)
source $::env(ECO_ASSIGN)
set reports $pnr_dir/reports
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]
set max_fanout 8

# the spares and their nets are dont_touch, which also bars the database
# from joining their pins; it is lifted for the patch and set back after it
set kept_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_cells $inst
    $inst setDoNotTouch 0
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
    $net setDoNotTouch 0
  }
}
set touched {}

proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  expr {$count + [llength [$net getBTerms]]}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a net and the nets behind the plain buffers and delay cells that it
# drives, which all carry its value. A new load on a later net leaves the
# timing of the source's own net as it was.
proc buffer_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [lsearch -exact $tree $output] < 0} {
          lappend tree $output
        }
      }
    }
  }
  return $tree
}

proc net_place {net} {
  set iterm [driver $net]
  if {$iterm ne ""} {
    return [centre [$iterm getInst]]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  list [$box xMin] [$box yMin]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# spare buffers taken for fanout, from the island nearest the loads; the
# buf_1 and buf_4 cells are left to the clock chains
set spare_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_buf_2_} [$inst getName]]} {
    lappend spare_buffers $inst
  }
}
set buffers_used {}

proc take_buffer {near} {
  global spare_buffers buffers_used
  set best ""
  foreach inst $spare_buffers {
    if {[lsearch -exact $buffers_used $inst] >= 0} {
      continue
    }
    if {$best eq "" || [distance [centre $inst] $near] < [distance [centre $best] $near]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    error "no spare buffer left"
  }
  lappend buffers_used $best
  return $best
}

proc release {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    touch $net
    $iterm disconnect
  }
}

proc join_net {iterm net} {
  release $iterm
  $iterm connect $net
  touch $net
}

# the net of a cell's one output, made where the output is open
proc output_net {inst pin} {
  global block
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco2_[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
      }
      touch $net
      return $net
    }
  }
  error "[$inst getName] has no output"
}

# The net of a source for a load near a place: the nearest net of its
# buffer tree with a free load, or else a spare buffer fed from the source
# and placed near the load. Clock nets are taken as they are.
# cells of the start database whose outputs have little setup slack
set critical {}
foreach line [split [string trim [exec cat $::env(ECO_CRITICAL)]] "\n"] {
  dict set critical [lindex $line 0] [lindex $line 1]
}

# A net that loses a load to the plan's rewiring (the old value of a register
# input that the change extends, which now feeds the new gate in place of the
# register) may take the new load at once: a spare buffer there only added
# its delay to the register file's read paths, by about 0.2 ns.
set rewired {}
foreach entry $eco_rewire {
  lassign $entry kind name pin reference
  set net [[[$block findInst $name] findITerm $pin] getNet]
  if {$net ne "NULL"} {
    dict set rewired [$net getName] 1
  }
}

proc critical_net {net} {
  global critical rewired
  if {[dict exists $rewired [$net getName]]} {
    return 0
  }
  set iterm [driver $net]
  expr {$iterm ne "" && [dict exists $critical [[$iterm getInst] getName]]}
}

# setup slack of a net's driver at the start; nets off the list have more
proc net_slack {net} {
  global critical
  set iterm [driver $net]
  if {$iterm ne "" && [dict exists $critical [[$iterm getInst] getName]]} {
    return [dict get $critical [[$iterm getInst] getName]]
  }
  return Inf
}

proc source_net {net near} {
  global max_fanout
  if {[$net getSigType] eq "CLOCK"} {
    return $net
  }
  set tree [lsort -command [list closer $near] [buffer_tree $net]]
  set open [lmap candidate $tree {expr {[critical_net $candidate] ? [continue] : $candidate}}]
  if {[llength $open] > 0} {
    set nearest [net_distance [lindex $open 0] $near]
    foreach candidate $open {
      if {[net_distance $candidate $near] > $nearest + 100000} {
        break
      }
      if {[loads $candidate] < $max_fanout} {
        return $candidate
      }
    }
  }

  # Every net that passes near has little slack or is full. A spare buffer
  # from the island nearest the load then takes the net of the tree with the
  # most slack, or the load of its nearest full net that lies nearest to it,
  # and drives the new loads, so that a net with little slack gains one load
  # at most. The source's own net is the first choice only where no net of
  # its tree has more slack: a register's output net that fed the read path
  # with 0.59 ns to spare lost 0.26 ns to the wire to the island's buffer,
  # while a delay cell behind it on a path with 1.06 ns had room for it.
  set buffer [take_buffer $near]
  set output [output_net $buffer X]
  if {[llength $open] == 0} {
    set roomy $net
    foreach candidate $tree {
      if {[loads $candidate] < $max_fanout && ([loads $roomy] >= $max_fanout || [net_slack $candidate] > [net_slack $roomy])} {
        set roomy $candidate
      }
    }
    if {[loads $roomy] < $max_fanout} {
      join_net [$buffer findITerm A] $roomy
      return $output
    }
  }
  set full [lindex [expr {[llength $open] > 0 ? $open : $tree}] 0]
  set moved ""
  foreach iterm [$full getITerms] {
    if {[$iterm isInputSignal] && ($moved eq "" || [distance [centre [$iterm getInst]] $near] \
        < [distance [centre [$moved getInst]] $near])} {
      set moved $iterm
    }
  }
  join_net $moved $output
  join_net [$buffer findITerm A] $full
  return $output
}

# nets of a tree by the distance from a place to their nearest pin, so that a
# new load joins the tree where it already passes
proc net_distance {net near} {
  set best Inf
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [distance [centre [$iterm getInst]] $near])}]
  }
  return $best
}

proc closer {near a b} {
  set da [net_distance $a $near]
  set db [net_distance $b $near]
  expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
}

set assigned {}
foreach entry $eco_assign {
  lassign $entry label spare island master pins outputs
  set inst [$block findInst $spare]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "no spare $spare of $master"
  }
  dict set assigned $label $inst
}

proc resolve {reference near} {
  global block assigned
  switch [lindex $reference 0] {
    pin {
      set inst [$block findInst [lindex $reference 1]]
      if {$inst eq "NULL"} {
        error "no cell [lindex $reference 1]"
      }
      set net [[$inst findITerm [lindex $reference 2]] getNet]
      if {$net eq "NULL"} {
        error "[lindex $reference 1]/[lindex $reference 2] is open"
      }
      return [source_net $net $near]
    }
    port {
      return [source_net [[$block findBTerm [lindex $reference 1]] getNet] $near]
    }
    new {
      return [output_net [dict get $assigned [lindex $reference 1]] [lindex $reference 2]]
    }
  }
  error "unknown reference $reference"
}

# outputs first, so that every new net exists
foreach entry $eco_assign {
  lassign $entry label spare island master pins outputs
  foreach pin $outputs {
    if {$pin ne "GCLK"} {
      output_net [dict get $assigned $label] $pin
    }
  }
}

# data inputs off their ties. A register's clock is its island's gated
# clock already, which must be the net of its gate.
set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
# nets of the reset, scan enable and test mode that a used spare joins; their
# timing is not at stake, so they are routed with the patch's own nets. So is
# a net of the database whose driver lies more than 300 um from the spare that
# it now also drives: routed with the block's settings, such a run to a single
# gate took Metal3 and broke the antenna rule (a product register's net to a
# gate of island 2, ratio 302 against 200), and the routing round for antenna
# misses met it with the same route each time.
set static_nets {}
proc far_driver {net near} {
  global block
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set microns [expr {double([$block getDbUnitsPerMicron])}]
      return [expr {[distance [centre [$iterm getInst]] $near] / $microns > 300}]
    }
  }
  return 0
}
foreach entry $eco_assign {
  lassign $entry label spare island master pins outputs
  set inst [dict get $assigned $label]
  set near [centre $inst]
  foreach {pin reference} $pins {
    if {$pin eq "CLK"} {
      if {[lindex $reference 0] eq "new"} {
        set gate_label [lindex $reference 1]
        set clocks {}
        dict for {other gate} $assigned {
          if {$other eq $gate_label || [string match "$gate_label#*" $other]} {
            lappend clocks [[$gate findITerm GCLK] getNet]
          }
        }
        if {[lsearch -exact $clocks [[$inst findITerm CLK] getNet]] < 0} {
          error "$spare is not behind a gate of $gate_label"
        }
      }
      continue
    }
    set net [resolve $reference $near]
    join_net [$inst findITerm $pin] $net
    if {$pin eq "RESET_B" || [far_driver $net $near]} {
      lappend static_nets [$net getName]
    }
  }
  if {$master eq "sg13g2_slgcp_1"} {
    set net [resolve {port test_mode} $near]
    join_net [$inst findITerm SCE] $net
    lappend static_nets [$net getName]
  }
  if {$master eq "sg13g2_sdfrbpq_1"} {
    set net [source_net $scan_enable $near]
    join_net [$inst findITerm SCE] $net
    lappend static_nets [$net getName]
    lappend new_flops $inst
  }
}

# changed inputs of database cells
foreach entry $eco_rewire {
  lassign $entry kind name pin reference
  set inst [$block findInst $name]
  join_net [$inst findITerm $pin] [resolve $reference [centre $inst]]
}

# The used flops of each island join one scan chain in a row, ahead of the
# nearest clk flop whose scan input comes from another flop, so that no chain
# end, lockup latch or synchroniser pair changes. The spare flops take their
# clock from a gate on the free-running part of the tree, ahead of the
# functional flops, so only the hop from the row's last flop into the
# functional flop needs hold repair.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return ""
    }
    set inst [$iterm getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc scan_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return ""
    }
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set candidates {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match *sync* [$inst getName]] || [clock_root [[$inst findITerm CLK] getNet]] ne "clk"} {
    continue
  }
  set source [scan_source [[$inst findITerm SCD] getNet]]
  if {$source eq "" || ![string match sg13g2_sdfrbpq_* [[$source getMaster] getName]]} {
    continue
  }
  lappend candidates $inst
}

set groups {}
foreach flop $new_flops {
  regexp {^spare_([0-9]+)_} [$flop getName] -> island
  dict lappend groups $island $flop
}
set listing [open $reports/patch_scan.txt w]
dict for {island flops} $groups {
  set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
  set near [centre [lindex $flops end]]
  set best ""
  foreach inst $candidates {
    if {$best eq "" || [distance [centre $inst] $near] < [distance [centre $best] $near]} {
      set best $inst
    }
  }
  set candidates [lsearch -all -inline -not -exact $candidates $best]
  set previous [[$best findITerm SCD] getNet]
  foreach flop $flops {
    join_net [$flop findITerm SCD] $previous
    set previous [[$flop findITerm Q] getNet]
  }
  join_net [$best findITerm SCD] $previous
  puts $listing [format "island %s: %d flops ahead of %s, %.1f um from the last of them" $island [llength $flops] \
    [$best getName] [expr {[distance [centre $best] $near] / 1000.0}]]
  foreach flop $flops {
    puts $listing "  [$flop getName]"
  }
}
close $listing

# A net of the plan with more loads than the Liberty fanout limit keeps the
# first ones and hands the rest to a spare buffer of the driver's island.
foreach entry $eco_assign {
  lassign $entry label spare island master pins outputs
  set inst [dict get $assigned $label]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || $master eq "sg13g2_slgcp_1"} {
      continue
    }
    set net [$iterm getNet]
    set sinks [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $sinks] <= $max_fanout} {
      continue
    }
    set buffer [take_buffer [centre $inst]]
    set output [output_net $buffer X]
    foreach load [lrange $sinks [expr {$max_fanout - 1}] end] {
      join_net $load $output
    }
    join_net [$buffer findITerm A] $net
  }
}

# The used flops of each island take their clock through a chain of spare
# buffers of the island behind their gate. The spare gates hang on the
# free-running part of the tree, so without it their flops see the clock
# about 0.5 ns before the functional flops at the fast corner, and every
# path from a spare flop into a functional one missed hold by up to 0.46 ns.
# One chain for eight flops costs far fewer buffers than a delay on each
# path.
set chain_cells $::env(ECO_CLOCK_CHAIN)
set listing [open $reports/patch_clock.txt w]
foreach island [dict keys $groups] {
  set gate [$block findInst spare_${island}_clock_gate]
  set gated [[$gate findITerm GCLK] getNet]
  set near [centre $gate]
  set previous $gated
  set chain {}
  for {set index 0} {$index <= $chain_cells} {incr index} {
    set size [expr {$index == $chain_cells ? 4 : 1}]
    set best ""
    foreach inst [$block getInsts] {
      if {[regexp "^spare_${island}_buf_${size}_" [$inst getName]] && [[$inst findITerm X] getNet] eq "NULL" \
          && [lsearch -exact $buffers_used $inst] < 0} {
        set best $inst
        break
      }
    }
    if {$best eq ""} {
      error "island $island has no spare buf_$size left for its clock chain"
    }
    lappend buffers_used $best
    join_net [$best findITerm A] $previous
    set previous [output_net $best X]
    $previous setSigType CLOCK
    lappend chain [$best getName]
  }
  foreach flop [dict get $groups $island] {
    join_net [$flop findITerm CLK] $previous
  }
  puts $listing "island $island: [llength $chain] buffers from [$gated getName] to [llength [dict get $groups $island]] used flops: $chain"
}
close $listing

# every used spare, with the nets that it now reaches
set listing [open $reports/patch_cells.txt w]
foreach entry $eco_assign {
  lassign $entry label spare island master
  set inst [dict get $assigned $label]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
  }
  puts $listing "$spare $label $pins"
}
foreach inst $buffers_used {
  puts $listing "[$inst getName] buffer"
}
close $listing

# A tie whose every load was taken gets the tied input of an unused spare of
# its island from another tie of the same level, so that every tie keeps a
# load: a cell with nothing connected counts as removed, and a net with its
# driver alone cannot be routed.
set used_cells {}
dict for {label inst} $assigned {
  dict set used_cells [$inst getName] 1
}
foreach inst $buffers_used {
  dict set used_cells [$inst getName] 1
}
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [loads $net] > 0 || ![regexp {^spare_([0-9]+)_tie_(low|high)_} $name -> island level]} {
    continue
  }
  set donor ""
  foreach other [$block getNets] {
    if {[regexp "^spare_${island}_tie_${level}_" [$other getName]] && $other ne $net && [loads $other] >= 2} {
      foreach iterm [$other getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $used_cells [[$iterm getInst] getName]]} {
          set donor $iterm
          break
        }
      }
    }
    if {$donor ne ""} {
      break
    }
  }
  if {$donor eq ""} {
    error "no unused input of island $island can keep $name"
  }
  join_net $donor $net
  incr emptied
}
puts "ECO 2: $emptied ties given an unused input from another tie"

foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}

set listing [open $reports/patch_nets.txt w]
puts $listing [join [dict keys $touched] "\n"]
close $listing
set listing [open $reports/patch_static.txt w]
puts $listing [join [lsort -unique [lmap name $static_nets {expr {[dict exists $touched $name] ? $name : [continue]}}]] "\n"]
close $listing
puts "ECO 2: [llength $eco_assign] spare cells used, [llength $buffers_used] buffers for fanout and clock chains, [llength $new_flops] flops stitched, [dict size $touched] nets touched"
save_stage patch
