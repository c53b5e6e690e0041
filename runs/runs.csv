run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,placed_cells,record
001,1781d26,detailed placement,-387.4,-57360,-8.8,0,,6715,49670,runs/001-trial-placement.rst
002,a0a5851,detailed placement,-89.2,-7990,,,,6791,49181,runs/002-registered-events.rst
003,35a5185,detailed placement,+19,0,,,,6684,48715,runs/003-filter-split.rst
004,79d72d5 (RTL) 2615d43 (flow),sign-off (routed),-9.9,-37,-9.1,0,0,7790,52233,runs/004-first-routed.rst
005,35a5185 (RTL) 29f241d (flow),sign-off (routed),-2.3,-2.3,-7.3,0,0,7396,52611,runs/005-release.rst
006,35a5185 (RTL) ed2ea42 (flow),sign-off (routed),+9.6,0,-4.4,0,0,7428,53468,runs/006-clean-release.rst
007,35a5185 (RTL) f920f2e (flow),sign-off (routed),+9.6,0,+2.5,0,0,7428,53468,runs/007-hold-swap.rst
008,35a5185 (RTL) e587626 (flow),sign-off (routed),+8.4,0,+10.0,0,0,7446,53618,runs/008-first-clean-build.rst
009,35a5185 (RTL) e83e12a (flow),sign-off (routed),+2.2,0,+6.2,0,0,7484,53926,runs/009-closure-record.rst
010,35a5185 (RTL) 1073dad (flow),sign-off (routed),+16.3,0,+5.3,0,0,7488,53952,runs/010-release-held-to-record.rst
012,35a5185 (RTL) 78d74e8 (flow),detailed route (flow figures; sign-off not read),+16.4,0,+7.8,0,,,,runs/010-release-held-to-record.rst
013,35a5185 (RTL) 1b81aaf (flow),sign-off (routed),+16.4,0,+7.8,0,0,7469,53736,runs/013-closure-record.rst
014,35a5185 (RTL) 09878e8 (release),sign-off (routed),+16.4,0,+7.8,0,0,7469,53736,runs/014-release.rst
015,35a5185 (RTL) + eco patches on run 014,sign-off of the ECO (routed; routing 121 and LVS 14 shorts open),+15.9,0,+7.8,0,10,7490,53922,runs/015-eco-import-count.rst
016,35a5185 (RTL) + eco patches on run 014,sign-off of the ECO (routed; routing DRC LVS clean; nets_rerouted and ECO time over goal; no record),+15.9,0,+7.8,0,0,7490,,runs/016-eco-routing.rst
017,35a5185 (RTL) + eco patches (6cf7d49 scripts),sign-off of the ECO with --record (routed; nets_rerouted and ECO time over goal, open),+15.9,0,+7.8,0,0,7490,53922,runs/017-eco-record.rst
018,35a5185 (RTL) + eco patches; f4445ee (release 1.1),release sign-off of 1.0 (PASS) and of the ECO (FAIL on the pending goals nets_rerouted and ECO time),+15.9,0,+7.8,0,0,7490,53922,runs/018-release-1.1.rst
