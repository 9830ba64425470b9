r25: sign-off of release 1.5's revision C
=========================================

Release 1.5's revision C, the power copy of release 1.3's RTL in release 1.4's outline and pins
(run r24), was signed off twice from clean checkouts, as release 1.4 was: a record run that
writes ``runs/signoff.csv`` and a release run on the commit that holds it.

The first record run, on a clean checkout of ``90b52ff``, failed one item: the pin order table
built from the views differed from the committed one. Revision C's floorplan had placed the pins
by interface windows, and the pin placer had ordered the ``uci_*`` pins within their window by
the new netlist. The floorplan now places every signal pin at its layer and rectangle in release
1.4's abstract (``doc/pins_revC_lef.csv``), and the run was stopped and started again.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``8da7163`` rebuilt every level
from the sources, held release 1.3's five final DEFs and the chain's two starts to their
hashes, showed the hash check failing on a changed DEF, built the views of revisions A, B and C
and read them back, compared revision C's abstract with release 1.4's pin table (362 pins, 400
shapes equal; a copy with one pin moved by a track failed), and ran ``signoff/rdm_revc.toml``
and the own checks on revision C. It took 83 minutes, most of them in the DRC's extra rules
(63 minutes). Commit ``dbb0ac5`` holds the recorded figures.

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 55 s
   PASS  slack        36 of 36 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  clocks       16 of 16 items passed, 289 s
   PASS  rtl          6 of 6 items passed, 467 s
   PASS  power        4 of 4 items passed, 478 s
   PASS  gatesim      24 of 24 items passed, 572 s
   PASS  mutants      2 of 2 items passed, 621 s
   PASS  lvs          10 of 10 items passed, 929 s
   PASS  drc          3 of 3 items passed, 3767 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_collect_cycles=1904 bench_uci_burst_cycles=3995 synth_cells=34174
     cell_area_um2=1.0038e+06 wire_length_um=3.9067e+06 power_mw=18.525 ...
   SIGNOFF PASS rdm_revc: 30 passed; not applicable: frozen, levels, faults, record

The own checks passed 12 of 12, with the ECO change check and its bad input skipped because
revision C is no ECO. The clock check read 2.347 ns and 0.281 ns at the slow corner and
1.184 ns and 0.267 ns at the fast one. Coverage kept 99.9% of lines and branches. Five mutants
survived: numbers 4, 30, 91, 95 and 97, which are five of release 1.2's six (run record r17),
the same changes with the same reasons; the sixth, ``ack_room``'s bit 3, was caught this time.
The mutant that holds an SRAM output register's gate open was not drawn.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``dbb0ac5`` gave SIGNOFF PASS
for revision C (31 passed, the record's 17 figures compared, nothing open), with the own checks
passing 12 of 12, the hashes held and the changed DEF rejected, in 37 minutes. It left the kit's
extra DRC rules out, as sign-off does at a release of over 10,000 cells. Revision C's final DEF
was the same byte for byte as the record run's and the working build's.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 942 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rdm_revc: 31 passed; not applicable: frozen, levels, faults

Not run, or weak
----------------

- Release 1.3's configurations were not run for this release; their layouts are equal by hash
  to those that run r19 signed off.
- The DRC with the kit's extra rules ran in the record run only; the release run leaves them
  out for a release of over 10,000 cells, as sign-off's notes on decks say.
- The power figure rests on activity without cell delays, and the IR drop on every TopMetal2
  pin shape as an ideal source.
