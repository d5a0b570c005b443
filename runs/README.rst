Runs
====

Each row is one run that decided something, in the order they were made, with the record that describes
it. Setup and hold slacks before sign-off are the flow's own figures at the stage reached, at the slow
corner for setup and the worse of both corners for hold. Sign-off rows are the sign-off command's. Area is
the standard-cell area of the level's own cells. Figures that include the SRAMs rest on their typical-only
views and are estimates.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

The records are in ``bank/`` for the partition and ``top/`` for the top level, each with a picture of the
level's layout. ``release-1.0.rst`` records the release run, and ``release-1.1.rst`` the ECO of release 1.1 and its sign-off, and ``release-1.1-timing.rst`` how the port budgets' reference register moved its flat and hand-off timing, ``grade/closure.rst`` the runs of the 1.2 GHz grade, ``release-2.0.rst`` its release run and its figures against release 1.1, ``release-2.1.rst`` the repairs of release 2.1, their runs G17 to G19, its release run G20 and run X, the flat check's new runs on releases 1.0 and 1.1, and ``survivors.rst`` the checks for the mutant survivors of the three releases and run W, their sign-off on the released layouts.
