source flow/settings.tcl

read_views
read_db $build/4_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pad cell on a port's net, and its pin on the core side
proc pad_pin {block port pin} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  error "port $port has no pad"
}

# clock domain of a flip-flop: its clock pin is traced back through buffers, inverters and clock gates to a clock pad
set clock_pads {}
foreach port {core_clk tdm_bclk ring_clk} {
  dict set clock_pads [[pad_pin $block $port p2c] getNet] $port
}
set net_domain {}
proc domain_of_net {net} {
  global clock_pads net_domain
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $net_domain $net]} {
      set domain [dict get $net_domain $net]
      break
    }
    if {[dict exists $clock_pads $net]} {
      set domain [dict get $clock_pads $net]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set from [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set input [$inst findITerm $from]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "clock net [$net getName] is driven by [$inst getName], which is no buffer, inverter or clock gate"
    }
    set net [$input getNet]
  }
  dict set net_domain $start $domain
  return $domain
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$inst isCore] && [$master isSequential] && ![string match sg13g2_slgcp* [$master getName]]}]
}

# A segment is a scan flip-flop and the plain flip-flops that follow it, each on the Q of the one before, on its
# D net as the only load, and on the same clock net. The chain enters at the head and leaves at the tail.
set segment {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set members [list $inst]
  set clock [[$inst findITerm CLK] getNet]
  while 1 {
    set q [[[lindex $members end] findITerm Q] getNet]
    if {$q eq "NULL"} break
    set loads {}
    foreach iterm [$q getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set next [[lindex $loads 0] getInst]
    if {![is_flop $next] || [string match sg13g2_sdf* [[$next getMaster] getName]] ||
        [[[lindex $loads 0] getMTerm] getName] ne "D" || [[$next findITerm CLK] getNet] ne $clock} break
    lappend members $next
  }
  dict set segment [$inst getName] $members
}
set in_segment 0
foreach members [dict values $segment] {
  incr in_segment [llength $members]
}
set plain {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
set scan_flops [dict size $segment]
if {$in_segment != $scan_flops + [llength $plain]} {
  error "[llength $plain] plain flip-flops, but [expr {$in_segment - $scan_flops}] follow a scan flip-flop"
}
set heads 0
foreach members [dict values $segment] {
  if {[llength $members] > 1} {
    incr heads
  }
}
puts "scan segments: $heads, with [llength $plain] plain flip-flops"

# scan elements by domain, with their heads' places and their lengths; a synchronizer's first stage and the
# flip-flop that it feeds go as one
set flops {}
set length {}
set follows {}
foreach {name members} $segment {
  set inst [lindex $members 0]
  lassign [$inst getLocation] x y
  set domain [domain_of_net [[$inst findITerm CLK] getNet]]
  dict lappend flops $domain [list $name $x $y]
  dict set length $name [llength $members]
  if {[regexp {(^|[./])stage(_reg)?([$\[]|$)} [$inst getName]]} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      error "synchronizer stage [$inst getName] does not feed exactly one flip-flop"
    }
    dict set follows [$inst getName] [[[lindex $loads 0] getInst] getName]
  }
}

# serpentine order: stripes of scan_stripe um from south to north, east-bound and west-bound in turn
proc serpentine {entries stripe dbu} {
  set keyed {}
  foreach entry $entries {
    lassign $entry name x y
    set band [expr {int($y / ($stripe * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $name]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc keep_pairs {order follows} {
  set after {}
  foreach {first second} [dict get $follows] {
    dict set after $second $first
  }
  set result {}
  foreach name $order {
    if {[dict exists $after $name]} continue
    lappend result $name
    if {[dict exists $follows $name]} {
      lappend result [dict get $follows $name]
    }
  }
  return $result
}

# a flip-flop with a functional reset: its RESET_B is driven, and not by a tie cell
proc has_reset {block name} {
  set inst [$block findInst $name]
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$reset getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]}]
    }
  }
  return 0
}

# A chain ends on a single flip-flop with a functional reset, so that scan_out is known once reset is applied:
# the last such element of the chain moves to its end. Synchronizer stages and their followers stay in place.
proc end_on_reset {block names length follows} {
  set paired [concat [dict keys $follows] [dict values $follows]]
  for {set i [expr {[llength $names] - 1}]} {$i >= 0} {incr i -1} {
    set name [lindex $names $i]
    if {[dict get $length $name] == 1 && $name ni $paired && [has_reset $block $name]} {
      return [concat [lreplace $names $i $i] [list $name]]
    }
  }
  error "no flip-flop with a reset to end a chain on"
}

set chains_of {}
foreach {chain domain} $scan_chains {
  dict lappend chains_of $domain $chain
}
set chain_flops {}
dict for {domain chains} $chains_of {
  if {![dict exists $flops $domain]} {
    error "no flip-flops on $domain"
  }
  set order [keep_pairs [serpentine [dict get $flops $domain] $scan_stripe $dbu] $follows]
  set count [llength $chains]
  set total 0
  foreach name $order {
    incr total [dict get $length $name]
  }

  # chains are cut between elements at equal shares of the domain's flip-flops
  set start 0
  set end 0
  set passed 0
  for {set i 0} {$i < $count} {incr i} {
    set share [expr {($total * ($i + 1)) / $count}]
    while {$end < [llength $order] && $passed + [dict get $length [lindex $order $end]] / 2 < $share} {
      incr passed [dict get $length [lindex $order $end]]
      incr end
    }
    # a cut between a synchronizer stage and its follower moves one flip-flop on
    if {$end < [llength $order] && [dict exists $follows [lindex $order [expr {$end - 1}]]]} {
      incr passed [dict get $length [lindex $order $end]]
      incr end
    }
    dict set chain_flops [lindex $chains $i] \
      [end_on_reset $block [lrange $order $start [expr {$end - 1}]] $length $follows]
    set start $end
  }
}

# stitch: scan_in pad, each head's scan data from the previous tail's Q, the last Q to the scan_out pad
set description [open $build/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set previous [[pad_pin $block "scan_in\[$chain\]" p2c] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_core_$chain"]
    [pad_pin $block "scan_in\[$chain\]" p2c] connect $previous
  }
  set elements {}
  foreach name [dict get $chain_flops $chain] {
    set members [dict get $segment $name]
    [[lindex $members 0] findITerm SCD] connect $previous
    set q [[lindex $members end] findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_q_[[lindex $members end] getId]"]
    }
    set previous [$q getNet]
    lappend elements [lmap inst $members {string map {\\ {}} [$inst getName]}]
  }
  set out [pad_pin $block "scan_out\[$chain\]" c2p]
  set tied [$out getNet]
  $out disconnect
  $out connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  set flops_in_chain [concat {*}$elements]
  puts [format "scan chain %d: %d flip-flops in %d elements, %s to %s" $chain [llength $flops_in_chain] \
    [llength $elements] [lindex $flops_in_chain 0] [lindex $flops_in_chain end]]

  # chain description for the shift simulation: a header, then one element a line, head first
  puts $description "chain $chain [dict get $scan_chains $chain] [llength $flops_in_chain]"
  foreach members $elements {
    puts $description [join $members " "]
  }
}
close $description

write_db $build/5_scan_stitch.odb
