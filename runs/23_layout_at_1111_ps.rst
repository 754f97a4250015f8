The 1.3 layout at 1,111 ps
==========================

The 900 MHz part uses the release 1.3 layout. Its constraints differ from those of the 1.0 GHz
grade only in the functional period and the crossing bound, 1,111 ps for both. The corners,
derates, uncertainty, tree and port budgets are the same, and the port budgets are absolute
times, so every register path and every port path inside the block gains the 111 ps of the
period, and hold does not move.

``make grade-timing`` timed the final layout of the 1.3 sign-off (commit 7b9983a) with a copy of
the constraints in which only the functional period was changed, at SS and at FF, each in a
session of its own, on the layout's SPEF. The same script at 1,000 ps gives the 1.3 figures. No
sign-off run was made at 1,111 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Figure (ps)
     - 1,000 ps
     - 1,111 ps
     - Worst path
   * - setup at SS
     - +41.0
     - +152.0
     - ``inv_valid`` to the invalidation's ``read_set[7]``
   * - setup at FF
     - +202.3
     - +313.3
     - ``axi_arready`` to the AXI skid gate's enable
   * - hold at SS
     - +14.3
     - +14.3
     - parked-load entry 3 to the scan input of entry 4
   * - hold at FF
     - +3.6
     - +3.6
     - the same

No endpoint fails at either period. Setup gains exactly 111.0 ps at both corners and hold is
unchanged. The shift mode runs at 10 ns in both grades, so its timing is the same. Power at
900 MHz was not measured. The Liberty's part of it falls by 1,000/1,111, which puts the expected
figure near that of release 1.2 (89.2 mW).
