# sge_ingress.sv
s/\.enable      (mask_loaded | clear)/.enable      (1'b1)/
