# The first scan input of the netlist moved to a net of its own
0,/\.SCD(/s/\.SCD(/.SCD(cut_/
