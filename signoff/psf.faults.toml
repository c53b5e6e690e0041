# -----------------------------------------------------------------------------
# psf.faults.toml  Planted faults of the block's own checks
# -----------------------------------------------------------------------------
# Each fault damages one input of one check in a copy of the project and its
# build folder. The check passes on the clean copy and must fail here.

# -----------------------------------------------------------------------------
# Latency
# -----------------------------------------------------------------------------

[[fault]]
name    = "latency_rtl_extra_stages"
build   = "python3 scripts/latency.py --rtl --json build/checks/latency/rtl.json --elaborate-only && python3 scripts/plant_stages.py build/checks/latency/rtl.json --stages 5"
command = "make -f scripts/checks.mk check-latency-rtl"
says    = "exceeds the limit of 11 cycles"

[[fault]]
name    = "latency_netlist_extra_stages"
needs   = ["build/flow/results/asap7/psf/base/6_final.v"]
build   = "python3 scripts/latency.py --rtl --json build/checks/latency/rtl.json --elaborate-only && python3 scripts/latency.py --netlist build/flow/results/asap7/psf/base/6_final.v --json build/checks/latency/6_final.json --elaborate-only && python3 scripts/plant_stages.py build/checks/latency/6_final.json --rtl-json build/checks/latency/rtl.json --stages 5"
command = "make -f scripts/checks.mk check-latency-netlist"
says    = "exceeds the limit of 11 cycles"

# -----------------------------------------------------------------------------
# Filter stage balance
# -----------------------------------------------------------------------------

# The slack listing of the routed database is made, then every pair FIFO
# register is given a slack of -400 ps.
[[fault]]
name    = "stage_balance_slow_fifo"
needs   = ["build/flow/results/asap7/psf/base/6_final.odb", "build/flow/results/asap7/psf/base/6_final.spef"]
build   = '''
make -f scripts/checks.mk check-stage-balance || true
sed -i -E 's/^(endpoint \S*u_fifo\S*) -?[0-9.]+$/\1 -400.00/' build/checks/stage_balance/6_final.txt
grep -q ' -400.00$' build/checks/stage_balance/6_final.txt
'''
command = "make -f scripts/checks.mk check-stage-balance"
says    = "more than the limit of 80 ps"

# -----------------------------------------------------------------------------
# Vt mix
# -----------------------------------------------------------------------------

[[fault]]
name    = "slvt_every_cell"
needs   = ["build/flow/results/asap7/psf/base/6_final.odb"]
build   = '''
mkdir -p build/checks
cat > build/checks/swap_vt.tcl <<'TCL'
set odb build/flow/results/asap7/psf/base/6_final.odb
read_db $odb
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} { $inst swapMaster $master }
  }
}
write_db $odb
TCL
openroad -no_init -no_splash -exit build/checks/swap_vt.tcl
'''
command = "make -f scripts/checks.mk check-slvt"
says    = "over the limit of 25%"

# -----------------------------------------------------------------------------
# Floorplan, pins and scan rules
# -----------------------------------------------------------------------------

[[fault]]
name    = "floorplan_routing_layer"
needs   = ["build/flow/results/asap7/psf/base/3_3_place_gp.odb", "build/flow/results/asap7/psf/base/1_2_yosys.v"]
build   = "sed -i -E 's/^(export +MAX_ROUTING_LAYER *= *)M7/\\1M8/' flow/config.mk && grep -q 'MAX_ROUTING_LAYER *= *M8' flow/config.mk"
command = "make -f scripts/checks.mk check-floorplan"
says    = "MAX_ROUTING_LAYER=M8"

[[fault]]
name    = "floorplan_sram_turned"
needs   = ["build/flow/results/asap7/psf/base/3_3_place_gp.odb", "build/flow/results/asap7/psf/base/1_2_yosys.v"]
build   = '''
mkdir -p build/checks
cat > build/checks/turn_sram.tcl <<'TCL'
set odb build/flow/results/asap7/psf/base/3_3_place_gp.odb
read_db $odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus $status
    break
  }
}
write_db $odb
TCL
openroad -no_init -no_splash -exit build/checks/turn_sram.tcl
'''
command = "make -f scripts/checks.mk check-floorplan"
says    = "FAIL floorplan: sram pairs"

# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------

[[fault]]
name    = "scan_shift_cut_chain"
needs   = ["build/flow/results/asap7/psf/base/6_final.v"]
build   = "sed -i -E \"0,/[.]SI[(][^)]*[)]/s//.SI(1'b0)/\" build/flow/results/asap7/psf/base/6_final.v && grep -q \"[.]SI(1'b0)\" build/flow/results/asap7/psf/base/6_final.v"
command = "make -f scripts/checks.mk check-scan-shift"
says    = "the pattern is lost in"

[[fault]]
name    = "reset_sim_rtl_open_reset"
build   = "sed -i -E \"s/[.]d( *)[(]rst_n[)]/.d\\1(1'bx)/\" rtl/psf.sv && grep -q \"(1'bx)\" rtl/psf.sv"
command = "make -f scripts/checks.mk check-reset-sim"
says    = "is X/Z in"

[[fault]]
name    = "reset_sim_netlist_open_reset"
needs   = ["build/flow/results/asap7/psf/base/6_final.v"]
build   = "sed -i -E \"s/[(]rst_n[)]/(1'bx)/g\" build/flow/results/asap7/psf/base/6_final.v && grep -q \"(1'bx)\" build/flow/results/asap7/psf/base/6_final.v"
command = "make -f scripts/checks.mk check-reset-sim-netlist"
says    = "is X/Z in"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# One bus bit of the pair lanes is taken out of the abstract.
[[fault]]
name    = "views_lef_pin_dropped"
needs   = ["build/handoff/psf.lef", "build/handoff/psf_slow.lib", "build/handoff/psf_fast.lib",
           "build/handoff/psf.v", "build/handoff/psf_physical.v", "build/handoff/psf_pin_order.csv"]
build   = '''
perl -0pi -e 's/^  PIN lane1_data\[7\]\n.*?^  END lane1_data\[7\]\n//ms' build/handoff/psf.lef
! grep -q 'PIN lane1_data\[7\]' build/handoff/psf.lef
'''
command = "make -f scripts/handoff.mk check-views"
says    = "lane1_data[7] is in the slow Liberty and not in the LEF"
