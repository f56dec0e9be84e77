grt-w3-6: SRAM clocks fed from the net nearest the mean (trial)
===============================================================

grt-w3-5 with one change: an SRAM whose clock still comes more than 5 ps
after the core mean at the fast corner, once its feed has walked up the
tree, tries the 25 nearest ungated core_clk tree nets within 80 um of its
clock buffer and keeps the one that brings its clock nearest the mean.
The aim was ``u_gen.g_template[0]``, which grt-w3-5 left 80 ps late.

No candidate helped. The search ran for ``u_gen.g_template[0]`` at both
SRAM steps and for ``u_gen.u_state`` at the second, and every net it
tried left the clock later, so both kept their feeds (277.0 and 306.7 ps
against a mean of 226.2 and 226.4 ps at the fast corner). The global-route
database came out with the same figures as grt-w3-5 in every row of its
table (latest register 501.2 ps, 5,777 hold buffers). The tree nets near the
north-west corner are all late, so the feed of that SRAM has to come from
higher up the tree, as the west port leaves' does (grt-w3-5). The search
was not kept. Not checked: not routed, no sign-off.
