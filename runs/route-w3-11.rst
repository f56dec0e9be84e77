route-w3-11: grt-w3-10 routed (the SLVT tree, trial)
=====================================================

grt-w3-10's global-route database (route-w3-10's placement, the tree stage
of commit ``fd12c67``) routed on in its own work folder: detailed route at
8 threads with the threshold swap after it, fill, final report and GDS,
then ``signoff run signoff/tct.toml`` with its own ``--out`` (no
``--record``), ``make views``, ``check-targets`` and ``hold-count`` on the
final database. The tree stage and global route ran at 7 threads, so this
is a trial and not a release candidate; its placement is release run 1.0's.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree (grt-w3-10)
     - 27.4 min
     - at 7 threads
   * - global route (grt-w3-10)
     - 27.4 min
     - at 7 threads
   * - detailed route
     - 76.1 min
     - 70.0 min to 0 violations, 29.3 GB at the peak; then the threshold
       swap: flow setup +9.6 to +12.4 ps, 2 cells to SLVT
   * - fill, final report and GDS
     - 6.0 min
     -
   * - sign-off
     - 11.0 min
     - **SIGNOFF FAIL tct**, 24 passed, ``slack`` and ``clocks`` failed

``check_targets`` (extracted parasitics, one corner a session) passed every
target, and the hold count is below route-w3-10's:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - route-w3-10
     - route-w3-11
   * - core_clk latest register, slow
     - 400 ps
     - 408.8 ps
     - 361.0 ps
   * - core_clk mean, slow
     - \-
     - 360.2 ps
     - 313.5 ps
   * - core_clk skew, slow / fast
     - 100 / 75 ps
     - 97.6 / 73.1 ps
     - 76.6 / 58.2 ps
   * - ctl_clk latency, slow (mean, skew)
     - 400 ps, skew 100 ps
     - 385.8 ps (369.0, 42.6)
     - 351.2 ps (332.6, 39.7)
   * - SRAM input hold, fast, worst
     - 13 ps
     - +0.11 ps
     - +13.49 ps
   * - hold buffers (shift / SRAM / functional)
     - fewer than 5,347
     - 5,347 (799 / 3,173 / 1,375)
     - 5,081 (740 / 2,928 / 1,413)
   * - utilization, final
     - \-
     - 55.4%
     - 55.3%
   * - SLVT share
     - 25%
     - 5.0%
     - 7.7% (5,063 of 65,381)

Sign-off passed 24 checks (``ir`` at 2.82% among them; three were not
applicable, as in route-w3-10) and failed two, ``slack`` and ``clocks``, on
three items:

- ``slack``: setup -4.9 ps at the slow corner, from
  ``u_stats.g_entry[0].entry_record[192]`` to ``wd_in[95]`` of
  ``u_stats.g_macro[1]``, 4 endpoints, 7.1 ps in all. The flow's own
  session after routing had read +12.4 ps there. Cause: the repair after
  global routing set 21 ps of hold uncertainty on the SRAM clock pins, and
  an uncertainty set on a pin replaces the clock's at that pin for setup
  as well, so every stage after it timed the SRAM inputs without the
  constraints' 28 ps of setup uncertainty. A session of the slow corner
  alone on the final database with the flow's constraints reads +23.1 ps
  on that path, with sign-off's -4.9 ps.
- ``clocks`` port skew: ``u_gen.g_select[5].current_select[2]`` 47.6 ps
  after the core_clk mean at the slow corner (47.05 ps allowed), 2 of 875
  port registers. It sits behind the ``u_gen.head_clk`` gate, whose clock
  passes a ``BUFx4`` LVT delay buffer from the gate balance and two of the
  builder's delay buffers. The balance sets that delay at the fast corner,
  and below an SLVT tree an LVT buffer comes relatively later at the slow
  corner.
- ``clocks`` clock slew at the typical corner: 60.7 ps at
  ``u_gen.slot_accepted[4]/CLK`` (60 ps allowed), one pin. The register hung
  89 um from its driver once the repeaters went in after the port balance,
  and the repair after global routing split that wire with a buffer 47 um
  from the register.

Sign-off's other figures: setup +143.3 ps typical and +173.1 ps fast; hold
+8.4 ps slow, +4.5 ps typical and +1.3 ps fast (functional and shift).

The tree met the plan's latency, skew and SRAM hold targets on routed
wires for the first time, and the hold buffers fell by 266. Its SRAM hold
margin rests in part on the fault above, since the repair could add delay
to SRAM inputs whose setup it read 28 ps too well. The three misses have
causes in the flow that the next trial (grt-w3-12) takes out. Layout
picture: ``route-w3-11-routed.png``.
