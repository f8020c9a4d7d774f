# sge_ingress.sv
s/\.enable      (stage_busy | clear)/.enable      (1'b1)/
