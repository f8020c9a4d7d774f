# sge_scheduler.sv
s/\.enable      (lane_enable\[stage\]\[row\])/.enable      ((stage == 1 \&\& row == 4) | lane_enable[stage][row])/
