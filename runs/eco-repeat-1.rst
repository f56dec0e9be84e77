eco-repeat-1: the ECO's edit does not repeat from another folder
================================================================

A clean ``make signoff`` of a97d026 in a fresh clone repeated the frozen
block exactly but not the ECO's layout. Its ECO passed sign-off, but with
figures that differ from release run 1.0's:

.. list-table::
   :header-rows: 1

   * - figure (ECO layout)
     - release run 1.0 (eco-layout-9)
     - fresh clone of a97d026
   * - setup, slow
     - +12.4 ps
     - +10.5 ps
   * - hold, fast
     - +0.02 ps
     - +0.45 ps
   * - wire
     - 726,674 um
     - 726,703 um
   * - core_clk skew, slow
     - 104.8 ps
     - 105.3 ps
   * - core_clk latest register, slow
     - 417.7 ps
     - 417.8 ps

We ran the ECO's steps again one at a time on release run 1.0's frozen
database, at 8 threads, and compared their outputs.

- ``eco_reuse.py`` and ``eco_diff.py``, each run twice with
  ``PYTHONHASHSEED`` 1 and 2: the patched netlist and ``eco_patch.tcl`` came
  out byte for byte equal to the release run's.
- The edit (``eco_layout.tcl``, up to the edit's global route) from a
  worktree at the release run's own path gave a log equal to the release
  run's line for line. From two other work folders it did not: the hold
  repair found 1,495 endpoints from the one and 1,496 from the other, with
  another TNS in each (-9,584.988 ns in the release run, -9,585.471 ns from the
  longer path). Two runs from the same folder were equal.
- A copy of the edit script that writes every cell (name, master, place,
  status) and every net (pins, wire, and at the global routes every guide)
  at eight points found the first difference right after the scan-path
  sweep (``FLW-0963``, 15 buffers swept). From there the new way-back
  buffers (``eco_scan_back*``) had other ids, so the legalizer and the
  repair met the cells in another order.

The sweep sorted its nets with ``lsort -unique`` on their Tcl handles,
which carry memory addresses. The addresses move with the length of the
strings the session has allocated before, the work folder's path among
them, so the order in which the sweep destroyed cells changed with the
folder. The database hands freed ids out again in the order they were
freed, which set the ids of every cell created after the sweep. The same
sort stood in the walk down the clock tree and in the wire clean-up.

The fix (07139c1) puts every such set of nets in name order. With it the
edit ran from two work folders of different path length, and all eight
dumps, the guides of both global routes among them, and the logs were
equal. Two full ECO layouts from that commit, one from the main checkout and
one from a fresh clone at another path (eco-layout-10 and eco-layout-11),
then gave byte-equal netlists and DEF and equal layouts.

Not checked here: the ECO's synthesis was not run twice (the frozen
synthesis repeats, and the ECO's uses the same script), and the dumps
carry no parasitics or timing.
