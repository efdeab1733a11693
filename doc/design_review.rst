Design review
=============

The plan was read by reviewers who had no part in it, each with the requirements and the plan alone and one kind of
failure to look for: ordinary operation, limits and mode changes, and budgets. Each fault below was shown with a
failing case and the plan was changed for it. DR-12 to DR-17 come from a second reading of the plan with the same
rules. The last column names the testbench run (``test=NAME``) or flow run that covers the row, and says so where that
run does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - critical
     - One global unit for the 15-bit last-update time cannot serve slow and fast meters. With 1 ns units a 50 kbit/s
       meter (CBS 125 bytes, 20 ms to refill) is past the tracked range on every frame, and with units of about 1 us a
       10 Gbit/s meter with CBS 1,522 bytes gets credit in steps of over 1,000 bytes.
     - Each meter has its own time unit (2^unit core cycles) with rates and bursts as mantissa and exponent. Software
       chooses the unit so that CBS/CIR and EBS/EIR fit in 2^14 units.
     - bench ``test=meter``: a 50 kbit/s and a 10 Gbit/s meter at and past their contracts, idle gaps past the wrap
   * - DR-2
     - major
     - The age bits lived outside forwarding. Four back-to-back 1,500-byte frames on one idle shared meter each read
       age 3 and are refilled, so four pass where one should.
     - The age is part of the forwarded meter word and is cleared with the time sample.
     - bench ``test=meter``: back-to-back frames on one idle meter
   * - DR-3
     - critical
     - After an APB reset in mid-transfer, the core's late acknowledge of the old access completes the first new
       transfer, which is then lost or returns the old data.
     - Requests carry a tag bit that the acknowledge returns. After its reset the APB side waits for the core side to
       be idle before it starts a request.
     - bench ``test=reset_apb``: APB reset during a table read, a write in the first cycle after it, read back
   * - DR-4
     - major
     - A core reset in mid-traffic clears up to 10 accepted descriptors whose verdicts never come, and a queue manager
       outside the reset would pair later verdicts with the wrong frames.
     - ``rst_n`` is the switch's core-domain reset, shared with the parser and the queue manager. Descriptors in flight
       are discarded without a verdict and ``desc_ready`` stays low through reset and initialization.
     - bench ``test=reset_core``: reset in mid-traffic, no stale verdict, first descriptor after initialization
   * - DR-5
     - major
     - A gate list edited while the gate runs is torn, because the timer has already prefetched the old entry.
     - Gates have an operating and a pending schedule with a change time. The stale prefetch is dropped at the change.
     - bench ``test=gate``: a schedule change in mid-cycle, gate windows checked before and after
   * - DR-6
     - major
     - A forward step of the time bus leaves gates with short intervals late for good, and a step of over 2^31 ns holds
       every gate for up to 2.1 s.
     - The time entry detects steps. Every gate holds its state and re-synchronizes to its base time and cycle time.
     - bench ``test=timestep``: steps forward and backward, small and over 2^31 ns
   * - DR-7
     - major
     - Memory read capture has about 0.13 ns of slack once the scan flop's setup is counted, which ordinary leaf skew
       along a pin edge uses up.
     - Each memory's clock arrives about 0.3 ns ahead of the registers around it, checked memory by memory at the slow
       corner.
     - ``make check-clocks`` (each memory's clock lead within 0.15 to 0.6 ns, 0.24 to 0.42 ns at the slow corner in run r07) and the whole
       sign-off's slack check of every memory read and input hold in both modes at every corner (runs/)
   * - DR-8
     - major
     - 4,800 x 1,200 um at 62% holds only 1.70 mm2 of cells, less than the cells expected.
     - The core is sized from the first synthesis and fixed at RTL freeze.
     - the first synthesis area and the floorplan check's utilization and aspect figures (runs/)
   * - DR-9
     - minor
     - The sketched macro positions overlap and leave no halo, and the inner rows run into the descriptor pin window.
     - Macros are placed from their LEF sizes with a 10 um halo. The spine moves to about x = 2.24 to 2.39 mm and the
       descriptor pins start east of x = 4.1 mm.
     - the floorplan check in CI (overlaps, halos, pin sides, orientation)
   * - DR-10
     - minor
     - Every configuration operation costs a descriptor slot, so a host polling counters holds throughput at 31
       descriptors in 32 cycles.
     - A configuration operation waits up to 64 cycles for an empty slot before it forces one.
     - bench ``test=config_race``: polling with parser gaps keeps one descriptor a cycle, and a saturated run shows the
       forced slot
   * - DR-11
     - minor
     - In the base the reserved on-wire bit drives nothing, so synthesis removes its path and revision B would rebuild
       about 3 mm of it.
     - The bit is written and captured in the base, the capture registers are kept through synthesis, and only the APB
       read masks it.
     - the base netlist keeps the bit's capture registers ``u_meter.s6_config0[62]`` and ``s6_config1[62]`` (run
       r05); revision B's ECO added 60 cells and resized 23, none of them outside the meter and the read mask (run
       r11)
   * - DR-12
     - major
     - A meter idle for two to three half wraps (age 2) used the 15-bit difference and got almost no credit, so a frame
       after 32,800 units was marked red.
     - An age of 2 or 3 means full buckets. Age 2 always means more than 2^14 units, so this is exact.
     - bench ``test=meter``: an idle of two to three half wraps
   * - DR-13
     - major
     - With a 32-bit time bus a gate cannot find its phase after a step of more than one wrap, because 2^32 ns is not a
       multiple of the cycle time.
     - ``time_ns`` carries the full 64-bit time. One shared unit computes each gate's next cycle start from it after a
       step, and the running timers keep 32 bits.
     - bench ``test=timestep``: a step of 9 s and a step across a 2^32 ns wrap
   * - DR-14
     - major
     - The meter took its elapsed time from the time bus, so a small backward correction of the bus gave a large
       15-bit difference and refilled every recently used meter.
     - Meter time is a count of core cycles inside the block. The time bus drives only the gates.
     - bench ``test=timestep``: metered streams across backward and forward steps
   * - DR-15
     - major
     - When many gates switch to pending lists at one time, each requests its new first entry at the switch, and the
       last one waits for every other gate's read.
     - The first entry of the pending list is fetched before the change time and loaded at it.
     - bench ``test=gate``: 64 gates switching at one change time
   * - DR-16
     - minor
     - A saturated age filled an excess bucket whose own rate is zero, so after a long pause far more bytes passed as
       yellow than were earned.
     - On saturation a zero-rate uncoupled bucket keeps its value. For a coupled meter with EIR zero, software chooses
       the unit so that (CBS + EBS)/CIR fits in 2^14 units.
     - bench ``test=meter``: a zero-rate excess bucket after a long idle
   * - DR-17
     - major
     - A pending list could not bring its own base time and cycle time, so a new schedule with another cycle either
       cut the running one early or started with the old cycle.
     - The pending schedule has its own base time and cycle time. They are loaded with the list at the change time,
       which starts the new cycle.
     - bench ``test=gate``: a pending schedule with a new base time and cycle time

DR-18 to DR-23 come from the review of the revision B change (on-wire metering).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-18
     - critical
     - Slots without a descriptor were charged 20 bytes whenever the stale stage-6 capture of their bank had bit 62
       set, often from another meter. A state write of eb 1,000 to a bit-clear meter in the slot after a descriptor on a
       bit-set meter stored 980, and a state read then returned 960. A unit change on an uncoupled meter with EIR zero
       lost 20 bytes of its excess bucket for good. A state write as the first operation after core reset made the
       bucket X.
     - Only descriptors are charged. The charge is C only when the slot carries a descriptor and the meter's bit is
       set, else L, which is zero in a slot without a descriptor.
     - revision B bench ``test=onwire``: a state write and read on a bit-clear meter after a descriptor on a bit-set
       meter, a unit change on a bit-set meter, and the model tests. The four-state check (``make xcheck`` and
       ``make revb-xcheck``) makes a state write to a never-read upper-bank meter the first operation after reset and
       compares the buckets read back.
   * - DR-19
     - major
     - The +20 was planned as a ripple carry chain in series ahead of the stage-7 fold subtractors. By estimate from the
       slow-corner library, ``s7_cbs_less_length``, ``s7_ebs_less_length``, ``s7_minus_length`` and
       ``s7_minus_cbs_length`` would arrive at 5.8 to 6.7 ns against about 5.76 ns required, a miss of up to 0.9 ns.
     - L + 20 is formed from the stage-6 length register beside the configuration select, and one mux level chooses C
       or L before the fold.
     - the revision B sign-off's setup check at the slow corner, and the ECO run record (run r11) with the slack of
       these four endpoints before and after
   * - DR-20
     - minor
     - L + 20 needs 17 bits, and the plan rewired only bits 15:0. With L = 65,535, the bit set and CBS 8,355,840, the
       folded CBS less the charge would be 65,536 too large. Carrying bit 16 needs a new flop and borrow logic at six
       consumers, well beyond the planned 30 to 60 cells.
     - The charge saturates at 65,535 bytes, so every length operand stays 16 bits and no flop is added. Only lengths
       above 65,515 bytes are affected.
     - revision B bench ``test=onwire``: saturation at L = 65,535, and the model tests
   * - DR-21
     - minor
     - The planned flop for the 17th length bit, stitched into the nearest chain of 2,623 flops, would have made it
       2,624, two more than the short chain.
     - With the saturated charge of DR-20 no flop is added, and the chains keep their lengths.
     - the scan shift simulation through every chain of revision B's netlist, which has no new flop
   * - DR-22
     - minor
     - The base interface gave bits 62 and 63 as stored and read zero, with no "write zero". A base driver that sets
       bit 62 sees no effect, but under revision B its frames are charged. With CBS 64, a full bucket and L = 64, a
       frame is green in the base and yellow or red in revision B. Neither the model nor the bench knew revision B.
     - The base interface says write zero for bits 62 and 63. Revision B has its own row for bit 62 (``on_wire``,
       reads back), and bit 63 stays write zero, reads zero. The model has a revision switch, and the revision B
       changes to the model and bench are kept as patches with the ECO.
     - revision B bench ``test=onwire``: read-back, minimum-size frames at 131% of the reservation on the wire,
       colour-aware and coupled meters with the bit set, and the model tests
   * - DR-23
     - minor
     - No burst sizing rule was given for ``on_wire``. 1,522-byte frames with CBS and EBS of 1,528 bytes are charged
       1,542, so each is red even on a full bucket, and with mark-all-red enabled the first one makes every later frame
       red.
     - With ``on_wire`` set, CBS and EBS must be at least the largest frame plus 20 bytes, as the specification now
       states.
     - revision B bench ``test=onwire``: a full bucket with L = CBS - 19, red with the bit set and green with it clear,
       and the model tests

DR-24 to DR-31 come from the review of the spare cell plan, read against the requirements, the specification and
the record of the revision B ECO of release 1.0. Figures in the failing cases are
estimates from the Liberty tables and the placed base, except where a run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-24
     - critical
     - The charge path cannot close without resizing. Release 1.0 reached +0.104 ns at sign-off only with 23 base
       cells resized, and stopped at +0.06 to +0.08 ns in the flow without them. The planned spare buffers stood 155
       to 224 um from the three select registers, and the length paths had 1.46 ns in the base against 1.15 to 1.2 ns
       of charge logic before wires. A first trial of the ECO on the planned spares missed setup by 0.20 ns in the flow.
     - Synthesis of the base keeps the length paths 2 ns inside the clock. The charge logic is synthesized with the
       select inputs arriving 0.35 ns late, and the cluster and the select buffers follow DR-25 and DR-26.
     - revision B ECO on spares (run r15) and its whole sign-offs (runs r16 and r18)
   * - DR-25
     - major
     - The cluster was split in two parts 262 um apart, and neither part held the mapped logic (20 ``sg13g2_inv_2``,
       25 ``sg13g2_nand2_2``, 15 ``sg13g2_a21oi_1`` needed, 16, 20 and 12 in a part), so every mapping straddled
       both. A crossing net into one small gate input also exceeds the antenna ratio (217 to 232 against 200).
     - One cluster at the centre of the stage-6 length registers, with 1.1 to 1.7 times the largest mapping seen for
       every master.
     - spare check (``make check-spares``) on the base of run r14, and the ECO record of run r15
   * - DR-26
     - major
     - The select registers (bit 62 captures at the two configuration memories, the descriptor flag) had no buffer
       beside them. The nearest group buffers were 155 to 224 um away, and the buffered routes 509 to 587 um long,
       which adds 0.13 to 0.19 ns and breaks the antenna ratio into a single gate input.
     - A strong buffer and a diode are placed beside each of the three registers, found by name.
     - spare check of run r14 (select groups within 60 um of their registers), ECO record of run r15
   * - DR-27
     - major
     - Nothing held the change to metal. The revision B configuration froze only pins, pin order, outline and clock
       tree, and the ECO script of release 1.0 places new cells, resizes, and takes out and puts back fill.
     - The revision B configuration freezes the base layers (every cell, fill included, in its place) and the
       ports as well. The ECO script adds, moves, resizes and removes nothing, keeps the fill, and repairs an antenna
       with a spare diode. The ECO size check fails in metal-only mode on any changed cell, fill included.
     - revision B sign-off ``frozen`` check (runs r16 and r18), ``make revb-eco-size`` and its failing case
       ``tests/cases/eco_metal_bad``
   * - DR-28
     - major
     - A register field fix was poorly served. Each group had one flop with its reset tied high, so a 4-bit field at the
       APB completer needed flops from four groups 107 to 319 um away, without a reset.
     - Each group has two flops and two multiplexers, and each spare flop takes the core reset, so a bit held by a
       multiplexer and reset with the core needs one group.
     - spare check, four-state check and scan shift check of run r14
   * - DR-29
     - minor
     - Every spare tie net carried eight inputs, so no group had a free constant. Revision B's read mask of bit 62
       had to reach a tie net 205 um away.
     - Spare tie cells take six inputs.
     - spare check of run r14, the tie net named in the ECO record of run r15
   * - DR-30
     - minor
     - The only delay cell (``sg13g2_dlygate4sd3_1``, 0.24 to 0.30 ns at the fast corner) overshoots a small hold
       miss, and a hold repair 255 um from a group breaks the antenna ratio with one diode a group.
     - Each group has a ``sg13g2_dlygate4sd1_1`` (0.08 to 0.15 ns) and a second diode.
     - spare check of run r14
   * - DR-31
     - minor
     - The specification gave the chains as 2,623 flops, which the spare flops change.
     - The Test section gives the chain lengths of the base with spares.
     - scan shift check of run r14, which reads the lengths from the chains file

DR-32 to DR-37 come from the review of the area and power recovery of release 1.2, read against the requirements,
the specification and the cell and power breakdowns of run r20. The failing cases
use release 1.1's figures and the plan's estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-32
     - major
     - The plan's estimates missed its own target: 125,855 - 900 - 2,800 - 3,000 - 1,000 - 200 + 400 = 118,355 cells
       against 115,000. Each estimate came from a trial of one measure alone, the slew trial's saving overlapped the
       static nets' (their 6,600 untimed buffers), and hold cells were not counted, since the trials ended at
       placement.
     - Measures are judged together, from one trial with all of them taken to global route and then to the final
       layout, and measures were added (the placement's buffers with 1 ns of slack are taken out, and the tree's
       clusters span 200 um).
     - trials of run r21 (every measure together at global route), cell breakdown of run r22's final layout
   * - DR-33
     - major
     - The flow settings held a design repair slew limit of 1.5 ns while the plan argued for 1.2 ns. Nothing repairs
       slew after routing, and sign-off's capacitance at the slow corner is the extraction's times 1.12, so a net
       repaired to 1.5 ns on estimated wires that route 22% longer reaches the library's 2.5 ns.
     - The limit is chosen from trials of 1.0, 1.2 and 1.5 ns taken to global route, and the final stage counts
       slew, capacitance and fanout violations against the libraries' limits on the extracted wires at both
       corners; ``make check-route`` fails on any.
     - trials of run r21, ``make check-route`` and its failing case, sign-off ``electrical`` check of run r22
   * - DR-34
     - major
     - The new hold margin of 0.08 ns at global route left release 1.1's worst path at about +0.031 ns at sign-off
       (0.08 - 0.025 to extraction - 0.024 to sign-off), below +0.05 ns. The repair after routing did not see the
       path at all, because it timed with the scan enable held at 0 and the path is a shift path.
     - The repair after routing frees the scan enable as the tree and global route stages do, and repairs hold below
       0.075 ns on the extracted wires, scaled by corner as sign-off does, which keeps the 0.022 ns by which sign-off
       read shift paths below the flow (a build at 0.06 ns gave +0.039 ns at sign-off). The final stage times the
       shift paths too.
     - sign-off hold at the fast corner, both modes and both revisions, in run r22
   * - DR-35
     - major
     - The static-net leaves were split by count alone. Twelve reset pins in the band under ``u_mst1`` and four in the
       channel above it, 197 um apart across the row, made a group of 4 + 4 whose leaf stood inside the macro row, and
       the leaf nets were held from every repair.
     - A group is also split while its pins span more than 150 um in x or y, less than a macro row with its halos
       (157 um), and only the tie nets are held from repair. The placement log gives the widest group of each net.
     - placement log of run r22 (widest group of each static net)
   * - DR-36
     - minor
     - The plan quoted about 0.08 ns of clock-pin slew at the typical corner for a leaf aim of 0.18 ns at the slow
       corner, while release 1.1's tree reached 0.71 of its aim at typical, which gives up to 0.128 ns before routing.
       Its power saving of 3.7 mW from 200 fewer cells was 18.5 uW a cell, 4.7 times the tree's average.
     - The aim is an option of the tree builder in the tool settings, and its effect is judged on sign-off's routed
       clock-pin slew at typical (at most 150 ps) and on sign-off's power, not on the cell count.
     - sign-off ``clocks`` and ``power`` checks of run r22
   * - DR-37
     - minor
     - Revision B's charge reserve (4.25 ns from the stage-6 length registers to stage 7) existed only in synthesis.
       Those paths have 2 ns of slack at the clock, which is where a relaxed slew limit and the removal of buffers
       with 1 ns of slack act, and the only check ran on revision B, when the base can no longer change.
     - The final stage times those paths against their reserve on the extracted wires, and ``make check-route``
       fails when the reserve is not met.
     - ``make check-route`` of run r22 and its failing case ``tests/cases/route_bad``

DR-38 to DR-45 come from the review of the derivative's plan (specification, section Derivative psfp_2to1), read
against the requirements, the derivative's first floorplan and run r22's figures.
The figures of the failing cases come from release 1.2's layout and the derivative's floorplan. DR-46 comes from
the comparison of the flow's and sign-off's hold on release 1.2's layout. DR-48 to DR-50 are faults of release
1.2's RTL and hand-off views, each shown with a failing case on that release, and DR-51 a limit of the RTL on the
length of a core reset, which the interface description now states.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-38
     - major
     - The central band of the 2:1 core has 1.49 mm2 of rows against the base's 1.99 mm2. Release 1.2's band held
       1.66 mm2 of cells, which would fill the derivative's to 111%, so about a quarter of that logic, most of it gate
       timers, is placed behind the inner rows. The plan sized the band by its height alone.
     - The plan states the spill and places the inner rows' crossings where its routes go. Channels of 70 and 60 um,
       which gave the band 100 um more, were tried and rejected on their global route (overflow 605 against 680
       tracks, setup -0.138 against +0.172 ns).
     - global route trials of run r23, sign-off setup of the derivative
   * - DR-39
     - major
     - The inner rows' crossings add up to 544 um against 895 um in the base, whatever gap is widened, and must carry
       at least 1,058 nets. The plan gave a 50 um gap 260 tracks, where it has 210 on Metal2 and Metal4. The first
       floorplan's global route overflowed by 3,429 tracks, in the 50 um gaps and round the west ends of the ways.
     - The gap west of each filter half is 110 um, the spine 190 um and the gaps between the meter state memories
       and the counters 90 um, lined up from row to row, and each 16-bit way stands over the gap west of its filter
       half.
     - global route trials and detailed route of run r23
   * - DR-40
     - major
     - The meter's two configuration captures stand 943 um apart in the middle channels (406 um in the base), and
       stage 7 joins them in one cycle. The shortest route costs about 0.3 ns of the path's +0.574 ns in release 1.2.
     - The plan takes the cost on the configuration path, because moving the configuration memories to the inner
       rows would put the same distance on the bucket loop. The configuration memories stand over the spine and the
       gap between the state memories.
     - sign-off setup of the derivative, run r23
   * - DR-41
     - major
     - Revision B's binding path starts at the bit-62 configuration captures (+0.278 ns in release 1.2), which move
       into the middle channels on this shape, about 250 um farther from the meter cluster. The flow's reserve covers
       only the length paths, so nothing would measure the select paths on this shape.
     - The plan states that a revision B on this shape needs its own trial of the charge timing. Revision B is not
       built on the derivative in this release.
     - not covered: no revision B of the derivative exists
   * - DR-42
     - minor
     - Six long and six short spare lines at one pitch give 6k + 6 groups, never the base's 68 on the same row area.
       The plan had 72, 6% above the base's density.
     - Lines in a channel and lines in the band have a pitch each (341 and 310 um on this shape, 300 and 300 um on
       the base), which gives 68 groups.
     - placement log of run r23 (68 groups on 12 lines) and ``make 2to1-check-spares``
   * - DR-43
     - major
     - The hand-off spare list of the derivative passed the list of spares used by an ECO, which only revision B
       writes, so ``make handoff-2to1`` stopped with a missing file.
     - Only revision B's hand-off reads that list. ``make 2to1-TARGET`` also refuses revision B's and the hand-off's
       own targets, which would write into the base's folders.
     - ``make handoff-2to1`` of run r23
   * - DR-44
     - minor
     - The static nets' leaf groups may span 150 um, under the base's rows of 157 um with halos, but the derivative's
       middle rows are 139 um tall, so a group could take pins on both sides of one.
     - The derivative holds the groups to 130 um.
     - placement log of run r23 (widest group of each static net)
   * - DR-45
     - minor
     - The plan said the bucket loop spans no more height than in the base. Its faces are 459 um apart against
       438 um.
     - The plan gives both figures.
     - specification, section Derivative psfp_2to1
   * - DR-46
     - major
     - The flow read hold at the fast corner up to 0.078 ns above sign-off on release 1.2's layout (worst path
       +0.134 against +0.075 ns), and the repair after routing kept 0.025 ns of margin for it that nobody could
       explain. The platform's wire values write 2 ohms a cut into the database, and the flow's extraction takes the
       vias from there, where the kit's technology LEF and sign-off have 20 ohms on each of Via1 to Via4.
     - The extraction can take the kit's cut resistances (``extraction_cut_resistance``). The derivative does, and
       repairs to 0.06 ns, while the base keeps its release's analysis. With the kit's values the flow read release
       1.2's worst hold as +0.077 ns against sign-off's +0.075 ns.
     - the comparison of run r23 on release 1.2's layout, sign-off hold of the derivative
   * - DR-47
     - minor
     - The flow read the derivative's descriptor inputs' hold at the fast corner 0.12 ns above sign-off
       (``desc_data[128]`` to ``u_stream_id.s0_port[0]``: +0.182 against +0.066 ns on run r24's layout). The port
       budgets count from the register whose clock arrival lies nearest the mean, which the constraints choose as
       they are read, and every stage read them before it timed any wire: on bare clock nets the flow chose a
       register that clocks 0.12 ns after the mean of the extracted wires. Sign-off chooses it on its own
       extraction. The base's choice lay 0.016 ns off.
     - The final stage reads the constraints again once the extracted wires are read (``port_reference_stages``),
       after the layout is written, and reads that path at +0.067 ns. The repairs keep the choice on bare nets:
       choosing on the extracted wires there gave 279 more hold cells (repair after routing alone) or 314 (from the
       tree on), where sign-off read the descriptor inputs at +0.066 ns on run r24's layout without them. The
       flow's repairs therefore still read the port paths' hold 0.12 ns (derivative) and 0.016 ns (base) above
       sign-off, and only the final stage shows a port path that needs repair.
     - run r25 (the traced path, both trials, and the base's and revision B's final DEFs unchanged)
   * - DR-48
     - major
     - An APB transfer that meets the start of a core reset waited for the whole reset: with ``rst_n`` low for 1,500
       cycles, a read of ID set up at the first or second ``apb_clk`` edge after the fall completed about 17 cycles
       after the release, and a transfer already waiting on the core, a counter read for a slot on a full link
       among them, completed only after the release. With the core clock stopped during the reset, or the reset
       released over the same bus, the bus hung. The APB side's waiting state left only on the core's acknowledge.
     - The waiting state answers with PSLVERR once the synchronized running state shows the core in reset, at the
       third or fourth ``apb_clk`` edge after the fall (interface description, section Transfer timing).
     - bench ``test=edges`` (reset part) and ``test=reset_core``, whose timed reads across a core reset end with
       PSLVERR during the reset
   * - DR-49
     - major
     - A gate switched up to two cycles late when the pending base lay just after the schedule unit's take-up: with
       a base 75 to 240 ns after the take of the arming write, the descriptor at base + 1 ns still passed with the
       old IPV in some arms. The unit took any base at or after its sampled time as the change time, but its
       result reached the gate only some cycles later.
     - A base is the change time only when it lies at least 2,048 ns after the sampled time, the lead that computed
       cycle starts already had, and otherwise the first cycle start past the lead is. The specification gives
       the rule from the arm's acknowledge.
     - bench ``test=edges`` (gate part, eight arms)
   * - DR-50
     - major
     - The base's and revision B's hand-off SPEF, Liberty models and folded port delays took the platform's 2 ohms a
       cut on Via1 to Via4, where the kit's technology LEF and sign-off have 20 ohms. On release 1.2's layout that
       put the clock at a fast-corner capture flop 0.154 ns earlier than sign-off did, and read hold there at
       +0.134 ns against +0.075 ns.
     - Every level's views are extracted with the kit's cut resistances.
     - hand-off views of run r26
   * - DR-51
     - minor
     - After a core reset shorter than about 12 ``clk`` cycles at the rated clocks, or than up to five ``apb_clk``
       periods at a slower ``apb_clk``, a transfer that waited for the core was still held when the core left reset,
       so the core took it again and answered it with PSLVERR. Its answer and the edge of the next request then
       depended on the clocks' phase (in a comparison with mutant 20 at the rated clocks, PREADY moved after resets of
       6 to 74 ns), and a pulse of about one ``clk`` cycle could pass the APB side unseen.
     - The interface description requires ``rst_n`` low for at least 16 ``clk`` cycles and at least five ``apb_clk``
       periods, by which the APB side has withdrawn a waiting request; the RTL is unchanged.
     - ``make request-compare`` (rated clocks, resets of 100 ns to 2 us, no output different from mutant 20), every
       bench case's core resets of 20 cycles or more
