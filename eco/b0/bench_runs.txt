+test=workload
+test=idle
+test=mreset,entry_mreset,recent_mreset,fields_mreset
+test=hreset,entry_hreset,recent_hreset,fields_hreset
+test=resets,reset_access +seed=1
+test=wake,entry_wake,recent_wake,fields_wake
+test=rows,entry_fill
+test=backpressure,held_id_read
+test=throttle,latency_window
+test=fields,filter,id_write
+test=random +seed=2
+test=stats,stats_sleep,stats_same_cycle,stats_hreset_pending,stats_back_to_back,stats_hreset_traffic,kernel_errors_clear
