Release 1.1, first partition ECO
================================

Release 1.1 makes one region clear with CLEAR_FIRST above CLEAR_LAST clear the wrapped range. The change
stands in ``eco/`` as patches of the RTL, the reference model and the bench cases, and as the spare-cell
gates of each level (``eco/cmb_bank.gates.tcl``). The released files stay as they are, and ``make signoff``
still builds release 1.0.

Release 1.0 rebuilt
-------------------

On a new machine, ``make signoff THREADS=8 TOP_THREADS=8`` rebuilt release 1.0 from the checkout of e3b245f
(run P). It gave SIGNOFF PASS at both levels, 29 checks for ``cmb_bank`` and 30 for ``cmb_top``, with the
figures of run O (partition setup +45.7 ps, hold +8.4 ps). The hand-off constraint check compared 8 of 8
runs within 0.1 ps. This database is the start of the ECO.

Partition ECO (run Q)
---------------------

``make bank-eco11`` copied run P's final partition database into its own flow folder and ran
``flow/common/eco_spares.tcl``. The script found 222 free spare gates by query. It took three and moved the
D pin of ``u_clear.active`` to their output. The detailed router ended with 0 violations.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Spare
     - Master
     - Place (um)
     - Drives
   * - ``spare_19_inverter1``
     - INVx1_ASAP7_75t_R
     - 92.53, 56.56
     - ``eco_clear_requested``
   * - ``spare_19_aoi22``
     - AOI22x1_ASAP7_75t_R
     - 93.37, 56.30
     - ``eco_clear_next_n``
   * - ``spare_22_inverter2``
     - INVx2_ASAP7_75t_R
     - 93.31, 69.25
     - ``eco_clear_next``

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.0 (run P)
     - After the ECO (run Q)
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 8
   * - wire added
     - 
     - 35.8 um
   * - worst setup path through the new logic (ECO session, extracted)
     - 
     - +220.6 ps, from ``rst_n`` to ``u_clear.active``
   * - worst hold path through the new logic (ECO session, extracted)
     - 
     - +31.1 ps
   * - worst hold slack of the whole partition (ECO session)
     - +8.4 ps (sign-off, fast corner)
     - -44.4 ps

What failed or went unchecked
-----------------------------

The ECO session printed a worst hold slack of -44.4 ps for the whole partition. That session's corner set
differs from sign-off's, and the same figure was not taken on release 1.0's database, so it is not yet known
whether the ECO caused it. The partition's ECO has no sign-off configuration yet, so neither equivalence
with the resynthesized patched RTL nor the frozen base layers have been judged by the sign-off command. The
top's ECO, its sign-off, the views and hand-off of 1.1 and the release run from a clean checkout have not
been run.
