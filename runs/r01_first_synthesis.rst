Run r01 and r02: first synthesis and the number of gates
========================================================

The first synthesis of the full RTL at the slow corner with ``NUM_GATES`` = 64 gave 188,130 cells and 47,488
registers, 5.57 mm2 of cells and macros (3.71 mm2 of standard cells). The stream gates alone came to about 2,000 cells
and 590 registers each, most of them the registers that the specification gives every gate: two schedules of 115 bits,
three 48-bit list entries and the running times. The block was therefore near twice the planned 100,000 cells, and the
outline at 62% would have been 8.9 mm2, over the 7 mm2 limit.

``NUM_GATES`` is legal from 20 to 96. At 20 gates synthesis gave 91,821 cells and 20,702 registers, 3.55 mm2 of cells
and macros. Placement adds the port buffers, the buffer trees of the resets and high-fanout nets and timing repair,
about 10% in cells, so 20 gates is the value that comes nearest 100,000 placed cells. The RTL default is now 20.

============== ========== ========== ============ ===================
NUM_GATES      Cells      Registers  Area (mm2)   Estimated WNS (ns)
============== ========== ========== ============ ===================
64             188,130    47,488     5.574        -1.88
20             91,821     20,702     3.553        -1.33
============== ========== ========== ============ ===================

Both runs used the RTL of commit a485efc with the meter and gate units as they were being edited then, so the figures
are for sizing only. The estimated slack is the synthesis tool's, with ideal clocks and wires by fan-out. The worst
path of r01 ran from the descriptor's port field through the key-mode select and the hashes to the way memories'
address pins, and the worst of r02 through the meter's credit terms in cycle 8. Both are being restructured.
