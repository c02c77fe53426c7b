Top placement 02: the element-register region, and the registers placed by script
=================================================================================

Run: ``make -f flow/washita_dbf/washita_dbf.mk top-place`` on the first top netlist
(35,971 cells) with the partition abstract of 132.168 x 110.136 um, with one
region: the 98 element flops and their 100 gates in the west margin.

Global placement did not converge. The top level's overflow swung between 0.4 and
0.7 every 150 iterations, and from iteration 3,000 the wire length grew tenfold::

       2570 |   0.4035 |  3.048548e+05 |   +0.45% |  5.01e-07 |
       3810 |   0.7840 |  1.010890e+07 |   +0.63% |  4.60e+04 |

The runs without a region (the stand-in netlist of the first floorplan) converged
within 1,000 iterations, so the region was removed. The 98 element flops are now
placed by ``edge_registers.tcl`` after the taps, each in the west-margin row
nearest the pin that feeds it, and fixed there. Their gates and every other cell
are placed freely.
