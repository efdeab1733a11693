Criccieth-PSFP specification
============================

Criccieth-PSFP is the per-stream filtering and policing unit of a 28-port TSN switch (24 x 1G and 4 x 10G). One
instance serves every port. It sits between the ingress parser and the queue manager, takes one frame descriptor per
core cycle and returns one verdict per descriptor, in order, exactly 10 cycles after the descriptor was accepted. The
verdict says whether the frame passes or why it is dropped, and gives its internal priority and filter index.

Every descriptor goes through the same fixed pipeline: stream identification, the stream filter, the stream gate, the
flow meter and the counters, in the order of IEEE 802.1Q per-stream filtering and policing. All state that a descriptor
changes (gate octet budgets, meter buckets, counters) is updated by read-modify-write inside that pipeline, so no
descriptor ever waits for another.

The block is one hardened level, ``psfp``, in IHP SG13G2 at 160 MHz (``clk``, 6.25 ns). Configuration and counters are
reached over APB4 on ``apb_clk`` (50 MHz, asynchronous). Ports and registers are listed in the interface description.

Stream identification
---------------------

The key of a descriptor is 66 bits wide:

=========== ======= ============================================================
Key bits    Field   Source
=========== ======= ============================================================
[65:61]     port    descriptor port [4:0]
[60]        mode    ``KEY_MODE`` bit of the port (0 destination, 1 source MAC)
[59:12]     mac     destination MAC in mode 0, source MAC in mode 1
[11:0]      vid     descriptor VID
=========== ======= ============================================================

The port is always part of the key, so a frame that arrives on the wrong port misses, as the reference document
recommends ("Understanding Per-Stream Filtering and Policing: Configuration, Capabilities, and Limitations", section
Configuration Guideline, Misrouting). A descriptor whose port is above 27 never matches and is dropped with reason 7.

Two 8-bit hashes of the key index the two ways. Both are CRC-8 over the 66 key bits, most significant bit first,
with an initial value of zero, no reflection and no final XOR:

====== =========== =============================
Hash   Polynomial  Terms
====== =========== =============================
hash0  0x07        x^8 + x^2 + x + 1
hash1  0x9B        x^8 + x^7 + x^4 + x^3 + x + 1
====== =========== =============================

Each way holds 256 entries of 80 bits (valid, key, handle and four reserved bits). A 16-entry overflow CAM in flops
holds keys that collide in both ways. The handle is chosen in this order: a hit in way 0, a hit in way 1, a hit in the
CAM (lowest entry first), else the miss handle 511. Software places a stream in way 0 at index hash0, or in way 1 at
index hash1, or in a free CAM entry. Filter 511 therefore decides what happens to unknown streams. After
initialization it is all zero, so unknown streams pass and are counted there.

Stream filter
-------------

The filter table has one 48-bit entry per handle. It names the gate and the meter of the stream, each with an enable,
the maximum SDU size (zero means no check) and a block bit that drops every frame of the stream. A gate number at or
above ``NUM_GATES`` acts as a disabled gate. The SDU check compares the descriptor length (bytes from destination
address to FCS) with the maximum SDU size, and a longer frame is dropped with reason 2.

Stream gates
------------

The block has ``NUM_GATES`` stream gates (a parameter, legal from 20 to 96, and 20 in this implementation because
that count comes nearest the planned 100,000 placed cells). Each gate follows a control list of
entries held in the two gate list memories (512 entries in all). An entry gives an interval in nanoseconds, the gate
state (open or closed), an optional internal priority (IPV) and an octet limit for the interval.

A gate runs an operating schedule: base time, cycle time, first list entry and list length. A cycle starts at the base
time plus a whole number of cycle times. Within a cycle the gate steps through the list, each entry lasting its
interval. If the list ends before the cycle, the last entry holds until the cycle ends. If the cycle ends first, the
rest of the list is cut and the next cycle starts at entry 0. Time comparisons use the low 32 bits of the
synchronized time and are wrap-safe, so every interval and cycle time must be below 2^31 ns. Cycle times from 1 us to
2^30 ns are supported.

To start or change a schedule, you write a pending schedule (base time, cycle time, list start and length) and arm
it. The change time is the first cycle start of the pending schedule, the base time included, that lies at least
2,048 ns after the schedule unit takes up the request, which leaves the unit time to compute the change time and the
gate time to fetch the first entry. The unit takes up the request after the acknowledge of the TABLE_CMD write that
arms the schedule, within ``NUM_GATES`` + 2 cycles of it when the unit has no other work, and by at most 74 +
``NUM_GATES`` cycles later for each job that it does first (see Time steps). A base time that lies less than 2,048
ns after the ``time_ns`` value of the acknowledge edge is therefore never the change time, and one that lies at
least that much plus the take-up delay after it always is. A base time more than 2^30 ns ahead is reached in steps
of 2^30 ns, so the 32-bit timers never see a distance that their compare cannot represent. At the change time the
pending schedule becomes the operating one, its first cycle starts there, and the old cycle is cut. The first entry
of the pending list is fetched ahead of the change time, so every gate shows its new state at the change time even
when all gates change at once. You rewrite list entries only in parts of the list memory that the operating schedule
does not use.

A gate that has never been armed is open, gives no IPV and has no octet limit.

Each gate keeps an octet budget, which is loaded with the entry's octet limit whenever an entry starts, also when a
one-entry list starts its next cycle. A frame that passes an open gate with a limit is charged its length. A frame
longer than the remaining budget is dropped with reason 4 and is not charged. A limit of zero means no limit.

The gates read their next entries from the list memories through one round-robin refill per memory. The refill for an
entry is requested when the previous entry starts, and at most 96 gates can wait on one memory, so every interval must
be at least 1 us. If a refill arrives late, the gate keeps its current entry until the refill arrives and sets the
sticky ``gate_late`` status bit.

The gate state that a descriptor sees is the state for the ``time_ns`` value that was presented at the edge at which
the descriptor was accepted.

Time steps
~~~~~~~~~~

``time_ns`` carries the full 64-bit synchronized time, so a gate can find its phase again after a step of any size.
The time entry compares each sample with the one before. A difference outside 4 to 9 ns is a step (a normal advance
is 6 or 7 ns). A change at the first three ``clk`` edges after ``rst_n`` rises may or may not be taken as a step.
Later changes are, also during the initialization. After a step every running gate keeps its current state, IPV and
budget and stops stepping. A shared schedule unit then takes the running gates and the armed pending schedules one
at a time, and computes for each the first cycle start that lies at least 2,048 ns after it reaches the gate. A
running gate restarts at entry 0 at that time, and an armed pending schedule gets its change time by the rule above.
Each job ends within 74 + ``NUM_GATES`` cycles of the one before, so after a step presented at edge P, n jobs are
done by edge P + 8 + n x (74 + ``NUM_GATES``). STATUS bit 2 is set from the step until every running gate has its
new cycle start, and an armed pending schedule may get its change time after the bit clears. A step during the
resynchronization restarts it. ``STEP_COUNT`` counts the steps.

Flow meters
-----------

The block has 512 two-rate, colour-aware meters with committed and excess buckets of 24 bits (bytes). Each meter has a
configuration word and a state word.

Rates are given as a 12-bit mantissa and a 3-bit exponent, in bytes per time unit:

.. math::

   \text{rate} = \text{mantissa} \times 2^{\text{exponent}} / 2^{12}

Bursts are an 8-bit mantissa shifted left by a 4-bit exponent. The time unit of a meter is 2^unit core cycles (unit 0
to 15, so 6.25 ns to 204.8 us). The state word keeps the last-update time as 15 bits of the meter's own time, and a
2-bit age per meter in flops counts half wraps (2^14 units) since the last update, saturating at 3.

The meter time is a count of core cycles kept inside the block. It does not follow the synchronized time, so a step
or correction of ``time_ns`` never grants or takes credit. It reads 0 at the first edge at which ``desc_ready`` is
high after initialization, and a descriptor accepted k cycles later is timed at k.

A descriptor reaches its meter when the filter enables the meter and no earlier check dropped it. The meter then:

1. Takes the frame length L in bytes. The input colour is yellow if the meter is colour-aware and the descriptor's DEI
   is set, else green.
2. Adds credit. With an age of 2 or 3, more than 2^14 units have passed, so a bucket with a non-zero rate is filled to
   its burst size. A committed bucket with rate zero keeps its value. The excess bucket is filled if its own rate is
   non-zero or if the meter is coupled and the committed rate is non-zero. Otherwise the elapsed time d is the 15-bit
   difference of the meter time and the last-update time, the committed bucket gains floor(CIR x d) and is then cut
   to CBS, a level written above CBS included, and the excess bucket gains floor(EIR x d) plus, when coupled,
   whatever the cut removed from the committed bucket, up to EBS.
3. Colours the frame. With mark-all-red enabled and set, the frame is red. A green frame that fits in the committed
   bucket is green and takes L from it. Otherwise a frame that fits in the excess bucket is yellow and takes L from
   it. Otherwise it is red.
4. Sets the mark-all-red state when the frame is red and mark-all-red is enabled.
5. Writes the buckets back with the current time and clears the age, whatever the colour.

Fractions of a byte of credit are dropped at every update, so a meter can lose less than one byte per update.

A configuration write that changes a meter's unit saturates its age, so the next frame finds the buckets refilled as
after a long idle time. The buckets and the last-update time are kept as stored. Frames accepted before the write are
metered with the old unit.

A red frame is dropped with reason 5. A yellow frame is dropped with reason 6 if the meter's drop-on-yellow bit is
set, else it passes with ``vd_dei`` set.

You choose the unit so that CBS/CIR and EBS/EIR each fit in 2^14 units. For a coupled meter whose EIR is zero, choose
it so that (CBS + EBS)/CIR fits. With this rule a saturated age always means full buckets, so the rule in step 2 is
exact. For example a 10 Gbit/s meter (1.25 bytes/ns, 7.8125 bytes a cycle) with a CBS of 1,528 bytes (mantissa 191,
exponent 3) refills in 196 cycles and takes unit 0, and a 50 kbit/s meter with a CBS of 125 bytes refills in 20 ms
and takes unit 8 (1.6 us).

Bits 62 and 63 of the configuration word are reserved in the base revision, and you must write them as zero. Both are
stored and read as zero. Revision B gives bit 62 a meaning (see Revision B).

Verdicts
--------

The reason code is the first check in pipeline order that drops the frame:

====== ============= ==========================================================
Code   Name          Cause
====== ============= ==========================================================
0      pass          no check dropped the frame
7      port          descriptor port above 27
1      blocked       block bit of the filter entry
2      sdu           length above the maximum SDU size
3      gate closed   the gate is enabled and closed
4      gate octets   the frame exceeds the remaining octet budget of the entry
5      red           the meter marked the frame red
6      yellow        the frame is yellow and the meter drops yellow frames
====== ============= ==========================================================

The precedence is 7, 1, 2, 3, 4, 5, 6. ``vd_ipv`` is the IPV of the gate entry if the gate is enabled, running and the
entry gives one, else the descriptor's PCP. ``vd_dei`` is the descriptor's DEI, set as well when the meter marked the
frame yellow. ``vd_filter`` is the handle.

Counters
--------

Each filter has four 32-bit counters that wrap:

======= ============ ===================================
Counter Name         Counts verdicts with
======= ============ ===================================
0       matching     this handle
1       SDU drops    reasons 7, 1 and 2
2       gate drops   reasons 3 and 4
3       red          reasons 5 and 6
======= ============ ===================================

The passing counts are derived when you read: frames passing the SDU check are matching less SDU drops, and frames
passing the gate are that less gate drops. The counters are updated behind the verdict.

Pipeline
--------

Cycle n ends at edge n, and a descriptor is accepted at edge 0.

===== ==================== ===============================================================================
Edge  Unit                 Work in the cycle before the edge
===== ==================== ===============================================================================
0     ingress, stream_id   accept into the input register with both hashes for both key modes, or take a
                           configuration operation into a slot
1     stream_id            select the key mode of the port, the key and the hashes, present them to the ways
2     stream_id            capture both way entries at the memory pins, compare the key with the CAM
3     stream_id, filter    compare tags, choose the CAM entry and the handle, present it to the filter table
4     filter               capture the filter entry at the memory pins
5     filter, gate, meter  check the SDU size, present the meter to its memories, first level of gate select
6     meter, gate          capture meter configuration and state, second level of gate select
7     meter, gate          elapsed time, octet budget update (a one-cycle loop)
8     meter                credits and every term of the bucket update that does not depend on the bucket
9     meter                bucket update (a one-cycle loop), colour
10    verdict              reason, IPV, DEI into the verdict register, meter state written back
11-14 counters             counter read, increment and write behind the verdict
===== ==================== ===============================================================================

A meter word can be read while older descriptors to the same meter are still in flight, up to five cycles ahead
(the fifth is a read and a write of one address at one edge, which the two-port memory leaves undefined). Every such
case is forwarded, and the distance-one case is the bucket loop itself, which stays one cycle. The age travels with
the forwarded word. Counters are read just before they are written, so they need forwarding only at distances one
and two.

Configuration operations on the ways, the CAM, the filters, the meters and the counters travel down the pipeline in
the slot of a descriptor. They take the first edge without an accepted descriptor from the third ``clk`` edge after
the core takes the request, or force one by holding ``desc_ready`` low for one cycle after 64 edges that each
accepted a descriptor. They act on their table at the stage where descriptors read it, so descriptors accepted
before the slot see the old contents and those accepted after it see the new ones.

Memories
--------

All memories are 256 words, so that reads close at 6.25 ns. Dynamic state never lives in a single-port memory,
because descriptors read those every cycle. It lives in flops (gates, meter ages, CAM) or in the two-port memories
(meter state, counters).

============== ========================== ===== ==================================================
Instances      Macro                      Count Content
============== ========================== ===== ==================================================
u_way0_w64,    RM_IHPSG13_1P_256x64       2     way entry bits 63:0
u_way1_w64
u_way0_w16,    RM_IHPSG13_1P_256x16       2     way entry bits 79:64
u_way1_w16
u_mcfg0, 1     RM_IHPSG13_1P_256x64       2     meter configuration, meters 0-255 and 256-511
u_filt0, 1     RM_IHPSG13_1P_256x48       2     filter entries, handles 0-255 and 256-511
u_glist0, 1    RM_IHPSG13_1P_256x48       2     gate list entries 0-255 and 256-511
u_mst0 to 3    RM_IHPSG13_2P_256x32       4     meter state (0, 1 for meters 0-255, 2, 3 for 256-511)
u_cnt0 to 7    RM_IHPSG13_2P_256x32       8     counter k of filter f in u_cnt(2k + f[8])
============== ========================== ===== ==================================================

All macros are the ``_c2_bm_bist`` variants. Bit masks are tied high, the BIST inputs are tied off and ``A_DLY`` and
``B_DLY`` are tied high. Each macro output goes straight into a flip-flop beside its pins. The two-port memories read
on port A and write on port B.

Memory contents are random at power-up. After ``rst_n`` is released, an initialization sequencer writes zero to every
word of every memory in 256 cycles, and ``desc_ready`` rises after it. Meter ages start saturated, so the first frame
of every meter finds full buckets. A core reset therefore clears every table, and you must configure the block again
after it.

Clocks, resets and crossings
----------------------------

``clk`` drives all logic except the APB completer. APB transfers cross to the core through a four-phase handshake: the
APB side holds address, data and strobes, and raises a level request that carries a tag bit. Two flops synchronize it
into the core domain. The core performs the access and raises a level acknowledge that returns the tag, with the read
data and the error flag held stable. The APB side completes the transfer only when the returned tag matches its own.
The core drops the acknowledge when the request falls.

Each reset is asserted asynchronously and released through a two-flop reset synchronizer in its own domain. In test
mode (``test_mode`` = 1) the synchronizer output is held inactive. A reset of one domain alone acts as follows:

* Core reset (``rst_n``): descriptors in flight are discarded without a verdict and ``vd_valid`` is cleared.
  ``desc_ready`` stays low through the reset and the 256-cycle initialization. APB transfers during that time complete
  with PSLVERR and no effect. ``rst_n`` is the switch's core-domain reset, which the parser and the queue manager share,
  so no frame is left waiting for a verdict. It must last at least as long as the interface description gives
  (section Transfer timing), so that the APB side withdraws a waiting request before the core can take it again.
* APB reset (``apb_rst_n``): the request is dropped. The core finishes an access it has started but its acknowledge
  carries the old tag, so it completes nothing. After the reset the APB side starts no request until it sees the
  acknowledge low.

Registers that load rarely (configuration, gate schedules and entries, CAM entries, meter units) are behind clock gates
(``sg13g2_slgcp_1``), which ``scan_en`` opens in test.

Test
----

The block is full scan with eight chains of equal length. In ``shift`` mode both clocks run at 40 ns from the tester,
``scan_en`` and ``test_mode`` are 1, every clock gate is open through its test input and every reset is held off. The
97 APB-domain flops sit inside one chain, with a lockup latch on each side, so that every chain starts and ends on
``clk`` flops. No chain ends on a synchronizer's first stage. The chains are stitched by location after placement,
clock gate by clock gate within each 150 um stretch of a row, 2,640 flops each (one chain has 2,639), which includes
the 136 spare flops.

Floorplan
---------

The outline is a 4:1 rectangle at 62% utilization (standard cells and macros over the core, counted at synthesis). The
macros alone cover 1.868 mm2 by their LEF views. The core is sized from the synthesized area and fixed at RTL freeze.
With ``NUM_GATES`` = 20, synthesis gives 1.737 mm2 of cells, so the core is (1.737 + 1.868) / 0.62 = 5.81 mm2, or
4,822.56 x 1,205.82 um on the site grid. With a 10 um margin the die is 4,842.72 x 1,228.50 um (5.95 mm2), under the
limit of 7 mm2. This outline is fixed at RTL freeze.

The plan's 100,000 placed cells do not hold. Release 1.2's layout has 122,568 function cells besides its 1,805 spare
cells and ties (run r22), after the recovery below. Synthesis alone gives 94,177 cells at ``NUM_GATES`` = 20, 20,983
of them registers. The layout adds the leaves and ties of three static nets (the scan enable, the reset pins of the
registers without reset and the core reset), the buffer trees that the fanout limit of 8 needs on wide enables and
selects, about 5,800 clock tree cells and the hold buffers that keep +0.05 ns at sign-off, and placement removes
some 5,000 of the synthesized buffers.

The macros stand in four rows, two against each long edge, all with their pins on the edge that faces the middle. The
north rows are placed R0 and the south rows MX. Every macro has a 10 um halo.

============ ==================================== =================================================
Row          West of the spine                    East of the spine
============ ==================================== =================================================
N1 (north)   u_cnt0, u_cnt1, u_cnt2               u_cnt3, u_glist0
N2           u_mst0, u_mst1, u_mcfg0              u_filt0, u_way0_w64, u_way0_w16
S2           u_mst2, u_mst3, u_mcfg1              u_filt1, u_way1_w64, u_way1_w16
S1 (south)   u_cnt4, u_cnt5, u_cnt6               u_cnt7, u_glist1
============ ==================================== =================================================

Macros block Metal1 to Metal4, and above them only horizontal Metal5 is left for signals, so every north-south
connection passes a gap in a row. Neighbouring macros in a row therefore have 50 um between their halos, and soft
placement blockages keep logic out of those gaps. The gaps west of the configuration memories and the 64-bit way
memories are 60 um wider, and those west of the 16-bit way memories 40 um wider, because the gate refill's reads of
the gate timers cross the north rows there. A spine gap of 150 um runs through all four rows between the meter
and the filter columns, from x = 2,422 to 2,572 um, where the longest western group ends. ``clk`` and ``rst_n`` enter
through it from the north and the verdicts leave through it to the south.

In height, each side holds an outer row of 137 um, an 80 um channel and an inner row of 137 um, each macro with its
halos, which is 394 um. That leaves a central band of 418 um between the inner rows for the pipeline and the gate
timers. The outer rows face their channels, which hold the counter and gate-list logic. Each way and each filter half
faces its twin across the band, so the tag compare and the handle select sit between them, and the four meter state
memories face each other so that the bucket loop sits between all four. The longest row ends at about x = 4,450 um,
which leaves about 360 um at the east end of the core for the ingress logic and the descriptor pins.

============================= =========================================
Port group                    Edge
============================= =========================================
desc_*                        north, east of the macro rows
clk, rst_n                    north, at the spine
vd_*                          south, at the spine
apb_*, time_ns, scan_*,       east
test_mode
============================= =========================================

Nothing is placed on the west edge. Placement aims at a density of 0.80, which keeps the pipeline in the band
rather than in the outer channels, where every cell would route back through a gap.

Signals use Metal1 to Metal5, and TopMetal2 belongs to the chip. The power grid uses the Metal1 rails of the rows,
TopMetal1 trunks (5 um wide at a 100 um pitch, vertical) and Metal5 straps (2 um wide at a 20 um pitch, horizontal).
The Metal5 straps cross every macro to reach its Metal4 supply pins, and ``VDDARRAY!`` joins VDD. Over the standard
cells the rails connect straight up to the trunks, because Metal5 straps across the rows beside the macro rows could
not be connected there. The block's supply pins are on TopMetal1. The static IR drop must stay within 3% of the supply
on each rail.

Timing budgets
--------------

=================== ======== ===================================================
Interface           Budget   Note
=================== ======== ===================================================
desc_* in and out   2.5 ns   from the ingress parser
vd_* out            2.8 ns   to the queue manager
time_ns in          3.4 ns   its source is across the die
apb_* in and out    9 ns     of the 20 ns APB period
scan_* (shift)      10 ns    of the 40 ns shift period
=================== ======== ===================================================

Port budgets count from the mean clock arrival at the registers, through the register whose clock arrives nearest that
mean, which the constraints choose as they are read. The flow's final stage chooses it on the extracted wires, as
sign-off does on its own; the repairs choose it on bare clock nets, where it can lie 0.12 ns from the extracted mean
(design review row DR-47). Setup uncertainty is 0.19 ns on ``clk`` and 0.6 ns on ``apb_clk``, hold uncertainty 0.05
ns, with 5% derates on cells and nets, at the slow corner (1.08 V, 125 C) for setup and at the slow and fast corners
for hold.

The memory read path sets the clock tree. Clock-to-output is 5.25 to 5.39 ns at the slow corner, 5.66 ns after the 5%
derate. With 0.19 ns of uncertainty and 0.27 to 0.30 ns of scan-flop setup, about 0.1 ns is left with ideal clocks, so
the clock tree delivers each memory's clock about 0.3 ns ahead of the registers around it. This also eases the
memories' input hold times of 0.85 to 1.03 ns at the slow corner. Their address and data inputs have several
nanoseconds to spare.

The memory clock pins are taken off the tree while it is built and then hung on the tap that gives each memory its
lead, each through its own buffer. The tap aims 0.40 ns ahead of the memory's earliest capture flop, and where the
capture flops spread wide, no more than 0.72 ns ahead of its latest. On the routed, extracted tree every capture
flop must lead by 0.20 to 0.75 ns at the slow corner and 0.05 to 0.75 ns at the fast corner. The lower bounds keep
the read path's time after the derates. A longer lead comes off the setup of the memory's own inputs, of which the
tightest kept 0.385 ns at a lead of 0.6 ns, so the upper bound keeps about 0.2 ns of it. The tree builder's skew bound is 0.15 ns. The insertion delay and skew that the
layout reaches are recorded with each run.

Spare cells
-----------

The base carries spare cells so that a fix after the base masks are made, revision B included, changes only metal and
vias. They are a reserve for such changes and take no part in the function. Every input of a spare is tied, every
output is open, and the cells are counted apart from the function's cells.

A spare group serves general fixes. It holds gates, inverters, multiplexers, a strong buffer, two delay cells, two
scan flops and two antenna diodes, with tie cells for its inputs:

======================== ======= =======================================================
Master                   Count   Typical use
======================== ======= =======================================================
``sg13g2_inv_2``         2       invert a control bit or a field
``sg13g2_nand2_2``       2       gate an enable, build a decode
``sg13g2_nor2_2``        2       gate an enable, build a decode
``sg13g2_a21oi_1``       1       and-or term, mask with a condition
``sg13g2_o21ai_1``       1       or-and term
``sg13g2_xnor2_1``       1       compare, or invert under control
``sg13g2_mux2_2``        2       hold a new register bit, select a field or a constant
``sg13g2_buf_8``         1       drive a long or heavily loaded wire
``sg13g2_dlygate4sd1_1`` 1       repair a small hold miss (0.08 to 0.15 ns at the fast corner)
``sg13g2_dlygate4sd3_1`` 1       repair a larger hold miss (0.24 to 0.30 ns at the fast corner)
``sg13g2_sdfrbpq_1``     2       a register bit, already on a ``clk`` leaf and in a chain
``sg13g2_antennanp``     2       protect a gate on a long new route
``sg13g2_tielo``         5       ties of the inputs above
======================== ======= =======================================================

Every gate input is tied low, which holds the cell still. A tie cell serves at most six inputs, two below the
library's fanout limit, so that a fix finds a free constant in every group. The flop's data input is tied low, its
reset is the core reset and its clock is ``clk``, so it is reset with the core, holds 0 in mission mode, sits on a
clock leaf and shifts in its chain like every other flop. The spares are held in place once legalized, and the
spare flops are kept from resizing once the tree is built. The diode's pin stays open, because it is a diode and not
a gate input.

The groups stand on lines along the free bands between the macro rows, at a pitch of 300 um. Each 80 um channel has
one line at its middle, and the 418 um central band has two, a quarter of its height from each edge. Each macro row
also has a line east of the macros, in the ingress area. With the core's 4,822 um this gives 16 groups a line on the
four long lines and one on each of the four short ones, 68 groups in all. From any cell in the band or a channel, the
nearest group is at most 150 um away along the band and 105 um across it.

The meter cluster is denser, because revision B's charge logic lands there. It stands at the centre of the stage-6
length registers (``s6_length``), so that the adder reads the length over short wires and only the charge runs to the
fold logic. Synthesized onto the spare masters alone, the charge logic took 80 to 85 cells in the trials:

================== ================ ========= =========
Master             Charge logic     Cluster   Margin
================== ================ ========= =========
``sg13g2_inv_2``   20 to 21         32        1.5
``sg13g2_nand2_2`` 11 to 25         40        1.6
``sg13g2_nor2_2``  8 to 11          16        1.5
``sg13g2_a21oi_1`` 15 to 28         32        1.1
``sg13g2_o21ai_1`` 6 to 13          20        1.5
``sg13g2_xnor2_1`` 3 to 6           10        1.7
``sg13g2_mux2_2``  0 to 1           4
``sg13g2_buf_8``   0                8
================== ================ ========= =========

The cluster also holds four delay cells, eight diodes and 58 low tie cells. The charge selects on the configuration
captures of bit 62, which stand at the two configuration memories, and on the descriptor flag, each several hundred
microns from the cluster. A strong buffer and a diode stand beside each of these three registers, so that the select
wire is driven from its start and protected at its end.

The charge logic lengthens the paths from the stage-6 length registers to the meter's stage-7 registers. Synthesis
of the base therefore builds these paths 2 ns inside the clock (4.25 ns), so that the change closes without a new or
resized cell. Sign-off does not read that reserve.

In all the spares are 68 groups of 23 cells, a cluster of 232 cells and three select buffers with their diodes and
ties, 1,805 cells or about 1.4% of the layout's cells. Their area is given with the run that places them. The spare
flops lengthen the chains by 136 flops in all.

Area and power recovery
-----------------------

Release 1.1 placed 125,855 function cells, spares apart, for 95,077 synthesized, and drew 73.1 mW on the workload
(run r19). Release 1.2 takes the cells and the power that the layout added without need, on the outline fixed at
freeze, and keeps the timing margins: setup at least +0.10 ns at sign-off in both revisions, and hold at least
+0.05 ns at every corner. Its targets are at most 115,000 placed function cells, less cell area than release 1.1,
and at most 69.4 mW on the workload.

Where the cells and the power go
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make cell-breakdown`` and ``make power-breakdown`` on the layout of run r19 give this picture (run r20 records
both):

- Of the 30,778 cells that the layout adds, 22,549 are buffers of the timing-driven placement and 2,840 of the design
  repair. Buffer trees behind the block's drivers hold 33,439 buffers where the fanout limit of 8 needs 11,145, and
  15,994 of them sit on nets with eight loads or fewer. They are there for the design repair's slew limit of
  0.75 ns, which the flow set below the library's 2.5 ns, and over 80% of them have 1 ns or more of setup slack.
- Three static nets take 8,722 of them: the scan enable (21,340 pins, 4,558 buffers), the core reset (10,821 pins,
  2,122) and the tie-high of the registers without reset (10,282 reset pins, 2,042), where trees of clusters of eight
  need 3,050, 1,548 and 1,286 tie cells.
- Hold repair added 1,865 cells. 1,116 of the 1,182 on scan data inputs serve a shift path between two flops behind
  different clock gates, whose branches of the tree differ in delay.
- The clock tree has 5,831 cells and draws 23.6 mW (32%). Its leaves drive 4.8 registers on average, because the
  tree builder aims at a leaf slew of 84 ps, while sign-off's limit at the register clock pins is 150 ps at the typical
  corner and the tree reached 60 ps.
- The registers draw 40.8 mW (56%). 5,855 of them are clocked every cycle and draw 40.1 mW, about 6.8 uW each.
  1,267 of those have an enable in the RTL and load a few thousand times a second at most.

Measures
~~~~~~~~

==================================================== ================ ================= =========================
Measure                                              Cells            Power             Where
==================================================== ================ ================= =========================
Clock gates on 830 bits of wide enabled registers    -900 (synthesis) -5.3 mW           RTL (``runs/freeze.rst``)
Planned leaves for the scan enable and the core      -2,800           small             placement
reset, a tie cell per cluster of unreset registers
Placement buffers with 1 ns or more of setup slack   -2,500           small             placement
taken out, and the design repair's slew limit
raised from 0.75 to 1.5 ns
Scan chains taken clock gate by clock gate within    -500             none              scan stitching
150 um stretches of each row
Clock tree leaves aim at 0.25 ns of slew at the      -1,000           -3.7 mW           clock tree
slow corner, and clusters span up to 200 um
Hold repaired on the extracted wires after routing   +200 to +400     none              global route, repair
to 0.08 ns, with the scan enable free                                                   after route
==================================================== ================ ================= =========================

The figures come from trials that added the measures up and took them to global route (run r21), with the flow's
power estimate on the workload's activity. Together they reached 117,383 to 120,764 cells at global route and
64.2 mW by that estimate, so the cell target of 115,000 was not expected to be met. The release layout has 122,568
cells, 2,589 of them hold cells added after routing for the hold target, and draws 62.7 mW (run r22). What limits it is given in run
r21: the synthesized netlist alone holds about 88,000 cells, and the fanout limit of 8, the clock tree and the
static nets need about 18,000 more.

Clock gates. A register on a gated clock loads exactly when its old enable was true, so every output keeps its
value cycle by cycle, and the netlist of the new RTL is proved equivalent to that of release 1.1. The gate's test
input is ``scan_en``, so each register shifts in its chain as before. Each gate adds an enable path that ends at the
gate's latch, which is timed like any other (clock gating check), and the tree balances the gated branches against
the rest.

Static nets. The scan enable is constant in both modes of sign-off, and in shift it has 30 ns beyond its port
budget. The core reset is timed for recovery and removal from the reset synchronizer, and removal at the fast
corner is judged by sign-off on the built leaves. A group's pins span at most 150 um in x and in y, less than a macro
row with its halos (157 um), so no leaf reaches across a row. The trunk above the leaves and the leaves themselves
stay with the design repair, which sizes them for slew and load. Each tie cell drives at most eight reset pins, the
library's fanout limit, and its net is held from every repair.

Buffers and slew. The library's limit of 2.5 ns and the SRAMs' tighter pin limits still bind the repair, and the
final stage counts violations of them on the corner-scaled extracted wires. A slower edge lengthens a path by some
tens of picoseconds, which the timing repair takes back where the path needs it. The paths of revision B's charge
keep their reserve of synthesis, which the final stage now times on the extracted wires.

Scan order. The chains keep their bands and their serpentine rows, so their length and the shift paths' wires change
little. Within each stretch of 150 um the flops follow one another gate by gate, so that far fewer shift paths
cross from one gated branch to another. The shift mode has 40 ns, and its hold is repaired like the mission mode's.

Clock tree. In the trials the tree's leaves stayed at 0.073 ns at the typical corner at the worst register, against
sign-off's 150 ps, which sign-off judges again on the routed tree. The power saving is the estimate's change in clock
power, not a count of cells. The skew bound of 0.15 ns and the memories' clock lead, which the clock check holds to
0.20 to 0.75 ns, stay as they are.

Hold. Sign-off read 0.024 ns less hold than the flow at release 1.1, on a shift path between two gated branches. The
global route repair keeps a margin of 0.08 ns, and the repair after routing frees the scan enable as the earlier
stages do and repairs hold below 0.075 ns on the extracted wires, scaled by corner as sign-off does.

The gap was later traced to the vias (run r23). The platform's wire values write 2 ohms a cut into the database, and
the flow's extraction takes its vias from there, while the kit's technology LEF, which sign-off extracts with, gives
20 ohms on each of Via1 to Via4. The clock tree has many vias, so the flow saw its branches faster and
better balanced than they are, and read hold up to 0.078 ns too high between gated branches (release 1.2's worst
path: +0.134 against sign-off's +0.075 ns). With the kit's cut resistances the flow read that path as +0.077 ns, and
99.5% of release 1.2's hold endpoints within 0.01 ns of sign-off. The base keeps its release's extraction, so that
its layout rebuilds as released. The derivative extracts with the kit's values and repairs hold to 0.055 ns after
routing, and to 0.06 and 0.05 ns at the tree and the global route, because its repair after routing reads hold as
sign-off does.

Memory clock leads. The placement estimates of the tree stage leave the vias out, so routing moves a memory's clock
by up to a few tenths of a nanosecond from the tree stage's aim, and more with the kit's vias. After the repair, a
stage reports every memory's lead at both corners, one corner a session. A memory whose lead is out of the clock
check's bounds is tried on the taps of the tree nearest the tree stage's aim, routed and extracted each time, until
its slow-corner leads lie within 0.28 to 0.70 ns, and the best tap tried is kept. Each move is made inside the global
router's incremental run, and the tap that the memory settles on is timed again. The reports are then taken again.
A moved buffer loads another tree net and shifts its registers' clocks, so when any memory moved, the repair after
routing runs once more on the result (run r24).

Revision B's charge reserve stays a constraint of synthesis. The spare plan is unchanged: the spares are placed after
global placement as before, their tie nets are held out of every repair, and ``make check-spares`` fails if a spare
tie net reaches anything but its own group's spare inputs. The charge logic's worst setup and hold are measured again
on revision B's sign-off parasitics (``make revb-charge-timing``).

Three ideas were tried and dropped (run r21). The setup repair's power recovery, which gives slack to area, took
itself back at the tree stage because it saved nothing within the setup margin. Placement that keeps none of its own
buffers left 587 gcells over capacity and -0.209 ns at global route. Letting the setup repair spend slack on area
changed the placed cells by 54.

Revision B
----------

Revision B adds on-wire metering, as the reference document proposes ("Understanding Per-Stream Filtering and
Policing: Configuration, Capabilities, and Limitations", section Solutions, count on-wire bytes). Every frame also
occupies 20 bytes of the link (8 bytes of preamble and 12 of inter-frame gap). A meter that counts only L therefore
lets 64-byte frames take 131% of its reserved rate on the wire.

You enable it per meter with bit 62 of the configuration word (``on_wire``). Every descriptor metered by that meter is
then charged

.. math::

   C = \min(L + 20,\ 65{,}535)

bytes in place of L. C is used in both fit tests and is taken from the bucket that colours the frame. Colour-aware
input, coupling, drop-on-yellow and mark-all-red work exactly as in the base with C in place of L. In revision B, bit 62
reads back as written. Bit 63 stays reserved in both revisions. You write it as zero and it reads zero. With bit 62
clear, revision B behaves exactly as the base.

With ``on_wire`` set, CBS and EBS must each be at least the largest frame plus 20 bytes. A frame whose charge is
larger than the burst size never fits, even in a full bucket. For example, 1,522-byte frames on a meter with CBS and
EBS of 1,528 bytes (mantissa 191, exponent 3) are charged 1,542 bytes. Each of them is red even after a long idle
time, and with mark-all-red enabled the first one makes every later frame red.

Only descriptors are charged. A slot that carries a configuration or state operation, a unit change included, is
charged nothing whatever bit 62 holds. Note that such slots do not read the configuration memories, and the stage-6
capture then still holds the word of the last meter read in that bank.

The charge saturates at 65,535 bytes so that every length operand stays 16 bits wide and no flop is added. Only
lengths above 65,515 bytes are affected.

The change sits between edges 6 and 7. L + 20 is formed from the stage-6 length register beside the configuration
select, and one mux level chooses C or L before the operands are folded at edge 7. This keeps a carry chain out of
series with the fold subtractors. The one-cycle bucket loop is not touched, because the length enters it only through
the folded operands. The APB read path masks only bit 63.

In the base revision bit 62 is written and captured at stage 6 like every other bit, and its capture registers are
kept through synthesis. Only the read mask hides it. Revision B is a functional ECO on the routed base database.
It is built on the base's spare cells and changes only metal and vias. No cell is added, moved, resized or removed,
and the fill stays. Macros, pins, the power grid and the clock tree are frozen, and at most 400 cells are used or
changed, spares included. A script applies the change to the base database, and the result is proved equivalent to
the changed RTL. Revision B is signed off at
the same targets as the base, with its own sign-off configuration.

Derivative psfp_2to1
--------------------

A second chip places the block between its parser on the west and its queue manager on the east, with another block
abutting its south edge. Level ``psfp_2to1`` hardens the released RTL, netlist, clocks, modes, chains, port budgets and
layers again in a 2:1 outline. Only the floorplan, the pins, the power grid, the clock tree, the spare lines and the
closure are new. The flow builds it from the same scripts as the base, with the settings of ``flow/shape_2to1.tcl``
(``make 2to1-TARGET``), and it has limits and a sign-off configuration of its own. Revision B is not built on it.

Outline
~~~~~~~

The core keeps the base's area of 5.815 mm2 in a 2:1 rectangle, 7,105 sites by 451 rows or 3,410.40 x 1,704.78 um
(5.814 mm2). The synthesized cells and macros (3.584 mm2) fill it to 61.6%, the base's 62% starting utilization. With
the base's margins the die is 3,430.56 x 1,727.46 um, 5.926 mm2 against the limit of 5.94 mm2, and its aspect is
1.986, within 1% of 2.

Macro arrangement
~~~~~~~~~~~~~~~~~

The data flow fixes the order from west to east: stream identification at the descriptor edge, then the filter, the
gates, the meter, and the verdict at the east edge. The 22 macros are 14,432 um long in all, and a row of the core
holds at most about 3,390 um of macros with their halos and gaps, so they stand in six rows, three against each long
edge. The north rows are placed R0 and the south rows MX, so that every macro faces the middle. Rows stack inward from
each long edge in the order of their number.

============ ==================================== =================================================
Row          West of the spine                    East of the spine
============ ==================================== =================================================
N1 (north)   u_cnt0, u_cnt1                       u_cnt2, u_cnt3
N2           u_glist0, u_way0_w16                 u_mcfg0
N3           u_way0_w64, u_filt0                  u_mst0, u_mst1
S3           u_way1_w64, u_filt1                  u_mst2, u_mst3
S2           u_glist1, u_way1_w16                 u_mcfg1
S1 (south)   u_cnt4, u_cnt5                       u_cnt6, u_cnt7
============ ==================================== =================================================

The inner rows N3 and S3 face the central band, which holds the pipeline. Each 64-bit way and each filter half faces
its twin across the band at its west end, so the tag compare and the handle select sit between them as in the base.
The four meter state memories face each other at the east end, and the bucket loop sits between all four. They span
1,516 um in x (1,476 um in the base), and their faces are 459 um apart (438 um in the base). The inner rows cannot hold
the other memories as well (4,403 um of macros a side), so the middle rows take the gate lists, the 16-bit ways and
the meter configuration memories, whose data is captured at their own pins and crosses the inner row after the
capture. Each 16-bit way stands over the gap west of its filter half, so that its data crosses there, and each
configuration memory over the spine and the gap between the meter state memories. The counters, which a narrow
pipelined bus feeds, take the outer rows, as in the base.

The meter's stage 7 reads both configuration captures in one cycle, and they now stand 943 um apart in the two middle
channels, against 406 um on the band's faces in the base. At the base's 0.65 ns a millimetre of buffered wire this
takes about 0.3 ns of the path's +0.574 ns (release 1.2, run r22). Swapping the configuration memories into the inner
rows would move the same distance onto the state path, whose loop closes in one cycle, so the configuration path
takes it.

Each row's west group starts at the west core edge, and the spine of 190 um runs through all six rows from x = 1,546.56
to 1,736.56 um, where the longest west group (two counters) ends. The east groups start after it and end at x = 3,262.67
um, so a strip of 148 um at the east end of the core is free of macros from the north edge to the south edge. Gaps
between neighbouring macros are at least 50 um between halos and are kept free of logic by soft blockages. The gap west
of each filter half is 110 um and the gaps between the meter state memories and between the counters are 90 um, and the
outer rows' gaps line up with the inner rows'. The open stretch of each middle row between its 16-bit way and its
configuration memory (738 um between halos) is not blocked and holds logic, because a gap wider than 400 um sees no
crowding.

A route between the band and anything behind an inner row passes one of its crossings, whose widths add up to the core
width less the row's macros and halos, 544 um against 895 um in the base, whichever gap is widened. The band is
439 um x 3,410 um (1.49 mm2 of rows) against 418 um x 4,822 um (1.99 mm2) in the base, so about a quarter of the logic
that sat in the base's band, most of it gate timers, is placed behind the inner rows, and its routes to the band take
those crossings. The crossings are therefore placed where the demand is: over the 16-bit ways, at the spine, which
carries the clock, the reset, the time bus, the counter bus and half of each configuration memory's data, and between
the meter state memories.

Rows and channels
~~~~~~~~~~~~~~~~~

In height, the six rows take 786 um of macros and 120 um of halos. Each row faces a channel of 90 um (between halos),
and the central band takes the rest, 439 um. The channels are sized from the pins that face them. The outer rows bring
472 connected memory pins each (four counters of 118) into their channel, whose capture flops and address and data
drivers sit right at the pins, so only the counter bus and the scan and reset nets run along it. The middle rows bring
292 (44 + 108 + 140), which leave the channel through the inner row's crossings. The 110 um gap west of a filter half
has 229 tracks on each of Metal2 and Metal4, for the 16-bit way's 44 nets and the gate list's 108. The base's 80 um
channels carried five memories' pins (580 nets) each, and the extra 10 um holds the spilled logic. Channels of 70 um
and 60 um, which gave the band 100 um more, were tried: the band then held 15% more of the gate timers, but the global
route's overflow fell only from 680 to 605 tracks and its setup slack from +0.172 to -0.138 ns.

======================== ========== ======================================
Band                     Height     Holds
======================== ========== ======================================
N1 to N2 channel         90 um      counter logic
N2 to N3 channel         90 um      captures of N2, spilled gate timers
central band             439 um     pipeline, gate timers
S3 to S2 channel         90 um      captures of S2, spilled gate timers
S2 to S1 channel         90 um      counter logic
======================== ========== ======================================

The middle rows with their halos are 139 um tall, less than the base's 157 um, so the static nets' leaf groups are
held to 130 um in x and y on this shape, and no leaf group reaches across a row.

The CAM's 1,232 entry registers are held during global placement in a box of 500 x 410 um at the west end of the
central band (x from 60 to 560 um, y from 660 to 1,070 um), in rows in the order of their names. The compare takes
the 66-bit key from the pipeline and returns each entry's match to it, so entries north of the inner row put those
nets through the gap west of the north filter half. Left free, the placer put 454 of the registers in the N2 to N3
channel, 99 of the CAM's nets crossed the inner row west of the spine against 24 in run r24's layout, and the gap's
overflow stopped the route (run r26).

Pins
~~~~

============================= =================================================
Port group                    Edge
============================= =================================================
desc_* (in and out)           west, along the central band
vd_*                          east, along the central band
clk, rst_n, time_ns           north, at the spine
apb_*, scan_*, test_mode      north, east of the macro rows
(none)                        south, where another block abuts
============================= =================================================

The 138 descriptor pins take the west edge along the 439 um of the central band, so that they reach the stream
identification logic between the ways without crossing a macro row. The verdict leaves on the east edge from the end
of the band, about 1.1 mm from the middle of the meter at most, well within its 2.8 ns budget (release 1.2 kept
+2.244 ns on ``vd_*`` over a similar distance). The time entry samples ``time_ns`` at the spine's north end, and its
distribution pipeline runs down the spine to the band and along it to the gate timers. The port's 3.4 ns budget covers
only the pins to the sample registers, 644 um to the band's top, against 1.5 mm in release 1.2. APB, scan and test
control enter through the east strip. The scan ports' 2.5 ns budget in mission mode covers up to 1.7 mm of route down
the strip to the farthest chain's end, about 1.1 ns.

Clock and memory clock leads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters at the spine's north end, near the middle of the long edge, so the tree reaches about 3.5 mm Manhattan
from its root to the farthest corner, as in the base. Each memory's clock pin is taken off the tree and hung on its own
tap as in the base, with the same aim of 0.40 ns ahead of its earliest capture flop and the same bounds.

Power grid
~~~~~~~~~~

The grid is the base's: Metal1 rails joined straight to TopMetal1 trunks of 5 um at a 100 um pitch, and Metal5 straps
only over the macros. The chip's TopMetal2 straps cross the trunks at the pitch that the integration notes give, so the
drop along a trunk is set by that pitch, not by the trunk's length, and the derivative's longer and fewer trunks (34
of 1,705 um, against 48 of 1,206 um) get 782 feeds of VDD against 778. The base reads 0.085% on VDD and 0.097% on VSS
at that pitch (run r22), and the derivative 0.181% and 0.112% (run r26), about twice as much and well within what it
keeps. The block keeps 1% of the 3% for itself and leaves the rest to the chip's grid and package.
Doubling the trunk pitch would give back only 2.5% of the Metal2 and Metal4 tracks under the via stacks and would
quadruple the rails' share of the drop, which would still fit, but the inner rows' crossings are the scarce routing
resource here, and no trunk crosses them. The derivative therefore keeps the base's density. The channels need every
Metal5 track for their east-west routes, and no Metal5 strap crosses them.

Spare cells
~~~~~~~~~~~

The spare groups stand on lines laid out for this floorplan by the base's rule: one line at the middle of each of the
four channels, two in the central band, and one through each macro row in the east strip. The base's 68 groups on
3.54 mm2 of rows set the density, and the derivative's rows cover 3.53 mm2, so it has 68 groups as well: ten on each
channel line (a pitch of 341 um), eleven on each band line (310 um) and one on each of the six short lines. From a cell
in a channel or the band, the nearest group is at most about 170 um away along the line. The meter cluster and the
three select buffers stand at the same registers as in the base. A later revision B on this shape would find the same
spares, but its select wires from the two configuration captures of bit 62, now in the middle channels, would be about
250 um longer, and the reserve that the flow checks covers only the length paths, so such a revision needs its own
trial of the charge timing.

Scan chains
~~~~~~~~~~~

The chains are stitched by the base's rules: eight bands of equal flop count from north to south, each a serpentine
of 40 um rows that starts and ends at the east end, clock gate by clock gate within 150 um stretches. The scan ports
stand at the north end of the east strip, and each chain's ends are reached down the strip.

Power
~~~~~

The derivative is held to release 1.2's 62.7 mW on the workload and draws 63.78 mW (run r26; 62.96 mW with release
1.2's netlist, run r24). Its clock tree serves
registers that the macro rows split among the channels and the band, and had 6,212 cells against the base's 5,789 in
run r24 (5,663 against 5,492 in run r26). Tree
buffers from size 2 save 2.5 mW, but with them two memories' clock leads left the clock check's bounds by up to 16 ps,
and the repairs took 2,700 cells more than the cell target allows; larger leaf clusters spread a memory's capture flops
over more of the tree, and no tap kept all of their leads within bounds. The lead stage can weigh each tap's estimated
fast-corner leads (``sram_lead_accept_fast``); in a first trial with the smaller buffers it moved fifteen memories'
clocks, and the repair after it stopped on the global router's congestion. Until the smaller buffers hold every check
and the cell target, the derivative keeps its tree of size 4 and up.
