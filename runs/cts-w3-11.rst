cts-w3-11: the port balance once more on the final tree (trial, stopped)
========================================================================

A clock tree trial from route-w3-10's placement (rebuilt from committed
files, ``make place`` at 8 threads), at 8 threads, flow of commit
``c70a753`` with an uncommitted ``post_cts.tcl`` and ``port_balance.tcl``:
after the SRAM feeds and the early leaves, the port registers were balanced
again (``balance 25``, ``adjust_leaves 35``, ``balance 25``), with a report
of the worst port register after each step. The aim was route-w3-12's
sign-off miss at ``u_gen.result_slot[2]``, taken then to come from the steps
after the last balance.

Figures are the flow's own check (``port_balance.tcl``), placement
parasitics, its 1,419 registers on port paths:

.. list-table::
   :header-rows: 1

   * - point in the tree stage
     - worst port register from the mean
     - registers over 25 ps
   * - after the last balance of the flow on main
     - 36.1 ps
     - 47
   * - after the SRAM feeds
     - 40.3 ps (``u_gen.tx_axis_tkeep[16]``)
     - 55
   * - after the early leaves
     - 40.3 ps
     - 55
   * - after ``balance``, ``adjust_leaves 35``, ``balance``
     - 54.2 ps (``u_gen.beat_count[4]``)
     - 74

``adjust_leaves`` lifted the 31 transmit port registers' leaf
(``clock_far_late_0``) one level, which overshot, and the worst grew from
40.3 to 54.2 ps. ``u_gen.result_slot[2]`` was on none of the lists: it is
not on a functional port path. It is the first flop of scan chain 4, fed
by ``scan_in[4]``, which makes it a port register of the shift mode, and
the scan order, which runs after every balance, had put the latest leaf
first on each chain. The trial was stopped after the tree stage and not
committed; the scan order was changed instead (grt-w3-13).
