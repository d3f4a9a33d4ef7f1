Lane count from the first synthesis
===================================

The requirements plan four lanes and accept three to five after trial synthesis. The first synthesis
of the full RTL at four lanes gave 133,306 cells, and the placement 144,760 standard cells without
taps, about 2.9 times the planned 50,000. The lane alone is 28,960 cells, of which the smoother is
16,900 (twelve 20 x 10 bit multipliers in two stages and 64 running sums of 31 bits for the
transposed window), so the size follows from the arithmetic that the specification fixes and not
from padding. No function was cut to reach a size.

Three lanes come nearest to 50,000 cells, so the block is built with ``LANES = 3`` (six SRAMs). Four
streams of a chunk then take two jobs, about 4,510 cycles against the 7,500 allowed.

==========================  ===============  ===============
Figure                      LANES = 4        LANES = 3
==========================  ===============  ===============
synthesized cells           133,306          103,431
registers                   26,578           21,176
placed cells (no taps)      144,760          112,681
SRAMs                       8                6
core (um)                   292.14 x 194.94  256.07 x 170.91
lane gap (um)               36.50            47.79
placed setup WNS (ps)       -24.7            +5.8
placed setup TNS (ps)       -394.8           0.0
chunk_cycles (one job)      2,446            2,253
==========================  ===============  ===============

Placed figures are at the slow corner in the functional mode with ideal clocks and estimated wires,
before the clock tree and with the typical-only SRAM view, so they are estimates. The four-lane
column is the run of the record First placement of the full RTL. The three-lane column is ``make place`` at commit
65ca684.

Four-lane derivative
--------------------

The derivative ``eldfell_ce4`` builds the planned four lanes from release
1.2's RTL, so its first synthesis (commit 10df7f1, ``make ce4-synth``) fixes
its outline:

==========================  ======================================
Figure                      First synthesis of ``eldfell_ce4``
==========================  ======================================
synthesized cells           133,283
registers                   26,592
area, Liberty               30,515.4 um2 with the eight SRAMs
area, cell footprints       19,507.9 um2 cells, 11,235.8 um2 SRAMs
core at 54%, 3:2            292.032 x 194.940 um
die (2.16 um margin)        296.352 x 199.260 um, 59,051.1 um2
==========================  ======================================

The outline stands in ``ce4/settings.tcl`` as ``core_width`` and
``core_height``. With the narrowed exceptions of the derivative's
constraints, synthesis maps the same RTL to 136,715 cells (30,826.1 um2), and
the outline starts at 54.5% (run record Eldfell-CE4: first pass to GDS).
