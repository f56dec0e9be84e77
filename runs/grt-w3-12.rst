grt-w3-12: grt-w3-10 with the causes of route-w3-11's sign-off misses taken out (trial)
=======================================================================================

grt-w3-10's tree stage from the same placement (route-w3-10's
``3_place.odb``), at 8 threads, through the clock tree and global routing,
with three changes, one for each item that route-w3-11's sign-off failed:

- **SRAM setup uncertainty.** The repair after global routing sets the
  constraints' 28 ps of setup uncertainty on the SRAM clock pins again,
  beside the 21 ps of hold uncertainty, since an uncertainty set on a pin
  replaces the clock's at that pin for both checks (route-w3-11: -4.9 ps
  of setup at sign-off where the flow read +12.4 ps).
- **Delay buffers in SLVT.** The gate balance's ``BUFx4``, the port
  balance's ``BUFx2`` and the ``ctl_clk`` root delay buffers are SLVT, like
  the tree around them. Balanced at the fast corner, an LVT delay buffer
  below an SLVT tree comes relatively later at the slow corner
  (route-w3-11: a port register behind ``u_gen.head_clk``'s gate 47.6 ps
  after the mean, 47.05 ps allowed).
- **Far registers again after the port balance.** The far-register step of
  the start of the tree stage (registers more than 30 um from their driver
  get a ``BUFx12`` at their centroid, fed from above the leaf when 60 um
  away) runs again after the second repeater step, on every clock buffer,
  and the registers are balanced once more (route-w3-11: 60.7 ps of clock
  slew at a port register 89 um from its driver). It buffered 2 groups and
  fed 1 from above its leaf; the balance after it moved 56 port registers
  and took the worst from 50.8 to 36.1 ps in the placement estimate.

.. list-table::
   :header-rows: 1

   * - figure, global route
     - grt-w3-10
     - grt-w3-12
   * - core_clk latest register, slow
     - 395.5 ps
     - 396.9 ps
   * - core_clk mean, slow
     - 342.1 ps
     - 336.9 ps
   * - core_clk skew, slow / fast
     - 75.9 / 64.2 ps
     - 78.4 / 59.8 ps
   * - ctl_clk latency, slow (mean, skew)
     - 328.0 to 365.2 ps (346.8, 37.1)
     - 298.6 to 345.1 ps (326.1, 46.5)
   * - setup, slow
     - -16.4 ps
     - -16.0 ps
   * - hold, fast
     - +8.0 ps
     - +14.2 ps
   * - SRAM input hold, fast (worst, inputs below 13 ps)
     - +8.01 ps, 2
     - +26.67 ps, 0
   * - hold buffers (shift / SRAM / functional)
     - 5,081 (740 / 2,928 / 1,413)
     - 4,940 (715 / 3,113 / 1,112)

The worst setup endpoints at global route are now the reset fan-out into
``u_sched.prefix[*]`` (-16.0 ps), no longer SRAM inputs; route-w3-11 went
from -16.4 ps here to +9.6 ps after routing. With the SRAM setup
uncertainty in place the repair still stopped on ``wd_in[29]`` of
``u_stats.g_macro[0]`` for several hundred passes (``RSZ-0064``), but every
SRAM input ends above 13 ps in this estimate. The ``ctl_clk`` mean now lies
10.8 ps before the core mean at the slow corner (30 ps allowed), since its
root delay buffers are SLVT and the step that adds them stops within 10 ps
at the slow corner. The trial was routed on as route-w3-12.
