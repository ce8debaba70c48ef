.. ------------------------------------------------------------------
.. 012_release_and_mutants.rst   release bars and the mutant draw again
.. ------------------------------------------------------------------

===================================================
Runs 012 to 014: release bars, mutants, latest flow
===================================================

1 Run 012: whole sign-off with the release bars
===============================================

``signoff run signoff/massasauga_tas.toml --release`` with its own
``--out``, in the clone of run 010 brought to commit ``5196a0e``. The
command ran on that clone's build, without make: no input of the flow
changed between ``0525c4e`` and ``5196a0e``, so it judged the run 010
layout. It ended ``SIGNOFF PASS massasauga_tas: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with
record 18 of 18 figures within 2% of ``runs/signoff.csv``.

2 Run 013: bench, coverage and mutants after the round-robin check
==================================================================

``signoff run --only bench,coverage,mutants`` on the working tree just
before commit ``58016b3``, whose testbench it equals. All three passed.
The mutant draw is the same as in run 010, since the RTL is unchanged:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 267 s
           note: survivor 4 (all): rtl/tas_ring_output.sv:42: u_ring_node.u_output.payload_load stuck at 1
           note: survivor 22 (all): rtl/tas_done.sv:161: u_issue_path.reset stuck at 0 ...
           note: survivor 92 (control): rtl/tas_regfile.sv:362: 'stage_execute & list_access' inverted ...
           note: survivor 99 (control): rtl/tas_gate_control.sv:367: ... refill_issue stuck at 0 ...

Control mutants: 18 of 20 caught (17 in run 010); all mutants: 28 of 30.
Survivor 98 of run 010 (the fetch round-robin pointer) is caught by the
new check of the ``dma`` run.

3 Run 014: whole sign-off of the latest flow and testbench
===========================================================

``make signoff`` in a clean clone of ``b64bf89`` with an empty build
folder rebuilt every stage, ended ``SIGNOFF PASS massasauga_tas: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`` and
passed the project's own checks. Its final DEF equals that of runs 009
and 010 byte for byte, and its recorded figures are the same.
