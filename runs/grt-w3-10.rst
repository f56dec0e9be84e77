grt-w3-10: SLVT tree, long feeds buffered after the port balance, SRAM clocks fed again, early registers on leaves of their own (trial)
======================================================================================================================================

grt-w3-8 (SLVT tree) from the same placement (route-w3-10's
``3_place.odb``), at 7 threads, through the clock tree and global routing,
with four more changes, each aimed at a cause that grt-w3-8 and grt-w3-9
showed:

- **Long feeds again after the port balance.** The port balance lifts late
  leaves up the tree and leaves them on their long wire. The repeater step
  that runs before the gate balance (a ``BUFx12`` halfway along every feed of
  more than 60 um, grouped within 40 um) now runs a second time after the
  port balance, followed by one more register balance. It put 9 repeaters
  in, five of them on ``clkbuf_3_4_0_core_clk_regs``'s net, whose far west
  loads (port leaves and the template SRAM clocks, 100 to 190 um away) each
  got a buffer of their own halfway; the port balance after it took the
  worst port register from 58.1 to 42.7 ps in the placement estimate (31
  over the 25 ps aim, from 72).
- **SRAM clocks fed again (grt-w3-9) with two guards.** A net takes at most
  one SRAM in this step, and no choice may make the latest register at the
  slow corner more than 1 ps later. ``u_gen.g_template[0]`` went from 248.4
  to 232.1 ps against a mean of 211.3 ps (placement estimate, fast); the
  other SRAMs stayed where the first step and the repeaters put them.
- **Early registers inside the tree.** Registers that hang on a net that also
  feeds buffers, and whose mean early arrival at the fast corner lies more
  than 15 ps before their clock's mean, get a ``BUFx12`` leaf of their own:
  49 registers on 13 nets (among them ``u_stats.g_entry[1]``'s level-2 net,
  ``u_rx.second_clk``'s and two ``u_ctl.g_stage[7]`` nets).
- **SRAM hold margin in the repair after global routing** (grt-w3-7): 21 ps
  of hold uncertainty at the SRAM clock pins in place of 8 ps.

Each rule reads the placement estimate (clock wires on M5, Steiner trees of
the placed pins), as the tree steps of route-w3-10 did. The rules choose
where a net is connected and add buffers; they do not choose cell sizes on
small differences, which is where grt-w3-3's rule misfired once routed. The
repeaters and leaves shorten the wires that the estimate is least sure of.

.. list-table::
   :header-rows: 1

   * - figure, global route
     - route-w3-10
     - grt-w3-8
     - grt-w3-10
   * - core_clk latest register, slow
     - 455.0 ps
     - 401.0 ps
     - 395.5 ps
   * - core_clk mean, slow
     - 392.5 ps
     - 340.1 ps
     - 342.1 ps
   * - core_clk skew, slow / fast
     - 109.1 / 83.7 ps
     - 101.0 / 88.0 ps
     - 75.9 / 64.2 ps
   * - ctl_clk latency, slow (mean, skew)
     - 361.6 to 405.3 ps (387.0, 43.7)
     - 327.2 to 363.4 ps (345.1, 36.2)
     - 328.0 to 365.2 ps (346.8, 37.1)
   * - setup, slow
     - -24.7 ps
     - +3.4 ps
     - -16.4 ps
   * - hold, fast
     - +0.4 ps
     - +2.5 ps
     - +8.0 ps
   * - SRAM input hold, fast (worst, inputs below 13 ps)
     - +0.37 ps, 8
     - +2.48 ps, 9
     - +8.01 ps, 2
   * - template SRAM clocks, fast (core mean)
     - 262.9 to 310.0 ps (238.2)
     - 230.2 to 276.0 ps (221.8)
     - 224.3 to 233.4 ps (223.2)
   * - hold buffers (shift / SRAM / functional)
     - 5,347 (799 / 3,173 / 1,375)
     - 4,998 (716 / 2,846 / 1,436)
     - 5,081 (740 / 2,928 / 1,413)
   * - placed standard cells
     - 65,623
     - 65,300
     - 65,381

The latest register is still a west transmit port register
(``u_gen.head[*]``, 395.5 ps), but the 74 registers that stood 30 ps apart
from the rest at the fast corner in grt-w3-8 have closed up, and the skew
fell by a quarter at both corners. The setup figure at global route is the
estimate that the repair after routing starts from (route-w3-10 went from
-24.7 ps here to +11.9 ps at sign-off).

What is still short: the two SRAM inputs below 13 ps are ``wd_in[29]`` and
another bit of ``u_stats.g_macro[0]``. A trace of ``wd_in[29]`` at the fast
corner (global-route parasitics, sign-off SDC) shows the launching register
``u_stats.g_entry[0].entry_record[285]`` clocked at 207.7 ps and the SRAM at
247.9 ps: the gated ``u_stats.g_entry`` registers come about 15 ps before
the core mean and the SRAM at it, so that path needs 40 ps more than a
balanced one, and the repair stopped on it (``RSZ-0064``) with 31.3 ps of
setup left on the same pin at the slow corner. The next trial
(grt-w3-11) holds each SRAM's clock against the registers that write it.

The trial met the tree targets and the hold buffer target at global route,
with the SRAM margin short on two inputs. It was routed on as route-w3-11.
