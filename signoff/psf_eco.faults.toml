# -----------------------------------------------------------------------------
# psf_eco.faults.toml  Planted faults of the release 1.1 checks
# -----------------------------------------------------------------------------
# Each fault damages one input of one check in a copy of the project and its
# build folder. The check passes on the clean copy and must fail here.

# One output arc of the fast early library is made 40 ps later than the
# block's early arrival.
[[fault]]
name    = "views_fast_hold_arc_late"
needs   = ["build/handoff-eco/psf_fast_min.lib", "build/handoff-eco/psf.v", "build/handoff-eco/psf_physical.v",
           "build/flow/results/asap7/psf/eco/6_final.odb", "build/flow/results/asap7/psf/eco/6_final.spef",
           "build/flow/results/asap7/psf/eco/6_final.sdc"]
build   = '''
before=$(md5sum < build/handoff-eco/psf_fast_min.lib)
perl -0pi -e 's/(pin\("imp_ready"\) \{.*?cell_fall\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]+)/$1 . join(",", map { sprintf("%.5f", $_ + 40) } split(\/,\/, $2))/se' build/handoff-eco/psf_fast_min.lib
[ "$(md5sum < build/handoff-eco/psf_fast_min.lib)" != "$before" ]
'''
command = "python3 scripts/check_views.py build/handoff-eco --config flow/config.mk --early-arrival --odb build/flow/results/asap7/psf/eco/6_final.odb --spef build/flow/results/asap7/psf/eco/6_final.spef --sdc build/flow/results/asap7/psf/eco/6_final.sdc --limits signoff/psf.limits.toml"
says    = "later than the early arrival"

# The edit's run time is raised above the goal.
[[fault]]
name    = "eco_time_over_goal"
needs   = ["build/flow/reports/asap7/psf/eco/5_0_eco_edit.rpt", "build/flow/reports/asap7/psf/eco/5_3_eco_changes.rpt"]
build   = "sed -i -E 's/^run time [0-9.]+ min$/run time 99.0 min/' build/flow/reports/asap7/psf/eco/5_0_eco_edit.rpt && grep -q '^run time 99.0 min$' build/flow/reports/asap7/psf/eco/5_0_eco_edit.rpt"
command = "make -f eco/eco.mk check-eco-time FLOW_WORK=build/flow"
says    = "over the goal"
