Run r08: Metal1 spacing markers
===============================

The whole sign-off of run r07 failed its routing check on two Metal1 spacing markers of one clock leaf net, while the
router's own check after detailed routing had reported none:

::

    OPEN  routing      5 of 6 items passed
            fail rules/Metal_Spacing/Metal1: 2 in routing/violations.txt: clknet_leaf_17__002320_ at 2852.693 1022.398 um,
            clknet_leaf_17__002320_ at 2852.693 1022.462 um
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF

Cause
-----

A routing-only run of the check (``signoff run signoff/psfp.toml --only routing``) on a fresh build of the same flow
gave the same two markers. Both lie on the net alone, so the two shapes are of one net. The tile reports give the
marker boxes on Metal1:

::

    srcs: net:clknet_leaf_17__002320_
    bbox = (2852.6850, 1022.2150) - (2852.7350, 1022.5950) on Layer Metal1
    bbox = (2852.4250, 1022.3850) - (2852.9600, 1022.4100) on Layer Metal1

The net leaves the output pin X of the leaf buffer ``clkbuf_leaf_17__002320_`` (``sg13g2_buf_4``, flipped south at
2851.68, 1020.60 um). In the final DEF the router accessed that pin with a Metal1 wire on a track at y = 1022.49 um
and added two small Metal1 patches:

::

    NEW Metal1 ( 2852880 1022490 ) RECT ( -195 80 -145 105 )
    NEW Metal1 ( 2852880 1022490 ) RECT ( -195 -105 -145 -80 )
    NEW Metal1 ( 2852605 1022490 ) ( 2852880 * )

The wire is 0.16 um wide, so its lower edge lies at 1022.41 um. The pin's lower bar (``RECT 0.745 1.995 2.025 2.165``
of the cell, flipped) ends at 1022.385 um. Between them lies a 25 nm slot of the same net from x = 2852.735 to
2852.96 um, which the plain Metal1 spacing rule of the technology LEF (0.18 um) forbids. The router treats a wire and
the pin of its own net as connected and does not check the spacing between them, and its patches filled only part of
the slot. Every other net of the layout had its Metal1 access jogs on or clear of the pin shapes, so this was the only
marker among 209,518 Metal1 wire segments and 31,753 Metal1 patches.

Fix
---

The detailed router now starts signal wires on Metal2 (``detail_bottom_layer`` in ``flow/settings.tcl``), the layer
where global routing already started. Metal1 keeps only the cells' own shapes, and every pin is reached by a Via1 on
the pin. The fix is in the stage that made the fault, so every clean build has it, and no ECO of the base is needed.

================================== =================== ===================
Figure                             r07 (c9c9c2b)       r08
================================== =================== ===================
Metal1 wire segments of signals    209,518             0
Metal1 patches of signals          31,753              0
Via1                               466,704             449,975
router violations                  0                   0
detailed route time, 8 threads     88 s                40 s
sign-off Metal1 spacing markers    2                   see the whole run
================================== =================== ===================

The figures of r08 are from the build that the whole sign-off of this run read (the flow of the commit that adds this
record). The same flow change alone, on the layout of r07's flow, also routed with no router violation. Its
routing-only sign-off check was stopped before it ended, because the whole run below checks the final layout.
