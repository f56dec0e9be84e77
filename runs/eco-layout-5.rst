eco-layout-5: the DF and Identification ECO on route-w3-6, route attempts in fresh sessions
==========================================================================================

``make eco-layout`` at commit ``77b64a3`` on route-w3-6's final database
and eco-layout-4's patched synthesis, 8 threads, in a build folder of its
own. New in this run: the new flops' own leaf buffers, each detailed route
attempt in a fresh session, and the threshold swap after routing.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - edit
     - 523 cells added, 3 dead cells and 7 scan path buffers swept, 92 new
       flops on 18 leaf buffers of their own, 292 changed nets unrouted
   * - repair on global-route wires
     - setup -32.8 to +13.6 ps in the flow estimate; 56 slew buffers on
       14 nets, 9 cells resized, 16 hold buffers, 5 frozen cells set back;
       hold -46.3 ps on an untouched frozen path, as in eco-layout-4
   * - route, attempt 1
     - wires of 2,519 nets beside new cells cleared; DRT-1231 on
       ``u_gen.g_slot[0].header[404]/SE`` in the first pass, as in
       eco-layout-4; the pin was listed and the session stopped (13 min)
   * - route, attempt 2
     - new session, the 5 nets of that pin cleared too; violations after
       each pass 8,078, 962, 776, 60, then 1, 1 and 0; 45 min, 30.2 GB at
       the peak; no antenna violation
   * - threshold swap
     - the session that looks for swaps stopped with SIGABRT in the timer
       (``Path::prevArc``), so the stage failed and wrote no final database

The route converged in a fresh session where the retry of eco-layout-4
never did. The copy of the routed database that the swap step had written
was kept and read afterwards.

Setup on that copy was -69.7 ps, on the frozen path
``u_gen.frame_template[51]`` to ``u_gen.group_held[39]`` that also failed
in eco-layout-4. The register's output drove 24 fF at a slew of 267 ps.
Its scan chain had taken the new flop
``u_table.g_way[1].decide_digest_equal[3]``, placed 114 um away, on that
same net. The stitch now puts a ``BUFx2`` beside the neighbour when a new
flop is more than 10 um from it.

Three faults of the swap step were found on the same copy, and fixed
before the next run:

- A path found before a swap could not be expanded after it (the abort
  above). Every path of a round is now read before any swap.
- ``get_property`` gives times in ps, and the script converted them again,
  so the margin was 0 ps in effect and the hold test always passed. In
  vt-swap-1 the one swap happened to be sound.
- After 48 swaps made without a timing update between them, the timer
  read -1,114 ps. The same swaps with an update after each read -40.3 ps,
  and so did a fresh session that applied them to the database. The timer
  is now brought up to date after every swap. Extraction and the swap
  search also run in sessions of their own, and a swap is judged before
  it is made (hold slack at the cell's output, less 30% of its stage
  delay, at least 10 ps), never made and taken back.

The swaps took the frozen path from -69.7 to -40.3 ps. The rest of that
miss is the loaded scan link, which the buffer above addresses.

No sign-off, cell count or views ran on this layout.
