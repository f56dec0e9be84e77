route-w3-10: the frozen block in release run 1.0
================================================

One ``make signoff`` in a clean worktree from an empty build folder,
8 threads, at commit ``3e92d9c``, from start to end without a stop. Its
frozen flow is that of route-w3-8 and route-w3-9: the commits since change
only the ECO's edit script (``6a039ec``), the pending list, documents and
records.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis and floorplan
     - 3.7 min
     - 56,113 cells after synthesis
   * - placement
     - 17.2 min
     -
   * - clock tree
     - 16.8 min
     -
   * - global route
     - 21.4 min
     - its log equals route-w3-9's line for line but for the folder names
   * - detailed route
     - 67.4 min
     - 62.6 min to 0 violations, with the same violation counts pass by
       pass as route-w3-9 (19,940, 2,876, 2,091, 56, 3, 3, 0), 29.5 GB at
       the peak; then the threshold swap
   * - fill, final report and GDS
     - 5.0 min
     -
   * - sign-off (``signoff run signoff/tct.toml --record``)
     - 12.0 min
     - **SIGNOFF PASS tct, 28 passed**, the locked limits found and compared

The frozen final netlist is the same file as route-w3-9's and route-w3-8's
(the same checksum), and ``--record`` wrote the same figures to
``runs/signoff.csv`` (the file came out unchanged): setup +11.9 ps slow,
hold +0.1 ps fast, 56,113 cells after synthesis, 119.7 mW at the typical
corner (an estimate, as it rests on the SRAMs' typical-only views). The
README's table and the layout picture of route-w3-7 stand for this run.

The own checks, beside the ECO's detailed route: the views, the scan shift
through the 16 chains (SCAN SHIFT PASS), the scan order check and the reset
checks (RESET XCHECK PASS) passed, and each check rejected its bad input.
``check_targets`` failed on one target, as in route-w3-7 to route-w3-9: the
core_clk insertion delay at the slow corner, 408.8 ps against the plan's
400 ps (signoff/pending, runs/route-w3-8.rst, runs/grt-w3-3.rst).
