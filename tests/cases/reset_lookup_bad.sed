# tct_table.sv with reset taken off the clear lines of the valid flops, so the first lookup after a core reset reads unknown valid bits
s/^\(            assign clear_high\[index\] = \)reset | /\1/
