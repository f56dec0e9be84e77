# tct_ctl.sv with the reset of read_valid dropped, so s_axil_rvalid leaves reset unknown
/^            read_valid    <= 1'b0;$/d
