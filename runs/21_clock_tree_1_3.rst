Release 1.3 clock tree
======================

The 1.2 tree aims hold at 1,000 ps: at most 300 ps of insertion and 60 ps of skew at SS, 350 and
80 ps at TT and FF, and every SRAM offset within 15 ps of its designed 50 ps at SS. Three
layouts of the 1.3 netlist were built from synthesis to the final stage, each judged with the own
clock script (``make clock-report``) on the final layout.

The designed offset stays at 50 ps. The read stage has +51.3 ps at placement with ideal clocks,
where the offset does not count, and +70.0 ps on the routed layout with it, so the offset is not
needed for the budget and stays in reserve for the typical-only SRAM view (R19). The gate enables
have 76.0 ps or more on the final layout, so a larger offset would also eat into them.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 12 26

   * - Commit
     - Tap placement
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Worst offset error at SS
   * - 3cdeb50
     - tap buffer beside the tree net's driver (as in 1.2)
     - 250.5
     - 38.4
     - 17.9 ps late, FAIL (two level-2 way-1 walk-cache macros)
   * - 3292893
     - every tap also tried halfway to its gate
     - 289.5
     - 49.7
     - 14.3 ps early
   * - 7b9983a
     - halfway only for a tap still late beside the driver
     - 258.7
     - 23.6
     - 12.2 ps late

In the first layout, the two level-2 way-1 macros had no early enough tree net nearby. Their taps
came from nets 74 and 112 um away and stayed 16.0 and 17.9 ps late after every trim (tap buffer
drive, gate size and threshold). A scan of every tree net on the tree checkpoint showed that a
buffer halfway to the gate gains 4 to 20 ps, because it splits the long wire in two.

Trying that for every tap moved the buffers of macros that were not late out onto long branches
of the trunk, which is the cause of the 1.0 tree again (*Cause of the 1.0 clock tree*): insertion
rose by 39 ps and skew by 11 ps, and the slower tree cost ``scan_en`` its hold margin in the shift
mode (-7.8 ps at FF). The halfway place is now tried only where the tap stays late beyond the
tolerance. In the final layout every tap hangs on the root net or a level-1 net, and the ECO
trims left each within 2.4 ps of its aim on the ECO's own extraction.

Final layout at three corners
-----------------------------

Own clock script on the final layout (commit 7b9983a), 9,275 flops and 20 SRAM clock pins::

    corner ss: PASS insertion delay 258.7 ps (limit 300)
               PASS skew over the flops 23.6 ps, 235.2 to 258.7 (limit 60)
               PASS worst SRAM offset error 12.2 ps against -50 ps (tolerance 15 ps)
    corner tt: PASS insertion delay 201.8 ps (limit 350)
               PASS skew over the flops 22.2 ps, 179.5 to 201.8 (limit 80)
    corner ff: PASS insertion delay 173.6 ps (limit 350)
               PASS skew over the flops 25.7 ps, 147.9 to 173.6 (limit 80)

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - SS
     - TT
     - FF
   * - insertion, release 1.3
     - 258.7 ps
     - 201.8 ps
     - 173.6 ps
   * - insertion, release 1.2
     - 260.5 ps
     - 202.6 ps
     - 175.2 ps
   * - skew over the flops, 1.3
     - 23.6 ps
     - 22.2 ps
     - 25.7 ps
   * - skew over the flops, 1.2
     - 26.0 ps
     - 21.4 ps
     - 23.3 ps
   * - SRAM offsets, 1.3 (designed 50 ps early)
     - 37.8 to 54.4 ps early
     - 30.2 to 50.1 ps early
     - 26.9 to 48.3 ps early
   * - SRAM offsets, 1.2
     - 43.7 to 52.8 ps early
     - 32.6 to 48.1 ps early
     - 26.5 to 49.1 ps early

The offsets are held at SS only, and at TT and FF they come out smaller, as in 1.2, because the
gate and the tap buffer scale less with the corner than the tree. The latest offset at SS is the
level-4 way-1 tag macro (37.8 ps early), whose ECO trim had put it within 0.6 ps on the ECO's
extraction. The tree holds 672 SLVT cells, 1.2% of the block, and timing repair added none.
