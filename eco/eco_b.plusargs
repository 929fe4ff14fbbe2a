["+test=workload", "+test=idle", "+test=redirect+ring", "+test=training+barrier_queue", "+test=updates+early_update", "+test=enable+barrier_enable", "+test=resets+barrier_resets", "+test=conflicts+arbitration+slots", "+test=apb+barrier+barrier_window", "+test=sweep+barrier_sweep", "+test=random +seed=1", "+test=random +seed=2"]