r31: revision D's trial placement, clock trees and closure
===========================================================

Revision D is the C1 copy's netlist built anew in revision B's outline, with revision B's pins,
pin order and supply straps (specification, Revision D). This record covers the trial placement,
the two trees that were routed and judged, and the closure of the layout that run r32 signed
off. Every run here used main's build folder at eight threads. "Models" means the timing models'
mean arrival (an ideal edge at the clock pin), "arrival report" means
``scripts/clock_arrivals.tcl`` on the project's extraction (``make revd-clock-arrivals``), and
"own clock check" means ``make check-clock-tree`` on the final DEF, which measured revision B's
2.551 ns.

Trial placement
---------------

``make revd-trial`` timed the placed layout at the slow corner with ideal clocks, on the
placement's estimate and on the global route (commit 7b691ac, the same placement as the final
layout's):

.. code-block:: text

   global_routing decoder port inputs: 14 paths, worst slack 1.729 ns, longest net 1424 um
   global_routing decoder port outputs: 181 paths, worst slack 2.293 ns, longest net 1020 um
   global_routing half-period paths into the SRAM launch registers: 9 paths, worst slack 1.963 ns
   global_routing half-period paths into the SRAM launch gates: 9 paths, worst slack 2.153 ns
   global_routing bank read data into the decoder port output registers: 180 paths,
     worst slack 4.800 ns, longest net 2029 um

The 180 output registers stood in 16 rows from die x 3,385.3 um, beside the port's pins, and
the longest wire fell on the full-cycle path from the banks' read data, as the plan meant
(review W1). The request registers stayed in front of the banks: the longest input wire ran
1,424 um from a pin to ``u_dec_port.address[2]``, on a path with 3.055 ns to spare, and the worst
input path had 1.729 ns. The ``hrdata`` registers
parted in two groups of 23 and 9 (bits 23 to 31 by the west pins), 12 registers were moved in to
within 50 um of their group's median, and every one of them was within 45.0 um of a spare of its
half of the read-multiplexer set.

First tree
----------

The first tree carried revision C's trunk into the strip: the entry buffer in the upper band
under the pin, the root in the middle of the lower channel, spines over the outer SRAM columns
there and in the middle of the upper band, and a spine of its own for each end of the strip,
whose four regions hung on it. Routed, trimmed by the timing ECO and read on the extraction:

.. code-block:: text

   slow with driving cells core_clk: 9774 sinks, mean 2.369 ns, earliest 2.120, latest 2.663 ns
   slow with driving cells core_clk regions: east0 2.471, east1 2.464, east3 2.506, ...
     upper2 2.546, ... (spread 0.232 ns)
   slow ideal edge core_clk: 9774 sinks, mean 2.197 ns
   fast ideal edge core_clk: 9774 sinks, mean 0.998 ns

The path to the latest register showed the cause. The upper band's east region and the east
end hung on the spine in the lower channel, whose net ran round the bank row (62 Via4 cuts), and
the route stage's balancing buffer at its far end took 0.537 ns:

.. code-block:: text

     3    0.288    0.073    0.341    0.864 ^ clkbuf_spine_1/X (sg13g2_buf_16)
     1    0.005    0.058    0.537    1.400 ^ clkbuf_delay_upper2_1/X (sg13g2_buf_4)

The tree missed all three go figures (latest 2.663 ns against 2.45, regions 0.232 ns apart
against 0.1, mean 105 ps over revision B's against 50), so the trunk was redesigned.

Second tree
-----------

The redesigned trunk (commit 4f209d8) puts the entry buffer where the store gap that the pin
stands over meets the upper band, the root in the middle of that band, spines over the outer
SRAM columns in the same band and at the feet of the two bank-row gaps in the lower channel. A
region inside the array hangs on the nearest driver in its own band, an end region on the
nearest of all, so no trunk net crosses an SRAM row and every region is four buffers from the
pin:

.. code-block:: text

   slow with driving cells core_clk: 9774 sinks, mean 2.278 ns, earliest 2.090, latest 2.408 ns
   slow with driving cells core_clk regions: ... (spread 0.056 ns)
   slow ideal edge core_clk: 9774 sinks, mean 2.114 ns
   fast ideal edge core_clk: 9774 sinks, mean 0.920 ns
   slow ideal edge fab_clk: 817 sinks, mean 1.059 ns
   fast ideal edge fab_clk: 817 sinks, mean 0.456 ns

It met every go figure: latest 2.408 ns, regions 0.056 ns apart, and a mean 22 ps over revision
B's 2.092 ns. ``fab_clk``'s tree, a plain tree from the west pin, arrived 0.24 ns early at the
slow corner and 0.09 ns at the fast one, which the closure pads.

Closure
-------

The first layouts of the second tree that passed every other check (a sign-off run without the
DRC decks, ``build/so_revd_1``) failed one goal:

.. code-block:: text

   FAIL  goals        6 of 7 items passed
           fail cell_area_um2: 1.0138e+06 (at most 1.0098e+06)

Against revision C1's layout the excess lay in the timing ECO's rebuffering (1,195 cells, 12,505
um2 against 7,183), driven by paths of the strip that the extraction put up to 1.04 ns short
(``u_llr_in.last_sym`` into the row reader, the crossbar into the bit collection, the decoder
port's ``owned`` into the launch registers), and in clock leaves that had been sized one step
up to lower the mean (+5,500 um2). A lower ECO margin (0.62 ns) did not change the
rebuffering. The fix kept revision A's clock leaves and put the leaves of the reset and scan
enable trees, static in functional operation, on ``buf_1`` up to 70 fF:

.. list-table::
   :header-rows: 1

   * - cell area (um2)
     - first layouts
     - final layout
   * - clock tree
     - 36,616
     - 31,135
   * - reset and scan enable trees
     - 20,425
     - 16,845
   * - timing ECO's rebuffering
     - 12,505 to 13,338
     - 10,161
   * - total (sign-off's figure)
     - 1,013,956
     - 1,005,107

The means were then brought to revision B's at the setup round, after a second trim of the
regions and groups on the timing ECO's extraction (the ECO's reroute had moved the regions up to
0.1 ns apart). A cell's delay scales by about two from the fast to the slow corner, more than
revision B's tree does, so the pads were chosen by the three corners of the models:

.. list-table::
   :header-rows: 1

   * - pads at the setup round
     - ``core_clk`` slow / typ / fast (ns)
     - ``fab_clk`` slow / typ / fast (ns)
   * - none (``fab_clk`` with a ``dlygate4sd1_1``)
     - 2.056 / 1.295 / 0.874
     - 1.348 / 0.860 / 0.575
   * - ``buf_16`` ahead of the entry, ``buf_1`` at ``fab_clk``
     - 2.151 / 1.356 / 0.917
     - 1.235 / 0.790 / 0.529
   * - entry buffer ``buf_8``, ``buf_4`` and ``buf_1`` at ``fab_clk`` (final)
     - 2.110 / 1.328 / 0.895
     - 1.292 / 0.821 / 0.553
   * - revision B's models
     - 2.092 / 1.346 / 0.923
     - 1.300 / 0.818 / 0.546

The final layout (commit 7b691ac, final DEF sha256 9adea958...) has these figures. Run r32's
record run rebuilt it on a clean checkout of the same commit byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - final layout
   * - setup, slow corner (round's gate)
     - +0.842 ns (an SRAM's read data into its ``rdata`` register)
   * - hold, fast / slow corner (round's gate)
     - +0.056 / +0.221 ns
   * - ``core_clk`` latest / skew, slow, own clock check
     - 2.391 / 0.292 ns (arrival report 2.485 / 0.311 ns)
   * - ``core_clk`` latest / skew, fast, own clock check
     - 1.113 / 0.166 ns
   * - region means, slow, arrival report
     - 2.317 to 2.378 ns
   * - balancing cells (delay and trim buffers, pads)
     - 535 cells named as delay, trim or pad buffers (403 ``buf_2``, 37 ``buf_4``, 94 delay cells, 1
       ``buf_1``), 1.84 mW of cell power at the workload; the power analysis of run r32 counts 429
       of them as balancing delay buffers, as it counted revision C's 428
   * - cell area
     - 1,005,107 um2
   * - power at the workload, typical corner (sign-off without DRC, ``build/so_revd_2``)
     - 18.92 mW

A sign-off run of this layout without the DRC decks (``build/so_revd_2``) passed its 29 checks.
The own checks' scan test had picked ``u_ctrl.check_base[2]`` to lose its scan enable, but the
chain there follows a shift register, so its scan input is its data input and the mutation
changed nothing; the test now takes the next register whose inputs differ, and it fails as it
should on revision D. What was not checked here: the DRC decks, which run r32 runs.

Revision B's power on sign-off's output
---------------------------------------

The integration notes give the power saving on one basis, which needs a readable sign-off power
output of revision B. A power-only sign-off run of ``signoff/rdm_revb.toml`` on revision B's
layout, rebuilt and equal to run r20's hash, was made with an output folder of its own
(``signoff run signoff/rdm_revb.toml --only power --out build/so_revb_power``):

.. code-block:: text

   PASS  power        4 of 4 items passed, 223 s
   figures: power_mw=34.026
   SIGNOFF PARTIAL rdm_revb (not signed off): 1 passed; not run: lock, design, ...

``scripts/power_handoff.py`` now takes such a run (verdict PARTIAL, the power check alone, and
passed) as well as a full one, and names it a power-only run in its table. With the SRAM
accesses counted on the ID copy, revision B draws 43.33 mW: sign-off's 34.03 mW with the nine
macros' 5.37 mW replaced by the counted 14.67 mW.
