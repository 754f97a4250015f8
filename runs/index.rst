Runs
====

One row for each run that decided something. Slack figures are the worst over modes and
corners, in ps. Area is the standard-cell area without macros, in um2. DRC counts the markers
that sign-off judges.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis, 8 to 12 MSHRs
     - b668665
     - synthesis
     - +1 (estimate)
     - 0
     - not timed
     - not routed
     - not run
     - 6,080 (12 MSHRs)
     - `First synthesis <01_first_synthesis.rst>`_
   * - first layout
     - ef4c7a8
     - GDS
     - +44
     - 0
     - +6.6
     - 0
     - 0 (router)
     - 8,335
     - `First layout <02_first_layout.rst>`_
   * - sign-off pass 1
     - b22e9a8
     - sign-off, function group left out
     - +60
     - 0
     - +6.5
     - 0
     - 3,891
     - 8,335
     - `Sign-off passes <03_signoff_layout.rst>`_
   * - sign-off pass 2
     - 895410e
     - sign-off, function group left out
     - +36
     - 0
     - +4.9
     - 0
     - 99
     - 8,312
     - `Sign-off passes <03_signoff_layout.rst>`_
   * - sign-off pass 3
     - 09d4b89
     - sign-off, function group left out
     - +40
     - 0
     - +5.3
     - 0
     - 0
     - 8,289
     - `Third pass <04_signoff_layout_clean.rst>`_
   * - whole sign-off, recorded
     - 0efb21c
     - SIGNOFF PASS
     - +40
     - 0
     - +5.3
     - 0
     - 0
     - 8,289
     - `Whole sign-off <05_full_signoff.rst>`_
   * - clean rebuild, ``make signoff``
     - 915e956
     - SIGNOFF PASS, record passed
     - +40
     - 0
     - +5.3
     - 0
     - 0
     - 8,289
     - `Whole sign-off <05_full_signoff.rst>`_

The bad inputs on which each of the project's own checks was seen to fail are listed in
`Own checks seen to fail <06_own_checks.rst>`_.
