Function-4: a wide window for the statistics unit's command flag, and the bench with assertions
===============================================================================================

Function-3 left one mutant alive: ``u_stats.command_busy`` stuck at 0. With
the flag held low, a record command is issued a second time in the cycle of
its own done when that cycle is free, and the copy's done comes two cycles
later. On the mended RTL that only shows at a port when another
receive-state command is already waiting by then, which needs a command cut
by a ctl reset, and a scratch bench hit that window once in 44 tries.

``test=ctl_reset_overlap`` (in the seed-11 run, with ``core_reset``,
``ctl_reset`` and ``ctl_reset_read``) makes the window wide from the ports
alone. Stream 150 loses every frame while streams 151 and 152 send 3-beat
frames back to back, so the lost events of stream 150 stay queued in the
statistics unit, and aging is then switched off so that the queue stops
growing. An RXSTATE_WRITE of stream 150 waits behind those events and is cut
by a 2-cycle ctl reset. The bench then holds the receive and transmit ports,
and an RXSTATE_READ of the idle stream 153 follows at once, so it already
waits in the core when the cut write finishes. The read must return stream
153's own record. There are 18 tries, with the port hold starting 0 to 5
cycles after the write was accepted. The setting write that switches aging
off also loads STAGE0, so every written record has word 0 at 1, which the
test allows for.

.. list-table::
   :header-rows: 1

   * - RTL
     - seed 11
     - seed 3
     - seed 77
   * - main (``24d7873``)
     - 18 of 18 reads return stream 153's record
     - 18 of 18
     - 18 of 18
   * - scratch copy with ``command_busy`` held at 0 (not committed)
     - 16 of 18 return stream 150's written record, BENCH FAIL
     - 18 of 18, BENCH FAIL
     - 16 of 18, BENCH FAIL

A temporary probe in a scratch build measured the write going in 2 to 5
cycles after the read was already waiting, so nearly every try lands in
the window. The losing stream's stock of aged entries lasts 16 to 18 tries,
and a refill in the middle of the test filled the table and changed the
refusal count, so the test fills once.

The bench with assertions
-------------------------

Sign-off builds the bench with Verilator ``--binary --timing`` and without
``--assert``, so the RTL's 21 concurrent assertions never fire there.
``make bench-assert`` (``scripts/bench_assert.py``) builds the same sources
and top with ``--assert``, runs every run of ``design.json`` four at a time,
and fails unless each ends with BENCH PASS and no assertion fires. It writes
its own model of the kit's clock gate, which behaves like the one sign-off
generates, because the models in ``tb/models`` are locked.
``make bench-assert-bad`` edits a scratch copy of ``tct_stats.sv`` so that an
aging check starts with room for one lost event only
(``tests/cases/bench_assert_bad.sed``), and fails unless ``lost_never_full``
fires, which it does in the seed 6, 11 and 12 runs. Both run in CI and among
the own checks of ``make signoff``.

CI from a clean clone of ``24d7873`` with an empty HOME passed in 10 min::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 24 s
    PASS  coverage     3 of 3 items passed, 31 s
    PASS  mutants      2 of 2 items passed, 64 s
    BENCH ASSERT PASS: 12 runs
    bench assertion check rejects the overflowing lost queue

Coverage is 100% of lines and 99.1% of branches. Mutants: 30 of 30 over all
modules and 20 of 20 in control logic caught, so no survivor is left. The
simulation of all twelve runs took 3.4 s. The ECO's patched copy passes the
bench too, the new test included (``signoff run signoff/tct_eco.toml --only
design,bench``, 16 of 16).
