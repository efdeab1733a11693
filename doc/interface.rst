Criccieth-PSFP interface
========================

This page gives everything that is seen at the ports and registers of ``psfp``: the ports, the descriptor and verdict
formats, the register map and table formats, and what happens when two requests meet on one entry. The behaviour
behind it is in the specification.

Ports
-----

The block has one parameter, ``NUM_GATES`` (default 20, legal 20 to 96).

============== ===== ===== ========= ============================================================
Port           Dir   Width Clock     Description
============== ===== ===== ========= ============================================================
clk            in    1               core clock, 160 MHz
rst_n          in    1     async     core reset, active low
desc_valid     in    1     clk       a descriptor is offered
desc_data      in    136   clk       descriptor, format below
desc_ready     out   1     clk       the block accepts the descriptor at this edge
vd_valid       out   1     clk       a verdict is presented, for one cycle
vd_reason      out   3     clk       0 pass, else the drop reason
vd_ipv         out   3     clk       internal priority
vd_dei         out   1     clk       drop eligible
vd_filter      out   9     clk       filter index (stream handle)
time_ns        in    64    clk       synchronized time in nanoseconds
apb_clk        in    1               APB clock, at most 50 MHz, asynchronous to clk. It may stop
                                     while no transfer is in progress.
apb_rst_n      in    1     async     APB reset, active low
apb_psel       in    1     apb_clk   APB4 completer
apb_penable    in    1     apb_clk
apb_pwrite     in    1     apb_clk
apb_paddr      in    16    apb_clk   byte address, bits 1:0 ignored
apb_pwdata     in    32    apb_clk
apb_pstrb      in    4     apb_clk   byte strobes of a write
apb_prdata     out   32    apb_clk
apb_pready     out   1     apb_clk
apb_pslverr    out   1     apb_clk
scan_en        in    1               scan enable, opens every clock gate
test_mode      in    1               holds every internal reset off
scan_in        in    8               scan chain inputs
scan_out       out   8               scan chain outputs
============== ===== ===== ========= ============================================================

A descriptor is accepted at a rising edge of ``clk`` where both ``desc_valid`` and ``desc_ready`` are high. A
descriptor that is not accepted may be withdrawn or changed. The verdict of a descriptor accepted at edge n is
presented with ``vd_valid`` high at edge n + 10. Verdicts have no back-pressure. ``desc_ready`` is low only during
core reset, during the 256-cycle memory initialization after it, and for one cycle when a configuration operation has
waited 64 cycles for an empty slot.

``time_ns`` must advance by 6 or 7 ns a cycle (6.25 ns on average, plus the rate corrections of the time
synchronization). A change outside 4 to 9 ns is taken as a step.

Descriptor
----------

=========== ======== ====================================================================
Bits        Field    Use
=========== ======== ====================================================================
[15:0]      length   frame length in bytes, destination address to FCS
[27:16]     vid      VLAN ID, part of the key
[28]        dei      drop eligible indicator, the input colour of colour-aware meters
[31:29]     pcp      priority code point, the IPV when the gate gives none
[79:32]     smac     source MAC address, part of the key in source mode
[127:80]    dmac     destination MAC address, part of the key in destination mode
[135:128]   port     ingress port, 0 to 27
=========== ======== ====================================================================

Registers
---------

Registers are 32 bits at word addresses. A write applies only the bytes whose strobe is set. An address that is not
listed reads zero, ignores writes and completes with PSLVERR. A write to a read-only register is ignored, and a read of
TABLE_CMD or STATUS_CLEAR returns zero, both without an error. While the core domain is in reset or initializing,
every transfer completes with PSLVERR and has no effect. PRDATA reads zero in every transfer that completes with
PSLVERR. A core reset sets every register to zero, ID and NUM_GATES apart. An APB reset alone changes no register.

======== ============== ====== ================================================================================
Address  Name           Access Content
======== ============== ====== ================================================================================
0x0000   ID             RO     0x5053_4631
0x0004   STATUS         RO     [0] ready, [1] gate_late (sticky), [2] set from a time step until every running
                                gate has its new cycle start
0x0008   STATUS_CLEAR   W1C    [1] clears gate_late
0x000C   KEY_MODE       RW     [27:0] one bit per port, 1 selects the source MAC for the key
0x0010   STEP_COUNT     RO     [15:0] time steps detected, wraps
0x0014   NUM_GATES      RO     [6:0] the number of gates
0x0020   TABLE_INDEX    RW     [8:0] entry index for the next table operation
0x0024   TABLE_CMD      WO     [3:0] table, [8] 1 for a write, other bits ignored; a write starts the operation
0x0030   TABLE_DATA0    RW     table data bits 31:0
0x0034   TABLE_DATA1    RW     table data bits 63:32
0x0038   TABLE_DATA2    RW     table data bits 95:64
0x003C   TABLE_DATA3    RW     table data bits 127:96
0x0040   SDU_PASSING    RO     frames that passed the SDU check, from the last counter read
0x0044   GATE_PASSING   RO     frames that passed the gate, from the last counter read
======== ============== ====== ================================================================================

Transfer timing
~~~~~~~~~~~~~~~

A register access takes a fixed number of clock edges, which the table below counts in rising edges from the event
before. A write to TABLE_CMD that starts an operation also waits for the operation, so it takes longer.

====================== ==========================================================================================
Event                  Edge
====================== ==========================================================================================
request to the core    the ``apb_clk`` edge of the setup phase, but not before the fifth ``apb_clk`` edge after
                       PREADY of the previous transfer (the third, if the APB side answered that transfer itself),
                       nor before the sixth after ``apb_rst_n`` rises
core takes the request the second ``clk`` edge after the request, but not before the fourth after ``rst_n`` rises
acknowledge            the second ``clk`` edge after the core takes the request
PREADY                 the third ``apb_clk`` edge after the acknowledge
====================== ==========================================================================================

While the APB side sees the core in reset, it answers a transfer itself, with PREADY at the edge of the setup phase,
but not before the third ``apb_clk`` edge after PREADY of the previous transfer, nor before the sixth after
``apb_rst_n`` rises. It sees a fall of ``rst_n`` through a two-flop synchronizer, at the third or fourth ``apb_clk``
edge after the fall. A transfer that waits for the core at that edge, one set up after the fall included, gets
PREADY with PSLVERR there, unless the core's answer came first, and so completes at the fourth or fifth ``apb_clk``
edge after the fall. After an APB reset that cuts a table command, the core finishes that operation before it takes
the next request.

A core reset must hold ``rst_n`` low for at least 16 ``clk`` cycles and at least five ``apb_clk`` periods (both 100 ns
at the rated clocks). The APB side then withdraws a waiting request, at the latest at the fifth ``apb_clk`` edge after
the fall, before the core can take it after the release. After a shorter reset the core can take the still waiting
transfer again and answer it with PSLVERR, so the answer of that transfer and the edge of the next request depend on
the phase of the two clocks, and a pulse of about one ``clk`` cycle can pass the APB side unseen.

Table access
~~~~~~~~~~~~

To write an entry, you write TABLE_DATA0 to TABLE_DATA3 and TABLE_INDEX, then TABLE_CMD with bit 8 set. To read one,
you write TABLE_INDEX and TABLE_CMD with bit 8 clear, then read TABLE_DATA0 to TABLE_DATA3. The transfer that writes
TABLE_CMD completes only when the operation is done, so no status polling is needed. Table entries map onto the data
registers from bit 0 of TABLE_DATA0 upwards, and unused bits read zero. An index beyond the table (ways from 256, CAM
from 16, gate schedules from ``NUM_GATES``), a table number above 9 or a write to table 9 completes with PSLVERR and
does nothing. TABLE_CMD starts an operation only when byte 0 is strobed, and its write bit needs byte 1.

===== ======================== ======= ======= ===================================================
Table Name                     Entries Bits    Notes
===== ======================== ======= ======= ===================================================
0     way 0                    256     80      index = hash0 of the key
1     way 1                    256     80      index = hash1 of the key
2     CAM                      16      80      reserved bits are not stored
3     filter                   512     48      indexed by handle
4     meter configuration      512     64      bit 63, and bit 62 in the base, read zero
5     meter state              512     64
6     counters                 512     128     DATA0 matching, DATA1 SDU drops, DATA2 gate drops, DATA3 red
7     gate list                512     48
8     gate pending schedule    gates   128     a write with bit 127 set arms it
9     gate operating schedule  gates   128     read only, bit 127 set while the gate runs
===== ======================== ======= ======= ===================================================

Way and CAM entry:

======== ========= ==============================================
Bits     Field     Description
======== ========= ==============================================
[65:0]   key       port, mode, MAC and VID as in the key layout
[74:66]  handle    stream handle, which is the filter index
[75]     valid
[79:76]  reserved  stored in the ways, write zero
======== ========= ==============================================

Filter entry:

======== ========= ==============================================
Bits     Field     Description
======== ========= ==============================================
[6:0]    gate      gate number
[7]      gate_en   the stream passes through the gate
[16:8]   meter     meter number
[17]     meter_en  the stream is metered
[33:18]  max_sdu   maximum frame length in bytes, 0 for no check
[34]     block     drop every frame of the stream (reason 1)
[47:35]  reserved  write zero
======== ========= ==============================================

Gate list entry:

======== ============ =====================================================
Bits     Field        Description
======== ============ =====================================================
[25:0]   interval     duration in ns, at least 1,000
[26]     open         gate state, 1 open
[27]     ipv_valid    the entry gives an IPV
[30:28]  ipv          internal priority
[47:31]  octet_limit  bytes that may pass in the interval, 0 for no limit
======== ============ =====================================================

Gate schedule (tables 8 and 9, indexed by gate number):

========== ============ ===============================================================
Bits       Field        Description
========== ============ ===============================================================
[63:0]     base_time    base time in ns of the synchronized time
[95:64]    cycle_time   cycle time in ns, 1,000 to 2^30
[104:96]   list_start   first entry in the gate list
[114:105]  list_length  number of entries, 1 to 512 (the list wraps at 512)
[127]      arm / run    table 8 write: 1 arms the schedule, 0 stores it and disarms;
                        table 8 read: 1 while armed and not yet operating;
                        table 9 read: the gate runs
========== ============ ===============================================================

Meter configuration entry:

======== ============= =================================================================
Bits     Field         Description
======== ============= =================================================================
[11:0]   cir_mantissa  committed rate, bytes per unit x 2^12
[14:12]  cir_exponent
[26:15]  eir_mantissa  excess rate
[29:27]  eir_exponent
[37:30]  cbs_mantissa  committed burst, bytes
[41:38]  cbs_exponent
[49:42]  ebs_mantissa  excess burst
[53:50]  ebs_exponent
[57:54]  unit          time unit of 2^unit core cycles
[58]     color_aware   DEI set means a yellow input colour
[59]     coupling      committed overflow feeds the excess bucket
[60]     drop_yellow   drop yellow frames (reason 6)
[61]     mark_all_red  a red frame makes every later frame red
[62]     reserved      base revision, write zero, reads zero
[62]     on_wire       revision B, charge preamble and inter-frame gap, reads back
[63]     reserved      write zero, reads zero
======== ============= =================================================================

Meter state entry:

======== ============ ====================================================
Bits     Field        Description
======== ============ ====================================================
[23:0]   committed    committed bucket in bytes
[47:24]  excess       excess bucket in bytes
[48]     red_state    mark-all-red state, write 0 to clear it
[63:49]  last         last-update time in the meter's unit
======== ============ ====================================================

A write to the meter state sets both buckets and the mark-all-red state, and stamps the meter with the meter time of
its slot, so credit accrues from then on. The written ``last`` field is ignored.

A write to the counters sets all four (write zeros to clear them). A read returns all four and loads SDU_PASSING and
GATE_PASSING with the derived counts.

When requests meet
------------------

============================================== ================================================================
Case                                           Outcome
============================================== ================================================================
Table write (ways, CAM, filter, meter          The operation takes a descriptor slot. Descriptors accepted before
configuration, meter state, counters) and a    the slot see the old entry, those accepted after it the new one.
descriptor on the same entry
Meter state write and descriptors in flight    Ordered as above. The written state replaces the result of older
on the same meter                              descriptors, and newer ones start from it.
Counter read or write and verdicts in flight   Ordered as above. A read returns every verdict of descriptors
on the same filter                             accepted before the slot, and none after it.
KEY_MODE write and descriptors of that port    Descriptors accepted from the write's acknowledge edge on use
                                               the new mode, those accepted earlier the old one.
Back-to-back descriptors on one meter, filter  Each sees the full effect of every earlier one, whatever the
or gate                                        distance.
Gate list write and a refill of the same entry The order is free. Write only entries that no running schedule uses.
Pending schedule armed while one is armed      The new one replaces the old one, and the change time is computed
                                               again.
Pending schedule and a time step               The change time is computed again from the new time.
Configuration operation and a saturated link   The operation waits 64 cycles for an empty slot, then
                                               ``desc_ready`` is low for one cycle to make one.
APB transfer during core reset or              Completes with PSLVERR, no effect.
initialization
APB reset during a transfer                    The transfer is abandoned. The core may still complete the access,
                                               so a write may or may not take effect, and a counter read is never
                                               returned to the next transfer.
First transfer after an APB reset              Starts once the core side is idle, and completes normally.
Descriptor at the first edge with              Accepted and processed normally.
``desc_ready`` high after initialization
============================================== ================================================================
