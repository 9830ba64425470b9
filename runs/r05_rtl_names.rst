r05: register names for the RTL comparison
==========================================

Sign-off's rtl check compares the final netlist with the RTL register by register. On r04 it
failed with 2,462 of 10,260 next states different, because 188 registers of bit collection found
no partner: synthesis named the bits of unpacked arrays by element (``l1_count[0][0][0]``) where
the sign-off RTL reader names them by first index and bit (``l1_word[0][18]``), and each
unpaired register left every register that it feeds unproved.

.. code-block:: text

   FAIL  rtl   5 of 6 items passed
         fail registers: 2462 of 10260 registers' next states differ from the RTL
         note: 188 registers of the RTL have no partner: u_bit_collect.track_slot[3], ...

Synthesis now names array bits as that reader does, and so does the equivalence checker's
reference. That left 20 differences and 11 unpaired registers, all in rows of bit collection's
lane arrays that synthesis joins. The equivalence checker proves the synthesized netlist equal
to the RTL, and sign-off's equiv proves the final netlist equal to the synthesized one, so bit
collection is listed under ``[[retimed]]`` and rtl passes, with 34 of 34,110 compare points
resting on random cycles.

The new synthesis gives 34,362 standard cells (34,091 before), and the routed setup slack at
the slow corner fell from +0.635 to +0.196 ns in the router's own timing. Hold stays at
+0.085 ns at the fast corner.
