r01: first placement
====================

The first run of the flow on the full RTL (commit bf6363b) went from synthesis through scan
insertion, global placement, stitching and detailed placement on the planned 4,000 x 1,000 um
core. Synthesis gave 38,136 cells without buffers and ties, 10,878 of them registers.

Two targets were missed. Setup missed by 1.916 ns (TNS -6.608 ns) on four endpoints, all of the
same kind: a ``scan_in`` port into the scan input of the falling-edge SRAM input register that
leads its chain. The constraints gave the port half a period of input delay, and a register that
samples on the falling edge leaves nothing of the period after that. The next worst endpoint had
+0.90 ns (an SRAM read into its capture register). Utilization came out at 59.3% against the
specification's 52%, because the design has more cells than the plan counted.

.. code-block:: text

   scan chains   core_clk: 10,064 registers (1,179 falling-edge), 7 chains
                 fab_clk:     814 registers, 1 chain
   setup         -1.916 ns on scan_in[*] -> u_store*/... SCD, 4 endpoints
   hold          +0.109 ns, ideal clocks

Fixes that followed: the chain heads are timed from the falling edge (r02), and the cell count
was recorded for the choice of ``LANES`` and the outline (lanes.rst).
