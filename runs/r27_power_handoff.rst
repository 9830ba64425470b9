r27: power handed to the top level
==================================

Sign-off prices an SRAM access from the duties of the macro's enables, taken as independent. For
release 1.5's revision C that gives 4.84 mW for the nine macros, while the accesses that the
workload really makes cost 14.67 mW at the Liberty's energies (run r23, on release 1.4's RTL). A
top level that budgets from sign-off's 18.52 mW is therefore about 10 mW low. This run puts the
counted figure beside sign-off's for every revision whose sign-off output can be read. The
counted figure is the project's own estimate, not a sign-off result, and the power bar is still
judged on sign-off's figure.

Method
------

``make power-handoff`` counts the SRAM accesses with run r23's method and rule
(``make sram-accesses``). The access monitor is bound into the block of each revision's own RTL
copy and runs with that copy's testbench at ``+test=workload +period_ns=8.695``, the run that
sign-off's activity comes from. It counts each macro's reads and writes at every rising edge
from the enables at the macro's pins, over the whole run, which is sign-off's power window
(491,137 ns, 56,479 core cycles). ``scripts/power_handoff.py`` then prices the counts at the
read and write energies of ``A_CLK`` in the SRAM Liberty that sign-off used (68.9 pJ and 80.0
pJ), and replaces sign-off's macro part with that figure. It fails on a sign-off output without
its report, a failed verdict or a missing figure, on a power table whose macros do not add up
to the report's macro part, and on counts that are missing, cut short, unparsed, from another
window, or more than one access away from sign-off's ``A_REN`` and ``A_WEN`` duty times the
cycles. The last test ties the RTL count to the final netlist's activity.

The run was made at commit ``71158be`` on four threads, on the release run's output of
``dbb0ac5`` (run r25). The record run's output of ``8da7163`` gives the same figures. Both
counts took 70 s, most of it in building the two benches in Verilator. ``C26`` below is the
release run's build folder.

.. code-block:: text

   make power-handoff HANDOFF_REVC_SIGNOFF=$C26/signoff/rdm_revc
   make test-power-handoff HANDOFF_REVC_SIGNOFF=$C26/signoff/rdm_revc

Figures
-------

Power at the workload, typical corner, in mW.

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off output read
     - accesses counted on
     - sign-off total
     - sign-off macro part
     - counted macro power
     - total with the counted macro power
   * - C (release 1.5)
     - ``rdm_revc``, release run of ``dbb0ac5``
     - power copy
     - 18.525
     - 4.840
     - 14.674
     - 28.359
   * - C1
     - ``rdm_revc`` as for C, because C1 is not signed off
     - C1 copy
     - 18.525
     - 4.840
     - 14.674
     - 28.359
   * - A as delivered
     - not run
     -
     -
     -
     -
     -
   * - B
     - not run
     -
     -
     -
     -
     -

The counts are those of run r23. Each store macro takes 1,604 or 1,608 reads and 19,200 writes
(3.353 mW each, against sign-off's 1.442 mW), and each bank 2,048 reads and 2,860 to 3,140
writes (0.753 to 0.799 mW, against 0.082 to 0.094 mW). The C1 copy counts exactly what the
power copy counts, as expected for a change that leaves the data path alone, and both agree
with the final netlist's enable duties within half an access.

``make test-power-handoff`` passed: the table was given on the inputs as they are and refused,
each time with its reason, a sign-off output without its report, a report without
``macro_power_mw``, a report whose verdict was FAIL, a power table without ``u_store2``'s macro,
a missing count file, counts without their last five macros, a count with a letter in it,
counts over half the workload, and a store read count 100 short.

.. code-block:: text

   FAIL power_handoff: .../signoff: the macros of the power table sum to 3.398 mW, the report gives 4.840 mW
   FAIL power_handoff: .../accesses.csv counts 1504 reads of u_store1, sign-off's A_REN duty gives 1604.0
   PASS: the missing report, figure and count, the failed report, the cut power table and the cut, unparsed, short and wrong counts were rejected

What was not run
----------------

- Revisions A and B were not run, because no sign-off output of ``rdm_id`` or ``rdm_revb`` that
  the table can read exists on the build machine. Release 1.3's record and release runs (run
  r19) left no output there, and the working build's ``rdm_id`` and ``rdm_revb`` folders have no
  report. With them named the target stopped as it should (``no sign-off report
  .../rdm_id/report.json``). The ID copy counts exactly what the power copy counts, so their
  counted macro power would be 14.674 mW at the same energies once a sign-off output of theirs
  is given.
  ``runs/signoff.csv`` has their totals but no macro part.
- Release 1.1's ``rdm`` and release 1.2's ``rdm_uci`` outputs exist, but neither is the
  delivered revision A, so they were not used.
- C1 has no sign-off output yet. Its row takes revision C's total and macro part and says so,
  and it should be run again on C1's own output. The C1 copy's bench is still the power copy's,
  since the patch carries no bench change yet. The workload run does not read ``ID`` and passed.

Weaknesses
----------

- The counted figure is the access energy of ``A_CLK`` alone. Putting it in place of sign-off's
  whole macro part drops the rest of that part: the address, data and mask pins' energy, the
  leakage (0.004 mW) and the output nets (0.004 mW). The total with the counted macro power is
  low by that rest, which sign-off does not report on its own.
- The energies are the typical Liberty's single values, and the workload is the bench's. The
  field-spacing figure of run r24 (``make field-power``, 8.35 mW for release 1.5) prices the
  SRAMs from their duties as well and was not redone here.
- 28.36 mW lies 0.44 mW under the 28.8 mW bar, but the bar is judged on sign-off's figure, and
  the project's estimate is not a sign-off result.
