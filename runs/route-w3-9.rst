route-w3-9: the frozen block in the release run
===============================================

One ``make signoff`` in a clean worktree from an empty build folder,
8 threads, started at commit ``ced0dd3``. Its frozen flow is that of
route-w3-8 (the commits since change only the ECO's scripts, the
``make signoff`` recipe's ECO checks, documents and records). The trial
grt-w3-3 ran beside its tree and global route stages at 4 threads.

When its frozen sign-off had passed, its own checks showed that
``doc/integration.rst`` had lost its Pin order section (and the Resets,
MAC, Pins and Routing over the block sections) in ``c73d6d0``, so
``check_targets`` failed on the documented pin order. The make was stopped
ten minutes into the ECO's detailed route, the sections were restored
(``9438a01``, documents and records only), and ``make signoff`` was started
again at ``9438a01`` in the same folder. The flow found every frozen stage
up to date except the GDS merge, which it ran again from the same final
DEF (11 s); the sign-off, the own checks and the whole ECO then ran at
``9438a01``.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis and floorplan
     - 4.3 min
     - 56,113 cells after synthesis
   * - placement
     - 17.2 min
     -
   * - clock tree
     - 17.1 min
     -
   * - global route
     - 24.6 min
     - setup -24.7 ps (flow estimate), as in route-w3-8
   * - detailed route
     - 70.1 min
     - 64.3 min to 0 violations (the same violation counts pass by pass as
       route-w3-8), 30.1 GB at the peak; then 19 cells to SLVT, flow setup
       -23.3 to +12.4 ps
   * - fill, final report and GDS
     - 5.3 min
     -
   * - sign-off at ``ced0dd3`` (``signoff run signoff/tct.toml --record``)
     - 10.1 min
     - **SIGNOFF PASS tct, 28 passed**, the locked limits found and compared
   * - sign-off again at ``9438a01``, in the restarted make
     - 13.2 min
     - **SIGNOFF PASS tct, 28 passed**, the same figures

The frozen final netlist is the same file as route-w3-8's (the same
checksum), and ``--record`` wrote the same 16 figures to
``runs/signoff.csv`` both times (the file is unchanged): setup +11.9 ps
slow, hold +0.1 ps fast, 56,113 cells after synthesis,
119.7 mW. The README's table and the layout picture of route-w3-7 stand
for this run.

The own checks at ``9438a01``, beside the ECO's detailed route: the views,
the scan shift through the 16 chains, the scan order check and the reset
checks passed, and each check rejected its bad input. ``check_targets``
failed on one target, as in route-w3-7 and route-w3-8: the core_clk
insertion delay at the slow corner, 408.8 ps against the plan's 400 ps
(signoff/pending, runs/route-w3-8.rst, runs/grt-w3-3.rst). In the first
make at ``ced0dd3`` it had also failed on the pin order that
``doc/integration.rst`` no longer gave, which ``9438a01`` mends.
