Release 1.4 candidate outline
=============================

The first and only candidate outline of release 1.4, derived in the specification (Outline) from
the bank band, the channel crossings and the south band at 70%: die 134.352 x 280.800 um
(37,726 um2, 82.4% of 1.3.1's 45,785 um2), height over width 2.090, starting utilization 63.4%
(51.9% in 1.3.1). Commit 94e87a5, built from the 1.3.1 synthesis (the RTL is unchanged) with
``make final`` at eight threads in a folder of its own: placement took 24 s and the whole flow
5.0 minutes. It was judged at placement first and then routed, as below. The outline met the
die-area goal, the region densities and the grid on the first try, so no second outline was
derived. The candidate's M7 straps stood at 2.4 um per net; the release moved them to 2.376 um
(*Release 1.4 sign-off*) and its tree bound to 30 ps (*Release 1.4 clock tree*), on the same outline. The aim of 36,600 um2 is not taken, for the reason given in the specification (the MSHR
file would overfill either channel).

.. image:: images/layout_1_3_1_and_1_4.png
   :alt: final layouts of release 1.3.1 (left) and of this candidate (right) at the same scale

At placement
------------

Region densities (``make utilization`` on the placed layout, spares included; the limit is 80%,
the plan 70%)::

    region        cells_um2 spares_um2   rows_um2  density (limit 80%)
    front end         926.5        5.0     2185.2    42.6%
    channel 0 south      952.0        6.2     1765.8    54.3%
    channel 0 north     1071.3        6.2     1730.2    62.3%
    channel 1 south      874.4        6.2     1728.1    51.0%
    channel 1 north      551.0        3.7     1693.2    32.8%
    south band       3584.7       22.3     6710.7    53.7%

The same check on a copy of this placed layout with the 11,190 cells of the parked-load buffer
moved into the south half of channel 0 (``make utilization-overfill``)::

    channel 0 south     2576.5        6.2     1765.8   146.3% over the limit
    overfill: the region check fails as it should: utilization: 1 regions over 80.0% density

Every item of the floorplan and scan check passed on the placed layout, the new ones included:
outline 2.090 within 1.9 to 2.1, utilization 65.6% at most the planned 70%, STLB macros in the
north band, walk cache in the south band, pins on their edges and layers, and 11 pin groups in
plan order at their pitch.

Placed timing at SS with ideal clocks, scan and clock gates (``scripts/path_classes.tcl`` on
``4_place``), worst slack of each class in ps, against the 1.3.1 placement timed the same way:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Candidate (94e87a5)
     - Release 1.3.1
   * - lookup in
     - +144.3
     - +155.5
   * - response out
     - +155.9
     - +236.5
   * - control in
     - +102.3
     - +81.1
   * - control out
     - +246.1
     - +265.1
   * - AXI in
     - +128.4
     - +150.4
   * - AXI out
     - +196.8
     - +203.2
   * - APB and scan ports
     - +104.6
     - +99.1
   * - SRAM read stage
     - +71.8
     - +51.3
   * - walk cache read
     - +70.1
     - +63.6
   * - SRAM gate enables
     - +174.3
     - +180.5
   * - merge and wakeup
     - +62.8
     - +53.2
   * - walker and walk cache
     - +80.0
     - +80.6
   * - bank and fill
     - +96.9
     - +69.5
   * - other registers
     - +68.4
     - +66.2
   * - ``scan_en`` in shift
     - none within the window
     - none within the window

The script has no class of its own for the oldest select; its paths end in the MSHR file and
fall under merge and wakeup or other registers.

Static drop by the own estimate (``make static-ir``, 0.1 activity on every net, scaled to the
1.3.1 workload's 82.19 mW of macros and 9.10 mW of other cells; it reads about a third of
sign-off's worst drop on the 1.3.1 layout, so it ranks outlines and does not judge the limit),
worst drop in mV, VDD / VSS:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Checkpoint
     - Candidate
     - Release 1.3.1
   * - placed
     - 0.92 / 0.93
     - 1.66 / 1.67
   * - after the tree
     - 1.92 / 3.38
     - 3.06 / 5.46
   * - final
     - 1.55 / 3.02
     - 2.82 / 4.15

At placement only the macros' drop shows, since the clock buffers that make the hot spots do
not exist yet; the M7 straps at 2.4 um per net bring it down by 45%. After the tree the
candidate reads 0.62 times the 1.3.1 drop, which pointed to about 1.1% at sign-off.

Where the units land (cell area in um2 on the final layout, by ``core_regions``): the parked-load
buffer 2,034 (channel 0 north 756, front end 460, south band 454, channel 0 south 364), the MSHR
entries 1,307 (south band 625, channel 0 398, channel 1 237, front end 47), the walk cache logic
1,116 (south band 602, channel 1 south 515). No unit is fenced; in 1.3.1 the parked-load buffer
had 1,260 of its 2,035 um2 outside the south band too.

Routed
------

Global routing ended without overflow (the route stage stops on any), and detailed routing with
no violation and no antenna fault. Vertical signal wires across each bank channel on the final
DEF, against its free tracks (M3, M5 and M7 less the straps, 60.9 per um):

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Cut
     - Channel 0 (24.32 um)
     - Channel 1 (23.89 um)
     - Planned
   * - 2 um above the lower macros' south edge
     - 645
     - 434
     - 985 at 70%
   * - middle of the lower macros
     - 661
     - 543
     -
   * - in the step between the macros
     - 856
     - 499
     -
   * - middle of the upper macros
     - 1,029 (69% of 1,481)
     - 258
     -

Channel 0 carries the most, as in 1.3.1, and stays at the planned share. The final layout's
regions stand at 50.5%, 59.1%, 64.0%, 53.5%, 41.5% and 57.6% (front end, channel 0 south and
north, channel 1 south and north, south band) with the hold buffers.

Sign-off's checks on the routed candidate, each with its own output folder:
``--only slack,electrical`` (3.7 minutes) passed with setup +30.9 ps and hold +3.3 ps (FF);
``--only power,ir,grid`` (14.7 minutes) passed with 91.74 mW and static drop 4.94 mV (0.71%) on
VDD and 10.01 mV (1.43%) on VSS, the worst at the core_clk root buffer, which the tree builder put
in the south half of channel 0 at (31.75, 138.24) um. The own clock script passed at three
corners: 263.2 ps of insertion and 48.3 ps of skew at SS, every SRAM offset within 6.1 ps of
its designed 50 ps. The design had 5,857 hold buffers on the final layout (3,978 in 1.3.1).

A whole sign-off of the candidate with the record was started and stopped after 15 of its checks
had passed (lock, placement, grid, size, structure, macros, design, crossings, lvs, parasitics,
electrical, slack, corners, equiv, rtl; rebuilt, frozen and antenna not applicable), to take the
tree's skew bound of *Release 1.4 clock tree* first.

Estimate of the drop by region
------------------------------

The plan asked for the drop to be estimated from the 1.3.1 drop map, region by region, scaled
by each region's density, before the first run. It was made alongside this run, not before it.
Scaled by the final densities and by 2/3 for the shorter rail between stacks (2.4 against
3.6 um), the 1.3.1 map gives, in mV, against sign-off on this candidate (VDD / VSS):

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 22 22

   * - Region
     - 1.3.1 sign-off
     - Density
     - Estimate
     - Candidate, sign-off
   * - front end
     - 7.21 / 12.21
     - 24.3 to 50.5%
     - 9.99 / 16.92
     - 2.92 / 5.70
   * - channel 0 south
     - 7.56 / 7.86
     - 58.0 to 59.1%
     - 5.14 / 5.34
     - 4.94 / 10.01
   * - channel 0 north
     - 2.82 / 3.59
     - 35.6 to 64.0%
     - 3.38 / 4.30
     - 2.40 / 4.24
   * - channel 1 south
     - 4.16 / 3.06
     - 38.8 to 53.5%
     - 3.82 / 2.81
     - 2.71 / 2.11
   * - channel 1 north
     - 1.12 / 1.26
     - 1.1 to 41.5%
     - 28.2 / 31.7
     - 3.05 / 7.87
   * - south band
     - 6.33 / 7.40
     - 44.2 to 57.6%
     - 5.50 / 6.43
     - 2.70 / 4.43

The density rule does not hold here: the worst point of every region is a clock buffer or a row
end beside one, not the average load, so it overstates the front end (where 1.3.1's root buffer
stood) and the nearly empty north half of channel 1, and understates the south half of channel 0,
which now holds the root buffer. The own estimate after the tree and sign-off's check are what
the release relies on.
