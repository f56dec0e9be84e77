grt-w3-5: late leaves lifted and gate delays capped, without the split (trial)
==============================================================================

grt-w3-4 without its branch split, from the same placement (route-w3-10's
``3_place.odb``), at 8 threads, through the clock tree and global routing.
Two more changes went in with it:

- the SRAM clock step (each SRAM late at the fast corner walks its clock
  buffer's feed up the tree) runs again after the port balance, because in
  route-w3-10 a port leaf's delay buffer came to stand above the clock of
  ``u_gen.g_template[0]``, whose inputs took 527 hold buffers;
- the repair after global routing gives the SRAM clock pins 21 ps of hold
  uncertainty instead of 8 ps, for the plan's 13 ps SRAM input margin
  (route-w3-10 lost the 15 ps it had there to the routed wires).

As in grt-w3-4, eight gates kept no delay buffer. The lift took 7 leaves
one level up, and the port balance after it moved 4 registers (worst
offset 73.3 ps in the placement estimate, 68.4 ps before the lift). The
second SRAM step left ``u_gen.g_template[0]`` at 306.7 ps against a mean of
226.4 ps at the fast corner, since no step up made it earlier.

.. list-table::
   :header-rows: 1

   * - figure, global route
     - route-w3-10
     - grt-w3-4
     - grt-w3-5
   * - core_clk latest register, slow
     - 455.0 ps
     - 490.3 ps
     - 501.2 ps
   * - registers above 420 ps, slow
     - 382
     - \-
     - 75
   * - core_clk mean, slow
     - 392.5 ps
     - 385.6 ps
     - 386.1 ps
   * - core_clk skew, slow / fast
     - 109.1 / 83.7 ps
     - 147.0 / 131.7 ps
     - 156.4 / 128.5 ps
   * - setup, slow
     - -24.7 ps
     - -49.5 ps
     - -17.4 ps
   * - hold, fast
     - +0.4 ps
     - -10.1 ps
     - -1.8 ps
   * - hold after the tree-stage repair, fast (placement estimate)
     - -34.6 ps
     - -45.3 ps
     - -4.5 ps
   * - hold buffers (shift / SRAM / functional)
     - 5,347 (799 / 3,173 / 1,375)
     - 6,876 (803 / 4,297 / 1,776)
     - 5,777 (781 / 3,245 / 1,751)

The bulk of the tree moved the right way: 75 registers lie above 420 ps
in the global-route estimate where route-w3-10 had 382, and the way-2
valid registers and the gated registers are earlier. The transmit port
registers at the north-west corner did not. ``u_gen.beat_count[*]``,
``u_gen.tx_axis_tkeep[*]`` and the ``u_gen.slot_*`` registers came 60 to
64 ps later than in route-w3-10, and they are now the latest registers
(501.2 ps). Their leaves hang on 200 um of wire from
``clkbuf_3_4_0_core_clk_regs`` and from ``net10634``, where the port
balance had put them, and their slew there is set by the wire (268 ps at
the leaf input in route-w3-10's placement estimate). Every load that the
lift or the SRAM step adds to those nets or their parents moves them. The
functional hold buffers rose by 376, on paths out of the eight gated
banks that are now early at the fast corner.

The trial failed on the insertion delay and on the hold buffers. The
next step is the one that grt-w3-4 could not make with a lighter
driver: the west port leaves need a feed of their own from high in the
tree (a strong buffer near the branch point that drives only the long wire,
with a repeater near the leaves), so that the rest of the tree can change
under them. Not checked: not routed, no sign-off.
