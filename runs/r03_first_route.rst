r03: first route and GDS
========================

The clock tree, routing and GDS stages ran for the first time on the layout of r02's outline
(4,000 x 998 um core). The core_clk tree has a designed trunk from the north-edge entry between
``u_store0`` and ``u_store1``: an entry buffer, a root in the upper band, repeaters at the band
ends and one branch buffer for each region, on a Metal4/Metal5 rule of double width and spacing.
Each SRAM has a branch of its own that carries its clock pin and its 60 capture registers.

.. code-block:: text

   core_clk  9,642 sinks  insertion 2.457 ns slow, 1.186 ns fast   skew 0.299 / 0.173 ns
   fab_clk     815 sinks  insertion 1.282 ns slow, 0.588 ns fast   skew 0.072 / 0.047 ns
   setup     WNS +0.979 ns slow, +2.895 ns fast, TNS 0
   hold      WNS +0.263 ns slow, +0.080 ns fast, TNS 0
   route     0 router markers, 0 antenna violations, 3,833,520 um of wire, nothing above Metal5

A hold margin of 0.1 ns at every endpoint cost about 1,050 hold buffers. Sign-off's layout group
(placement, grid, macros, antenna, routing) passed on this layout. Utilization was 59.8%, so
the floorplan check failed, which r04 answered. The Metal5 straps over the core, missing from
r01, are in: pdngen had stopped with PDN-0179 on 20 um slivers of row in the gaps between SRAM
columns, whose rails reached no TopMetal1 strap, and those slivers are now cut from the rows.
