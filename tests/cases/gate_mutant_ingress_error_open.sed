# sge_ingress.sv
s/\.enable      (error_now | clear)/.enable      (1'b1)/
