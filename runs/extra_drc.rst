The kit's extra DRC rules on the release candidates
===================================================

``make extra-drc`` (``make revb-extra-drc`` for revision B) runs the sign-off's DRC check alone with the kit's extra
rules switched on, on a GDS that the flow has built. The rules come in parts, each run by the kit's deck on one core:

========  ===================================================================================================
Part      Rules
========  ===================================================================================================
extra0    the remaining front-end and fill rules (Act, Cnt, CntB, Gat, NW, NBL, MIM, EXTB, LBE, AFil, GFil
          and more)
extra1    latch-up LU.a
extra2    latch-up LU.d
extra3    latch-up LU.d1
extra4    latch-up LU.c and LU.c1
extra5    metal width, density, fill and slot rules (M1.c to M5Fil.d, Slt.a to Slt.c)
wells     the well tables (nwell, nbulay)
front     the deck's front-end rules, in tiles
back      the deck's back-end rules, in tiles
========  ===================================================================================================

Each run is started alone at the start of a working session, on a machine that runs no whole sign-off beside it, with
a memory guard that stops it if less than 6 GB of the machine's memory is free. The guard did not act in any run
below. Times are wall-clock times from each part's start to the end of its report.

Release 1.2's base, first attempt
---------------------------------

The GDS was rebuilt from commit 116412a (tag ``v1.2``). The parts started at 11:26 on 2026-12-21. The machine was
replaced at about 13:40, which stopped the run; the reports of the parts that had finished were lost with it, before
they had been read.

========  =====================  ========================================
Part      Time                   Result
========  =====================  ========================================
extra1    23 min                 finished; report lost, not read
extra2    67 min                 finished; report lost, not read
extra3    61 min                 finished; report lost, not read
extra4    92 min                 finished; report lost, not read
extra5    38 min                 finished; report lost, not read
wells     13 min                 finished; report lost, not read
front     about 40 min           unfinished when the machine was replaced
back      about 35 min           unfinished when the machine was replaced
extra0    about 2 h 14 min       unfinished when the machine was replaced
========  =====================  ========================================

Release 1.2's base, second attempt
----------------------------------

The GDS was rebuilt again from commit 116412a on the new machine. Its final DEF and final netlist are byte for byte
those that the current flow builds, and the two GDS files differ only in their date fields (run r24). The run started
at 13:51 on 2026-12-21 with the sign-off's own reading of the GDS, and its parts at 14:05.

========  ==============  ==============  ========================================
Part      Start           Time            Result
========  ==============  ==============  ========================================
extra1    14:05           23 min          LU.a: no marker
extra2    14:05           60 min          LU.d: no marker
extra4    14:05           81 min          LU.c, LU.c1: no marker
extra3    14:29           50 min          LU.d1: no marker
extra5    15:05           31 min          no marker
wells     15:18           12 min          no marker
front     15:26           24 min          no marker
back      15:30           23 min          no marker
extra0    14:05           3 h 13 min      no marker
========  ==============  ==============  ========================================

The run ended at 17:19 after 3 hours 28 minutes, with the sign-off's verdict on its one check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 12466 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist,
                 RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

So release 1.2's base GDS has no marker of the kit's extra rules outside the memories, which are the kit's own
layouts and are not checked inside. The sign-off notes that it did not check density; part extra5, whose rules
include the metal fill rules, ran and found nothing. The run found nothing to fix.

Still to run: revision B's GDS of release 1.2, then the derivative's candidate, each at the start of a session.

Release 1.2's revision B
------------------------

The GDS is revision B of release 1.2, built with ``make revb`` in the rebuild of commit 116412a (tag ``v1.2``) of run
r24; its final DEF and final netlist are byte for byte those that the current flow builds (run r25). ``make
revb-extra-drc`` started at 19:30 on 2026-12-21, at the start of a working session, beside no sign-off: the machine
ran only flow stages and the flow's timing reports of run r25 beside it. The same memory guard watched it and did not
act. The sign-off's own reading of the GDS took until 19:41, when the parts started.

========  ==============  ==============  ========================================
Part      Start           Time            Result
========  ==============  ==============  ========================================
extra1    19:41           19 min          LU.a: no marker
extra2    19:41           54 min          LU.d: no marker
extra4    19:41           74 min          LU.c, LU.c1: no marker
extra3    20:01           47 min          LU.d1: no marker
extra5    20:35           26 min          no marker
wells     20:48           9 min           no marker
front     20:55           19 min          no marker
back      20:57           20 min          no marker
extra0    19:41           3 h 10 min      no marker
========  ==============  ==============  ========================================

The run ended at 22:51 after 3 hours 21 minutes, with the sign-off's verdict on its one check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 12032 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist,
                 RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Release 1.2's revision B GDS has no marker of the kit's extra rules outside the memories, as the base's had none. The
run found nothing to fix.

Release 1.3's derivative
------------------------

The GDS is the derivative's of run r27, the clean checkout of commit c544e77 (tag ``v1.3``), whose final DEF is byte
for byte run r26's. The run is what ``make 2to1-extra-drc`` does, started in that clone at 05:52 on 2026-12-23, after
the release run and beside no sign-off; a CI run on a fresh clone shared the machine for its first 19 minutes. The
same memory guard watched it and did not act. The sign-off's own reading of the GDS took until 05:59, when the parts
started.

========  ==============  ==============  ========================================
Part      Start           Time            Result
========  ==============  ==============  ========================================
extra1    05:59           13 min          LU.a: no marker
extra2    05:59           30 min          LU.d: no marker
extra4    05:59           32 min          LU.c, LU.c1: no marker
extra3    06:12           24 min          LU.d1: no marker
extra5    06:29           14 min          no marker
wells     06:32           5 min           no marker
front     06:36           13 min          no marker
back      06:36           14 min          no marker
extra0    05:59           1 h 22 min      no marker
========  ==============  ==============  ========================================

The run ended at 07:21 after 1 hour 29 minutes, with the sign-off's verdict on its one check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5320 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist,
                 RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The derivative's GDS of release 1.3 has no marker of the kit's extra rules outside the memories. Each part took less
than half its time on release 1.2's base, on a layout of about the same area; the run does not show why.

Release 1.3's base
------------------

The GDS is the base's of the same clean checkout, whose final DEF is byte for byte run r26's. The run is what ``make
extra-drc`` does, started in that clone at 07:23 on 2026-12-23 beside the same run on revision B's GDS and no
sign-off. With both runs' parts going, the machine had 10 GB free at 07:53, so revision B's run was stopped there, with
only its first part finished, to let the base's end within the session. The memory guard did not act. The parts
started at 07:28.

========  ==============  ==============  ========================================
Part      Start           Time            Result
========  ==============  ==============  ========================================
extra1    07:28           9 min           LU.a: no marker
extra2    07:28           27 min          LU.d: no marker
extra4    07:28           36 min          LU.c, LU.c1: no marker
extra3    07:37           25 min          LU.d1: no marker
extra5    07:55           13 min          no marker
wells     08:02           4 min           no marker
front     08:04           9 min           no marker
back      08:06           9 min           no marker
extra0    07:28           1 h 32 min      no marker
========  ==============  ==============  ========================================

The run ended at 09:00 after 1 hour 37 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5818 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist,
                 RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Release 1.3's base GDS has no marker of the kit's extra rules outside the memories. Revision B's GDS of release 1.3 is
still to run.
