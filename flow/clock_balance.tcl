# ----------------------------------------------------------------------------
# clock_balance.tcl  Delay ahead of early branches, stronger late gates
# ----------------------------------------------------------------------------

# The tree builder balances the 89 gated branches against each other and
# against the free tree only coarsely, and their mean arrivals spread over
# about 60 ps while each branch holds within 10 ps. Every branch is therefore
# moved as a whole: a buffer ahead of its clock gate, ahead of the leaf
# buffer on the free tree, or ahead of registers on an inner tree buffer, for
# each round in which its mean arrival lies more than the tolerance below the
# target. The target is a high percentile of the branch means before the
# first round, so that no branch has to be made faster. A buffer adds about
# 20 ps, so the tolerance is half of that.

set balance_buffer    BUFx4_ASAP7_75t_L
set balance_tolerance 10.0
set balance_rounds    4
set balance_share     0.85

# A gated branch that arrives more than the tolerance after the target gets
# a stronger clock gate, one size a round, unless a balance buffer already
# stands ahead of it. The replay gate of u_store, an
# ICGx1 on a long wire ahead of a three-level tree, left its registers up to
# 70 ps after the mean at SS in run 009.
set balance_gates {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}

# Clock net that feeds further tree buffers or clock gates
proc inner_clock_net {net} {
  foreach iterm [$net getITerms] {
    set name [[[$iterm getInst] getMaster] getName]
    if {![$iterm isOutputSignal] && ([string match BUF* $name] || [string match ICG* $name])} {
      return 1
    }
  }
  return 0
}

# Pin that feeds a register's branch: the CLK pin of the nearest clock gate
# upstream, or the input of the leaf buffer that drives it. Registers on an
# inner buffer form a branch of their own, named after their net, and are
# delayed at their own clock pins. A buffer ahead of the inner buffer would
# delay every leaf below it too, which put 42 registers two buffers late in
# run 007.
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
      set leaf [expr {[inner_clock_net $net] ? "net:[$net getName]" : "[$driver getName]/A"}]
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
set buffered [dict create]
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set means  [branch_arrivals clk]
  set sorted [lsort -real [dict values $means]]
  if {$round == 1} {
    set target [lindex $sorted [expr {int($balance_share * ([llength $sorted] - 1))}]]
  }
  set early  [dict filter $means script {head mean} {expr {$mean < $target - $balance_tolerance}}]
  set late   [dict filter $means script {head mean} {expr {$mean > $target + $balance_tolerance}}]
  puts [format "Clock balance round %d: %d branches, means %.1f to %.1f ps, target %.1f ps, %d early, %d late" \
    $round [dict size $means] [lindex $sorted 0] [lindex $sorted end] $target [dict size $early] [dict size $late]]

  set upsized 0
  dict for {head mean} $late {
    if {[string match net:* $head] || [dict exists $buffered $head]} continue
    set gate   [$block findInst [file dirname $head]]
    set master [[$gate getMaster] getName]
    set index  [lsearch -exact $balance_gates $master]
    if {$index < 0 || $index == [llength $balance_gates] - 1} continue
    set stronger [lindex $balance_gates [expr {$index + 1}]]
    replace_cell [get_cells [$gate getName]] [lindex [get_lib_cells */$stronger] 0]
    puts [format "Clock balance: %s from %s to %s, branch %.1f ps after the target" \
      [$gate getName] $master $stronger [expr {$mean - $target}]]
    incr upsized
  }
  if {![dict size $early] && !$upsized} break
  if {$upsized} {
    estimate_parasitics -placement
  }

  dict for {head mean} $early {
    if {[string match net:* $head]} {
      set pins {}
      foreach iterm [[$block findNet [string range $head 4 end]] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isOutputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
    } else {
      set pins [get_pins $head]
    }
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
      set x [expr {$x + $pin_x / double([llength $pins])}]
      set y [expr {$y + $pin_y / double([llength $pins])}]
    }
    set name [string map {/ _ . _ [ _ ] _ : _ \\ {}} $head]
    insert_buffer -buffer_cell $balance_buffer -load_pins $pins \
      -buffer_name clock_balance_${round}_$name -net_name clock_balance_${round}_$name \
      -location [lmap value [list $x $y] {expr {$value / double([$block getDbUnitsPerMicron])}}]
    dict set buffered $head 1
    incr added
  }
  estimate_parasitics -placement
}
puts "Clock balance: $added buffers added"
