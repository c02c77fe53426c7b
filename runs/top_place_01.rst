Top placement 01: a two-box region for the synthesis filter
============================================================

Run: ``make -f flow/washita_dbf/washita_dbf.mk top-place`` on the first top netlist
(35,971 cells) with the partition abstract of 115.992 x 96.648 um.

The synthesis filter, whose output registers drive ``beam_data``, had a region of
two boxes: the east half of the middle channel and the east margin. Detailed
placement stopped::

    [INFO GPL-0014] Region name: beam_output.
    [INFO GPL-0015] Region area:                 25500.128 um^2
    [ERROR DPL-0017] cannot place instance u_beam_synth/u_filter/_10514_.

The global placer took the region as the rectangle around both boxes (25,500 um2
instead of about 2,100 um2), which covers partitions ``u_part1`` and ``u_part3``,
and spread the filter's 1,139 um2 of cells over it. Detailed placement then found
no legal rows for them inside the two boxes. The placer also keeps every cell that
is not in a region out of it, so the first attempt, with the adder tree and the
synthesis bank in regions as well, left the band library's port registers only
the leftover channels.

Fix: only the element registers kept a region, a single rectangle at the west
edge. The filter alone would have filled the middle channel's east half and the
east margin (about 1,700 um2 of rows after the macro halos) to 67% before any
repair, so it is left to the placer, and ``check_regions.tcl`` holds the density
of every area instead. The one remaining region failed in turn
(run top_place_02).

Not checked: timing of this placement, which was not legal.
