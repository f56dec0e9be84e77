eco-layout-11: the same ECO from another checkout
=================================================

The same commit (07139c1, in a fresh clone at a work folder with a path of
another length) ran ``make eco-src eco-synth eco-edit eco-route`` on the same
frozen database at 8 threads, after eco-layout-10 had finished. Its results
equal eco-layout-10's:

.. list-table::
   :header-rows: 1

   * - output
     - compared with eco-layout-10
   * - ``eco_patch.tcl``, ``6_final.v``, ``6_final.def``
     - byte for byte equal
   * - ``6_final.spef``
     - equal but for its date line
   * - ``6_final.gds``
     - equal layout (KLayout's layout compare); the files differ in their
       time stamps
   * - logs of the edit, the route and the renaming
     - equal line for line, leaving out times and memory
   * - ``check_targets``, ``hold_count.tcl``, ``eco_count.py``
     - the same figures and the same three failures

The detailed route took 89 min at a peak of 30.4 GB. The ECO's layout now
repeats from any checkout at 8 threads. Not run on it: sign-off, as on
eco-layout-10.
