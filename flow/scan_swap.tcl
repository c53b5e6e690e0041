# ----------------------------------------------------------------------------
# scan_swap.tcl  Scan flip-flops in place of plain ones
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net, so the scan flip-flops have no enable"
}

# The odb cannot swap masters with different pins, so each flip-flop is
# destroyed and created again under its own name. SI joins the D net until the
# chains are stitched, which keeps the mux transparent in both modes and adds
# no tie cell and no hold path of its own.
set swapped  0
set skipped  0
set foreign  {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![string match ICG* $master]} {
      lappend foreign "$name ($master)"
    }
    continue
  }
  if {[string match u_rst_sync.* $name] || [string match u_cfg_rst_sync.* $name]} {
    incr skipped
    continue
  }

  set clock  [[$inst findITerm CLK] getNet]
  set data   [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D]   connect $data
  [$flop findITerm SI]  connect $data
  [$flop findITerm SE]  connect $scan_enable
  if {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }
  incr swapped
}

puts "Scan swap: $swapped flip-flops replaced, $skipped reset synchronizer stages kept"
if {[llength $foreign]} {
  error "Scan swap: flip-flops without a scan twin: [join $foreign {, }]"
}
