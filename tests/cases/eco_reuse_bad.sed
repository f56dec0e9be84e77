# frozen netlist with the gate that drives u_expect.digest[0] inverted
s/^  XNOR2x2_ASAP7_75t_L _93238_ ($/  XOR2x2_ASAP7_75t_L _93238_ (/
