eco-layout-4: the DF and Identification ECO on route-w3-6, inside the clean make signoff
=========================================================================================

The ECO part of route-w3-6's ``make signoff`` (commit ``7f00c73``): the
patched copy, its synthesis, ``eco_layout.tcl`` on route-w3-6's final
database, ``eco_route.tcl``, the final report and GDS, then ``signoff run
signoff/tct_eco.toml``. ``eco-count`` and ``eco-views`` did not run, because
the ECO's sign-off failed first and the make target stops there. The ECO's
reset checks ran afterwards and passed, with their bad input rejected.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - eco_diff.py
     - 431 gates copied, 87 frozen gates reused, 92 new registers
   * - edit and repair
     - 7 scan path buffers swept, 283 changed nets unrouted; 55 slew
       buffers, 22 hold buffers, 5 resized frozen cells set back; flow
       estimate setup +13.6 ps after repair, hold -46.3 ps on a frozen path
       (not traced)
   * - detailed route
     - wires of 2,419 nets beside new cells cleared. The first route
       stopped in its third pass with DRT-1231 on
       ``u_gen.g_slot[0].header[404]/SE``. The script's retry, in the same
       session, started again: 14,417 violations after its first pass and
       then 5,379 from the eighth pass to the 64th, spread over the whole
       core (shorts and spacing on M2 to M7, 765 of them against the
       supply nets)
   * - sign-off
     - SIGNOFF FAIL, 26 checks passed

Sign-off's routing, DRC and LVS checks passed on this layout although the
router's own report lists 5,379 violations. The DRC deck ran on 95 of 475
windows. The two were not reconciled, and we do not take the layout as
clean.

.. list-table::
   :header-rows: 1

   * - item
     - frozen (route-w3-6)
     - ECO
   * - setup, slow corner
     - -6.4 ps, 1 endpoint
     - -68.2 ps, 8 endpoints (``u_gen.frame_template[51]`` to ``u_gen.group_held[39]``, a frozen path)
   * - hold, fast corner
     - +6.5 ps
     - -13.2 ps, 3 endpoints (``u_table.lost_stream[23]`` to the scan input of the new ``u_rx.lookup_digest_any_identification[1]``)
   * - clock slew, typical
     - 51.8 ps
     - 68.1 ps at 25 pins (the new ``u_rx.head_identification`` registers)
   * - port registers from the mean
     - 65.5 ps slow, 1 register
     - 70.0 ps slow, the same register
   * - equivalence
     - passes
     - error: the next state of 113 of 11,167 registers undecided (``u_expect.insert_entry[56]`` and on)
   * - record
     - written
     - error: no ``tct_eco`` row, since ``make signoff-eco`` runs without ``--record``

The cause of the failed route is the retry in the same session. The help
text of the sign-off tool says to destroy the wires of the blocked pin's
nets and route again. Done inside the session whose route failed, the
router starts from a state that its stopped pass left, and it never
converged. The retry must run in a fresh session from the edit's database,
as a second make step, and ``make signoff-eco`` must record. These changes
and a new ECO run are left to the next run. The ECO's new registers were
given clock pins on leaves with no look at their slew, which is why 25 of
them read 68 ps.
