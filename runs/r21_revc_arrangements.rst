r21: revision C's two SRAM arrangements in trial
================================================

Revision C's outline (3,054.24 x 1,527.12 um) leaves ends of about 300 um beside the 3 x 3
SRAM array and about 930 um of height for logic. Two arrangements were placed with the same
netlist (release 1.3's, the ID copy's synthesis), the same pins by interface and the same flow
through global placement, scan stitching, spares and repair (``make revc-place``, commit
``6b64ac5``, 8 threads):

- rows, as in revision A: the store row at the north edge with its pins down, bank row 1 (R0)
  and bank row 2 (MX) facing a lower channel of 277 um, and a band of 621 um between the store
  and bank row 1 (``flow/rdm_revc/setup.tcl``);
- columns: each stream's store SRAM and two banks in one row, the stores in the west column,
  every SRAM with its pins up into a channel of its own of about 305 um, the top one the north
  band (``flow/rdm_revc/columns.tcl``, ``REVC_ARRANGEMENT=columns``).

``scripts/trial_report.tcl`` read each placed database at the slow corner (ideal clocks), ran
the global route with the flow's layer adjustments and read both again on its wires. For the
decoder port it times every path from the ``dec_*`` inputs and to the ``dec_*`` outputs; the
half-period paths are those into the D pins of the falling-edge SRAM launch registers. The
longest net is the half perimeter of the longest net on any of those paths.

.. list-table::
   :header-rows: 1

   * - figure
     - rows
     - columns
   * - setup WNS / TNS, placement (ns)
     - -1.028 / -9.142
     - -2.223 / -208.862
   * - setup WNS / TNS, global route (ns)
     - -0.040 / -0.040
     - -3.167 / -413.388
   * - decoder port inputs: worst slack, longest net
     - +3.141 ns, 1,376 um
     - +3.085 ns, 1,082 um
   * - decoder port outputs: worst slack, longest net
     - +2.969 ns, 2,054 um
     - +3.429 ns, 1,647 um
   * - half-period paths: worst slack, longest net
     - +0.974 ns, 902 um
     - +0.534 ns, 941 um
   * - global route wire (Metal2 to Metal5)
     - 3.749 m
     - 4.227 m
   * - gcell edges over the adjusted capacity
     - 424 (990 tracks)
     - 1,646 (5,867 tracks)

Both arrangements route globally with free tracks everywhere. The columns put the banks nearer
the decoder pins, so their pin paths are 300 to 400 um shorter, but the data path of revision A
runs from the store's row reader through bit collection into every bank's crossbar port, and
with the stores split over three channels that logic spreads along the west column and across
all three channels: 13% more wire, four times the congested edges, and setup 3.1 ns short at
global route (``u_bit_collect.u_setup.step`` and the walker's registers, which sit between the
channels). The rows keep every bank's crossbar port and read multiplexer in one lower channel
and the store's row reader and bit collection in the band above it, as in revision A, and
leave the worst path 40 ps short at global route before the clock tree. The decoder port's
pin paths have 3 ns in hand either way, so their extra length in the rows costs nothing that
matters. The rows were kept.

.. list-table::
   :header-rows: 0

   * - .. image:: img/r21_rows_congestion.png
          :width: 400
     - .. image:: img/r21_columns_congestion.png
          :width: 400
   * - rows: congestion of the global route
     - columns: congestion of the global route

The congestion in the rows sits in the lower channel under the east column, where the
crossbar's lane groups meet the banks of stream q. What was not checked: the trials stop at
global placement and its global route; neither was taken through the clock tree.
