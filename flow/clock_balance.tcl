# ----------------------------------------------------------------------------
# clock_balance.tcl  Delay ahead of early clock gates and leaves
# ----------------------------------------------------------------------------

# The tree builder balances the 89 gated branches against each other and
# against the free tree only coarsely, and their mean arrivals spread over
# about 60 ps while each branch holds within 10 ps. Every branch is therefore
# moved as a whole: a buffer ahead of its clock gate, or ahead of the leaf
# buffer on the free tree, for each round in which its mean arrival lies more
# than the tolerance below the target. The target is a high percentile of the
# branch means before the first round, so that no branch has to be made
# faster. A buffer adds about 20 ps, so the tolerance is half of that.

set balance_buffer    BUFx4_ASAP7_75t_L
set balance_tolerance 10.0
set balance_rounds    4
set balance_share     0.85

# Pin that feeds a register's branch: the CLK pin of the nearest clock gate
# upstream, or the input of the leaf buffer that drives it
proc branch_head {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return "[$driver getName]/CLK"
    }
    if {![string match BUF* $master]} break
    if {$leaf eq ""} {
      set leaf "[$driver getName]/A"
    }
    set net [[$driver findITerm A] getNet]
  }
  return $leaf
}

# Mean late arrival of the registers of each branch. The late arrival is the
# slow corner's, since the fast corner's is the earlier one.
proc branch_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set head [branch_head $inst]
    if {$head eq ""} continue
    dict lappend arrivals $head [get_property $pin arrival_max_rise]
  }
  return [dict map {head values} $arrivals {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
}

set block [ord::get_db_block]
set added 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set means  [branch_arrivals clk]
  set sorted [lsort -real [dict values $means]]
  if {$round == 1} {
    set target [lindex $sorted [expr {int($balance_share * ([llength $sorted] - 1))}]]
  }
  set early  [dict filter $means script {head mean} {expr {$mean < $target - $balance_tolerance}}]
  puts [format "Clock balance round %d: %d branches, means %.1f to %.1f ps, target %.1f ps, %d early" \
    $round [dict size $means] [lindex $sorted 0] [lindex $sorted end] $target [dict size $early]]
  if {![dict size $early]} break

  dict for {head mean} $early {
    set pin [get_pins $head]
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set name [string map {/ _ . _ [ _ ] _ \\ {}} $head]
    insert_buffer -buffer_cell $balance_buffer -load_pins $pin \
      -buffer_name clock_balance_${round}_$name -net_name clock_balance_${round}_$name \
      -location [lmap value $location {expr {$value / double([$block getDbUnitsPerMicron])}}]
    incr added
  }
  estimate_parasitics -placement
}
puts "Clock balance: $added buffers added"
