Views: hand-off views of revisions A and B
==========================================

We built the hand-off views of revision A (the signed-off layout of commit 3944f47) and of
revision B (its decoder port ECO, built by ``make revb`` at commit f68eaf3, DEF checksum
beginning 73753be4) with ``make views-revA views-revB``, and read them back with
``make check-views-revA check-views-revB``. ``make test-views-files`` ran every read-back check
on a bad input. All passed on the final commit of this run.

Parasitics
----------

The first models were extracted with the kit's OpenRCX pattern rules straight from the
database, and gave a mean ``core_clk`` arrival of 1.874 ns at the slow corner, against the
2.147 ns that sign-off reports at the port registers (r07). Two things differed from
sign-off. The database keeps the platform's via resistances, which are a tenth of the
technology LEF's (Via1 2.0 against 20 ohm), and sign-off scales the capacitance by 1.12 at the
slow corner and 0.88 at the fast one. The model sessions now set the LEF's via resistances
before extracting, and write the corner's factor into the SPEF's capacitance unit.

We also tried the kit's min, nom and max rule sets, one for each corner. They read 1,454,
1,635 and 1,821 pF of wire capacitance on revision A, against 614 pF from the pattern rules
that the flow and sign-off use, and put the mean arrival at 2.642 ns at the slow corner. We
did not use them.

.. list-table::
   :header-rows: 1

   * - revision A, slow corner
     - first views
     - final views
   * - mean ``core_clk`` arrival
     - 1.874 ns
     - 2.014 ns
   * - latest ``core_clk`` arrival (layout tool)
     - 2.08 ns
     - 2.30 ns
   * - worst setup slack, ``dec_*`` outputs (read-back)
     - 1.862 ns
     - 1.533 ns
   * - worst setup slack, AHB inputs (read-back)
     - 1.351 ns
     - 1.202 ns

The project's clock check (r07) read 2.334 ns as the latest arrival on the same layout.

Read-back
---------

Every check passed at the slow, typical and fast corners for both revisions: the abstract's
outline equals the final DEF's die, all 360 signal pins lie on the boundary, ``VDD`` and
``VSS`` are on TopMetal2 alone, every layer from Metal1 to TopMetal2 has obstructions, every
signal pin is in the Liberty cell, and every budgeted port is timed with positive setup and
hold slack. The GDS check found the top cell ``rdm``, the outline and all 389 pin shapes of the
abstract, each covered and labelled. The slack figures are in Crossfield-RDM integration notes,
section Port budgets. They are estimates, because they rest on the abstract and the models.

.. code-block:: text

   pass dec out core_clk budget 3.50 ns at slow: 181 ports, setup 1.533 ns, hold 0.843 ns, untimed 0
   pass dec out core_clk budget 4.30 ns at slow: 181 ports, setup 1.354 ns, hold 0.837 ns, untimed 0
   check_gds: rdm outline 4314.24 x 1096.20 um, 362 pins, 389 pin shapes covered and labelled

Each check was seen to fail on a bad input:

.. code-block:: text

   FAIL 360 signal pins, 1 off the boundary dec_rd_en
   FAIL dec out core_clk budget 6.00 ns at slow: 181 ports, setup -0.967 ns, hold 0.843 ns, untimed 0
   FAIL pin dec_rd_en: Metal4 (920.06,20;920.26,20.72) is not covered in the GDS
   pin_table: pin dec_rd_en does not touch the die edge

The first and third come from an abstract with ``dec_rd_en`` moved 20 um into the block, the
second from a 6 ns decoder budget that the views cannot meet, and the last from a DEF with that
pin moved the same way.

Revision B's clock and supply
-----------------------------

On revision B's layout the project's clock check (``scripts/check_clock_tree.tcl`` in OpenROAD,
as ``make check-clock-tree`` runs it) gave the same figures as on revision A. Sign-off's drop
check passed with revision A's configuration pointed at revision B's layout
(``signoff run signoff/rdm.toml -D layout=build/rdm/revb/final --only ir``).

.. code-block:: text

   pass core_clk at slow: insertion delay 2.334 ns (limit 2.7), skew 0.264 ns (limit 0.6)
   pass core_clk at fast: insertion delay 1.194 ns (limit 2.7), skew 0.238 ns (limit 0.6)
   PASS  ir           2 of 2 items passed, 347 s
         note: static, with ideal supplies: VDD over its 14 pin shapes on TopMetal2; VSS over its 15 pin shapes on TopMetal2

The worst drop was 0.068% (0.813 mV) on ``VDD`` and 0.072% (0.868 mV) on ``VSS``.

Not checked
-----------

* The resets, ``test_mode``, ``scan_en`` and the scan ports are not timed by the read-back, and
  there are no shift-mode timing models.
* The GDS of revision B had no DRC or LVS run here. Revision A's passed in r07.
* Sign-off's rebuilt check passed on revision A's pin order table
  (``signoff run signoff/rdm.toml --only rebuilt``). Revision B's entry belongs in revision B's
  configuration. It passed in a scratch copy of revision A's configuration pointed at revision
  B's layout and table, which was not committed.
