r02: chain heads timed from the falling edge
============================================

The SRAM input registers lead their scan chains and sample on the falling edge. A scan input that
was timed from the rising edge with its half-period budget left them no time (r01). The
constraints now find each chain's first and last register and, where it is a falling-edge
register, time that chain's ``scan_in`` and ``scan_out`` from the falling edge. The port keeps its
half-period budget and the register gets a whole period.

On the placement of commit a411d43 with these constraints (commit 05fba4c), every scan port path
met setup and hold in both modes, and the early sign-off run passed lock, sdc, constrained and
exceptions. Functional WNS was +0.57 ns and hold +0.41 ns with ideal clocks. The placement had
41,069 instances at 57% utilization, which leaves the outline too small for 52%.
