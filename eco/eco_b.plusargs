["+test=workload", "+test=idle", "+test=redirect+ring", "+test=training", "+test=updates+early_update", "+test=enable", "+test=resets", "+test=conflicts+arbitration+slots", "+test=apb+barrier", "+test=sweep", "+test=random +seed=1", "+test=random +seed=2"]