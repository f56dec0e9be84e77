cts-w3-10: long clock feeds buffered again after the port leaf lifts
=====================================================================

A clock tree trial (``do-cts`` on the placement of route-w3-5, 4 threads,
flow of commit ``7d5d700`` with an uncommitted ``post_cts.tcl``). The figures
are the flow's own port register check (``port_balance.tcl``), with placement
parasitics and the 1,419 registers that the flow counts on port paths, a
superset of sign-off's 832.

Cause
-----

In route-w3-4 and route-w3-5 the transmit port registers
(``u_gen.tx_axis_tkeep`` and ``tx_axis_tdata``) sit at the north-west corner
of the core, beside their pins, and their leaves end up 60 to 70 ps after the
port mean at the fast corner in the flow's estimate. ``port_balance.tcl``
lifts such a leaf to an ancestor net, but the ancestor stands near the
middle of the core, so the lift adds a wire of up to 195 um. In route-w3-5's
tree, ``clkbuf_leaf_51_core_clk_regs`` took 122.4 ps at the fast corner
behind its lifted feed, most of it wire.

Trial
-----

``buffer_long_feeds`` (the repeater step that route-w3-5 runs once, after
the SRAM clocks are hung on the tree) was made a procedure and run again
after each round of leaf lifts, so that a lifted leaf also gets its
halfway ``BUFx12``.

.. list-table::
   :header-rows: 1

   * - port registers, flow estimate
     - route-w3-5 (one repeater round)
     - cts-w3-10 (rounds after the lifts)
   * - worst offset from the mean after all rounds
     - 63.7 ps
     - 75.6 ps
   * - registers over the 25 ps aim
     - 72
     - 73

The repeater takes back what the lift gains: the lifted leaves land within
a few ps of where they were, and the lift round that follows picks the same
leaves again. The change was not committed and the trial was stopped after
the port step. The transmit leaves need a feed of their own that is faster
than the tree's path to the corner (for example repeaters from the root
net straight to the corner), or registers that do not sit at the corner,
which the frozen pin plan rules out.
