eco-layout-2: the DF and Identification ECO on route-w3-4, routed clean
=========================================================================

``make eco-layout FROZEN_DB=.../route-w3-4/6_final.odb NUM_CORES=8`` on the
patched synthesis of eco-layout-1 (the same frozen RTL and patch), with the
flow of commit ``c06b63a`` and nothing else heavy beside it, which
eco-layout-1 lacked.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - eco_diff.py
     - 1 changed register input, 92 new registers, 437 gates copied, 84
       frozen gates reused (as in eco-layout-1)
   * - edit
     - 529 cells added, 3 dead cells and 5 scan path buffers swept, 278
       changed nets unrouted
   * - repair on global-route wires
     - 50 repair cells, 33 of them hold buffers; flow
       estimate setup +57.3 ps
   * - detailed route
     - wires of 1,964 nets beside new cells cleared; violations 7,628, 890,
       684, 36, 1, 1 and 0 after its passes, about 45 minutes at up to
       29.7 GB; antenna check 0 nets and 0 pins
   * - final report
     - stopped, see below

The flow's hold estimate of -62.4 ps before and after repair is on the scan
enable pins of ``u_ctl.snapshot`` flops, which the flow's constraints leave
free. Sign-off holds ``scan_en`` by case analysis in each mode, and
route-w3-4's own sign-off has no such miss, so the repair was right to leave
it.

The final report was stopped by hand while it routed again: the first
version of the final report's repair on the routed wires had found the 7
hold endpoints under 3 ps that the frozen layout carries (for example
``u_sched.cmd_snapshot[402]``, -1.0 ps), failed to look their pins up in
the database, and ran a full detailed route with nothing changed. That
route would have overlapped the detailed route of route-w3-5, and two do
not fit this machine's memory. The lookup was fixed in commit ``5fd574f``.
So this layout has no final database, GDS, sign-off, cell count or views;
route-w3-5's ``make signoff`` lays the ECO into its own database instead.
