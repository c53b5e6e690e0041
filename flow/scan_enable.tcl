# ----------------------------------------------------------------------------
# scan_enable.tcl  Scan enable tree built along the floorplan
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Leaves drive at most 24 enable pins within 20 um, and every other buffer
# at most 12 buffers. Each net is then sized to the slew target, half the
# 320 ps limit of the enable pins, which leaves room for routed wire that
# comes out slower than its placement estimate (doc/spec.rst, section 3.5).
set leaf_pins           24
set leaf_span           [expr {20 * $dbu}]
set ::enable_fanout     12
set slew_target         160.0
set buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc enable_pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc enable_mean {nodes} {
  set x 0
  set y 0
  foreach node $nodes {
    incr x [lindex $node 0]
    incr y [lindex $node 1]
  }
  list [expr {$x / [llength $nodes]}] [expr {$y / [llength $nodes]}]
}

# Nodes {x y payload} split at the median of the wider side until each part
# meets the count and span limits
proc enable_bisect {nodes count span} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $nodes] <= $count && $width <= $span && $height <= $span} {
    return [list $nodes]
  }
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $nodes]
  set half   [expr {[llength $sorted] / 2}]
  concat [enable_bisect [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
         [enable_bisect [lrange $sorted $half end] $count $span]
}

# Buffer at the mean of its loads, driving them from a new net. A buffer
# whose loads all lie in one fence joins that fence.
proc enable_buffer {name master loads} {
  set block [ord::get_db_block]
  lassign [enable_mean $loads] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  # The net takes a name of its own: in SPEF a net's nodes are net:index and
  # an instance's pins instance:pin, so a net named as an instance loses its
  # nodes when the extraction is read back (STA-1652).
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net

  set groups {}
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
    lappend groups [[$iterm getInst] getGroup]
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] == 1 && $groups ne "NULL"} {
    $groups addInst $inst
  }
  list $x $y [$inst findITerm A]
}

# Buffers for a list of nodes, in as many levels as the fanout limit needs.
# Returns the top nodes, at most the fanout limit of them.
proc enable_levels {prefix nodes} {
  set level 0
  while {[llength $nodes] > $::enable_fanout} {
    incr level
    set next {}
    set index 0
    foreach group [enable_bisect $nodes $::enable_fanout Inf] {
      lappend next [enable_buffer ${prefix}_l${level}_$index [lindex $::enable_masters 2] $group]
      incr index
    }
    set nodes $next
  }
  return $nodes
}

# ----------------------------------------------------------------------------
# Enable pins
# ----------------------------------------------------------------------------

# buffer_ports has given scan_en its input buffer, and the timing-driven
# global placement has buffered the net behind it. Those buffers are
# removed. Every other load is an enable pin of a scan flip-flop or a clock
# gate.
set port   [$block findBTerm scan_en]
set driver NULL
foreach iterm [[$port getNet] getITerms] {
  set driver [$iterm getInst]
}
if {$driver eq "NULL" || [llength [[$port getNet] getITerms]] != 1} {
  error "Scan enable: scan_en does not drive a lone input buffer"
}
set root_net [[$driver findITerm Y] getNet]
set pins     {}
set removed  {}
set pending  [list $root_net]
while {[llength $pending]} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pending [[$inst findITerm Y] getNet]
      lappend removed $inst
      continue
    }
    if {[[$iterm getMTerm] getName] ne "SE" || ![regexp {^(SDFH|ICG)} $master]} {
      error "Scan enable: [$inst getName]/[[$iterm getMTerm] getName] on the enable is no SE pin"
    }
    lappend pins [list {*}[enable_pin_center $iterm] $iterm]
  }
}
foreach pin $pins {
  [lindex $pin 2] disconnect
}
foreach inst $removed {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "Scan enable: [llength $removed] placement buffers removed"
set ::enable_masters [lmap name $buffer_sizes {$db findMaster $name}]

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# The SRAM band splits into the two pass-through columns and the four pairs
# of facing macros, each pair cut at the narrow gap to its neighbor, so that
# a pair's branch serves its channel and the import registers above it. The
# logic below the band splits into three rows, each with a west and an east
# half: sequencer and streams, the upper filter row, the lower filter row
# with the merge.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set macros [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $macros]
set band_y [tcl::mathfunc::min {*}[lmap box $macros {$box yMin}]]
set gaps {}
for {set index 1} {$index < [llength $macros]} {incr index} {
  set left  [lindex $macros [expr {$index - 1}]]
  set right [lindex $macros $index]
  lappend gaps [list [$left xMax] [$right xMin]]
}
set widest [tcl::mathfunc::max {*}[lmap gap $gaps {expr {[lindex $gap 1] - [lindex $gap 0]}}]]
set cuts [list [[lindex $macros 0] xMin]]
foreach gap $gaps {
  lassign $gap x0 x1
  if {$x1 - $x0 < $widest / 2} {
    lappend cuts [expr {($x0 + $x1) / 2}]
  }
}
lappend cuts [[lindex $macros end] xMax]

set row_height [expr {($band_y - [$core yMin]) / 3}]
set middle_x   [expr {([$core xMin] + [$core xMax]) / 2}]
set names      {west_column}
for {set index 1} {$index < [llength $cuts]} {incr index} {
  lappend names pair_[expr {$index - 1}]
}
lappend names east_column
foreach row {middle_band upper_filters lower_filters} {
  lappend names ${row}_west ${row}_east
}

proc enable_branch {x y} {
  upvar band_y band_y cuts cuts core core row_height row_height middle_x middle_x
  if {$y >= $band_y} {
    set index 0
    foreach cut $cuts {
      if {$x < $cut} {
        break
      }
      incr index
    }
    return $index
  }
  set row [expr {min(2, int(($band_y - $y) / $row_height))}]
  expr {[llength $cuts] + 1 + 2 * $row + ($x >= $middle_x ? 1 : 0)}
}

set branch_pins [dict create]
foreach pin $pins {
  dict lappend branch_pins [enable_branch {*}[lrange $pin 0 1]] $pin
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Leaves, then branch buffers, then one trunk buffer for each quarter
# (the west and east halves of the band and of the logic below it)
set trunks [dict create]
set leaf_count 0
dict for {branch members} $branch_pins {
  set name   [lindex $names $branch]
  set leaves {}
  set index  0
  foreach group [enable_bisect $members $leaf_pins $leaf_span] {
    lappend leaves [enable_buffer scan_enable_${name}_leaf$index [lindex $::enable_masters 0] $group]
    incr index
  }
  incr leaf_count $index
  set top [enable_levels scan_enable_$name $leaves]
  set node [enable_buffer scan_enable_$name [lindex $::enable_masters 2] $top]
  set quarter [expr {[lindex $node 1] >= $band_y ? "band" : "logic"}]_[expr {[lindex $node 0] < $middle_x ? "west" : "east"}]
  dict lappend trunks $quarter $node
  puts [format "Scan enable: branch %-20s %5d pins, %3d leaves" $name [llength $members] $index]
}

set top {}
dict for {quarter nodes} $trunks {
  lappend top [enable_buffer scan_enable_$quarter [lindex $::enable_masters 3] $nodes]
}

# The input buffer sits at the north edge. Driving the four trunks from
# there gave 210 ps at their inputs, so one buffer at their center drives
# them and the input buffer drives that buffer alone.
set spine [enable_buffer scan_enable_spine [lindex $::enable_masters 3] $top]
[lindex $spine 2] connect $root_net
puts "Scan enable: [llength $pins] pins, $leaf_count leaves, [dict size $branch_pins] branches, [llength $top] trunks"

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# Each driver in the tree is raised a size for every round in which a load
# of its net sees more than the slew target at the slow corner.
set tree_drivers [list $driver]
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    lappend tree_drivers $inst
  }
}
set_dont_use $::env(DONT_USE_CELLS)
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set raised 0
  set worst  0.0
  foreach inst $tree_drivers {
    set slew 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin  [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $slew_target} continue
    set size [lsearch -exact $buffer_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $buffer_sizes] - 1} {
      puts "Scan enable: [$inst getName] drives [format %.1f $slew] ps at its largest size"
      continue
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[lindex $buffer_sizes [expr {$size + 1}]]] 0]
    incr raised
  }
  puts [format "Scan enable sizing round %d: worst slew %.1f ps, %d drivers raised" $round $worst $raised]
  if {!$raised} break
}
if {$worst > $slew_target} {
  error [format "Scan enable: worst slew %.1f ps over the target of %.1f ps" $worst $slew_target]
}
