r04: outline for 52% utilization
================================

r03's routed layout held 1.036 mm2 of standard cells beside 1.351 mm2 of SRAM, 59.8% of the
4,000 x 998 um core. At 52% the core needs 4.59 mm2, so it became 8,946 sites by 284 rows
(4,294.08 x 1,073.52 um, 4:1). The SRAM array stays centred with 40 um between columns, the
upper band grows from 156 to 190 um and the lower channel from 236 to 277 um, and the pin
windows move with the array.

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r04
   * - utilization
     - 59.8%
     - 51.9%
   * - setup WNS, slow
     - +0.979 ns
     - +0.635 ns
   * - hold WNS, fast
     - +0.080 ns
     - +0.087 ns
   * - core_clk insertion, slow
     - 2.457 ns
     - 2.41 ns (router's estimate)
   * - router markers
     - 0
     - 0

The longer wires across the larger core cost 0.34 ns of setup. A whole sign-off run on this
layout passed every check that it finished (lock, design, size, structure, crossings, bench,
equiv, placement, antenna, grid, coverage, parasitics, electrical, corners, slack, macros,
constrained, clocks, exceptions, sdc, power, routing, ir, gatesim, lvs and mutants) except
rtl (r05). Its DRC found no marker in the main deck and in five of the six parts of the extra
rules; the sixth part had not ended after 58 minutes on one core, and we stopped the run
because the layout had meanwhile been rebuilt for r05.
