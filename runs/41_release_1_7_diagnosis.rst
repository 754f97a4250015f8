Release 1.7 diagnosis: where the setup margin went in releases 1.5 and 1.6
===========================================================================

Seaside-STLB is timed for setup at SS with a 1,000 ps ``core_clk``. Sign-off's worst setup slack
fell from +43.8 ps in release 1.4 to +27.6 ps in 1.5 and +15.9 ps in 1.6, and our own extraction
fell further, from +33.4 to +11.7 and +0.6 ps, each time in merge and wakeup. Before the flow is
changed for 1.7, we took the worst path of each setup class apart on the three final layouts, named
what each loss comes from, and compared our slack with sign-off's at every endpoint. No layout was
built. The 1.4 layout is the final database of the clone of 0b0fc49, and the 1.5 and 1.6 layouts
(``build/stlb`` and ``build/eco``) are those of the release 1.6 rebuild in a fresh clone of d8472a7,
each with the sign-off that was run on it.

Two new scripts do the work, run by ``make path-diagnosis`` on one layout as it stands:

* ``scripts/path_diagnosis.tcl`` finds the worst path of each class with the class rules of
  ``make path-classes``, which now live in ``scripts/path_class_rules.tcl`` and are read by both.
  It reports each path with the full clock paths and takes the report apart: launch and capture
  arrival at the clock pins, every clock cell with its master, size, threshold and delay, the
  register gate and the leaf of each branch, the last pin that both clock paths share, the
  unshared lengths with and without the OCV derates, the CPPR credit, and the data path's cells,
  wires and stages. With ``DIAG_PATHS`` it also times the worst paths of the other layouts on this
  one, so that each path is compared with itself.
* ``scripts/endpoint_compare.tcl`` takes every setup endpoint of sign-off's ``sta.tsv`` at SS,
  matches it by name to our worst slack at the same pin, and reports sign-off minus ours by
  endpoint group. It fails when a sign-off endpoint has no match, and the diagnosis fails when a
  class other than ``scan_en`` (held at 0 in the functional mode) has no path.

Commands, each layout first without ``DIAG_PATHS`` so that its ``path_diagnosis.tsv`` exists, then
as below (about 22 s each at three threads, three layout reads)::

    make path-diagnosis LAYOUT_NEEDS= THREADS=3 DIAG_LAYOUT=/var/cache/clone14/build/stlb \
      DIAG_SIGNOFF=/var/cache/clone14/build/signoff/stlb/timing DIAG_REPORTS=build/diag17/1.4 \
      DIAG_PATHS="build/diag17/1.5/path_diagnosis.tsv build/diag17/1.6/path_diagnosis.tsv"
    make path-diagnosis LAYOUT_NEEDS= THREADS=3 DIAG_LAYOUT=/var/cache/stlb-rebuild16/build/stlb \
      DIAG_SIGNOFF=/var/cache/stlb-rebuild16/build/signoff/stlb/timing DIAG_REPORTS=build/diag17/1.5 \
      DIAG_PATHS="build/diag17/1.4/path_diagnosis.tsv build/diag17/1.6/path_diagnosis.tsv"
    make path-diagnosis LAYOUT_NEEDS= THREADS=3 DIAG_LAYOUT=/var/cache/stlb-rebuild16/build/eco \
      DIAG_SIGNOFF=/var/cache/stlb-rebuild16/build/signoff/stlb_eco/timing DIAG_REPORTS=build/diag17/1.6 \
      DIAG_TRIM_REPORTS="/var/cache/stlb-rebuild16/build/stlb/reports/7_clock_trim.txt \
        /var/cache/stlb-rebuild16/build/eco/reports/eco_clock_trim.txt" \
      DIAG_PATHS="build/diag17/1.4/path_diagnosis.tsv build/diag17/1.5/path_diagnosis.tsv"

Every figure below comes from ``build/diag17/<release>/path_diagnosis.txt`` (the layout's own
worst paths), ``path_diagnosis_others.txt`` (the other layouts' worst paths timed on it) and
``endpoint_compare_func.txt`` of these runs.

How the paths are read
----------------------

Our extraction is the one of ``make path-classes``, with the functional SDC read on the final
database, propagated clocks and parasitics extracted with the kit's rules. The worst slack of every
class agrees to 0.1 ps with the path classes of 1.5 and 1.6 (*Release 1.6 ECO layout*) and with
the ten 1.4 figures that *Release 1.5 sign-off* gives.

CPPR is on in our timing. No flow file sets it, so the router's timer keeps its default
(``sta_crpr_enabled`` 1, same-pin mode), and only the hand-off read-back in
``scripts/sdc_readback.tcl`` turns it off for its port slacks. Sign-off's own ``setup.rpt`` shows the
credit too. Paths from input ports get none, because their launch is an external delay counted
from a reference register.

The derated figures are the report's. The figures without derate are the same clock pins timed
again with both OCV derates at 1.0. The early and late sides still differ there, because each
takes its own end of the cells' pin capacitance ranges, so the split pin of the 1.6 path below
reads 158.9 ps late and 150.5 ps early without derate, against 166.8 and 142.9 ps derated. The OCV
on the unshared parts is the launch part's derated length minus its length without derate, plus
the capture part's length without derate minus its derated length.

The skew trim is read from the trim reports (``7_clock_trim.txt`` of 1.5, and that plus
``eco_clock_trim.txt`` for 1.6). Release 1.4 had no trim. A leaf whose master is not the tree's
SLVT cell was not always trimmed. The replay gate (``u_mshr_file.u_replay_gate.u_icg``), for
example, has been ``ICGx8DC_ASAP7_75t_L`` since 1.4 and is in neither report.

The merge and wakeup path of 1.6, as the script prints it::

    path      flush_lqid[6]$_DFF_P_/QN -> u_mshr_file.u_parked_loads.flush_drops[3]$_SDFF_PP0_/D
    slack     0.6 ps   data arrival 1162.9 ps   required 1163.5 ps
    launch    236.4 ps at flush_lqid[6]$_DFF_P_/CLK (late, 225.1 without derate), no gate, leaf
              clkbuf_leaf_44_clock_trunk (BUFx12f_ASAP7_75t_SL, tree master)
    capture   197.7 ps at u_mshr_file.u_parked_loads.flush_drops[3]$_SDFF_PP0_/CLK (early, 208.1
              without derate), no gate, leaf clkbuf_leaf_47_clock_trunk (BUFx12f_ASAP7_75t_SL, tree master)
    split     clkbuf_leaf_19_clock_trunk/Y, late 166.8 ps, early 142.9 ps, late minus early 23.9 ps
    unshared  launch 69.5 ps (66.2 without derate), capture 54.8 ps (57.6 without derate), OCV 6.2 ps
    clock     capture minus launch -38.7 ps as timed, -14.8 ps with the CPPR credit of 23.9 ps
    check     uncertainty 35.0 ps, setup 23.1 ps, output delay 0.0 ps
    data      22 stages, cells 911.7 ps, wires 14.9 ps, input delay 0.0 ps

Where the margin went
---------------------

A loss is named by the path that is worst in the later release, timed on both layouts. It is a
clock loss when the capture minus launch difference with the CPPR credit moved, a data loss when
the same cells and nets got slower by placement or sizing, and a structure loss when new loads or
new cells entered the path. The class's own change can be smaller than that path's, because the
path was not the worst one before.

.. list-table:: Worst setup slack by class in our extraction at SS (ps), and the cause of each loss
   :header-rows: 1
   :widths: 24 10 10 10 23 23

   * - Class
     - 1.4
     - 1.5
     - 1.6
     - 1.4 to 1.5
     - 1.5 to 1.6
   * - lookup in
     - +121.6
     - +127.9
     - +121.8
     - gain
     - clock
   * - response out
     - +174.8
     - +158.3
     - +162.1
     - structure
     - gain
   * - control in
     - +42.8
     - +57.7
     - +53.2
     - gain
     - clock
   * - control out
     - +228.6
     - +174.8
     - +182.4
     - structure
     - gain
   * - AXI in
     - +62.5
     - +53.7
     - +48.0
     - data
     - clock
   * - AXI out
     - +171.5
     - +156.7
     - +182.0
     - clock
     - gain
   * - APB and scan ports
     - +92.7
     - +103.2
     - +93.2
     - gain
     - clock
   * - SRAM read stage
     - +55.1
     - +55.8
     - +57.1
     - gain
     - gain
   * - walk cache read
     - +53.5
     - +47.4
     - +50.3
     - data
     - gain
   * - SRAM gate enables
     - +58.8
     - +66.7
     - +53.7
     - gain
     - structure
   * - merge and wakeup
     - +33.4
     - +11.7
     - +0.6
     - data
     - structure
   * - walker and walk cache
     - +79.2
     - +60.5
     - +60.6
     - data
     - no change
   * - bank and fill
     - +95.6
     - +57.1
     - +34.3
     - data
     - structure
   * - other registers
     - +64.8
     - +46.6
     - +9.8
     - data
     - structure

From 1.4 to 1.5 the losses are mostly data. Most of these paths run through the same instances in
both layouts, but the instances came out of the tree stage's repair with other thresholds (LVT
adders, XORs and gates became RVT) and other buffering, while the clock difference with the CPPR
credit stayed within a few picoseconds on most paths. Merge and wakeup's worst path does capture on
the replay gate's branch 28.4 ps before it launches, but it did so by 28.3 ps in 1.4 as well, where
it read +74.1 ps, so the 62.4 ps it lost are in its data. Likewise the walk-cache macro that ends
the walker class's worst path was clocked as early in 1.4 (capture minus launch with the CPPR
credit -60.1 ps on both layouts). Two output classes lost by new loads on a
register output, a hold buffer (response out) and a new scan successor after the chains were
stitched by leaf (control out), and AXI out by a later launch leaf.

From 1.5 to 1.6 the internal losses are structure. The ECO put its new cells directly on the outputs
of ``flush_lqid[3]``, ``flush_lqid[6]`` and ``u_invalidate.clear_busy``, which start the worst paths
of SRAM gate enables, merge and wakeup and bank and fill, and the new counter's carry chain is the
worst of other registers. None of these start registers is in ``u_arbiter``, and none of the worst
paths of 1.6 starts there. The skew trim did not slow the leaf that launches ``flush_lqid``. It is
``clkbuf_leaf_44_clock_trunk``, the tree's own ``BUFx12f_ASAP7_75t_SL`` in both releases, and
``flush_lqid[6]`` launches at 236.3 ps in 1.5 and 236.4 ps in 1.6. The four port classes that lost
4.5 to 10.0 ps lost 5.8 ps of it each because the register that our port budgets count from moved
later. The 1.5 worst path of other registers also fell 13.0 ps in 1.6, 5.5 ps of it because its
untrimmed leaf (``clkbuf_leaf_80_clock_trunk``) took new flops in the ECO.

Per class
---------

Each table gives the class's worst path on each layout, its slack, the slack of the same path on
the layout one release earlier, the arrivals at the clock pins (late at launch, early at capture)
with the branch, the clock difference as timed and with the CPPR credit, the unshared parts of the
clock paths with and without derate, and the data path. The leaf is marked "tree master" when it is
the tree's own SLVT cell, "trimmed" when a trim report lists it, "SRAM gate" for a macro's clock
gate, and "other master" otherwise. Register names are given without the ``$_DFF_P_`` kind of
suffix that synthesis adds to them.

Lookup in
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure (ps)
     - 1.4
     - 1.5
     - 1.6
   * - worst path
     - ``lk2_req_valid`` to ``u_events.step_q[1]/D``
     - ``lk0_req_valid`` to ``u_events.step_q[0]/D``
     - ``lk0_req_valid`` to ``u_events.step_q[0]/D``
   * - slack
     - +121.6
     - +127.9
     - +121.8
   * - same path one release earlier
     - -
     - +152.9
     - +127.9
   * - launch arrival, leaf
     - 231.3, ``clkbuf_leaf_4_g_bank_0__u_bank__0127_`` (tree master)
     - 230.0, ``clkbuf_leaf_1_u_mshr_file_u_parked_loads__01666_`` (tree master)
     - 235.7, ``clkbuf_leaf_104_clock_trunk`` (tree master)
   * - capture arrival, gate, leaf
     - 190.4, ``clkbuf_leaf_41_core_clk`` (tree master)
     - 194.3, ``clkbuf_leaf_85_clock_trunk`` (tree master)
     - 195.0, ``clkbuf_leaf_85_clock_trunk`` (tree master)
   * - capture minus launch, with CPPR
     - -40.9, -40.9
     - -35.6, -35.6
     - -40.7, -40.7
   * - unshared launch / capture (without derate)
     - 170.3 (162.2) / 137.3 (144.5)
     - 155.1 (147.7) / 129.4 (136.2)
     - 123.2 (117.3) / 98.0 (103.1)
   * - OCV on unshared / CPPR
     - 15.3 / 0.0
     - 14.2 / 0.0
     - 11.0 / 0.0
   * - cells / wires / stages
     - 321.8 / 12.2 / 6
     - 294.0 / 23.7 / 6
     - 294.8 / 23.8 / 6
   * - change and cause
     -
     - Gain of 6.3 ps.
     - Clock, -6.1 ps. Our port budgets count from the register nearest the mean arrival, which moved from ``u_mshr_file.u_parked_loads.g_entry[30].asid[0]`` (230.0 ps) to ``u_walker.u_axi_read.axi_arvalid`` (235.7 ps), and the data path is within 0.9 ps.

Response out
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure (ps)
     - 1.4
     - 1.5
     - 1.6
   * - worst path
     - ``u_response.g_port[2].lqid_q[0]/QN`` to ``lk2_rsp_lqid[0]``
     - ``g_port[2].u_port_queue.req_ready/QN`` to ``lk2_req_ready``
     - ``g_port[2].u_port_queue.req_ready/QN`` to ``lk2_req_ready``
   * - slack
     - +174.8
     - +158.3
     - +162.1
   * - same path one release earlier
     - -
     - +187.5
     - +158.3
   * - launch arrival, leaf
     - 235.3, ``clkbuf_leaf_2_u_response__0103_`` (tree master)
     - 234.6, ``clkbuf_leaf_44_clock_trunk`` (tree master)
     - 234.7, ``clkbuf_leaf_44_clock_trunk`` (tree master)
   * - capture arrival, gate, leaf
     - 194.8, ``g_bank[0].u_bank.u_gate_resolve.u_icg``, ``clkbuf_leaf_4_g_bank_0__u_bank__0127_`` (tree master)
     - 193.8, ``u_mshr_file.u_parked_loads.g_entry[30].u_gate.u_icg``, ``clkbuf_leaf_1_u_mshr_file_u_parked_loads__01666_`` (tree master)
     - 197.7, ``clkbuf_leaf_104_clock_trunk`` (tree master)
   * - capture minus launch, with CPPR
     - -40.5, -32.6
     - -40.8, -31.0
     - -36.9, -27.1
   * - unshared launch / capture (without derate)
     - 174.2 (166.0) / 141.7 (149.1)
     - 159.8 (152.2) / 128.8 (135.6)
     - 159.8 (152.2) / 132.8 (139.7)
   * - OCV on unshared / CPPR
     - 15.8 / 7.9
     - 14.4 / 9.9
     - 14.6 / 9.9
   * - cells / wires / stages
     - 253.9 / 3.7 / 3
     - 261.7 / 14.1 / 3
     - 261.8 / 14.1 / 3
   * - change and cause
     -
     - Structure, -16.5 ps. A hold buffer (``hold13139``) joined the output net of ``req_ready``, whose clock-to-output rose from 106.3 to 127.5 ps, and the same path fell from 187.5 to 158.3 ps.
     - Gain of 3.8 ps.

Control in
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure (ps)
     - 1.4
     - 1.5
     - 1.6
   * - worst path
     - ``inv_valid`` to ``u_invalidate.request_vpn[8]/D``
     - ``inv_valid`` to ``u_invalidate.request_vpn[19]/D``
     - ``inv_valid`` to ``u_invalidate.request_vpn[19]/D``
   * - slack
     - +42.8
     - +57.7
     - +53.2
   * - same path one release earlier
     - -
     - +63.6
     - +57.7
   * - launch arrival, leaf
     - 231.3, ``clkbuf_leaf_4_g_bank_0__u_bank__0127_`` (tree master)
     - 230.0, ``clkbuf_leaf_1_u_mshr_file_u_parked_loads__01666_`` (tree master)
     - 235.7, ``clkbuf_leaf_104_clock_trunk`` (tree master)
   * - capture arrival, gate, leaf
     - 195.5, ``clkbuf_leaf_31_core_clk`` (tree master)
     - 196.6, ``clkbuf_leaf_82_clock_trunk`` (tree master)
     - 197.9, ``clkbuf_leaf_82_clock_trunk`` (tree master)
   * - capture minus launch, with CPPR
     - -35.9, -35.9
     - -33.4, -33.4
     - -37.8, -37.8
   * - unshared launch / capture (without derate)
     - 118.5 (112.9) / 98.7 (103.9)
     - 155.1 (147.7) / 131.6 (138.5)
     - 123.2 (117.3) / 100.9 (106.2)
   * - OCV on unshared / CPPR
     - 10.8 / 0.0
     - 14.3 / 0.0
     - 11.2 / 0.0
   * - cells / wires / stages
     - 300.4 / 7.9 / 9
     - 294.5 / 7.5 / 8
     - 294.6 / 7.5 / 8
   * - change and cause
     -
     - Gain of 14.9 ps.
     - Clock, -4.5 ps. The port reference moved 5.8 ps later, as in lookup in.

Control out
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure (ps)
     - 1.4
     - 1.5
     - 1.6
   * - worst path
     - ``u_invalidate.inv_ready/QN`` to ``inv_ready``
     - ``u_invalidate.inv_ready/QN`` to ``inv_ready``
     - ``u_invalidate.inv_ready/QN`` to ``inv_ready``
   * - slack
     - +228.6
     - +174.8
     - +182.4
   * - same path one release earlier
     - -
     - +228.6
     - +174.8
   * - launch arrival, leaf
     - 236.0, ``clkbuf_leaf_32_core_clk`` (tree master)
     - 233.7, ``clkbuf_leaf_79_clock_trunk`` (tree master)
     - 235.7, ``clkbuf_leaf_79_clock_trunk`` (tree master)
   * - capture arrival, gate, leaf
     - 194.8, ``g_bank[0].u_bank.u_gate_resolve.u_icg``, ``clkbuf_leaf_4_g_bank_0__u_bank__0127_`` (tree master)
     - 193.8, ``u_mshr_file.u_parked_loads.g_entry[30].u_gate.u_icg``, ``clkbuf_leaf_1_u_mshr_file_u_parked_loads__01666_`` (tree master)
     - 197.7, ``clkbuf_leaf_104_clock_trunk`` (tree master)
   * - capture minus launch, with CPPR
     - -41.2, -25.1
     - -39.9, -30.0
     - -37.9, -22.4
   * - unshared launch / capture (without derate)
     - 123.1 (117.3) / 98.1 (103.2)
     - 158.8 (151.3) / 128.8 (135.6)
     - 123.1 (117.2) / 100.7 (106.0)
   * - OCV on unshared / CPPR
     - 11.0 / 16.1
     - 14.3 / 9.9
     - 11.2 / 15.5
   * - cells / wires / stages
     - 208.6 / 2.8 / 3
     - 255.2 / 5.0 / 3
     - 255.2 / 5.0 / 3
   * - change and cause
     -
     - Structure, -53.8 ps. The chains stitched again by clock leaf gave ``inv_ready`` another scan successor, so its output net went from 4.6 to 9.5 fF and its clock-to-output from 85.6 to 114.3 ps (cells +46.6 ps).
     - Gain of 7.6 ps.

AXI in
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure (ps)
     - 1.4
     - 1.5
     - 1.6
   * - worst path
     - ``axi_arready`` to ``u_walker.u_axi_read.u_skid_gate.u_icg/ENA``
     - ``axi_arready`` to ``u_walker.u_axi_read.u_skid_gate.u_icg/ENA``
     - ``axi_arready`` to ``u_walker.u_axi_read.u_skid_gate.u_icg/ENA``
   * - slack
     - +62.5
     - +53.7
     - +48.0
   * - same path one release earlier
     - -
     - +62.5
     - +53.7
   * - launch arrival, leaf
     - 231.3, ``clkbuf_leaf_4_g_bank_0__u_bank__0127_`` (tree master)
     - 230.0, ``clkbuf_leaf_1_u_mshr_file_u_parked_loads__01666_`` (tree master)
     - 235.7, ``clkbuf_leaf_104_clock_trunk`` (tree master)
   * - capture arrival, gate, leaf
     - 145.2, ``clkbuf_leaf_24_core_clk`` (tree master)
     - 152.6, ``clkbuf_leaf_28_clock_trunk`` (tree master)
     - 152.7, ``clkbuf_leaf_28_clock_trunk`` (tree master)
   * - capture minus launch, with CPPR
     - -86.1, -86.1
     - -77.3, -77.3
     - -83.1, -83.1
   * - unshared launch / capture (without derate)
     - 170.3 (162.2) / 92.0 (96.9)
     - 155.1 (147.7) / 87.6 (92.2)
     - 59.7 (56.9) / 3.6 (3.8)
   * - OCV on unshared / CPPR
     - 13.0 / 0.0
     - 12.0 / 0.0
     - 3.0 / 0.0
   * - cells / wires / stages
     - 134.1 / 0.5 / 4
     - 151.8 / 0.5 / 5
     - 151.8 / 0.5 / 5
   * - change and cause
     -
     - Data, -8.7 ps. One more buffer stands behind ``axi_arready`` (4 to 5 stages, cells +17.7 ps), and the skid gate's later clock gives half of it back (+8.8 ps).
     - Clock, -5.7 ps. The port reference moved 5.8 ps later.

AXI out
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure (ps)
     - 1.4
     - 1.5
     - 1.6
   * - worst path
     - ``u_walker.u_axi_read.axi_rready/QN`` to ``axi_rready``
     - ``u_walker.u_axi_read.axi_arvalid/QN`` to ``axi_arvalid``
     - ``u_walker.u_axi_read.axi_araddr[33]/QN`` to ``axi_araddr[33]``
   * - slack
     - +171.5
     - +156.7
     - +182.0
   * - same path one release earlier
     - -
     - +176.8
     - +168.0
   * - launch arrival, leaf
     - 225.7, ``clkbuf_leaf_61_core_clk`` (tree master)
     - 235.7, ``clkbuf_leaf_104_clock_trunk`` (tree master)
     - 234.3, ``clkbuf_leaf_0_u_walker_u_axi_read__0203_`` (trimmed)
   * - capture arrival, gate, leaf
     - 194.8, ``g_bank[0].u_bank.u_gate_resolve.u_icg``, ``clkbuf_leaf_4_g_bank_0__u_bank__0127_`` (tree master)
     - 193.8, ``u_mshr_file.u_parked_loads.g_entry[30].u_gate.u_icg``, ``clkbuf_leaf_1_u_mshr_file_u_parked_loads__01666_`` (tree master)
     - 197.7, ``clkbuf_leaf_104_clock_trunk`` (tree master)
   * - capture minus launch, with CPPR
     - -30.9, -23.0
     - -41.9, -32.0
     - -36.6, -9.6
   * - unshared launch / capture (without derate)
     - 164.6 (156.8) / 141.7 (149.1)
     - 160.8 (153.2) / 128.8 (135.6)
     - 58.3 (55.6) / 48.7 (51.3)
   * - OCV on unshared / CPPR
     - 15.3 / 7.9
     - 14.4 / 9.9
     - 5.3 / 27.0
   * - cells / wires / stages
     - 159.2 / 1.4 / 3
     - 164.9 / 1.4 / 3
     - 161.4 / 2.0 / 3
   * - change and cause
     -
     - Clock, -14.8 ps. ``axi_arvalid`` launches 13.6 ps later from its leaf in the new tree, and the same path fell from 176.8 to 156.7 ps (cells +7.4 ps).
     - Gain of 25.3 ps.

APB and scan ports
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure (ps)
     - 1.4
     - 1.5
     - 1.6
   * - worst path
     - ``scan_in[1]`` to ``u_mshr_file.u_parked_loads.age_q[335]/SI``
     - ``scan_in[3]`` to ``u_mshr_file.u_parked_loads.age_q[210]/SI``
     - ``scan_in[3]`` to ``u_mshr_file.u_parked_loads.age_q[210]/SI``
   * - slack
     - +92.7
     - +103.2
     - +93.2
   * - same path one release earlier
     - -
     - no such path
     - +103.2
   * - launch arrival, leaf
     - 231.3, ``clkbuf_leaf_4_g_bank_0__u_bank__0127_`` (tree master)
     - 230.0, ``clkbuf_leaf_1_u_mshr_file_u_parked_loads__01666_`` (tree master)
     - 235.7, ``clkbuf_leaf_104_clock_trunk`` (tree master)
   * - capture arrival, gate, leaf
     - 211.2, ``u_mshr_file.u_parked_loads.u_age_gate.u_icg``, ``clkbuf_leaf_1_u_mshr_file_u_parked_loads__01698_`` (tree master)
     - 200.4, ``u_mshr_file.u_parked_loads.u_age_gate.u_icg``, ``clkbuf_leaf_2_u_mshr_file_u_parked_loads__01698_`` (tree master)
     - 200.4, ``u_mshr_file.u_parked_loads.u_age_gate.u_icg``, ``clkbuf_leaf_2_u_mshr_file_u_parked_loads__01698_`` (tree master)
   * - capture minus launch, with CPPR
     - -20.2, -20.2
     - -29.6, -29.6
     - -35.3, -35.3
   * - unshared launch / capture (without derate)
     - 170.3 (162.2) / 158.0 (166.3)
     - 155.1 (147.7) / 135.4 (142.5)
     - 160.9 (153.2) / 135.4 (142.5)
   * - OCV on unshared / CPPR
     - 16.4 / 0.0
     - 14.5 / 0.0
     - 14.8 / 0.0
   * - cells / wires / stages
     - 218.2 / 46.2 / 5
     - 198.5 / 46.2 / 5
     - 202.3 / 46.6 / 5
   * - change and cause
     -
     - Gain of 10.5 ps. The scan paths of 1.4 no longer exist after the chains were stitched again.
     - Clock, -10.0 ps. The port reference moved 5.8 ps later, and the cells took 3.8 ps more.

SRAM read stage
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure (ps)
     - 1.4
     - 1.5
     - 1.6
   * - worst path
     - ``g_bank[0].u_bank.g_way[0].u_sram.u_macro/rd_out[17]`` to ``g_bank[0].u_bank.resolve_ppn[31]/D``
     - ``g_bank[0].u_bank.g_way[0].u_sram.u_macro/rd_out[43]`` to ``g_bank[0].u_bank.resolve_ppn[36]/D``
     - ``g_bank[0].u_bank.g_way[0].u_sram.u_macro/rd_out[43]`` to ``g_bank[0].u_bank.resolve_ppn[36]/D``
   * - slack
     - +55.1
     - +55.8
     - +57.1
   * - same path one release earlier
     - -
     - +84.0
     - +55.8
   * - launch arrival, leaf
     - 188.8, ``g_bank[0].u_bank.g_way[0].u_sram.u_clock_gate.u_icg`` (SRAM gate)
     - 186.1, ``g_bank[0].u_bank.g_way[0].u_sram.u_clock_gate.u_icg`` (SRAM gate)
     - 184.8, ``g_bank[0].u_bank.g_way[0].u_sram.u_clock_gate.u_icg`` (SRAM gate)
   * - capture arrival, gate, leaf
     - 204.6, ``g_bank[0].u_bank.u_gate_resolve.u_icg``, ``clkbuf_leaf_0_g_bank_0__u_bank__0127_`` (tree master)
     - 204.6, ``g_bank[0].u_bank.u_gate_resolve.u_icg``, ``clkbuf_leaf_0_g_bank_0__u_bank__0127_`` (tree master)
     - 204.8, ``g_bank[0].u_bank.u_gate_resolve.u_icg``, ``clkbuf_leaf_0_g_bank_0__u_bank__0127_`` (tree master)
   * - capture minus launch, with CPPR
     - 15.8, 23.7
     - 18.5, 24.0
     - 19.9, 25.5
   * - unshared launch / capture (without derate)
     - 127.8 (121.7) / 151.5 (159.4)
     - 143.8 (136.9) / 167.8 (176.6)
     - 142.4 (135.7) / 167.9 (176.8)
   * - OCV on unshared / CPPR
     - 14.1 / 7.9
     - 15.7 / 5.5
     - 15.6 / 5.5
   * - cells / wires / stages
     - 810.0 / 92.6 / 12
     - 837.1 / 65.1 / 11
     - 837.3 / 65.1 / 11
   * - change and cause
     -
     - Gain of 0.7 ps.
     - Gain of 1.3 ps.

Walk cache read
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure (ps)
     - 1.4
     - 1.5
     - 1.6
   * - worst path
     - ``u_walker.u_walk_cache.u_level4_way1_tag.u_macro/rd_out[41]`` to ``u_walker.u_walk_cache.perr_valid/D``
     - ``u_walker.u_walk_cache.u_level4_way1_tag.u_macro/rd_out[21]`` to ``u_walker.u_walk_cache.perr_set[6]/D``
     - ``u_walker.u_walk_cache.u_level4_way1_tag.u_macro/rd_out[21]`` to ``u_walker.u_walk_cache.perr_valid/D``
   * - slack
     - +53.5
     - +47.4
     - +50.3
   * - same path one release earlier
     - -
     - +64.3
     - +47.5
   * - launch arrival, leaf
     - 174.4, ``u_walker.u_walk_cache.u_level4_way1_tag.u_clock_gate.u_icg`` (SRAM gate)
     - 185.8, ``u_walker.u_walk_cache.u_level4_way1_tag.u_clock_gate.u_icg`` (SRAM gate)
     - 183.5, ``u_walker.u_walk_cache.u_level4_way1_tag.u_clock_gate.u_icg`` (SRAM gate)
   * - capture arrival, gate, leaf
     - 189.8, ``clkbuf_leaf_39_core_clk`` (tree master)
     - 192.8, ``clkbuf_leaf_80_clock_trunk`` (tree master)
     - 197.7, ``clkbuf_leaf_84_clock_trunk`` (tree master)
   * - capture minus launch, with CPPR
     - 15.4, 23.3
     - 7.0, 22.5
     - 14.2, 29.7
   * - unshared launch / capture (without derate)
     - 113.4 (108.0) / 136.7 (143.9)
     - 73.3 (69.8) / 95.8 (100.8)
     - 70.9 (67.6) / 100.7 (106.0)
   * - OCV on unshared / CPPR
     - 12.6 / 7.9
     - 8.5 / 15.5
     - 8.7 / 15.5
   * - cells / wires / stages
     - 899.5 / 9.9 / 14
     - 913.2 / 8.4 / 14
     - 907.5 / 11.3 / 14
   * - change and cause
     -
     - Data, -6.1 ps. An XOR and an XNOR cell on the path went from LVT to RVT (cells +13.7 ps), while the macro's later clock and 7.7 ps more CPPR nearly cancel (net -2.3 ps).
     - Gain of 2.9 ps.

SRAM gate enables
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure (ps)
     - 1.4
     - 1.5
     - 1.6
   * - worst path
     - ``u_mshr_file.replay_lqid[4]/QN`` to ``g_bank[0].u_bank.g_way[2].u_sram.u_clock_gate.u_icg/ENA``
     - ``flush_lqid[3]/QN`` to ``g_bank[1].u_bank.g_way[2].u_sram.u_clock_gate.u_icg/ENA``
     - ``flush_lqid[3]/QN`` to ``g_bank[1].u_bank.g_way[2].u_sram.u_clock_gate.u_icg/ENA``
   * - slack
     - +58.8
     - +66.7
     - +53.7
   * - same path one release earlier
     - -
     - +100.9
     - +66.7
   * - launch arrival, leaf
     - 241.0, ``u_mshr_file.u_replay_gate.u_icg`` (other master)
     - 236.9, ``clkbuf_leaf_44_clock_trunk`` (tree master)
     - 237.0, ``clkbuf_leaf_44_clock_trunk`` (tree master)
   * - capture arrival, gate, leaf
     - 120.4, ``sram_clock11926`` (tree master)
     - 121.5, ``sram_clock11930`` (tree master)
     - 121.6, ``sram_clock11930`` (tree master)
   * - capture minus launch, with CPPR
     - -120.6, -112.7
     - -115.4, -109.8
     - -115.3, -109.8
   * - unshared launch / capture (without derate)
     - 179.9 (171.4) / 67.2 (70.8)
     - 194.5 (185.3) / 84.7 (89.1)
     - 194.6 (185.3) / 84.8 (89.3)
   * - OCV on unshared / CPPR
     - 12.1 / 7.9
     - 13.7 / 5.5
     - 13.7 / 5.5
   * - cells / wires / stages
     - 665.0 / 30.6 / 18
     - 666.7 / 27.1 / 16
     - 679.6 / 27.3 / 16
   * - change and cause
     -
     - Gain of 7.9 ps.
     - Structure, -13.0 ps. The ECO inverter ``eco16_23`` is a second load on ``flush_lqid[3]`` (clock-to-output 69.4 to 76.5 ps, cells +12.9 ps), and the clock is within 0.2 ps.

Merge and wakeup
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure (ps)
     - 1.4
     - 1.5
     - 1.6
   * - worst path
     - ``g_bank[1].u_bank.resolve_lqid[2]/QN`` to ``u_mshr_file.u_parked_loads.age_q[240]/D``
     - ``u_mshr_file.done_q[7]/QN`` to ``u_mshr_file.replay_port[0]/D``
     - ``flush_lqid[6]/QN`` to ``u_mshr_file.u_parked_loads.flush_drops[3]/D``
   * - slack
     - +33.4
     - +11.7
     - +0.6
   * - same path one release earlier
     - -
     - +74.1
     - +40.4
   * - launch arrival, leaf
     - 240.1, ``clkbuf_leaf_2_g_bank_1__u_bank__0127_`` (tree master)
     - 234.7, ``clkbuf_leaf_43_clock_trunk`` (tree master)
     - 236.4, ``clkbuf_leaf_44_clock_trunk`` (tree master)
   * - capture arrival, gate, leaf
     - 211.2, ``u_mshr_file.u_parked_loads.u_age_gate.u_icg``, ``clkbuf_leaf_15_u_mshr_file_u_parked_loads__01698_`` (tree master)
     - 206.3, ``u_mshr_file.u_replay_gate.u_icg``, ``u_mshr_file.u_replay_gate.u_icg`` (other master, not in the trim reports)
     - 197.7, ``clkbuf_leaf_47_clock_trunk`` (tree master)
   * - capture minus launch, with CPPR
     - -28.9, -21.0
     - -28.4, -4.5
     - -38.7, -14.8
   * - unshared launch / capture (without derate)
     - 179.1 (170.6) / 158.1 (166.4)
     - 67.8 (64.6) / 63.4 (66.7)
     - 69.5 (66.2) / 54.8 (57.6)
   * - OCV on unshared / CPPR
     - 16.8 / 7.9
     - 6.6 / 23.9
     - 6.2 / 23.9
   * - cells / wires / stages
     - 855.5 / 35.7 / 18
     - 902.7 / 32.6 / 20
     - 911.7 / 14.9 / 22
   * - change and cause
     -
     - Data, -21.7 ps. The new worst path read +74.1 ps in 1.4 with the same clock (capture 28.3 ps before launch in 1.4 and 28.4 ps in 1.5). Its data grew by 64.8 ps (cells +51.9, wires +12.9, 18 to 20 stages) where repair rebuilt the buffering of ``done_q[7]`` (5 to 10 loads on its output).
     - Structure, -11.1 ps. The ECO inverter ``eco16_15`` (INVx6, SLVT) is a second load on ``flush_lqid[6]``, whose clock-to-output rose from 65.6 to 95.9 ps, and the path fell from 40.4 to 0.6 ps. Its launch leaf ``clkbuf_leaf_44_clock_trunk`` is the tree's own SLVT buffer, not trimmed, and launches at 236.3 and 236.4 ps.

Walker and walk cache
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure (ps)
     - 1.4
     - 1.5
     - 1.6
   * - worst path
     - ``u_walker.slot_issue[3]/QN`` to ``u_walker.u_axi_read.axi_araddr[10]/D``
     - ``u_walker.u_walk_cache.fill_level_q[1]/QN`` to ``u_walker.u_walk_cache.u_level2_way0_tag.u_macro/wd_in[63]``
     - ``u_walker.u_walk_cache.fill_level_q[1]/QN`` to ``u_walker.u_walk_cache.u_level2_way0_tag.u_macro/wd_in[63]``
   * - slack
     - +79.2
     - +60.5
     - +60.6
   * - same path one release earlier
     - -
     - +135.9
     - +60.5
   * - launch arrival, leaf
     - 220.2, ``clkbuf_leaf_48_core_clk`` (tree master)
     - 235.3, ``clkbuf_leaf_2_u_walker_u_walk_cache__02064_`` (tree master)
     - 235.4, ``clkbuf_leaf_2_u_walker_u_walk_cache__02064_`` (tree master)
   * - capture arrival, gate, leaf
     - 180.9, ``u_walker.u_axi_read.u_address_gate.u_icg``, ``clkbuf_leaf_2_u_walker_u_axi_read__0203_`` (tree master)
     - 159.7, ``u_walker.u_walk_cache.u_level2_way0_tag.u_clock_gate.u_icg``, ``u_walker.u_walk_cache.u_level2_way0_tag.u_clock_gate.u_icg`` (SRAM gate)
     - 159.8, ``u_walker.u_walk_cache.u_level2_way0_tag.u_clock_gate.u_icg``, ``u_walker.u_walk_cache.u_level2_way0_tag.u_clock_gate.u_icg`` (SRAM gate)
   * - capture minus launch, with CPPR
     - -39.2, -20.7
     - -75.6, -60.1
     - -75.5, -60.0
   * - unshared launch / capture (without derate)
     - 85.6 (81.5) / 64.9 (68.3)
     - 122.8 (116.9) / 62.7 (66.0)
     - 122.8 (116.9) / 62.8 (66.1)
   * - OCV on unshared / CPPR
     - 7.5 / 18.5
     - 9.1 / 15.5
     - 9.2 / 15.5
   * - cells / wires / stages
     - 832.0 / 16.4 / 16
     - 762.2 / 32.2 / 12
     - 762.2 / 32.3 / 12
   * - change and cause
     -
     - Data, -18.7 ps. The same path fell from 135.9 to 60.5 ps. Its clock is unchanged once the CPPR is counted (the walk-cache macro is clocked 68.0 and 75.6 ps before the launch, with 7.9 and 15.5 ps of CPPR). The adder cells went from LVT to RVT and a buffer from x5 to x2 with a new one behind it (cells +81.4 ps).
     - No change.

Bank and fill
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure (ps)
     - 1.4
     - 1.5
     - 1.6
   * - worst path
     - ``flush_lqid[4]/QN`` to ``g_bank[1].u_bank.g_way[2].u_sram.u_macro/addr_in[3]``
     - ``flush_lqid[3]/QN`` to ``g_bank[0].u_bank.g_way[2].u_sram.u_macro/addr_in[5]``
     - ``u_invalidate.clear_busy/QN`` to ``g_bank[0].u_bank.g_way[2].u_sram.u_macro/addr_in[6]``
   * - slack
     - +95.6
     - +57.1
     - +34.3
   * - same path one release earlier
     - -
     - +83.7
     - +83.4
   * - launch arrival, leaf
     - 232.0, ``clkbuf_leaf_94_core_clk`` (tree master)
     - 236.9, ``clkbuf_leaf_44_clock_trunk`` (tree master)
     - 233.1, ``clkbuf_leaf_35_clock_trunk`` (trimmed)
   * - capture arrival, gate, leaf
     - 160.2, ``g_bank[1].u_bank.g_way[2].u_sram.u_clock_gate.u_icg``, ``g_bank[1].u_bank.g_way[2].u_sram.u_clock_gate.u_icg`` (SRAM gate)
     - 160.4, ``g_bank[0].u_bank.g_way[2].u_sram.u_clock_gate.u_icg``, ``g_bank[0].u_bank.g_way[2].u_sram.u_clock_gate.u_icg`` (SRAM gate)
     - 158.3, ``g_bank[0].u_bank.g_way[2].u_sram.u_clock_gate.u_icg``, ``g_bank[0].u_bank.g_way[2].u_sram.u_clock_gate.u_icg`` (SRAM gate)
   * - capture minus launch, with CPPR
     - -71.8, -63.9
     - -76.5, -70.9
     - -74.8, -69.2
   * - unshared launch / capture (without derate)
     - 170.9 (162.8) / 107.0 (112.7)
     - 194.5 (185.3) / 123.6 (130.1)
     - 190.7 (181.6) / 121.5 (127.9)
   * - OCV on unshared / CPPR
     - 13.8 / 7.9
     - 15.8 / 5.5
     - 15.5 / 5.5
   * - cells / wires / stages
     - 660.0 / 95.5 / 17
     - 707.0 / 80.0 / 18
     - 739.0 / 72.4 / 13
   * - change and cause
     -
     - Data, -38.5 ps. The new worst path fell from 83.7 to 57.1 ps, 17.3 ps of it in the data (wires +11.4, cells +5.9) and 9.3 ps in the clock.
     - Structure, -22.8 ps. The ECO cells ``eco16_3`` and ``eco16_328`` took the place of one buffer on the output of ``u_invalidate.clear_busy`` (4 to 5 loads), whose clock-to-output rose from 118.9 to 155.4 ps, and the path fell from 83.4 to 34.3 ps.

Other registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure (ps)
     - 1.4
     - 1.5
     - 1.6
   * - worst path
     - ``u_events.step_q[54]/QN`` to ``u_events.g_counter[9].count[31]/D``
     - ``u_events.step_q[30]/QN`` to ``u_events.g_counter[5].count[31]/D``
     - ``u_events.step_q[72]/QN`` to ``u_events.g_counter[12].count[31]/D``
   * - slack
     - +64.8
     - +46.6
     - +9.8
   * - same path one release earlier
     - -
     - +108.9
     - no such path
   * - launch arrival, leaf
     - 226.0, ``clkbuf_leaf_38_core_clk`` (tree master)
     - 228.8, ``clkbuf_leaf_80_clock_trunk`` (tree master)
     - 232.1, ``clkbuf_leaf_81_clock_trunk`` (tree master)
   * - capture arrival, gate, leaf
     - 196.0, ``u_events.g_counter[9].u_gate.u_icg``, ``clkbuf_leaf_0_u_events__0074_`` (tree master)
     - 193.4, ``u_events.g_counter[5].u_gate.u_icg``, ``clkbuf_leaf_1_u_events__0082_`` (tree master)
     - 202.2, ``u_events.g_counter[12].u_gate.u_icg``, ``u_events.g_counter[12].u_gate.u_icg`` (tree master)
   * - capture minus launch, with CPPR
     - -30.0, -22.1
     - -35.4, -19.8
     - -29.9, 0.6
   * - unshared launch / capture (without derate)
     - 164.9 (157.1) / 142.8 (150.4)
     - 116.2 (110.7) / 96.4 (101.5)
     - 33.1 (31.6) / 33.7 (35.5)
   * - OCV on unshared / CPPR
     - 15.4 / 7.9
     - 10.6 / 15.5
     - 3.4 / 30.5
   * - cells / wires / stages
     - 849.6 / 7.5 / 21
     - 866.3 / 6.3 / 24
     - 930.2 / 10.5 / 26
   * - change and cause
     -
     - Data, -18.2 ps. The same path fell from 108.9 to 46.6 ps because six cells of the adder chain went from LVT to RVT (cells +65.3 ps), with the clock 3.6 ps better.
     - Structure, -36.8 ps. The new counter's carry chain (25 ECO cells behind ``step_q[72]``, 930.2 ps of cells) is copied from synthesis, where the 1.5 counters carry repaired cells. Its clock is better than that of the 1.5 worst path (CPPR 30.5 ps).


Our extraction against sign-off's
---------------------------------

Every setup endpoint that sign-off lists for the functional mode at SS was matched by name to the
worst path to the same pin in our timing (20,380 endpoints on 1.4 and 1.5, 20,454 on 1.6, none
unmatched and none of ours left over). Names with ``$`` and brackets match as they are, because
the timer gives both sides the same form, and backslashes of escaped names would be dropped on both
sides before the match. The difference is sign-off's slack minus ours, so a positive figure means
that sign-off reads more margin.

.. list-table:: Sign-off minus ours by endpoint group, functional mode at SS (ps)
   :header-rows: 1
   :widths: 22 8 10 8 8 8 18 18

   * - Group
     - Layout
     - Compared
     - Mean
     - Min
     - Max
     - 20 worst of ours: mean / min / max
     - Ours under 100 ps: count, min
   * - register data pins
     - 1.4
     - 18,537
     - +8.8
     - -13.1
     - +47.0
     - +23.8 / +0.6 / +38.9
     - 833, -11.5
   * -
     - 1.5
     - 18,537
     - +8.6
     - -36.3
     - +47.8
     - +24.1 / +15.9 / +41.7
     - 995, -10.2
   * -
     - 1.6
     - 18,610
     - +9.1
     - -31.3
     - +48.9
     - +23.1 / +14.6 / +35.4
     - 1,087, -15.5
   * - SRAM inputs
     - 1.4
     - 1,442
     - +6.9
     - -7.3
     - +26.0
     - +17.8 / +8.9 / +26.0
     - 29, +6.0
   * -
     - 1.5
     - 1,442
     - +8.2
     - -2.7
     - +24.8
     - +13.7 / +5.6 / +19.7
     - 30, +5.6
   * -
     - 1.6
     - 1,442
     - +7.8
     - -7.4
     - +24.3
     - +6.7 / -1.1 / +16.0
     - 48, -7.4
   * - clock-gate enables
     - 1.4
     - 122
     - +11.7
     - -2.9
     - +26.8
     - +10.4 / -1.1 / +21.2
     - 27, -1.1
   * -
     - 1.5
     - 122
     - +14.2
     - -3.7
     - +27.8
     - +13.2 / -2.9 / +27.8
     - 27, -2.9
   * -
     - 1.6
     - 123
     - +14.2
     - -1.5
     - +28.6
     - +11.8 / +2.1 / +22.5
     - 39, +2.1
   * - output ports
     - 1.4
     - 279
     - +32.0
     - -2.8
     - +49.1
     - +34.4 / +31.6 / +40.8
     - none
   * -
     - 1.5
     - 279
     - +31.9
     - +1.1
     - +41.4
     - +34.9 / +32.6 / +41.4
     - none
   * -
     - 1.6
     - 279
     - +25.5
     - +1.0
     - +36.9
     - +17.0 / +2.3 / +36.3
     - none

Sign-off reads more margin than we do almost everywhere, by 7 to 14 ps on average for the
internal groups and by 25 to 32 ps at the output ports. On the 20 worst endpoints of the register
data pins it reads 23 to 24 ps more, which is why the worst slack differs by 10 to 16 ps between the
two. The few large negative differences on register pins (down to -36.3 ps) sit on endpoints with
more than 100 ps of our slack. The port groups also differ in the register that the port
budgets count from, because our timing picks it when the SDC is read, before the extraction, and
sign-off picks it on its own parasitics (on 1.6, ``u_walker.u_axi_read.axi_arvalid`` against
``g_bank[0].u_bank.key_vpn_q[17]``).

The least favourable group is the clock-gate enables. Over its 20 worst endpoints in our
extraction its difference falls to -2.9 ps (on 1.5), against -1.1 ps for the SRAM inputs (1.6),
+0.6 ps for the register data pins (1.4) and +2.3 ps for the output ports (1.6). The setup repair
of 1.7 therefore needs a margin in our extraction of:

.. list-table:: Repair margin in our extraction (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off target
     - Least favourable group difference
     - Margin (target minus difference)
   * - +27.6 (release 1.5)
     - -2.9 (clock-gate enables)
     - 30.5
   * - +43.8 (release 1.4)
     - -2.9 (clock-gate enables)
     - 46.7

This holds for endpoints that behave like today's worst ones. A repair to a margin also reaches
endpoints that now sit higher, and among all endpoints under 100 ps of our slack the register data
pins fall to -15.5 ps (1.6) and the SRAM inputs to -7.4 ps (1.6). If the margin must cover those
too, it is 43.1 ps for +27.6 ps and 59.3 ps for +43.8 ps.

The shift mode was cheap to add (one more layout read each). Its worst slacks are 766.5 ps or more
in our extraction and 770.8 ps or more at sign-off, so it does not bind. Its 20 worst register
endpoints differ by -1.2 to +4.5 ps, and the flop ``SE`` pins (9,295 on 1.4 and 1.5, 9,334 on 1.6),
which only this mode times, read +15.5 to +22.6 ps on average. Every shift endpoint was matched
as well (29,797 and 29,911).

Checks
------

``make path-classes`` gives byte-identical reports before and after the class rules moved into
``scripts/path_class_rules.tcl``. On the 1.5 layout both ``path_classes_final.txt`` files are
52,784 bytes with the sha256 0e97af2247329fe62f15023fe124b46d1d95002408ec3df9290ed5efed9861f7,
the earlier one from the committed script and the later one from::

    REPORTS_DIR=$PWD/build/diag17/classes_after make path-classes LAYOUT_NEEDS= THREADS=3 \
      SYNTH_DIR=/var/cache/stlb-rebuild16/build/stlb CLASS_CHECKPOINTS=final \
      LOGS=build/diag17/classes_after REPORTS=build/diag17/classes_after

The endpoint match was seen to fail on a bad input, the 1.4 layout with the sign-off folder of
1.6 (``DIAG_SIGNOFF=/var/cache/stlb-rebuild16/build/signoff/stlb_eco/timing``,
``DIAG_MODES=func``). The target stopped with::

    endpoints: sign-off 20454, ours 20380, compared 20380, unmatched 74, ours only 0
    endpoint_compare: FAIL, 74 of 20454 sign-off endpoints unmatched

The 74 are the pins of the 39 registers and the gate that the 1.6 ECO added (the lost-slot bit,
six new step bits and the 32 bits of ``u_events.g_counter[12]``). The check for a class
without a path was not seen to fail, since every layout has a path in each class but ``scan_en``.

What was not run
----------------

Only SS was read, and only setup. The TT and FF corners and hold were not. We did not trace why
sign-off's extraction gives more margin than ours on most endpoints, and we compared slacks only,
not the parasitics of single nets. The 1.4 scan paths of APB and scan ports could not be timed on
1.5 and 1.6, and the new counter path of 1.6 has no counterpart on 1.4 and 1.5. Why the tree-stage
repair of 1.5 left RVT cells where 1.4 had LVT ones was not followed into the repair's log.
