# Path classes of release 1.1, added to those of scripts/paths_by_class.tcl by make stats-report-paths: the
# counters, the read of their counts into the response, the clear into each region's hold count (the region's wake-up
# shares those paths), and the kernel's error counts that a write clears. Each takes the released paths that end at
# the same registers too.
lappend classes {"statistics counters" func {func shift} {} {u_chq0.u_stats.* u_chq1.u_stats.*}}
lappend classes {"counts into the response" func {func shift} {u_chq0.u_stats.* u_chq1.u_stats.*} {u_config.response_data*}}
lappend classes {"clear into the region hold counts" func {func shift} {} {u_clocking.hold_count*}}
lappend classes {"kernel error counts" func {func shift} {} {u_kernel.result_drops*}}
