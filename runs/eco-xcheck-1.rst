Eco-xcheck-1: the reset check with a lookup after a core reset
==============================================================

The four-state reset check simulates the block, mapped to generic gates by
Yosys, in Icarus and fails on any unknown control output. Until now its
bench only idled after reset and read two registers, so no frame reached
the table and the data flops of the lookup path, which have no reset, were
never used (review row E10). The ECO adds 92 such flops, among them the
Identification and DF registers of the receive checker, ``decide_dont_fragment``
and the policy bits of every way.

We kept the old sequence as it was and added a second part behind it. The
bench clears the receive record of stream 37 with ``RXSTATE_WRITE``, pulls
``core_rst_n`` low for 8 ``ctl_clk`` cycles with the control domain running,
and presents a 64-byte IPv4 frame as soon as ``core_rst_n`` is high. The
frame is built in the bench from the interface description, with the tag
signature at its reset value of 0 and a CRC-16 that the bench first checks
against 0x29B1 for "123456789". Its lookup is the first since power-up. The
bench then reads the record back with ``RXSTATE_READ`` and reads ``BAD_TAG``
and ``RX_DISCARD`` with ``SETTING_READ``. Each word must be known and equal
to its expected value, so the frame is shown to have reached the table. The
record must hold a duplicate count of 1, a latency minimum of 0xFFFFFFFF and
0 elsewhere, and both counters must read 0. We clear the record first
because the statistics SRAM is unknown at power-up and survives a core reset.

``scripts/reset_xcheck.py`` takes the RTL from ``--source`` (the repository by
default), so ``make eco-reset-xcheck`` runs the same bench on the copy that
``make eco-src`` writes. The bad input ``tests/cases/reset_lookup_bad.sed``
removes reset from the clear lines of the table's valid flops. ``make
reset-lookup-bad`` and ``make eco-reset-xcheck-bad`` apply it and must fail
with an unknown duplicate count.

Results
-------

The targets ran on commit ``62fd258`` with ``ECO_SRC`` and ``RESET_WORK`` in a
build folder outside the repository, four at a time. Each took about 47 s
(Yosys 40 s, Icarus compile 4 s, simulation 3 s).

::

    frame: beat 0 taken at core_clk edge 3 after core_rst_n rose
    frame: beat 1 taken at core_clk edge 4 after core_rst_n rose
    744 samples of the control outputs
    RESET XCHECK PASS

and, for the unknown valid bits, on both copies::

    FAIL: duplicate (0x08c) is 0000000000000000000000000000000x
    FAIL: latency maximum (0x09c) is xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
    FAIL: highest sequence (0x0a8) is 0000000000000000000xx0x000x0x0xx
    s_axil_rdata unknown in 6 samples
    RESET XCHECK FAIL

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - samples of the control outputs
     - 316
     - 744
   * - frames looked up after a core reset
     - 0
     - 1, a miss
   * - frozen RTL (``make reset-xcheck``)
     - PASS
     - PASS
   * - ECO copy (``make eco-reset-xcheck``)
     - PASS, without a lookup
     - PASS
   * - valid flops without their reset clear
     - PASS, the fault is not seen
     - FAIL on both copies
   * - lost reset of ``read_valid`` (``make reset-xcheck-bad``)
     - FAIL
     - FAIL

The "before" figure for the valid flops comes from the old bench compiled
against the netlist of the bad input. The ECO netlist holds 92 more flops
than the frozen one. In a copy of the bench with probes on the netlist
nets, not kept, the Identification and DF registers and
``lookup_digest_any_identification`` were unknown until the frame and known
after it, while the policy bits of all three ways stayed unknown, because
the macro words they come from were never written. ``result_hit`` and
``result_match`` stayed at 0, so the clear valid bits hide those policy bits
as intended. A copy of the bench with a wrong tag CRC failed on the frozen RTL with
duplicate 0 and ``BAD_TAG`` 1, which shows that the value checks bite.

``make reset-xcheck-bad`` still fails for its lost ``read_valid`` reset. It
now also reports ``s_axil_arready`` unknown and 774 samples, because the
added writes run into the broken read channel.

Not checked
-----------

Only a miss is run. A hit right after a core reset needs an inserted
entry, so a running stream, which this bench does not set up. Only an IPv4
frame with ``tuser`` at 0 is sent. The netlist is Yosys's generic mapping of
the RTL, not the ECO's ASAP7 synthesis or its routed netlist, and the
check has not yet run inside ``make signoff``.
