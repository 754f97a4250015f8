Sign-off of the layout, third pass
==================================

Commit 09d4b89, with the M1 rails doubled on M2 again and the 78 nm cut pitch on the stacks
from the rails to M7. The run left out the function group as the first two did
(``--only timing,layout,decks,logic``, 21.5 minutes on six cores). Every check it ran passed::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=122.32 period_ns=1.111 setup_slack_ns=0.040323 hold_slack_ns=0.005251
    SIGNOFF PARTIAL stlb (not signed off): 21 passed; not applicable: frozen, antenna

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 2 (M1 rails)
     - Pass 3 (M1 and M2 rails)
   * - static drop, worst net
     - 3.15% (VSS, at the clock root buffer)
     - 1.33% (9.3 mV)
   * - DRC markers judged
     - 99 (V1.S.3)
     - 0
   * - setup slack, SS
     - +36 ps
     - +40 ps
   * - hold slack, FF
     - +4.9 ps
     - +5.3 ps
   * - power at TT, workload
     - 122.3 mW
     - 122.3 mW
   * - clock latency and skew (sign-off)
     - not read
     - 282 ps, 58 ps

Power and IR drop rest on the SRAMs' typical views and the macro powers of the specification
(115 mW of the 122 mW), so both are estimates. The DRC deck ran on 100 of the die's 496 windows;
52,188 markers lie in rules that stock blocks break too and are not judged. The outline was
frozen after this pass (commit b498545), and the rerun from the floorplan gave the same routed
figures.

.. image:: images/placed.png
   :alt: placed design after repair, commit b498545
