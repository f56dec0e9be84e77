function-2: second review cases, coverage and CI
================================================

The second review of the plan gave five cases (review table rows S1 to S5).
Each got a check in an existing bench run, written from the updated
specification, and each was first run against the RTL before its fix:

.. list-table::
   :header-rows: 1

   * - case
     - run
     - before the fix
     - after
   * - S1, first frame after a core reset
     - ``test=core_reset``
     - good 0, lost 1
     - good 1, lost 0
   * - S2, aging during a transmit stall
     - ``test=aging``
     - lost 2 and 3, duplicate 2 and 3 on two streams
     - no loss, no duplicate
   * - S3, state commands on one busy stream
     - ``test=sequence``
     - passed (longest access 18 cycles)
     - passed
   * - S4, timestamp under back-pressure
     - ``test=latency`` and the transmit model's assertion
     - latency 63 to 2,189 cycles; assertion fired in four runs
     - minimum equals maximum
   * - S5, MAC frame error
     - ``test=errors``
     - 23 discards and 23 losses (64 bytes); 23 checksum errors with
       latency (1,500 bytes)
     - MAC error equal to frames sent, no loss

S3 did not fail, because the design already took the free cycle of a
single stream. Its check was shown to fail by lowering its time limit to 12
cycles in a copy of the bench. A gap was found by reasoning while the
receive-state commands were measured: a receive-state command never passes
a queued lost event of its own stream, so it can wait without bound while
that stream's entries keep expiring and other streams' events take the free
cycles. It is listed as open in ``doc/interface.rst``.

On commit ``d28718a``, from a clean clone with an empty HOME, ``.ci/run``
passed in 17 minutes::

    PASS  design       14 of 14 items passed, 19 s
    PASS  bench        16 of 16 items passed, 62 s
    PASS  coverage     3 of 3 items passed, 68 s
    PASS  mutants      2 of 2 items passed, 155 s
    flow logs: clean
    PASS  placement    2 of 2 items passed, 14 s
    PASS  exceptions   3 of 3 items passed, 126 s
    PASS  constrained  19 of 19 items passed, 126 s
    PASS  sdc          23 of 23 items passed, 127 s
    LAYOUT PASS

Coverage was 99.4% of lines and 98.3% of branches. Mutants: 29 of 30 over
all modules and 19 of 20 in control logic caught in one draw, 29 of 30 and
20 of 20 in another. The own checks added in this step, each shown to fail
on its bad input, gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bad input, rejected
   * - ``make reset-xcheck`` (Icarus, four-state)
     - first FAIL: ``tx_axis_tlast`` and ``tx_axis_tkeep`` unknown after
       reset; PASS once they were given reset values
     - a lost reset of ``read_valid``
   * - ``make scan-shift``
     - PASS on place-w3-2 (placed) and cts-w3-1 (tree), 16 chains
     - one cut chain, one flop without scan enable
   * - ``make check-targets``
     - PASS on cts-w3-1 (no routing yet)
     - SLVT share, M7 metal on reserved tracks, pin order, clock means
