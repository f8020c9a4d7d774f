# sge_scheduler.sv
s/\.enable      (lane_enable\[stage\]\[row\])/.enable      ((stage == 5 \&\& row == 1) | lane_enable[stage][row])/
