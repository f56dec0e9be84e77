function-3: commands cut by resets, a repeated key, and their mends
=================================================================

Four faults at the block's ports were found on the RTL of release 1.0 and
of commit ``c7174f1``. Each got a directed test in the top-level bench,
written from the specification, and each test was run on that RTL before
the mend:

.. list-table::
   :header-rows: 1

   * - fault
     - test (run)
     - on ``c7174f1``
     - after the mend
   * - A ctl reset cuts an RXSTATE_READ that waits in the statistics unit,
       and the next command is never answered
     - ``test=ctl_reset_read`` (with ``core_reset,ctl_reset``)
     - 35 of 87 cut reads left the next SETTING_READ without a B response,
       STATUS 0x00000031
     - 95 of 104 reads cut, no hang, SNAP0 = SIGNATURE each time
   * - A ctl reset cuts an RXSTATE_WRITE held back by traffic, and an
       all-zero record is written
     - ``test=ctl_reset_write`` (with ``rxstate_starve``)
     - 22 to 25 of 288 cut writes left all twelve words 0
     - 288 cut: 192 new records, 96 old, none mixed or zero
   * - A COMMAND write accepted as the core reset arrives ends with SLVERR
       and leaves STATUS.error clear
     - ``test=core_reset_command`` (with ``axil``)
     - STATUS read 0x00000030 after SLVERR
     - 40 SLVERR, each with STATUS.error set on both reads
   * - Two entries of one key: a correctly translated frame is judged
       against the other frame's entry
     - ``test=repeated_key`` (with ``sequence``)
     - good 0, mismatch 2
     - good 2, mismatch 0

The failing lines on ``c7174f1``, one per test::

    ERROR ... SETTING_READ offered at once after a control reset of 2 ctl cycles that began 1 cycles
      after an RXSTATE_READ was accepted: no B response within 200 cycles, STATUS 00000031
    ERROR ... RXSTATE_WRITE of stream 130 cut by a control reset 3 cycles after it was presented: the
      record is neither the old nor the new one (12 of 12 words zero)
    ERROR ... SETTING_READ ended with SLVERR (core_rst_n low for 3 cycles from cycle 0, the write
      presented in cycle 0): STATUS read 1 gives 00000030, expected error set
    ERROR ... repeated key: two frames of sequence a3f25f68 from two templates gave good 0 and
      mismatch 2, expected 2 and 0

The same four failed on the ECO's patched copy of ``c7174f1``, and all four
pass on both copies of ``60a1f2b``. The mends are in ``tct_sched`` (the core
keeps its own copy of a unit command's write flag, stream and data from the
cycle it starts, 521 flops behind one clock gate, and no command starts in
the cycle in which an RXSTATE_READ finishes), ``tct_ctl`` (a COMMAND write
accepted as the core reset arrives sets STATUS.error) and ``tct_table`` (the
lookup clears the lowest way whose key and digest match, else the lowest
with the key, in the frozen RTL and in the ECO's patch). The reference model
takes the same rule.

The bench's first monitor of COMMAND acceptance failed the mended RTL too:
it took a core reset that rises at a ``ctl_clk`` edge as in reset for that
whole ``ctl_clk`` cycle, while the ready for that cycle is decided at the
edge from the reset as it was before it. The interface now says exactly
what the block does (no COMMAND write accepted in a ``ctl_clk`` cycle whose
first edge finds the core in reset, and one that meets a reset beginning at
that edge or later is a command in flight at the reset), and the monitor
checks that sentence.

On ``60a1f2b``, from a clean clone with an empty HOME, ``.ci/run`` passed::

    PASS  coverage     3 of 3 items passed, 36 s
    PASS  bench        16 of 16 items passed, 36 s
    PASS  mutants      2 of 2 items passed, 126 s
            note: survivor 25 (all): rtl/tct_stats.sv:263: u_stats.command_busy stuck at 0

Coverage was 100% of lines and 99.1% of branches. Mutants: 29 of 30 over
all modules and 20 of 20 in control logic caught. The simulation of all
twelve runs took 3.5 s, 0.6 s more than before the four tests.

The survivor holds the statistics unit's command flag at 0. A record command
is then issued a second time in the cycle of its own done (N + 2) when that
cycle is free, and the copy's done comes at N + 4. On ``c7174f1`` the copy
of a write took the data select of the next cycle and wrote a garbled
record, which ``test=faults`` saw. On ``60a1f2b`` the copy rewrites the same
record, and its done is ignored unless another receive-state command is
valid by N + 4. That needs a command already waiting, which happens only
after a ctl reset cut the write: in a scratch bench (not committed), an
RXSTATE_WRITE of a losing stream, cut by a ctl reset and issued exactly as
its stream's lost events ran out, was followed by a waiting RXSTATE_READ of
another stream, which then returned the written stream's record. That bench
hit the window at one offset of 44 (2 to 3 cycles wide, at the end of an
aging sweep), too narrow for a test that later timing changes would keep.
The survivor stays listed here and in the README until a test makes that
window wide.

The bench builds without Verilator's ``--assert``, so the RTL's concurrent
assertions are not evaluated by any check. One build of the bench with
``--assert`` on ``60a1f2b`` (outside ``make``, not repeated by any target)
passed all twelve runs.
