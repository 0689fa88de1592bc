# Path classes of grade 8000: those of release 1.1, and the classes of the grade's slack table that the others take
# in with more paths
source eco/stats_paths.tcl
lappend classes {"eng_res_valid into the result enables" func {func shift} {eng_res_valid} {u_kernel.result_data*}}
lappend classes {"ch0_cmd_ready into the credit count" func {func shift} {ch0_cmd_ready} {}}
lappend classes {"ch1_cmd_ready into the credit count" func {func shift} {ch1_cmd_ready} {}}
lappend classes {"open-row SRAM read into the grant" func {func shift} {u_chq0.u_open_row.u_mem u_chq1.u_open_row.u_mem} {}}
lappend classes {"queue register into the open-row address" func {func shift} {registers}
    {u_chq0.u_open_row.u_mem u_chq1.u_open_row.u_mem}}
lappend classes {"ingress head into the statistics counters" func {func shift} {u_ingress.*}
    {u_chq0.u_stats.* u_chq1.u_stats.*}}
lappend classes {"clear into the kernel error counts" func {func shift} {u_config.*} {u_kernel.result_drops*}}
