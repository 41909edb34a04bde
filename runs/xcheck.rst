Four-state reset check
======================

``scripts/xcheck.sh`` (``make xcheck``, also in CI) simulates ``rast_top`` in
Icarus with every register starting unknown, the kit's SRAM models and its
clock-gate cell. Both resets are held for their minimum lengths, then a
register write, 64 samples and a read request run. From three cycles after
the resets end, ``smp_ready``, ``rd_ready``, ``rd_rsp_valid`` and ``reg_ack``
are checked at every falling edge of ``clk``.

On commit 06ba148 the RTL passed::

   checked 1070 cycles, 0 with an unknown control output
   XCHECK PASS

A run with ``+skip_reset``, which never asserts either reset, failed as it
must::

   unknown control output at 35000 ns: smp_ready x rd_ready x rd_rsp_valid 0 reg_ack x
   XCHECK FAIL: watchdog

The check covers the RTL only. The same check on the final netlist has not
been run.
