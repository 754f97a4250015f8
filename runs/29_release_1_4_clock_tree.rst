Release 1.4 clock tree
======================

The candidate outline (*Release 1.4 candidate outline*, commit 94e87a5) met every clock target
with the tree builder bounded at 60 ps of skew, as in 1.3.1, but its skew over the flops at SS
doubled against 1.3.1 (48.3 against 23.6 ps), and the design needed 5,857 hold buffers on the
final layout against 3,978. The clock root stays at mid-height of the west edge among the lookup
pins (R26); the tree builder put the root buffer ``clkbuf_0_core_clk`` 29.6 um into the core, in
the south half of channel 0, and its net now spans 325 um of wire (M6 174 um, M7 139 um) to 19
taps.

The tree was built again from the same placement with the builder's skew bound at 30 ps
(a979a92), in a folder of its own at six threads and then in the release build at eight, which
gave the same final DEF byte for byte. Both layouts were judged with the own clock script on the
final layout (``make clock-report``) and the hold-buffer script (``make hold-buffers``).

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Bound 60 ps (94e87a5)
     - Bound 30 ps (a979a92)
     - Release 1.3.1
   * - insertion at SS / TT / FF (ps)
     - 263.2 / 208.1 / 180.9
     - 254.9 / 199.7 / 173.0
     - 258.7 / 201.8 / 173.6
   * - skew over the flops at SS / TT / FF (ps)
     - 48.3 / 43.3 / 44.3
     - 43.3 / 38.3 / 38.2
     - 23.6 / 22.2 / 25.7
   * - SRAM offsets at SS, designed 50 ps early
     - 43.9 to 52.3 ps early
     - 47.6 to 53.8 ps early
     - 37.8 to 54.4 ps early
   * - SRAM offsets at TT
     - 29.3 to 44.9 ps early
     - 33.5 to 43.4 ps early
     - 30.2 to 50.1 ps early
   * - SRAM offsets at FF
     - 20.2 to 44.4 ps early
     - 22.3 to 40.4 ps early
     - 26.9 to 48.3 ps early
   * - hold buffers on the final layout
     - 5,857
     - 5,094
     - 3,978
   * - setup / hold of the flow's final report (ps)
     - +18.2 / +3.2
     - +25.8 / +5.7
     -

Every limit holds in both (insertion at most 300 ps and skew at most 60 ps at SS, 350 and 80 ps
at TT and FF, every SRAM offset within 15 ps of 50 ps at SS); the offsets at TT and FF are
reported, not held. The bound of 30 ps takes 8 ps off the insertion, 5 ps off the skew and 763
hold buffers, so it stands for release 1.4.

The skew that is left comes from the root net (``make clock-path``, SS): from
``clkbuf_0_core_clk`` the latest flop (a spare flop in the front end, 254.9 ps) is reached through
133.5 ps of cells and 58.9 ps of wire, the earliest (a walker register behind the position gate,
211.6 ps) through 116.9 and 32.1 ps. The 26.7 ps of wire between the two branches is the long
root net that the builder does not balance below its bound. The hold buffers sit in the south
band (1,854), the front end (1,354) and channel 1 north (896). They are 1,116 more than in 1.3.1;
the hold slack at FF is +5.7 ps in the flow's report, and sign-off's figure is in *Release 1.4
sign-off*.

Both layouts here have the candidate's M7 straps at 2.4 um per net; the release layout, with the
straps at 2.376 um and its placement and tree built again, has its own figures in *Release 1.4
sign-off*.

Not tried: a tree with the root buffer held at the west edge, or with the spare flops off the
tree; either would change the spare-cell plan or the tree script, and the limits hold without.
