cd /project && /project/build/signoff/grid_part/activity/obj/bench +verilator+seed+1 +test=workload +period_ns=9.708 +so_counts=/project/build/signoff/grid_part/activity/counts.txt
